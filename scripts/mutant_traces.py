"""Counterexample traces of the mutant check's survivors

The mutant check writes the RTL as it reads it, with every mutant behind a select, to
mutants/mutated.v of its run folder. For each surviving mutant this script builds the miter of
that netlist with the mutant's select on against the same netlist with every select off, and asks
the open tools' model checker four questions of it, from a start of zeros as the check does:

  free        every input free, as in the check's first proof
  scan_low    scan_en held low, as in the check's second analysis
  strap_0     scan_en held low and tile_first held at 0
  strap_1     scan_en held low and tile_first held at 1

The first proof is the check's own (dprove with its options), the second analysis its pdr; where
an engine leaves a question open the next takes it (dprove without a frame bound, then bounded
model checking, whose last frame is reported where it finds no difference).

A clock gate becomes an enable: its latch is open while the clock is low, so a gated edge comes
exactly when the enable or the test input is high before the edge. A difference is replayed in the
simulator on netlists written from the same miter halves, which names the first port that differs
and its edge; the trace lists the control inputs edge by edge and counts the data bits that the
shortened counterexample still sets.

usage: mutant_traces.py --check DIR --out DIR [--mutants 92,93] [--jobs N] [--cpu S] [--second-cpu S]
The simulator's command line comes from SIM, as for the other checks (scripts/simulation.py).
Exit 0 when every question was answered and every difference replayed, 1 otherwise.
"""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

CONTROLS = ["rst_n", "bypass", "tile_first", "scan_en"]

# name: (held inputs, engine)
QUESTIONS = collections.OrderedDict([
    ("free", ({}, "proof")),
    ("scan_low", ({"scan_en": 0}, "second")),
    ("strap_0", ({"scan_en": 0, "tile_first": 0}, "proof")),
    ("strap_1", ({"scan_en": 0, "tile_first": 1}, "proof")),
])

# The check's first proof, as its command files give it, and its second analysis. Where an engine
# leaves a question open, the next one in the list takes it: bounded model checking looks for a
# short difference, and where it finds none its last frame is reported.
PROOF = "dprove -r -m -j -F 2 -V 0 -A 8 -E 500"
SECOND = "pdr"
ENGINES = {
    "proof": [PROOF, "bmc3 -F 60 -v"],
    "second": [SECOND, "dprove", "bmc3 -F 60 -v"],
}

GATE = re.compile(r"\s*ICGx1_ASAP7_75t_R\s+\S+\s*\(\s*\.CLK\((\w+)\),\s*\.ENA\(([^)]*)\),"
                  r"\s*\.GCLK\((\w+)\),\s*\.SE\(([^)]*)\)\s*\);")


def formal_netlist(text, name, number, holds):
    """The check's netlist with one mutant on (or none), clock gates as enables, inputs held"""
    start = text.index("module signoff_select")
    select = "150'd0" if number is None else f"150'd1 << {number}"
    text = text[:start] + f"module {name}_select(output [149:0] on);\n  assign on = {select};\nendmodule\n"
    text = text.replace("signoff_select signoff_select", f"{name}_select signoff_select")
    gates = {m.group(3): (m.group(1), m.group(2), m.group(4)) for m in GATE.finditer(text)}
    if not gates:
        raise ValueError("the check's netlist holds no clock gate cell")
    text = GATE.sub("", text)

    # A mutant on a gate's clock pin holds it high, so that gate gives no edge while it is on
    select_net = re.search(r"signoff_select \(\s*\.on\((\w+)\)", text).group(1)
    stuck = {m.group(1): int(m.group(2)) == number for m in
             re.finditer(rf"assign (\w+) = clk \| {select_net}\[(\d+)\];", text)}

    def enable(match):
        if match.group(1) not in gates:
            return match.group(0)
        clock, enable_net, test = gates[match.group(1)]
        if clock != "clk" and clock not in stuck:
            raise ValueError(f"clock gate {match.group(1)} takes its clock from {clock}")
        if stuck.get(clock):
            return "always @(posedge clk) if (1'b0)"
        return f"always @(posedge clk) if (({enable_net}) | ({test}))"

    text = re.sub(r"always @\(posedge (\w+)\)", enable, text)
    if re.search(r"always @\(posedge (?!clk\))", text):
        raise ValueError("a register is clocked by a net that is neither the clock nor a clock gate")
    for port, value in holds.items():
        text, declared = re.subn(rf"\n  input {port};\n  wire {port};", f"\n  wire {port} = 1'b{value};", text)
        header_end = text.index(");")
        header, listed = re.subn(rf"\b{port}, ", "", text[:header_end], count=1)
        if declared != 1 or listed != 1:
            raise ValueError(f"input {port} is not a one-bit port of the check's netlist")
        text = header + text[header_end:]
    if "module ssbic_tile(" not in text:
        raise ValueError("the check's netlist has no module ssbic_tile")
    return text.replace("module ssbic_tile(", f"module {name}(", 1)


