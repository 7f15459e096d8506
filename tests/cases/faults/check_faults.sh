#!/usr/bin/env bash
# Faults planted in copies of the checks' inputs

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scripts=$root/scripts
folder=${FAULT_FOLDER:-build/checks/faults}
openroad=${OPENROAD_EXE:-openroad}
sta=${STA_EXE:-sta}
python=${PYTHON_EXE:-python3}

# Inputs, by default the flow's
tile_layout=${TILE_LAYOUT:-build/ssbic_tile/place.def}
tile_settings=${TILE_SETTINGS:-flow/tile/config.mk}
top_layout=${TOP_LAYOUT:-build/ssbic/place.def}
top_settings=${TOP_SETTINGS:-flow/top/config.mk}
tile_lef=${TILE_LEF:-build/ssbic_tile/ssbic_tile.lef}
tile_cts_layout=${TILE_CTS_LAYOUT:-build/ssbic_tile/cts.def}
tile_cts_spef=${TILE_CTS_SPEF:-}
tile_sdc=${TILE_SDC:-constraints/ssbic_tile.sdc}
top_sdc=${TOP_SDC:-constraints/ssbic.sdc}
tile_synth=${TILE_SYNTH:-build/ssbic_tile/synth.v}
tile_netlist=${TILE_NETLIST:-build/ssbic_tile/final.v}
top_netlist=${TOP_NETLIST:-build/ssbic/final.v}
tile_spef=${TILE_SPEF:-build/ssbic_tile/final.spef}
top_spef=${TOP_SPEF:-build/ssbic/final.spef}
tile_lib=${TILE_LIB:-build/ssbic_tile/ssbic_tile_@speed@.lib}
tile_gds=${TILE_GDS:-build/ssbic_tile/final.gds}
top_final_layout=${TOP_FINAL_LAYOUT:-build/ssbic/final.def}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
tile_lib=${tile_lib//@speed@/\{speed\}}
rtl=${RTL:-$(ls rtl/ssbic*.sv 2>/dev/null | tr '\n' ' ')}

failures=0
mkdir -p "$folder"

# Run a check on its good input, then on the faulted copy, which must fail it
# try NAME CHECK GOOD_COMMAND -- FAULTED_COMMAND
try() {
    local name=$1 check=$2
    shift 2
    local good=() bad=()
    while [ "$1" != "--" ]; do good+=("$1"); shift; done
    shift
    bad=("$@")
    local log=$folder/$name
    echo "Fault $name: good input"
    "${good[@]}" > "$log.good.log" 2>&1
    local line
    line=$(grep -E "^(PASS|FAIL) $check[ :]" "$log.good.log" | head -1)
    echo "  ${line:-no result line, see $log.good.log}"
    echo "Fault $name: faulted copy"
    "${bad[@]}" > "$log.fault.log" 2>&1
    local status=$?
    line=$(grep -E "^FAIL $check[ :]" "$log.fault.log" | head -1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "  $line"
        if grep -qE "^FAIL $check[ :]" "$log.good.log"; then
            echo "PASS fault $name: $check fails on the fault, but fails on the good input too"
        else
            echo "PASS fault $name: $check fails on the fault"
        fi
    else
        echo "  exit $status, log in $log.fault.log"
        echo "FAIL fault $name: $check did not fail on the fault"
        failures=$((failures + 1))
    fi
}

# Plant a layout fault in a DEF copy
plant() {
    local fault=$1 input=$2 output=$3 lefs=${4:-}
    FAULT=$fault FAULT_OUTPUT=$output CHECK_DATABASE=$input CHECK_LEFS=$lefs \
        "$openroad" -no_init -exit "$root/tests/cases/faults/plant_layout.tcl" > "$output.log" 2>&1 && return 0
    echo "FAIL fault $fault: could not plant it, see $output.log"
    failures=$((failures + 1))
    return 1
}

floorplan() {
    local check="$openroad -no_init -exit $scripts/check_floorplan.tcl"
    plant pin_moved "$tile_layout" "$folder/pin_moved.def" &&
    try floorplan_pin pins env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$tile_settings" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$folder/pin_moved.def" CHECK_SETTINGS="$tile_settings" $check
    plant chain_cut "$tile_layout" "$folder/chain_cut.def" &&
    try floorplan_chain scan_chains env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$tile_settings" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$folder/chain_cut.def" CHECK_SETTINGS="$tile_settings" $check
    plant plain_flop "$tile_layout" "$folder/plain_flop.def" &&
    try floorplan_flop scan_flops env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$tile_settings" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$folder/plain_flop.def" CHECK_SETTINGS="$tile_settings" $check
    plant die_widened "$tile_layout" "$folder/die_widened.def" &&
    try floorplan_outline outline env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$tile_settings" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$folder/die_widened.def" CHECK_SETTINGS="$tile_settings" $check
    plant spare_untied "$tile_layout" "$folder/spare_untied.def" &&
    try floorplan_spares spares env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$tile_settings" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$folder/spare_untied.def" CHECK_SETTINGS="$tile_settings" $check
    sed -e 's/\bM5\b/M6/g' "$tile_settings" > "$folder/settings.mk"
    try floorplan_layers layers env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$tile_settings" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_layout" CHECK_SETTINGS="$folder/settings.mk" $check
    plant tile_rotated "$top_layout" "$folder/tile_rotated.def" "$tile_lef" &&
    try floorplan_macro macros env CHECK_LEVEL=ssbic CHECK_DATABASE="$top_layout" CHECK_LEFS="$tile_lef" CHECK_SETTINGS="$top_settings" $check \
        -- env CHECK_LEVEL=ssbic CHECK_DATABASE="$folder/tile_rotated.def" CHECK_LEFS="$tile_lef" CHECK_SETTINGS="$top_settings" $check
}

slvt() {
    # Every RVT cell becomes SLVT
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$tile_synth" > "$folder/slvt.v"
    try slvt slvt_share "$python" "$scripts/count_slvt.py" "$tile_synth" \
        -- "$python" "$scripts/count_slvt.py" "$folder/slvt.v"
}

delay_bits() {
    # Two more stages on the raw delay line, as copies of the last stage's flops
    "$python" - "$tile_synth" "$folder/delay_bits.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
flops = re.findall(r"^\s*((?:DFF|SDF)\w+)\s+(\\?raw_delay\S*)\s*\((.*?)\);", text, re.S | re.M)
copies = []
for stage in (13, 14):
    for index, (master, name, pins) in enumerate(flops[:80]):
        pins = re.sub(r"\.(QN?)\s*\([^)]*\)", lambda m: f".{m.group(1)}(delay_copy_{stage}_{index})", pins)
        copies.append(f"  {master} \\raw_delay[{stage}][{index}]$copy  ({pins});\n")
if not flops:
    sys.exit("no raw_delay flops in the netlist")
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + "".join(copies) + text[end:])
EOF
    try delay_bits delay_bits "$python" "$scripts/count_delay_bits.py" "$tile_synth" --patterns "$scripts/delay_registers.txt" \
        -- "$python" "$scripts/count_delay_bits.py" "$folder/delay_bits.v" --patterns "$scripts/delay_registers.txt"
}

clock_tree() {
    local check="$openroad -no_init -exit $scripts/check_clock_tree.tcl"
    plant clock_delayed "$tile_cts_layout" "$folder/clock_delayed.def" &&
    try clock_tree boundary env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$tile_cts_layout" CHECK_SPEF="$tile_cts_spef" CHECK_SDC="$tile_sdc" $check \
        -- env CHECK_LEVEL=ssbic_tile CHECK_DATABASE="$folder/clock_delayed.def" CHECK_SPEF="$tile_cts_spef" CHECK_SDC="$tile_sdc" $check
}

flat_timing() {
    # The slow corner's tile view given for the fast corner
    local slow_lib=${tile_lib//\{corner\}/SS}
    slow_lib=${slow_lib//\{speed\}/slow}
    local inputs=(CHECK_TILE_NETLIST="$tile_netlist" CHECK_TOP_NETLIST="$top_netlist" CHECK_TILE_SPEF="$tile_spef"
                  CHECK_TOP_SPEF="$top_spef" CHECK_SDC="$top_sdc" CHECK_CORNERS=FF CHECK_MODES=func)
    try flat_timing model_agreement env "${inputs[@]}" CHECK_TILE_LIB="$tile_lib" CHECK_FOLDER="$folder/flat_good" \
            "$sta" -no_init -exit "$scripts/flat_timing.tcl" \
        -- env "${inputs[@]}" CHECK_TILE_LIB="$slow_lib" CHECK_FOLDER="$folder/flat_fault" \
            "$sta" -no_init -exit "$scripts/flat_timing.tcl"
}

flat_parasitics() {
    # Drop the coupling capacitance of the tile output net that has the most; its total stays
    "$python" - "$tile_spef" "$folder/flat_parasitics.spef" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
nets, start, port, coupling, section, couplings = [], None, None, 0.0, None, []
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        start, port, coupling, section, couplings = number, None, 0.0, None, []
    elif start is None:
        continue
    elif fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
        section = fields[0]
    elif fields[:1] == ["*P"] and fields[2:3] == ["O"]:
        port = fields[1]
    elif section == "*CAP" and len(fields) == 4:
        coupling += float(fields[3])
        couplings.append(number)
    elif line.startswith("*END"):
        if port:
            nets.append((coupling, port, couplings))
        start = None
if not nets:
    sys.exit("no output port nets in the SPEF")
coupling, port, couplings = max(nets, key=lambda net: net[0])
dropped = set(couplings)
open(sys.argv[2], "w").write("\n".join(line for number, line in enumerate(lines) if number not in dropped))
print(f"dropped {coupling * 1000:.3f} fF of coupling capacitance from the net of {port}")
EOF
    local inputs=(CHECK_TILE_NETLIST="$tile_netlist" CHECK_TOP_NETLIST="$top_netlist" CHECK_TOP_SPEF="$top_spef"
                  CHECK_TILE_LIB="$tile_lib" CHECK_SDC="$top_sdc" CHECK_CORNERS=SS CHECK_MODES=func)
    try flat_parasitics flat_parasitics env "${inputs[@]}" CHECK_TILE_SPEF="$tile_spef" CHECK_FOLDER="$folder/joined_good" \
            "$sta" -no_init -exit "$scripts/flat_timing.tcl" \
        -- env "${inputs[@]}" CHECK_TILE_SPEF="$folder/flat_parasitics.spef" CHECK_FOLDER="$folder/joined_fault" \
            "$sta" -no_init -exit "$scripts/flat_timing.tcl"
}

scan_shift() {
    # Tie the scan input of one flop low, which stops its chain
    "$python" - "$tile_netlist" "$folder/scan_shift.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
inputs = [m for m in re.finditer(r"\.SI\s*\(([^()]*)\)", text)]
if len(inputs) < 100:
    sys.exit("fewer than 100 scan inputs in the netlist")
middle = inputs[len(inputs) // 2]
open(sys.argv[2], "w").write(text[:middle.start()] + ".SI(1'b0)" + text[middle.end():])
EOF
    try scan_shift scan_shift "$python" "$scripts/scan_shift_sim.py" "$tile_netlist" --top ssbic_tile --folder "$folder/scan_good" \
        -- "$python" "$scripts/scan_shift_sim.py" "$folder/scan_shift.v" --top ssbic_tile --folder "$folder/scan_fault"
}

xcheck() {
    # Leave ring_out_valid without its reset
    rm -rf "$folder/rtl"
    mkdir -p "$folder/rtl"
    cp $rtl "$folder/rtl/"
    grep -q "ring_out_valid <= 1'b0;" "$folder/rtl/ssbic_ring_node.sv" ||
        { echo "FAIL fault xcheck: the reset of ring_out_valid is not where it was"; failures=$((failures + 1)); return; }
    sed -i "/ring_out_valid <= 1'b0;/d" "$folder/rtl/ssbic_ring_node.sv"
    try xcheck xcheck "$python" "$scripts/xcheck.py" $rtl --folder "$folder/xcheck_good" \
        -- "$python" "$scripts/xcheck.py" "$folder"/rtl/*.sv --folder "$folder/xcheck_fault"
}

masks() {
    # Copies of the tile's GDS with one shape added in its top cell: on M3, on a layer that the kit
    # does not have, and on the active layer below M1
    "$python" - "$tile_gds" "$folder" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.bbox().center()
for name, layer in (("mask_m3", 30), ("mask_unknown", 123), ("mask_active", 11)):
    shapes = top.shapes(layout.layer(layer, 0))
    shape = shapes.insert(db.Box(centre.x, centre.y, centre.x + 2000, centre.y + 72))
    layout.write(f"{sys.argv[2]}/{name}.gds")
    shapes.erase(shape)
    print(f"{name}.gds: one box on {layer}/0 in {top.name}")
EOF
    local check="$python $scripts/mask_changes.py --kit $kit"
    try masks_missing mask_changes $check "$tile_gds" "$tile_gds" ssbic_tile "$folder/masks_same.tsv" \
        -- $check "$tile_gds" "$folder/mask_missing.gds" ssbic_tile "$folder/masks_missing.tsv"
    try masks_unknown mask_changes $check "$tile_gds" "$folder/mask_m3.gds" ssbic_tile "$folder/masks_m3.tsv" \
        -- $check "$tile_gds" "$folder/mask_unknown.gds" ssbic_tile "$folder/masks_unknown.tsv"
    try masks_base mask_changes $check "$tile_gds" "$folder/mask_m3.gds" ssbic_tile "$folder/masks_m3.tsv" \
        -- $check "$tile_gds" "$folder/mask_active.gds" ssbic_tile "$folder/masks_active.tsv"

    # The good inputs give no change, then the M3 mask alone
    if ! grep -q "^PASS mask_changes: 0 of [0-9]* masks changed" "$folder/masks_missing.good.log" ||
       ! grep -q "^PASS mask_changes: 1 of [0-9]* masks changed (M3)," "$folder/masks_unknown.good.log"; then
        echo "FAIL fault masks: the good inputs did not give no change, then M3 alone"
        failures=$((failures + 1))
    fi
}

spare_table() {
    # One spare NAND2 of the top in use in a DEF copy (input A on a live net, output on a new net),
    # and its input A left on no net in another
    "$python" - "$top_final_layout" "$folder" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
spare = re.search(r"^\s*- (spare_\d+_\d+_NAND2\w*) ", text, re.M).group(1)
tie = re.search(r"^\s*- (\S+) [^;]*\( " + spare + r" A \)", text, re.M)
nets = text.index("\nNETS ")
live = re.search(r"^\s*- (?!spare_)(\S+) \( (?!spare_|PIN)\S+ \w+ \) \( (?!spare_)\S+ A \)", text[nets:], re.M)
if not tie or not live:
    sys.exit("no tie net or live net for the spare")
end = text.index(";", tie.start())
opened = text[:tie.start()] + text[tie.start():end].replace(f" ( {spare} A )", "") + text[end:]
open(f"{sys.argv[2]}/spare_open.def", "w").write(opened)
net = re.compile(r"^(\s*- " + re.escape(live.group(1)) + r" )", re.M)
used = net.sub(lambda match: match.group(1) + f"( {spare} A ) ", opened, count=1)
used = used.replace("\nEND NETS", f"\n    - planted_out ( {spare} Y ) + USE SIGNAL ;\nEND NETS", 1)
open(f"{sys.argv[2]}/spare_used.def", "w").write(used)
print(f"{spare}: A moved from {tie.group(1)} to {live.group(1)} and Y on planted_out, or A left open")
EOF
    try spare_table spare_table "$python" "$scripts/spare_table.py" "$folder/spare_used.def" "$folder/spare_used.tsv" \
            --base "$top_final_layout" \
        -- "$python" "$scripts/spare_table.py" "$folder/spare_open.def" "$folder/spare_open.tsv" --base "$top_final_layout"
}

spare_copy() {
    # One spare NAND2 of the top in use in a netlist copy, which the equivalence copy must keep
    local copy_script spare good planted
    copy_script=$(ls "$root"/tools/*/remove_spares.py 2>/dev/null | head -1)
    if [ -z "$copy_script" ]; then
        echo "FAIL fault spare_copy: no remove_spares.py under tools/"
        failures=$((failures + 1))
        return
    fi
    spare=$("$python" - "$top_netlist" "$folder/spare_used.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"\n\s*NAND2\w+\s+(spare_\w+)\s*\((.*?)\);", text, re.S)
live = re.search(r"\n\s*NAND2\w+\s+(?!spare_)\S+\s*\(\s*\.A\(\s*([^)\s]+)\s*\)", text)
if not cell or not live:
    sys.exit("no spare NAND2 or live net in the netlist")
body = re.sub(r"\.A\([^)]*\)", f".A({live.group(1)})", cell.group(2), count=1) + ",\n    .Y(planted_out)"
text = text[:cell.start(2)] + body + text[cell.end(2):]
text = re.sub(r"(\n\s*wire\s)", r"\n wire planted_out;\1", text, count=1)
open(sys.argv[2], "w").write(text)
print(cell.group(1))
EOF
    ) || { echo "FAIL fault spare_copy: could not plant it"; failures=$((failures + 1)); return; }
    cp "$top_netlist" "$folder/spare_base.v"
    echo "Fault spare_copy: good input"
    "$python" "$copy_script" "$folder/spare_base.v" > "$folder/spare_copy.good.log" 2>&1
    good=$?
    echo "  $(tail -1 "$folder/spare_copy.good.log")"
    echo "Fault spare_copy: $spare in use"
    "$python" "$copy_script" "$folder/spare_used.v" > "$folder/spare_copy.fault.log" 2>&1
    planted=$?
    echo "  $(tail -1 "$folder/spare_copy.fault.log")"
    if [ $good -eq 0 ] && [ $planted -eq 0 ] && ! grep -qE "^\s*\w+\s+spare_\w+\s*\(" "$folder/spare_base.v" &&
       grep -qE "^\s*NAND2\w+\s+$spare\s*\(" "$folder/spare_used.v" && grep -q "\.Y(planted_out)" "$folder/spare_used.v"; then
        echo "PASS fault spare_copy: the copy keeps $spare and takes every spare off the base"
    else
        echo "FAIL fault spare_copy: the copy did not keep $spare or left a spare in the base, see $folder/spare_copy.*.log"
        failures=$((failures + 1))
    fi
}

checks=${*:-floorplan slvt delay_bits clock_tree flat_timing flat_parasitics scan_shift xcheck masks spare_table spare_copy}
for name in $checks; do
    $name
done
echo "$failures fault(s) not caught"
[ $failures -eq 0 ]
