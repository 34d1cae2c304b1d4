#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MAX_LENGTH = 500
EXTRA_CYCLES = 128


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# LIBERTY
def liberty_cells(path):
    """{cell: {"pins": {pin: (direction, function)}, "kind": ff|latch|gate|comb}} from a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "ff"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        else:
            kind = "comb"
        cells[match.group(1)] = {"pins": pins, "kind": kind}
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            fail("unbalanced braces in a Liberty file")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def plain(function):
    return re.sub(r"[\s()]", "", function)


def through_cells(cells):
    """Cells that pass the scan data on: {cell: (input, output, inverted)}. Buffers, inverters and lockup latches."""
    found = {}
    for name, cell in cells.items():
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
                   if direction == "output" and function]
        if cell["kind"] == "comb" and len(inputs) == 1 and len(outputs) == 1:
            pin, function = outputs[0]
            if plain(function) == inputs[0]:
                found[name] = (inputs[0], pin, False)
            elif plain(function) in (f"!{inputs[0]}", f"{inputs[0]}'"):
                found[name] = (inputs[0], pin, True)
        elif cell["kind"] == "latch" and "D" in cell["pins"]:
            for pin, function in outputs:
                if plain(function) in ("IQ", "IQN"):
                    found[name] = ("D", pin, plain(function) == "IQN")
                    break
    return found


def scan_flops(cells):
    """{cell: [(output, inverted)]} for flip-flops with a scan data pin."""
    found = {}
    for name, cell in cells.items():
        if cell["kind"] != "ff" or "SCD" not in cell["pins"]:
            continue
        outputs = [(pin, plain(function) == "IQN") for pin, (direction, function) in cell["pins"].items()
                   if direction == "output" and function and plain(function) in ("IQ", "IQN")]
        found[name] = outputs
    return found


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


# NETLIST
def flatten(arguments, work):
    script = work / "flatten.ys"
    lines = [f"read_liberty -lib {path}" for path in arguments.liberty + arguments.macro_liberty]
    lines += [f"read_verilog {path}" for path in arguments.netlist]
    lines += [f"hierarchy -top {arguments.top}", "flatten", f"write_json {work / 'flat.json'}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "flatten.log", 1800)
    with open(work / "flat.json") as stream:
        design = json.load(stream)
    return design["modules"][arguments.top]


def connectivity(module):
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((name, port, index))
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                outputs.setdefault(bit, []).append((name, index))
    return loads, outputs


# CHAIN TRACING
def reach(bit, module, loads, outputs, through, scan_out):
    """Scan data pins and scan outputs that a net reaches through buffers, inverters and lockup latches."""
    flops, exits, boxes = [], [], []
    stack = [(bit, False)]
    seen = set()
    while stack:
        bit, inverted = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, index in outputs.get(bit, []):
            if name == scan_out:
                exits.append((index, inverted))
        for name, port, _ in loads.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind in through and port == through[kind][0]:
                stack.append((cell["connections"][through[kind][1]][0], inverted ^ through[kind][2]))
            elif port == "SCD":
                flops.append((name, inverted))
            elif not kind.startswith("sg13g2_") and not kind.startswith("$"):
                boxes.append(f"{name}/{port}")
    return flops, exits, boxes


def trace(chain, module, loads, outputs, through, flops, arguments):
    """The flops of one chain in shift order and its polarity, or a reason why it is broken."""
    bit = module["ports"][arguments.scan_in]["bits"][chain]
    members = []
    inverted = False
    visited = set()
    where = arguments.scan_in + f"[{chain}]"
    while True:
        found, exits, boxes = reach(bit, module, loads, outputs, through, arguments.scan_out)
        if len(found) > 1:
            return None, None, f"forks after {where} into {found[0][0]} and {found[1][0]}"
        if found and exits:
            return None, None, f"{where} reaches both {found[0][0]} and {arguments.scan_out}[{exits[0][0]}]"
        if exits:
            index, polarity = exits[0]
            if len(exits) > 1 or index != chain:
                return None, None, f"ends on {arguments.scan_out}[{index}]"
            return members, inverted ^ polarity, None
        if not found:
            if boxes:
                return None, None, f"enters {boxes[0]}, which has no netlist"
            return None, None, f"is broken after {where}: no scan data pin or {arguments.scan_out}[{chain}] follows"
        name, polarity = found[0]
        if name in visited:
            return None, None, f"loops back to {name}"
        visited.add(name)
        members.append(name)
        cell = module["cells"][name]
        if cell["type"] not in flops:
            return None, None, f"reaches {name} ({cell['type']}), which is no scan flop"
        outputs_used = [(pin, flip) for pin, flip in flops[cell["type"]] if cell["connections"].get(pin)]
        if len(outputs_used) != 1:
            return None, None, f"{name} has {len(outputs_used)} connected outputs"
        pin, flip = outputs_used[0]
        inverted ^= polarity ^ flip
        bit = cell["connections"][pin][0]
        where = name
        if len(members) > 4 * arguments.max_length:
            return None, None, f"runs past {4 * arguments.max_length} flops"


# SIMULATION
def bench(module, arguments, cycles, work):
    holds = dict(item.split("=", 1) for item in arguments.hold)
    declarations, connections, settings = [], [], []
    for name, port in sorted(module["ports"].items()):
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f"        .{name}({name})")
        if port["direction"] == "output":
            declarations.append(f"    wire {vector}{name};")
        else:
            declarations.append(f"    logic {vector}{name};")
            if name not in arguments.clock and name != arguments.scan_in:
                settings.append(f"        {name} = {holds.get(name, '0')};")
    unknown = sorted(set(holds) - set(module["ports"]))
    if unknown:
        fail(f"--hold names no port of {arguments.top}: {', '.join(unknown)}")
    missing = sorted(set(arguments.clock) - set(module["ports"]))
    if missing:
        fail(f"--clock names no port of {arguments.top}: {', '.join(missing)}")
    width = len(module["ports"][arguments.scan_in]["bits"])
    clocks_high = "\n".join(f"        {name} = 1;" for name in arguments.clock)
    clocks_low = "\n".join(f"        {name} = 0;" for name in arguments.clock)
    words = (width + 31) // 32
    pattern = " ".join(f"pattern[{32 * word + 31 if 32 * word + 31 < width else width - 1}:{32 * word}] = $urandom;"
                       for word in range(words))
    text = f"""module shift_tb;
{chr(10).join(declarations)}
    logic [{width - 1}:0] pattern;

    {arguments.top} dut (
{("," + chr(10)).join(connections)}
    );

    initial begin
        void'($urandom({arguments.seed}));
{chr(10).join(settings)}
{clocks_low}
        {arguments.scan_in} = 0;
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            {pattern}
            #10 {arguments.scan_in} = pattern;
            #10 $display("S %0d %h %h", cycle, {arguments.scan_in}, {arguments.scan_out});
            #10;
{clocks_high}
            #10;
{clocks_low}
        end
        $display("SHIFT DONE");
        $finish;
    end
