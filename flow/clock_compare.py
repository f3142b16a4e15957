#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_compare.py : the top's clock tree compared stage by stage
# -----------------------------------------------------------------------------

"""Spread of the pins that check-clock bounds at each stage read by
clock_read.tcl, and what each stage moved, from the tables in DIR."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

STAGES = ["cts", "cts_rules", "global", "global_rules", "routed", "routed_signoff", "eco_signoff"]


def read_table(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = []
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                fields += [""] * (len(header) - len(fields))
            rows.append(dict(zip(header, fields)))
    return rows


def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.nan
    return value


def group_of(pin):
    """Module path of a pin: u_a.u_b.name/CLK -> u_a.u_b (or 'top')."""
    cell = pin.rsplit("/", 1)[0]
    parts = cell.split(".")
    if len(parts) == 1:
        return "top"
    group = parts[0]
    if len(parts) > 2 and parts[1].startswith(("u_", "gen_")):
        group += "." + re.sub(r"\\?\[\d+\\?\]", "[*]", parts[1])
    return group


def load(directory, stage, corner):
    base = os.path.join(directory, f"{stage}_{corner}")
    if not (os.path.exists(base + ".nodes") and os.path.exists(base + ".sinks")):
        return None
    nodes = {row["cell"]: row for row in read_table(base + ".nodes")}
    sinks = {row["pin"]: row for row in read_table(base + ".sinks")}
    return nodes, sinks


def checked(sinks):
    return {pin: row for pin, row in sinks.items() if row["kind"] != "slice"}


def spread(values):
    return max(values) - min(values)


def report_stage(label, stage, corner, nodes, sinks):
    pins = checked(sinks)
    arrivals = {pin: number(row["arrival_ps"]) for pin, row in pins.items()}
    bad = [pin for pin, value in arrivals.items() if math.isnan(value)]
    if bad:
        print(f"ERROR {label} {stage} {corner}: {len(bad)} pins have no arrival, e.g. {bad[0]}")
        sys.exit(1)
    values = list(arrivals.values())
    mean = statistics.fmean(values)
    print(f"{label} {stage:9s} {corner}: {len(values)} pins, earliest {min(values):.1f}, "
          f"mean {mean:.1f}, latest {max(values):.1f}, spread {spread(values):.1f} ps")
    return arrivals, mean


def leaf_split(first, second, corner):
    """Per pin: change at the leaf cell's output and change on the leaf net."""
    nodes_a, sinks_a = first
    nodes_b, sinks_b = second
    rows = []
    for pin, row in checked(sinks_b).items():
        if pin not in sinks_a:
            continue
        leaf = row["leaf"]
        a_pin = number(sinks_a[pin]["arrival_ps"])
        b_pin = number(row["arrival_ps"])
        a_leaf = number(nodes_a[leaf]["out_ps"]) if leaf in nodes_a else math.nan
        b_leaf = number(nodes_b[leaf]["out_ps"]) if leaf in nodes_b else math.nan
        rows.append((pin, leaf, b_pin - a_pin, b_leaf - a_leaf, (b_pin - b_leaf) - (a_pin - a_leaf)))
    return rows


def own_changes(first, second):
    """Change at each tree cell's output less the change at its parent's."""
    def change(cell):
        if cell not in second or cell not in first:
            return 0.0
        return number(second[cell]["out_ps"]) - number(first[cell]["out_ps"])
    rows = [(change(cell) - change(row["parent"]), cell) for cell, row in second.items() if cell in first]
    return sorted(rows)


def describe(values):
    values = sorted(values)
    if not values:
        return "none"
    n = len(values)
    return (f"min {values[0]:+.1f} p5 {values[int(0.05 * (n - 1))]:+.1f} median {values[n // 2]:+.1f} "
            f"p95 {values[int(0.95 * (n - 1))]:+.1f} max {values[-1]:+.1f}")