def run(command, folder, log, cpu=None):
    line = command if cpu is None else f"prlimit --cpu={cpu} {command}"
    with open(os.path.join(folder, log), "w") as handle:
        result = subprocess.run(["bash", "-c", line], cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    with open(os.path.join(folder, log), errors="replace") as handle:
        return result.returncode, handle.read()


# Registers start at zero before any optimization, so that one which a mutant never loads becomes
# the constant 0 of the start and not an unknown
MITER = """read_verilog -sv gold.v mut.v
hierarchy -check
proc
flatten
setundef -init -zero
opt_clean
miter -equiv -flatten gold mut miter
hierarchy -top miter
opt -fast
memory_map
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -undriven -zero
setundef -init -zero
opt_clean
write_aiger -zinit -map miter.map miter.aig
"""

REPLAY = """read_verilog -sv gold.v mut.v
hierarchy -check
proc
flatten
setundef -init -zero
opt_clean
write_verilog -noattr replay_netlists.v
"""


def verdict(log):
    """difference (frame), proved, or undecided, from the model checker's log"""
    frame = re.search(r"asserted in frame (\d+)", log)
    if frame:
        return "difference", int(frame.group(1))
    if re.search(r"Networks are equivalent|Property proved|^UNSATISFIABLE", log, re.M):
        return "proved", None
    return "undecided", None


def ask(mutated, number, question, out, cpu, second_cpu):
    holds, engine = QUESTIONS[question]
    folder = os.path.join(out, str(number), question)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "gold.v"), "w") as handle:
        handle.write(formal_netlist(mutated, "gold", None, holds))
    with open(os.path.join(folder, "mut.v"), "w") as handle:
        handle.write(formal_netlist(mutated, "mut", number, holds))
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(MITER)
    code, log = run("yosys -q -l miter.log miter.ys", folder, "miter.out")
    if code != 0 or not os.path.isfile(os.path.join(folder, "miter.aig")):
        return {"question": question, "result": "undecided", "note": "the miter was not built", "folder": folder}
    prefix = "read_aiger miter.aig; strash; &get; &lcorr; &scl; &put"
    steps = [(command, f"engine{index}.log") for index, command in enumerate(ENGINES[engine])]
    notes = []
    for command, log_name in steps:
        if os.path.exists(os.path.join(folder, "cex.txt")):
            os.remove(os.path.join(folder, "cex.txt"))
        full = f"yosys-abc -c '{prefix}; print_stats; {command}; write_cex -n -m cex.txt'"
        code, log = run(full, folder, log_name, second_cpu if command == SECOND else cpu)
        if "The network is combinational" in log and " and =      0 " in log:
            # Latch correspondence alone left the miter's output a constant
            _, check = run(f"yosys-abc -c '{prefix}; iprove'", folder, "constant.log", cpu)
            result, frame = verdict(check)
        else:
            result, frame = verdict(log)
        seconds = re.findall(r"Time =\s+([\d.]+) sec", log)
        if result == "undecided" and command.startswith("bmc3"):
            frames = re.findall(r"^\s*(\d+) [+-] :", log, re.M)
            if frames:
                notes.append(f"bmc3: no difference in frames 0 to {int(frames[-1]) - 1}" +
                             ("" if code == 0 else f", stopped at its limit (exit {code})"))
                continue
        notes.append(f"{command.split()[0]}: {result}" + (f" at frame {frame}" if frame is not None else "") +
                     (f", {seconds[-1]} s" if seconds else "") + ("" if code == 0 else f", exit {code}"))
        if result != "undecided":
            break
    answer = {"question": question, "result": result, "frame": frame, "note": "; ".join(notes), "folder": folder,
              "holds": holds}
    if result == "difference":
        answer["trace"] = trace(folder, frame)
    return answer


