#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="checks/reset_x_tb.sv")
    parser.add_argument("--model", action="append", default=["tb/models/sg13g2_slgcp_1.v"])
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file to simulate in place of another")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"{arguments.design} does not exist")
    with open(arguments.design) as stream:
        design = json.load(stream)

    # SOURCES
    files = list(design["files"])
    for item in arguments.replace:
        original, copy = item.split("=", 1)
        if original not in files:
            fail(f"{original} is not among the design's files")
        files[files.index(original)] = copy
    sram = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    macros = [str(sram / f"{name}.v") for name in design.get("macros", []) if name.startswith("RM_IHPSG13")]
    macros += [str(sram / name) for name in SRAM_CORES]
    sources = files + arguments.model + macros + [arguments.bench]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # BUILD AND RUN
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    includes = [f"-I{path}" for path in design.get("inc") or []]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(work / "reset_x.vvp")] + includes + sources
    for step, log in ((command, work / "iverilog.log"), (["vvp", "-n", str(work / "reset_x.vvp")], work / "vvp.log")):
        with open(log, "w") as stream:
            try:
                result = subprocess.run(step, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except FileNotFoundError:
                fail(f"{step[0]} is not installed")
            except subprocess.TimeoutExpired:
                fail(f"{step[0]} ran past {arguments.timeout} s, see {log}")
        if result.returncode:
            fail(f"{step[0]} stopped with code {result.returncode}, see {log}")

    # VERDICT
    lines = (work / "vvp.log").read_text().splitlines()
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