def def_layers(path, nets):
    """Wire length (um) by layer of each named net in a DEF's NETS section."""
    wanted = set(nets)
    result = {}
    units = 1000.0
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        print(f"ERROR {path} has no NETS section")
        sys.exit(1)
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in wanted:
            continue
        lengths = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
        result[name] = lengths
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("directory")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label or "rqp_top"

    for corner in ("slow", "fast"):
        data = {stage: load(args.directory, stage, corner) for stage in STAGES}
        data = {stage: value for stage, value in data.items() if value is not None}
        if "cts" not in data:
            print(f"ERROR {args.directory}: no cts_{corner} tables")
            sys.exit(1)
        print(f"== {label} {corner}: spread over the pins check-clock bounds")
        arrivals = {}
        for stage, (nodes, sinks) in data.items():
            arrivals[stage], _ = report_stage(label, stage, corner, nodes, sinks)

        # Earliest and latest pins at the tree step and at the last stage
        last = [stage for stage in STAGES if stage in data][-1]
        for stage in ("cts", last):
            nodes, sinks = data[stage]
            order = sorted(arrivals[stage].items(), key=lambda item: item[1])
            print(f"-- {stage} {corner}: earliest and latest pins (leaf, level, leaf place)")
            for pin, value in order[:5] + order[-5:]:
                row = sinks[pin]
                leaf = nodes.get(row["leaf"], {})
                print(f"   {value:7.1f}  {pin:55s} {row['leaf']:28s} L{row['level']} "
                      f"({leaf.get('x_um', '?')}, {leaf.get('y_um', '?')})")

        # Groups of pins
        for stage in ("cts", last):
            groups = collections.defaultdict(list)
            for pin, value in arrivals[stage].items():
                groups[group_of(pin)].append(value)
            mean = statistics.fmean(arrivals[stage].values())
            print(f"-- {stage} {corner}: groups (pins, mean and range from the mean of all)")
            for name, values in sorted(groups.items(), key=lambda item: statistics.fmean(item[1])):
                print(f"   {name:34s} {len(values):6d} {statistics.fmean(values) - mean:+7.1f} "
                      f"[{min(values) - mean:+7.1f} {max(values) - mean:+7.1f}]")

        # What each later stage moved, at the leaf cell and on the leaf net
        for stage in [s for s in STAGES if s in data and s != "cts"]:
            rows = leaf_split(data["cts"], data[stage], corner)
            total = [row[2] for row in rows]
            at_leaf = [row[3] for row in rows if not math.isnan(row[3])]
            on_net = [row[4] for row in rows if not math.isnan(row[4])]
            print(f"-- cts to {stage} {corner}: change by pin")
            print(f"   whole       {describe(total)}  (spread of change {spread(total):.1f})")
            print(f"   at the leaf {describe(at_leaf)}")
            print(f"   leaf net    {describe(on_net)}")
            by_leaf = {}
            for pin, leaf, whole, leaf_change, net_change in rows:
                by_leaf.setdefault(leaf, leaf_change)
            worst = sorted(by_leaf.items(), key=lambda item: item[1])
            if worst:
                print("   leaves moved least: " + ", ".join(f"{n} {v:+.1f}" for n, v in worst[:4]))
                print("   leaves moved most:  " + ", ".join(f"{n} {v:+.1f}" for n, v in worst[-4:]))
            own = own_changes(data["cts"][0], data[stage][0])
            print("   tree cells, own change most negative: "
                  + ", ".join(f"{cell} {value:+.1f}" for value, cell in own[:5]))
            print("   tree cells, own change most positive: "
                  + ", ".join(f"{cell} {value:+.1f}" for value, cell in own[-5:]))

        # The tree's upper levels
        for stage in ("cts", last):
            nodes, _ = data[stage]
            print(f"-- {stage} {corner}: tree levels 1 to 4 (cell, master, place, fanout, in, out ps)")
            for row in sorted(nodes.values(), key=lambda r: (int(r["level"]), r["cell"])):
                if int(row["level"]) <= 4:
                    print(f"   L{row['level']} {row['cell']:28s} {row['master']:20s} ({row['x_um']:>7s}, "
                          f"{row['y_um']:>7s}) fo {row['fanout']:>3s} in {row['in_ps']:>7s} out {row['out_ps']:>7s}"
                          f" from {row['parent']}")

    if args.def_file:
        nodes, _ = load(args.directory, "routed", "slow") or load(args.directory, "routed_signoff", "slow")
        nets = {row["net"]: row for row in nodes.values() if row.get("net")}
        layers = def_layers(args.def_file, nets)
        totals = collections.Counter()
        by_level = collections.defaultdict(collections.Counter)
        for name, lengths in layers.items():
            totals.update(lengths)
            by_level[int(nets[name]["level"])].update(lengths)
        print(f"== {label}: clk tree wire by layer in {args.def_file} ({len(layers)} of {len(nets)} nets)")
        names = sorted(totals)
        print("   level " + " ".join(f"{n:>8s}" for n in names) + "     total")
        for level in sorted(by_level):
            row = by_level[level]
            print(f"   {level:5d} " + " ".join(f"{row[n]:8.0f}" for n in names) + f" {sum(row.values()):9.0f}")
        print("   all   " + " ".join(f"{totals[n]:8.0f}" for n in names) + f" {sum(totals.values()):9.0f}")


if __name__ == "__main__":
    main()
