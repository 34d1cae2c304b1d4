"""Clock tree breakdown tables from clock_breakdown.tcl's lists and sign-off's power.

usage: clock_breakdown.py LEVEL PREFIX_SLOW PREFIX_FAST [SIGNOFF_POWER_DIR]
"""
import collections
import csv
import statistics
import sys

STAGES = ["pin_buffer", "above_gate", "gate_delay", "below_gate", "leaf"]


def read_tsv(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_breakdown: {path} is empty")
    return rows


def flops(rows):
    return [row for row in rows if row["cell"].startswith("sg13g2_")]


def branch(row):
    """The clock gate, or for an ungated register the first driver below the pin buffer."""
    if row["gate"] != "-":
        return row["gate"]
    path = row["path"].split(",")
    return path[1] if len(path) > 1 else path[0]


def insertion(level, prefix):
    rows = read_tsv(prefix + ".sinks.tsv")
    if level == "strip_engine":
        ports = read_tsv(prefix + ".ports.tsv")
        return statistics.mean(float(row["arrival"]) for row in ports), len(ports), rows
    registers = flops(rows)
    return statistics.mean(float(row["arrival"]) for row in registers), len(registers), rows


def tree_table(rows):
    trees = collections.defaultdict(list)
    for row in flops(rows):
        trees[branch(row)].append(row)
    print(f"{'branch':44s} {'regs':>5s} {'which':>8s} {'arrival':>8s} {'cells':>5s} "
          + " ".join(f"{stage:>10s}" for stage in STAGES))
    for name, members in sorted(trees.items(), key=lambda item: -len(item[1])):
        members.sort(key=lambda row: float(row["arrival"]))
        for which, row in (("earliest", members[0]), ("latest", members[-1])):
            print(f"{name:44s} {len(members):5d} {which:>8s} {float(row['arrival']):8.3f} {int(row['cells']):5d} "
                  + " ".join(f"{float(row[stage]):10.3f}" for stage in STAGES))


def stage_means(rows):
    registers = flops(rows)
    means = {stage: statistics.mean(float(row[stage]) for row in registers) for stage in STAGES}
    cells = collections.Counter(int(row["cells"]) for row in registers)
    return means, cells


def role_table(prefix, power_dir):
    drivers = read_tsv(prefix + ".drivers.tsv")
    role = {row["instance"]: row["role"] for row in drivers}
    counts = collections.defaultdict(collections.Counter)
    for row in drivers:
        counts[row["role"]][row["cell"]] += 1
    power = collections.defaultdict(float)
    total = 0.0
    unlisted = 0
    if power_dir:
        group = set()
        with open(power_dir + "/clocks.log") as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                    group.add(words[2])
        if not group:
            sys.exit(f"clock_breakdown: no clock group in {power_dir}/clocks.log")
        seen = 0
        for row in read_tsv(power_dir + "/instances.tsv"):
            if row["instance"] not in group:
                continue
            seen += 1
            watts = float(row["total_w"])
            total += watts
            if row["instance"] in role:
                power[role[row["instance"]]] += watts
            else:
                power["not on a clock path"] += watts
                unlisted += 1
        if seen != len(group):
            sys.exit(f"clock_breakdown: {len(group) - seen} clock group instances have no power line")
    print(f"{'role':20s} {'drivers':>7s} {'power mW':>9s}  cells")
    for name in sorted(set(counts) | set(power), key=lambda key: -power.get(key, 0.0)):
        cells = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in counts[name].most_common())
        print(f"{name:20s} {sum(counts[name].values()):7d} {power.get(name, 0.0) * 1e3:9.3f}  {cells}")
    print(f"{'total':20s} {len(drivers):7d} {total * 1e3:9.3f}  ({unlisted} clock group instances not on a clock path)")


def position_table(rows, power_dir):
    """Clock power above the gates, below each gate, and on the ungated branches."""
    position = {}
    for row in rows:
        path = row["path"].split(",")
        gated = row["gate"] != "-"
        index = path.index(row["gate"]) if gated else len(path)
        for number, name in enumerate(path):
            if number < index:
                where = "above the gates" if gated else "ungated branches"
            else:
                where = "below " + row["gate"]
            if position.get(name, where) != where and not where.startswith("below"):
                where = "above the gates"
            position.setdefault(name, where)
            if where == "above the gates":
                position[name] = where
    if not power_dir:
        return
    group = collections.Counter()
    watts = collections.defaultdict(float)
    for row in read_tsv(power_dir + "/instances.tsv"):
        if row["instance"] in position:
            where = position[row["instance"]]
            watts[where] += float(row["total_w"])
            group[where] += 1
    print(f"{'position':52s} {'drivers':>7s} {'power mW':>9s}")
    for where in sorted(watts, key=lambda key: -watts[key])[:16]:
        print(f"{where:52s} {group[where]:7d} {watts[where] * 1e3:9.3f}")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    level, slow, fast = sys.argv[1:4]
    power_dir = sys.argv[4] if len(sys.argv) == 5 else ""
    figures = {}
    for corner, prefix in (("slow", slow), ("fast", fast)):
        value, count, rows = insertion(level, prefix)
        figures[corner] = (value, count, rows)
        what = "port registers" if level == "strip_engine" else "clk_core registers"
        print(f"INSERTION {level} {corner} {value:.3f} ns, mean of {count} {what}")
    means, cells = stage_means(figures["slow"][2])
    print("stage means at slow, ns: " + ", ".join(f"{stage} {value:.3f}" for stage, value in means.items()))
    print("cells from the pin to a register: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(cells.items())))
    if level == "tsf_top":
        for row in figures["slow"][2]:
            if row["sink"].endswith("/clk_core") and row["cell"] == "strip_engine":
                fast_row = next(item for item in figures["fast"][2] if item["sink"] == row["sink"])
                print(f"PIN {row['sink']} slow {float(row['arrival']):.3f} fast {float(fast_row['arrival']):.3f} cells {row['cells']}")
    print()
    tree_table(figures["slow"][2])
    print()
    role_table(slow, power_dir)
    print()
    position_table(figures["slow"][2], power_dir)


if __name__ == "__main__":
    main()