endmodule
"""
    path = work / "shift_tb.sv"
    path.write_text(text)
    return path


def models(arguments, work):
    script = work / "models.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty]
    lines += [f"write_verilog -noattr {work / 'cells.v'}", "design -reset"]
    lines += [f"read_liberty -lib {path}" for path in arguments.macro_liberty]
    lines += [f"write_verilog -blackboxes {work / 'macros.v'}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "models.log", 600)
    # The own models replace the Liberty's, which has no function for the gating cells.
    own = set()
    for path in arguments.model:
        own |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    text = (work / "cells.v").read_text()
    kept = [block for block in re.split(r"(?=^module )", text, flags=re.M)
            if not (re.match(r"module\s+(\w+)", block) and re.match(r"module\s+(\w+)", block).group(1) in own)]
    (work / "cells.v").write_text("".join(kept))
    return [work / "cells.v", work / "macros.v"] + [Path(path) for path in arguments.model]


def simulate(arguments, module, cycles, work):
    tb = bench(module, arguments, cycles, work)
    sources = models(arguments, work) + [Path(path) for path in arguments.netlist] + [tb]
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "shift_tb",
               "-j", str(arguments.jobs), "--output-split", "20000", "-CFLAGS", "-O1", "--Mdir", str(build),
               "-o", "shift"] + [str(path) for path in sources]
    run(command, work / "verilator.log", 3600)
    run([str(build / "shift")], work / "shift.log", 1800)
    samples = []
    done = False
    for line in (work / "shift.log").read_text().splitlines():
        if line.startswith("S "):
            fields = line.split()
            if len(fields) != 4:
                fail(f"unreadable line in {work / 'shift.log'}: {line}")
            samples.append((int(fields[2], 16), int(fields[3], 16)))
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(samples) != cycles:
        fail(f"the simulation printed {len(samples)} of {cycles} cycles, see {work / 'shift.log'}")
    return samples


def lag(samples, chain, inverted, longest):
    """The delay in cycles after which scan_out repeats scan_in, or None."""
    bits_in = [(value >> chain) & 1 for value, _ in samples]
    bits_out = [((value >> chain) & 1) ^ inverted for _, value in samples]
    for delay in range(longest + 1):
        if all(bits_out[cycle] == bits_in[cycle - delay] for cycle in range(delay, len(samples))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, the top's first")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of the macros, as black boxes")
    parser.add_argument("--model", action="append", default=[], help="own cell models, such as the gating cell")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.liberty + arguments.macro_liberty + arguments.model:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # TRACE
    cells = {}
    for path in arguments.liberty:
        cells.update(liberty_cells(path))
    through = through_cells(cells)
    flops = scan_flops(cells)
    if not flops:
        fail("the Liberty has no scan flip-flop")
    module = flatten(arguments, work)
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in module["ports"]:
            fail(f"{arguments.top} has no port {port}")
    loads, outputs = connectivity(module)
    count = len(module["ports"][arguments.scan_in]["bits"])
    if len(module["ports"][arguments.scan_out]["bits"]) != count:
        fail(f"{arguments.scan_in} and {arguments.scan_out} differ in width")

    chains = []
    broken = 0
    on_chains = set()
    for chain in range(count):
        members, inverted, reason = trace(chain, module, loads, outputs, through, flops, arguments)
        if reason:
            print(f"chain {chain:3d}  broken: {reason}")
            broken += 1
            chains.append(None)
            continue
        on_chains |= set(members)
        chains.append((members, inverted))
    all_flops = sum(1 for cell in module["cells"].values() if cell["type"] in flops)
    print(f"{len(on_chains)} of {all_flops} scan flops lie on the {count} chains")
    if broken:
        fail(f"{broken} of {count} chains are broken")
    longest = max(len(members) for members, _ in chains)
    long_chains = [(chain, len(members)) for chain, (members, _) in enumerate(chains) if len(members) > arguments.max_length]
    for chain, length in long_chains:
        print(f"chain {chain:3d}  {length:4d} flops, over {arguments.max_length}")
    if long_chains:
        fail(f"{len(long_chains)} of {count} chains are longer than {arguments.max_length} flops")

    # SHIFT
    cycles = longest + EXTRA_CYCLES
    samples = simulate(arguments, module, cycles, work)
    misses = 0
    for chain, (members, inverted) in enumerate(chains):
        length = len(members)
        measured = lag(samples, chain, inverted, cycles - EXTRA_CYCLES // 2)
        verdict = "ok"
        if measured != length:
            verdict = "pattern lost" if measured is None else f"pattern out after {measured}"
            misses += 1
        first = members[0] if members else "-"
        print(f"chain {chain:3d}  {length:4d} flops  shifted {'-' if measured is None else measured:>4}  "
              f"{'inverted ' if inverted else ''}{verdict}  first {first}")
    print(f"FIGURE scan_chains {count}")
    print(f"FIGURE scan_longest_chain {longest}")
    if misses:
        fail(f"{misses} of {count} chains do not shift their pattern out after their length")
    print(f"SCAN PASS {count} chains of at most {longest} flops shift in {cycles} cycles")


if __name__ == "__main__":
    main()
