"""Steps shared by the gate-level simulations: port check, cell models, build and run."""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "gate" / "icg_cell.v"
TOP = "rgbd_odometry"

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_file(relative):
    if "PLATFORM_DIR" not in os.environ:
        fail("PLATFORM_DIR is not set, so the kit's models are unknown")
    return Path(os.environ["PLATFORM_DIR"]) / relative


def read_netlist(netlist):
    """Ports of the top module with their bit ranges, and every cell type with whether any instance has pins."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"cannot read the netlist {netlist}: {error.strerror}")
    if not re.search(rf"^\s*module\s+{TOP}\b", text, re.M):
        fail(f"{netlist} holds no module {TOP}")

    buses = {}
    split = []
    cells = {}
    for line in text.splitlines():
        declaration = DECLARATION.match(line)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            if name.startswith("\\"):
                split.append(name)
                continue
            low, high = (min(int(msb), int(lsb)), max(int(msb), int(lsb))) if msb else (None, None)
            buses[name] = (direction, low, high)
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            cell, rest = instance.group(1), instance.group(3)
            cells[cell] = cells.get(cell, False) or not rest.strip().startswith(")")
    # The benches connect to the ports by their RTL names.
    if split:
        fail(f"{netlist} has {len(split)} escaped ports such as {split[0]}, where the RTL has buses")
    if not buses:
        fail(f"no ports found in {netlist}")
    return buses, cells


def pin_connection(text, instance, pin):
    """Start, end and net of one pin connection of an instance, in the netlist's text.

    The net keeps its trailing blank, which ends an escaped name.
    """
    match = re.search(rf"\s\\?{re.escape(instance)}\s+\(.*?\);", text, re.S)
    if not match:
        fail(f"the netlist has no instance {instance}")
    connection = re.search(rf"\.{pin}\((.*?)\)\s*[,)]", match.group(0), re.S)
    if not connection:
        fail(f"{instance} has no {pin} connection")
    start = match.start() + connection.start(1)
    return start, start + len(connection.group(1)), connection.group(1)


def liberty_models(out):
    """Functional models of every cell of the three Vt libraries, from the TT Liberty."""
    models = Path(out) / "asap7_cells.v"
    libraries = os.environ.get("TT_LIBS", "").split()
    if not libraries:
        fail("TT_LIBS is not set, so the cell Liberty files are unknown")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    # Each flop model keeps a second register for the unused IQNN node, which opt_clean drops.
    script += ["opt_clean", f"write_verilog -noattr {models}"]
    run(["yosys", "-q", "-p", "; ".join(script)], "cell models", Path(out) / "models.log")
    return models


def macro_model(out):
    """The kit's macro model without its specify block, whose edge path Icarus cannot parse."""
    text = kit_file("verilog/fakeram_256x128.v").read_text()
    model = Path(out) / "fakeram_256x128.v"
    model.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
    return model


def empty_models(cells, defined, path):
    """Empty modules for cells without pins (taps, fillers, decaps); any other missing cell fails."""
    missing = sorted(cell for cell in cells if cell not in defined)
    with_pins = [cell for cell in missing if cells[cell]]
    if with_pins:
        fail(f"no simulation model for cells {', '.join(with_pins)}")
    Path(path).write_text("".join(f"module {cell};\nendmodule\n\n" for cell in missing))


def prepare(netlist, out):
    """Everything the bench needs besides itself, as a list of source files."""
    Path(out).mkdir(parents=True, exist_ok=True)
    buses, cells = read_netlist(netlist)
    models = liberty_models(out)
    macro = macro_model(out)
    defined = set()
    for source in (models, ICG_MODEL, macro):
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(source).read_text(), re.M))
    physical = Path(out) / "physical_cells.v"
    empty_models(cells, defined, physical)
    print(f"netlist {netlist}: {len(buses)} ports, {len(cells)} cell types")
    return buses, [Path(netlist), models, ICG_MODEL, macro, physical]


def run(command, step, log):
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{step} stopped with exit code {result.returncode}")
    print(f"{step}: {time.monotonic() - start:.0f} s")


def build(bench, top, sources, out):
    """Icarus image. The bench comes first, so its timescale also covers the netlist and the models."""
    image = Path(out) / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", image, bench, *sources]
    run(command, "iverilog build", Path(out) / "build.log")
    return ["vvp", "-n", image]


def build_verilator(bench, top, sources, out):
    """Two-state Verilator binary, built on two threads.

    The C++ is compiled without optimization and the DFG pass is off. On the
    placed netlist this brought the build from 17 to 7 minutes, and the run
    from 1 to 4 seconds.
    """
    objects = Path(out) / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-fno-dfg", "-CFLAGS", "-O0", "--top-module", top, "--Mdir", objects, bench, *sources]
    run(command, "verilator build", Path(out) / "build.log")
    return [objects / f"V{top}"]


def simulate(command, plusargs, out):
    log = Path(out) / "sim.log"
    run([*command, *plusargs], "simulation", log)
    return log.read_text()
