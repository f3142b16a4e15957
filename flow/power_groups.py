#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py : sign-off power of one run by group
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys
import textwrap
import tomllib

# Port enables by macro pin; we_in only qualifies a write inside ce_in
PORT_ENABLES = {"ren_in": "read", "wen_in": "write", "ce_in": "access"}
QUALIFIERS = {"we_in": "write"}

UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}

# Two clock rates within this ratio are taken as the same clock
SAME_RATE = 0.999


def fail(message):
    sys.exit(f"power_groups: {message}")


# ------------------------------------------------------------------
# Run files
# ------------------------------------------------------------------
def read_report(run):
    with open(os.path.join(run, "report.json")) as handle:
        return json.load(handle)


def read_instances(run):
    with open(os.path.join(run, "power", "instances.tsv")) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            row[key] = float(row[key])
    return {row["instance"]: row for row in rows}


def read_activity(run):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(os.path.join(run, "activity", "activity.tcl")) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


# The timer's own grouping in the power folder: every register, every cell
# with a clock on an output, and the clock sources with their periods.
def read_clock_groups(run):
    groups = collections.defaultdict(set)
    clocks = {}
    with open(os.path.join(run, "power", "clocks.log")) as handle:
        for line in handle:
            words = line.split(" ", 2)
            if words[0] == "GROUP":
                groups[words[1]].add(words[2].strip())
            elif words[0] == "CLOCK":
                source, period = words[1], float(words[2].split()[0])
                clocks[source] = 2.0 / period
    return groups, clocks


