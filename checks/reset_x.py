#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
CLOCK_TO_OUTPUT_NS = 0.1


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


# CELLS
def physical_cells(lef):
    """Cells that the kit's LEF classes as fillers, decaps, taps, end caps or antenna diodes."""
    cells = set()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef.read_text(), flags=re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), flags=re.M)
        if kind and set(kind.group(1).split()) & PHYSICAL_CLASSES:
            cells.add(match.group(1))
    return cells


def flip_flops(models):
    """{cell: [(clock, output)]}, the rising-edge paths of every flip-flop in the kit's models."""
    found = {}
    for path in models:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), flags=re.M | re.S):
            body = match.group(2)
            if not re.search(r"^\s*ihp_dff\w*\s*\(", body, flags=re.M):
                continue
            paths = sorted(set(re.findall(r"\(\s*posedge\s+(\w+)\s*=>\s*\(\s*(\w+)\s*:", body)))
            if paths:
                found[match.group(1)] = paths
    return found


# NETLISTS
def filter_netlist(path, physical, work):
    """Copies a netlist into the work folder without its physical-only cells. Returns its modules'
    instances as {module: [(cell, name)]} and the number of cells left out."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    modules = {}
    kept = []
    removed = 0
    skipping = False
    module = None
    for line in path.read_text().splitlines(keepends=True):
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        declared = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
        if declared:
            module = declared.group(1)
            modules[module] = []
        else:
            found = instance.match(line)
            if found and module:
                if found.group(1) in physical:
                    removed += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
                modules[module].append((found.group(1), found.group(2)))
        kept.append(line)
    if not modules:
        fail(f"{path} holds no module")
    copy = work / f"{next(iter(modules))}.v"
    copy.write_text("".join(kept))
    return copy, modules, removed


def hierarchy_name(name):
    return f"{name} " if name.startswith("\\") else name


def flop_delays(modules, top, flops, work):
    """A second root module that gives every flip-flop a clock-to-output delay by SDF. Returns its
    file and the number of flip-flops."""
    if top not in modules:
        fail(f"no netlist defines {top}")
    files = {}
    for cell, paths in flops.items():
        iopaths = "\n".join(f"    (IOPATH (posedge {clock}) {output} ({CLOCK_TO_OUTPUT_NS}) ({CLOCK_TO_OUTPUT_NS}))"
                            for clock, output in paths)
        files[cell] = work / f"delay_{cell}.sdf"
        files[cell].write_text(f"""(DELAYFILE
  (SDFVERSION "3.0")
  (TIMESCALE 1ns)
  (CELL
    (CELLTYPE "{cell}")
    (INSTANCE)
    (DELAY (ABSOLUTE
{iopaths}
    ))
  )
)
""")

    # Icarus's SDF reader splits an instance path at every dot, escaped or not, so each flop is
    # annotated in its own scope.
    calls = []
    stack = [("reset_x_tb.dut", top)]
    while stack:
        scope, module = stack.pop()
        for cell, name in modules[module]:
            if cell in modules:
                stack.append((f"{scope}.{hierarchy_name(name)}", cell))
            elif cell in flops:
                calls.append(f'        $sdf_annotate("{files[cell]}", {scope}.{hierarchy_name(name)});')
    path = work / "flop_delays.v"
    path.write_text("module reset_x_delays;\n    initial begin\n" + "\n".join(calls) + "\n    end\nendmodule\n")
    return path, len(calls)


def rtl_sources(arguments, design, macros):
    files = list(design["files"])
    for item in arguments.replace:
        original, copy = item.split("=", 1)
        if original not in files:
            fail(f"{original} is not among the design's files")
        files[files.index(original)] = copy
    sources = files + arguments.model + macros + [arguments.bench]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    return sources


def netlist_sources(arguments, design, macros, work):
    if arguments.replace:
        fail("--replace applies to the RTL, not to netlists")
    for path in arguments.netlist + [str(path) for path in CELL_MODELS + [CELL_LEF]] + macros + [arguments.bench]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    physical = physical_cells(CELL_LEF)
    flops = flip_flops(CELL_MODELS)
    if not physical or not flops:
        fail(f"found no physical-only cell in {CELL_LEF} or no flip-flop in the kit's models")

    netlists = []
    modules = {}
    for path in arguments.netlist:
        copy, defined, removed = filter_netlist(Path(path), physical, work)
        again = sorted(set(defined) & set(modules))
        if again:
            fail(f"{path} defines {', '.join(again)} again")
        modules.update(defined)
        netlists.append(str(copy))
        print(f"{path}: {', '.join(defined)}, {removed} physical-only cells left out")

    delays, count = flop_delays(modules, design["top"], flops, work)
    print(f"{count} flip-flops with {CLOCK_TO_OUTPUT_NS} ns from clock to output")
    return [str(path) for path in CELL_MODELS] + macros + netlists + [arguments.bench, str(delays)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="checks/reset_x_tb.sv")
    parser.add_argument("--model", action="append", default=["tb/models/sg13g2_slgcp_1.v"], help="own cell models for the RTL")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file to simulate in place of another")
    parser.add_argument("--netlist", action="append", default=[], help="final netlists of both levels, in place of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"{arguments.design} does not exist")
    with open(arguments.design) as stream:
        design = json.load(stream)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    macros = [str(SRAM_MODELS / f"{name}.v") for name in design.get("macros", []) if name.startswith("RM_IHPSG13")]
    macros += [str(SRAM_MODELS / name) for name in SRAM_CORES]
    # The kit's cells have no delay, so a flop behind a deeper branch of the clock tree would
    # take the value that its driver loads at the same edge. In the netlists every flip-flop
    # gets 0.1 ns from clock to output by SDF, which Icarus applies only with -gspecify.
    if arguments.netlist:
        sources = netlist_sources(arguments, design, macros, work)
        options = ["-gspecify", "-s", "reset_x_tb", "-s", "reset_x_delays"]
    else:
        sources = rtl_sources(arguments, design, macros)
        options = ["-s", "reset_x_tb"] + [f"-I{path}" for path in design.get("inc") or []]

    # BUILD AND RUN
    command = ["iverilog", "-g2012", "-DFUNCTIONAL"] + options + ["-o", str(work / "reset_x.vvp")] + sources
    run(command, work / "iverilog.log", arguments.timeout)
    run(["vvp", "-n", str(work / "reset_x.vvp")], work / "vvp.log", arguments.timeout)

    # VERDICT
    lines = (work / "vvp.log").read_text().splitlines()
    annotation = [line for line in lines if line.startswith(("SDF ERROR", "SDF WARNING"))]
    if annotation:
        print(annotation[0])
        fail(f"{len(annotation)} errors or warnings on the flip-flop delays, see {work / 'vvp.log'}")
    for line in lines:
        if line.startswith("X at ") or line.startswith("FIGURE "):
            print(line)
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if len(verdicts) != 1:
        fail(f"the simulation gave no verdict, see {work / 'vvp.log'}")
    print(verdicts[0])
    if not verdicts[0].startswith("XCHECK PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
