"""Simulator runs for the project's own checks"""

import glob
import os
import re
import shlex
import subprocess
import sys

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)


def platform_dir():
    folder = os.environ.get("PLATFORM_DIR")
    if not folder:
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return folder


def cell_models(folder):
    """Write the kit's cell models in all three flavors to folder, and return their files"""
    sources = sorted(glob.glob(os.path.join(platform_dir(), "verilog", "stdcell", "asap7sc7p5t_*.v")))
    sources.append(os.path.join(platform_dir(), "verilog", "stdcell", "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        raise OSError(f"the kit's cell models are incomplete in {platform_dir()}/verilog/stdcell")
    text = ""
    for path in sources:
        with open(path) as handle:
            text += handle.read() + "\n"

    # The kit ships RVT models only. The other flavors differ in timing alone, so their modules
    # are copies under their own names, without a second copy of the shared primitives.
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavor in ("R", "L", "SL"):
        body = text if flavor == "R" else PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
        path = os.path.join(folder, f"cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(body)
        files.append(path)
    return files


def run(command, files, top, folder, log_path):
    """Run the simulator's command line on a file list, and return its exit code and output"""
    if not command:
        raise ValueError("no simulator command: give --sim or set SIM")
    filelist = os.path.join(folder, "files.f")
    with open(filelist, "w") as handle:
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
    line = command.format(filelist=shlex.quote(filelist), top=top, dir=shlex.quote(folder))
    print(f"Running {line}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(["bash", "-c", line], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace")
        log.write(result.stdout)
    return result.returncode, result.stdout


def ports(netlist_paths, top):
    """Directions and widths of the top module's ports, from its port declarations"""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M)
    for path in netlist_paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b.*?^\s*endmodule", text, re.S | re.M)
        if not match:
            continue
        result = {}
        for direction, msb, lsb, names in declaration.findall(match.group()):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if name:
                    result[name] = (direction, width)
        if not result:
            raise ValueError(f"no port declarations in module {top} of {path}")
        return result
    raise ValueError(f"module {top} is not in {', '.join(netlist_paths)}")


def fail_inputs(message):
    print(f"FAIL inputs: {message}")
    sys.exit(2)