# Registers behind a clock gate, traced in the run's netlist from each clock
# pin back through the tree's buffers to a gate's GCLK or to the root.
def gated_registers(run, registers, tree):
    path = os.path.join(run, "layout", "final.v")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    connections = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        if name in tree or name in registers:
            connections[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    driver = {}
    for name in tree:
        for pin, net in connections.get(name, {}).items():
            if pin in ("GCLK", "Y"):
                driver[net] = name
    gated = set()
    for name in registers:
        net = connections.get(name, {}).get("CLK")
        while net in driver:
            pins = connections[driver[net]]
            if "GCLK" in pins:
                gated.add(name)
                break
            net = pins.get("A")
    return gated


# The Liberty files that the power run read, from its own script. Files that
# sign-off copied into the power folder are taken from the run given.
def liberty_files(run):
    with open(os.path.join(run, "power", "power.tcl")) as handle:
        text = handle.read()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        fail("no Liberty list in power/power.tcl")
    files = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        local = os.path.join(run, "power", os.path.basename(path))
        files.append(local if os.path.exists(local) else path)
    return files


def allowances(name, config):
    path = config or os.path.join("signoff", f"{name}.toml")
    if not os.path.exists(path):
        fail(f"no configuration {path}; give --config")
    allowance = {}
    pending = [path]
    while pending:
        with open(pending.pop(), "rb") as handle:
            data = tomllib.load(handle)
        allowance.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return allowance


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
BRACE = re.compile(r"[{}]")


def parse_group(tokens, position):
    group = {"attrs": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            group["attrs"][name] = tokens[position + 2].strip('"')
            position += 3
        else:
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["type"], child["args"] = name, arguments
                group["groups"].append(child)
            else:
                group["attrs"][name] = arguments
        if tokens[position] == ";":
            position += 1
    return group, position + 1


def read_liberty(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w?)f\s*\)", text, re.I)
        voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w?)V', text)
        time = re.search(r'time_unit\s*:\s*"?([\d.]+)\s*(\w?)s', text)
        energy = (float(capacitance.group(1)) * UNITS[capacitance.group(2).lower()]
                  * (float(voltage.group(1)) * UNITS[voltage.group(2)]) ** 2)
        time_unit = float(time.group(1)) * UNITS[time.group(2)]
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted or match.group(1) in cells:
                continue
            depth, end = 1, match.end()
            while depth:
                brace = BRACE.search(text, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            tokens = TOKEN.findall(text[match.end():end])
            cell, _ = parse_group(tokens, 0)
            cell.update(energy=energy, time_unit=time_unit)
            cells[match.group(1)] = cell
    return cells


def pins(cell):
    return {group["args"][0]: group for group in cell["groups"] if group["type"] in ("pin", "bus")}


def table_value(table, slew):
    values = [float(word) for word in ",".join(table["attrs"]["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    index = [float(word) for word in ",".join(table["attrs"]["index_1"]).split(",")]
    slew = min(max(slew, index[0]), index[-1])
    for low in range(len(index) - 1):
        if slew <= index[low + 1]:
            share = (slew - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


def holds_in(when, states):
    if not when:
        return True
    for term in when.replace("(", "").replace(")", "").split("+"):
        literals = [word.strip() for word in term.split("*")]
        for state in states:
            if all(state.get(word.lstrip("!"), not word.startswith("!")) == (not word.startswith("!"))
                   for word in literals):
                return True
    return False


# Energy per toggle of an input pin in joules: rise and fall averaged, the
# VDD and VSS entries added as the power run adds them, and the mean taken
# over the conditions that the given states allow.
def toggle_energy(cell, pin, slew_s, states=None):
    by_condition = collections.defaultdict(float)
    for group in pins(cell)[pin]["groups"]:
        if group["type"] != "internal_power":
            continue
        when = group["attrs"].get("when", "")
        if states and not holds_in(when, states):
            continue
        tables = {table["type"]: table for table in group["groups"]}
        slew = slew_s / cell["time_unit"]
        rise = table_value(tables["rise_power"], slew) if "rise_power" in tables else 0.0
        fall = table_value(tables["fall_power"], slew) if "fall_power" in tables else 0.0
        by_condition[when] += 0.5 * (rise + fall)
    if not by_condition:
        return 0.0
    return cell["energy"] * sum(by_condition.values()) / len(by_condition)


def clock_pins(cell):
    return sorted(name for name, pin in pins(cell).items() if pin["attrs"].get("clock") == "true")


# The enables whose setup is timed to this clock pin
def port_enables(cell, clock):
    return [name for name, pin in pins(cell).items() if name in PORT_ENABLES and any(
        timing["attrs"].get("related_pin") == clock for timing in pin["groups"] if timing["type"] == "timing")]


def output_pin(cell):
    outputs = [name for name, pin in pins(cell).items() if pin["attrs"].get("direction") == "output"]
    return "Q" if "Q" in outputs else outputs[0]


# A register keeps its value: scan off and D equal to Q
def holding_states(cell):
    names = pins(cell)
    states = []
    for value in (False, True):
        state = {"SE": False, "D": value}
        state["QN" if "QN" in names else "Q"] = (not value) if "QN" in names else value
        states.append(state)
    return states


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def numeric(text):
    return text == "-" or re.fullmatch(r"-?[\d.]+", str(text)) is not None


def print_table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    right = [all(numeric(row[i]) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for row in [header, None] + rows:
        if row is None:
            print(rule)
            continue
        print("  ".join(str(cell).rjust(width) if flush else str(cell).ljust(width)
                        for cell, width, flush in zip(row, widths, right)).rstrip())
    print(rule)
    print()


def paragraph(text):
    print(textwrap.fill(text, 100))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(own level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder: report.json, power/, activity/")
    parser.add_argument("--config", help="sign-off configuration (default signoff/NAME.toml)")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=RUN: a hardened block counted at the power_mw of its own run")
    parser.add_argument("--clock-slew-ps", type=float, default=30.0)
    options = parser.parse_args()

    run = options.run
    report = read_report(run)
    figures = report["figures"]
    instances = read_instances(run)
    activity = read_activity(run)
    groups, clocks = read_clock_groups(run)
    allowance = allowances(report["name"], options.config)
    blocks = {}
    for entry in options.block:
        name, folder = entry.split("=", 1)
        blocks[name] = read_report(folder)["figures"]["power_mw"] * 1e-3
    slew = options.clock_slew_ps * 1e-12

    # Cells and their kinds. A macro with no allowance that the power run gave
    # nothing is a hardened block, counted at its own run's figure if given.
    used = {row["cell"] for row in instances.values()}
    files = liberty_files(run)
    macro_files = [path for path in files if os.path.dirname(path) == os.path.join(run, "power")]
    cells = read_liberty(macro_files, used)
    power_of = collections.defaultdict(float)
    for row in instances.values():
        power_of[row["cell"]] += row["total_w"]
    block_kinds = {kind for kind in cells if kind not in allowance and power_of[kind] == 0.0} | set(blocks)
    macro_kinds = sorted((set(cells) | set(allowance)) & used - block_kinds)
    registers = sorted(name for name in groups["sequential"] if name in instances
                       and instances[name]["cell"] not in set(macro_kinds) | block_kinds)
    cells.update(read_liberty([path for path in files if path not in macro_files],
                              {instances[name]["cell"] for name in registers}))

    notes = " ".join(report["checks"].get("power", {}).get("notes", []))
    counted = {name: float(figure) * 1e-3 for name, figure
               in re.findall(r"each (\S+) counts with the ([\d.]+) mW of its own run", notes)}
    clock_rate = max(clocks.values())
    layouts = sorted(path for path in report["inputs"] if path.endswith(".gds")) or sorted(
        path for path in report["inputs"] if path.endswith(".def"))
    print(f"Written by flow/power_groups.py from the sign-off run {report['name']} in {run}")
    print(f"(verdict {report['verdict']}, power_mw {figures['power_mw']:.3f}, workload "
          f"{figures['workload_ns']:.1f} ns, "
          + ", ".join(f"{path} {report['inputs'][path][:8]}" for path in layouts) + ").")
    print()

    # Macros
    rows = []
    total = 0.0
    enables = []
    for kind in macro_kinds:
        members = sorted(name for name, row in instances.items() if row["cell"] == kind)
        cell = cells[kind]
        qualifiers = [pin for pin in QUALIFIERS if pin in pins(cell)]
        clock_w = 0.0
        for name in members:
            for pin in clock_pins(cell):
                energy = activity[f"{name}.{pin}"][0] * toggle_energy(cell, pin, slew)
                clock_w += energy
                for enable in port_enables(cell, pin):
                    enables.append((name, kind, PORT_ENABLES[enable], enable, activity[f"{name}.{enable}"][1],
                                    qualifiers, energy))
        dynamic = sum(instances[name]["internal_w"] + instances[name]["switching_w"] for name in members)
        leakage = sum(instances[name]["leakage_w"] for name in members)
        added = len(members) * allowance.get(kind, 0.0) * 1e-3
        label = f"{kind} x{len(members)}"
        rows += [(f"{label}, clock pins", mw(clock_w)),
                 (f"{label}, data pins", mw(dynamic - clock_w)),
                 (f"{label}, leakage", mw(leakage)),
                 (f"{label}, sign-off allowance", mw(added))]
        total += dynamic + leakage + added

    # Registers, clock tree, other logic
    register_clock = 0.0
    estimate = {}
    for name in registers:
        cell = cells[instances[name]["cell"]]
        pin = clock_pins(cell)[0]
        estimate[name] = activity[f"{name}.{pin}"][0] * toggle_energy(cell, pin, slew, holding_states(cell))
        register_clock += estimate[name]
    register_dynamic = sum(instances[name]["internal_w"] + instances[name]["switching_w"] for name in registers)
    tree = [name for name in groups["clock"] if name in instances]
    tree_dynamic = sum(instances[name]["internal_w"] + instances[name]["switching_w"] for name in tree)
    kinds = set(macro_kinds) | block_kinds
    rest = [row for name, row in instances.items()
            if row["cell"] not in kinds and name not in groups["clock"] and name not in estimate]
    other = sum(row["internal_w"] + row["switching_w"] for row in rest)
    leakage = sum(row["leakage_w"] for row in instances.values() if row["cell"] not in kinds)
    block_members = collections.Counter(row["cell"] for row in instances.values() if row["cell"] in block_kinds)
    rows += [(f"Registers x{len(registers)}, clock pins (estimate)", mw(register_clock)),
             (f"Registers x{len(registers)}, rest of internal and switching", mw(register_dynamic - register_clock)),
             (f"Clock tree x{len(tree)} (buffers and gates)", mw(tree_dynamic)),
             ("Other logic", mw(other)),
             ("Leakage of all but macros", mw(leakage))]
    total += register_dynamic + tree_dynamic + other + leakage
    for kind, count in sorted(block_members.items()):
        if kind in counted:
            figure = blocks.get(kind, counted[kind])
            rows.append((f"{kind} x{count} at {figure * 1e3:.3f} mW, its own run's figure", mw(count * figure)))
            total += count * figure
    rows += [("Total of the groups", mw(total)),
             ("power_mw of the run", mw(figures["power_mw"] * 1e-3)),
             ("Difference", mw(total - figures["power_mw"] * 1e-3))]
    for kind, count in sorted(block_members.items()):
        if kind in counted:
            continue
        if kind not in blocks:
            rows.append((f"{kind} x{count}, not in this run's power_mw (give --block)", "-"))
            continue
        rows += [(f"{kind} x{count} at {blocks[kind] * 1e3:.3f} mW, not in this run's power_mw",
                  mw(count * blocks[kind])),
                 (f"Total with each {kind} at its own run's figure", mw(total + count * blocks[kind]))]
    print_table("1. Power at the workload by group (mW, TT)", ("Group", "mW"), rows)
    paragraph(f"The clock tree is every cell with a clock on an output in the timer's clock network "
              f"(power/clocks.log), as clock_power_mw counts it, so the registers' clock pin load is in its "
              f"switching power. Register clock pins are estimated from each cell's CLK internal power at "
              f"{options.clock_slew_ps:g} ps, with scan off and D equal to Q, times the pin's toggles.")

    # Macro ports
    rows = []
    for name, kind, port, enable, duty, qualifiers, energy in enables:
        extra = ", ".join(f"{q} {activity[f'{name}.{q}'][1] * 100:.2f}%" for q in qualifiers)
        rows.append((name, kind, port, enable, f"{duty * 100:.2f}", extra or "-",
                     mw(energy), mw(energy * duty)))
    print_table("2. Macro port enable shares (share of the run's time with the enable high)",
                ("Instance", "Kind", "Port", "Enable", "Enabled %", "Qualifier", "Clock pin mW",
                 "Gated by enable, mW (estimate)"), rows)
    clock_w = sum(entry[6] for entry in enables)
    gated_w = sum(entry[6] * entry[4] for entry in enables)
    paragraph(f"The macro clock pins take {mw(clock_w)} mW. If each passed a clock gate that opens only in a "
              f"cycle in which its port's enable is high, they would take about {mw(gated_w)} mW "
              f"(estimate: clock pin power times the enable's share, the gates' own power left out).")

    # Registers by unit
    gated = gated_registers(run, set(registers), set(tree))
    units = collections.defaultdict(lambda: collections.Counter())
    for name in registers:
        cell = cells[instances[name]["cell"]]
        toggles = activity[f"{name}.{clock_pins(cell)[0]}"][0]
        full = toggles >= SAME_RATE * clock_rate
        slower = not full and any(abs(toggles - rate) <= (1 - SAME_RATE) * rate for rate in clocks.values())
        unit = units[unit_of(name)]
        unit["registers"] += 1
        unit["slower"] += slower
        unit["gated"] += name in gated if gated is not None else not (full or slower)
        if full:
            unit["full"] += 1
            unit["edges"] += toggles / 2
            unit["loads"] += activity.get(f"{name}.{output_pin(cell)}", (0.0, 0.0))[0]
            unit["clock_w"] += estimate[name]
    rows = []
    for unit, count in sorted(units.items(), key=lambda item: -item[1]["registers"]):
        share = f"{100 * count['loads'] / count['edges']:.2f}" if count["edges"] else "-"
        rows.append((unit, count["registers"], count["gated"], count["slower"], count["full"], share,
                     mw(count["clock_w"])))
    print_table("3. Registers by unit: clock gates and the new-value share at the full clock rate",
                ("Unit", "Registers", "Behind a gate", "Slower clock", "Full rate", "New value %",
                 "Full-rate clock pins, mW (estimate)"), rows)
    found = ("traced in layout/final.v from the clock pin through the tree to a gate's output"
             if gated is not None else "a clock pin rate below the full rate that matches no clock")
    paragraph(f"Behind a gate means {found}. Full rate means a clock pin toggling at the fastest clock's "
              f"rate ({clock_rate:.3g} toggles/s) over the run, which takes in registers behind a gate that "
              f"stayed open throughout, and slower clock means the rate of another clock. The new-value "
              f"share is Q or QN toggles over rising clock edges of the full-rate registers.")

if __name__ == "__main__":
    main()