def trace(folder, frame):
    """Inputs of the shortened counterexample, edge by edge"""
    names = {}
    with open(os.path.join(folder, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "input":
                names[int(fields[1])] = (fields[3][3:], int(fields[2]))
    values = collections.defaultdict(dict)
    length = None
    with open(os.path.join(folder, "cex.txt")) as handle:
        for line in handle:
            match = re.match(r"pi(\d+)@(\d+)=([01])", line)
            if match:
                values[int(match.group(2))][names[int(match.group(1))]] = int(match.group(3))
            match = re.match(r"# COUNTEREXAMPLE LENGTH: (\d+)", line)
            if match:
                length = int(match.group(1))
    if length != frame + 1:
        raise ValueError(f"{folder}: the counterexample has {length} frames, the verdict {frame + 1}")
    return [values[t] for t in range(length)]


def replay(answer, sim, ports):
    """Simulate the counterexample on both netlists and name the first output that differs"""
    folder = answer["folder"]
    # Every question of a mutant replays on the netlists of its free question, written once, so that
    # held inputs are driven at their held value
    free = os.path.join(os.path.dirname(folder), "free")
    netlists = os.path.join(free, "replay_netlists.v")
    if not os.path.isfile(netlists):
        with open(os.path.join(free, "replay.ys"), "w") as handle:
            handle.write(REPLAY)
        code, log = run("yosys -q -l replay.log replay.ys", free, "replay.out")
        if code != 0 or not os.path.isfile(netlists):
            return f"the replay netlists were not written (exit {code})"
    inputs = [(n, w) for n, (d, w) in ports.items() if d == "input"]
    outputs = [(n, w) for n, (d, w) in ports.items() if d == "output"]
    lines = ["module replay_tb;"]
    for name, width in inputs:
        lines.append(f"  reg [{width - 1}:0] {name} = 0;")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] gold_{name}, mut_{name};")
    for side in ("gold", "mut"):
        connections = [f".{n}({n})" for n, _ in inputs] + [f".{n}({side}_{n})" for n, _ in outputs]
        lines.append(f"  {side} u_{side} ({', '.join(connections)});")
    lines.append("  integer differences = 0;")
    lines.append("  initial begin")
    for t, frame in enumerate(answer["trace"]):
        words = collections.defaultdict(int)
        for (name, bit), value in frame.items():
            words[name] |= value << bit
        for name, value in answer["holds"].items():
            words[name] = value
        for name, width in inputs:
            if name != "clk":
                lines.append(f"    {name} = {width}'h{words.get(name, 0):x};")
        lines.append("    #1;")
        for name, _ in outputs:
            lines.append(f"    if (gold_{name} !== mut_{name}) begin differences = differences + 1; "
                         f"$display(\"DIFFERS {name} frame {t} gold %h mutant %h\", gold_{name}, mut_{name}); end")
        lines.append("    clk = 1; #1; clk = 0; #1;")
    lines.append("    $display(\"REPLAY END %0d differences\", differences);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = os.path.join(folder, "replay_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    code, text = simulation.run(sim, [netlists, bench], "replay_tb", folder,
                                os.path.join(folder, "sim.log"))
    if "REPLAY END" not in text:
        return f"the replay did not run to its end (exit {code})"
    differs = re.findall(r"^DIFFERS (\S+) frame (\d+) gold (\S+) mutant (\S+)", text, re.M)
    if not differs:
        return "the replay shows no difference"
    first = min(int(f) for _, f, _, _ in differs)
    return ", ".join(f"{name} at frame {f}" for name, f, _, _ in differs if int(f) == first)


def summary_line(number, change, answers):
    return f"mutant {number}: {change}\n" + "".join(
        f"  {a['question']:9s} {a['result']:10s} {a['note']}" + (f"; replay: {a['replay']}" if 'replay' in a else "")
        + "\n" for a in answers)


def trace_table(answer):
    rows = [f"    {'frame':>5s} " + " ".join(f"{c:>10s}" for c in CONTROLS) + "  data bits set"]
    for t, frame in enumerate(answer["trace"]):
        cells = []
        for control in CONTROLS:
            if control in answer["holds"]:
                cells.append(f"{'held ' + str(answer['holds'][control]):>10s}")
            else:
                value = frame.get((control, 0))
                cells.append(f"{'-' if value is None else value:>10}")
        data = collections.Counter(name for (name, _), _ in frame.items() if name not in CONTROLS)
        rows.append(f"    {t:5d} " + " ".join(cells) + "  " + ", ".join(f"{n} {c}" for n, c in sorted(data.items())))
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="the mutant check's folder (mutated.v, mutants.csv)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutants", help="numbers, with commas; default: every survivor in mutants.csv")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpu", type=int, default=900, help="CPU seconds for each model checker run")
    parser.add_argument("--second-cpu", type=int, default=120, help="CPU seconds for the second analysis's engine")
    args = parser.parse_args()
    sim = os.environ.get("SIM")
    mutated_path = os.path.join(args.check, "mutated.v")
    table_path = os.path.join(args.check, "mutants.csv")
    for path in (mutated_path, table_path):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    with open(mutated_path) as handle:
        mutated = handle.read()
    with open(table_path) as handle:
        table = {int(r["number"]): r for r in csv.DictReader(handle)}
    numbers = [int(n) for n in args.mutants.split(",")] if args.mutants else \
        sorted(n for n, r in table.items() if r["verdict"] == "survived")
    if not numbers:
        print("FAIL inputs: no survivor in mutants.csv and no mutant given")
        return 1
    os.makedirs(args.out, exist_ok=True)
    ports = simulation.ports([mutated_path], "ssbic_tile")
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number in numbers:
            for question in QUESTIONS:
                jobs[(number, question)] = pool.submit(ask, mutated, number, question, args.out, args.cpu,
                                                       args.second_cpu)
        answers = {key: job.result() for key, job in jobs.items()}
    complete = True
    text = ""
    traces = ""
    for number in numbers:
        row = []
        for question in QUESTIONS:
            answer = answers[(number, question)]
            if answer["result"] == "undecided":
                complete = False
            if answer["result"] == "difference":
                if not sim:
                    answer["replay"] = "not run: no simulator command (SIM)"
                    complete = False
                else:
                    answer["replay"] = replay(answer, sim, ports)
                    if " at frame " not in answer["replay"]:
                        complete = False
                traces += f"mutant {number}, {question}: difference at frame {answer['frame']}; " \
                          f"replay: {answer['replay']}\n" + trace_table(answer)
            row.append(answer)
        text += summary_line(number, table[number]["change"] if number in table else "", row)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "traces.txt"), "w") as handle:
        handle.write(traces)
    print(text, end="")
    print(f"traces in {os.path.join(args.out, 'traces.txt')}")
    print("mutant traces: " + ("every question answered" if complete else "some question is undecided or not replayed"))
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
