import argparse
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number_} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_duties(path):
    duties = {}
    try:
        with open(path) as handle:
            for number_, line in enumerate(handle, start=1):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number_} can't be read")
                duties[fields[0]] = number(fields[2], f"{path}:{number_}")
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    return duties


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# UNITS AS TABULATED
# Units below u_core by instance name, with the four lanes, banks and RAMs of a kind on one row
FOLDS = [
    (r"u_lane_\d", "lanes 0 to 3"),
    (r"u_bank_\d", "banks 0 to 3 (accumulate pipelines)"),
    (r"u_bank_ram_\d", "bank RAMs 0 to 3 (macros, capture, BIST adapters)"),
    (r"u_weight_ram_\d", "weight RAMs 0 to 3 (macros, capture, BIST adapters)"),
    (r"u_(clock_mux_\w+|reset_sync_\w+|test_clocks)", "clock muxes, reset synchronizers, test clock divider"),
    (r"u_core", "core glue logic"),
    (r"top_level", "top level (repair, hold and tie cells)"),
    (r"spare_cells", "spare cells"),
]


def unit_row(unit):
    for pattern, label in FOLDS:
        if re.fullmatch(pattern, unit):
            return label
    return unit


LEVELS = [
    "sources, pads and muxes", "region roots", "repeaters", "group and region balance buffers", "SRAM tap buffers",
    "SRAM tap delay buffers", "tree buffers, level 1", "tree buffers, level 2", "tree buffers, level 3",
    "tree buffers, level 4 and below", "leaf buffers", "dummy loads", "clock gates", "gated subtrees",
]
# The builder's trees below the region roots, which a unit gate at the root of its unit's subtree would stop
BELOW_REGION_ROOTS = set(LEVELS[6:])


# PLANNED UNIT GATES
# Each gate's registers on clk, by unit and name, and the fraction of the window in which it could stay
# closed, from the simulated duties. Where the open time is a union of signals, the sum of their duties is
# taken, which bounds it from above and so underestimates the saving.
def closed_fraction(duties, opens=(), closes=()):
    for name in list(opens) + list(closes):
        if name not in duties:
            fail(f"no signal {name} in the activity table")
    if closes:
        return min(1.0, sum(duties[name] for name in closes))
    return max(0.0, 1.0 - sum(duties[name] for name in opens))


SEQUENCER = "u_core/u_sequencer/"
EVENT_RX = "u_core/u_event_rx/"
GATES = [
    ("lanes and readout", r"u_lane_\d|u_readout", r".",
     {"opens": [SEQUENCER + "sweep_active"]}),
    ("fetch, crossbar and banks' pipelines", r"u_fetch|u_xbar|u_bank_\d", r".",
     {"closes": [SEQUENCER + "pipeline_idle"]}),
    ("sequencer: step count and class", r"u_sequencer", r"/(step_count|class_id)",
     {"opens": [SEQUENCER + "step_done", SEQUENCER + "sweep_active"]}),
    ("sequencer: synapse count", r"u_sequencer", r"/(synapse_count|accumulate_q)",
     {"closes": [SEQUENCER + "pipeline_idle"]}),
    ("sequencer: propagation cycle count", r"u_sequencer", r"/prop_cycles",
     {"closes": [SEQUENCER + "sweep_active", SEQUENCER + "engine_idle", SEQUENCER + "step_done"]}),
    ("event receiver, clk side", r"u_event_rx", r"^(?!.*u_sync)",
     {"opens": [EVENT_RX + "head_valid_q"] + [f"{EVENT_RX}fill_count[{bit}]" for bit in range(5)]}),
    ("BIST controller", r"u_bist", r".",
     {"opens": ["u_core/u_bist/bist_busy"]}),
]

# What stays ungated, each cell in the first row that takes it, registers with their share of the tree below
# the region roots
UNGATED = [
    ("synchronizers", lambda c: c["group"] == "sequential" and re.search(r"u_sync|u_reset_sync", c["instance"])),
    ("spike queue", lambda c: c["unit"] == "u_queue"),
    ("register file", lambda c: c["unit"] == "u_regs"),
    ("SPI port", lambda c: c["unit"] == "u_spi"),
    ("event receiver, evt_clk side registers", lambda c: c["unit"] == "u_event_rx" and c["clocks"] == "evt_clk"),
    ("SRAM wrappers (macros, capture registers, BIST adapters)",
     lambda c: re.fullmatch(r"u_(bank|weight)_ram_\d|u_pointer_ram|u_queue_ram", c["unit"])),
    ("spare flops", lambda c: c["unit"] == "spare_cells" and c["group"] == "sequential"),
    ("clock sources, pads and muxes", lambda c: c["level"] == "sources, pads and muxes"),
    ("region roots and repeaters", lambda c: c["level"] in ("region roots", "repeaters")),
    ("balance buffers above the gates", lambda c: c["level"] == "group and region balance buffers"),
    ("SRAM taps and their delay buffers", lambda c: c["level"] in ("SRAM tap buffers", "SRAM tap delay buffers")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="classes.tsv of power_report.tcl")
    parser.add_argument("--workload", nargs=4, action="append", required=True,
                        metavar=("LABEL", "INSTANCES", "REGISTERS", "ACTIVITY"))
    parser.add_argument("--groups", nargs=2, action="append", default=[], metavar=("LABEL", "FILE"),
                        help="groups.tsv of power_report.tcl or sign-off's report.json")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    classes = {row["instance"]: row for row in
               read_tsv(args.classes, ["instance", "cell", "group", "unit", "level", "shares", "clocks"])}
    sink_count = defaultdict(int)
    for name, row in classes.items():
        shares = {}
        if row["shares"] != "-":
            for item in row["shares"].split(","):
                unit, _, fraction = item.rpartition(":")
                shares[unit] = number(fraction, f"shares of {name}")
            if abs(sum(shares.values()) - 1.0) > 1e-4:
                fail(f"the shares of {name} add up to {sum(shares.values()):.5f}")
        row["share_map"] = shares or {row["unit"]: 1.0}
        if row["group"] in ("sequential", "macro"):
            sink_count[row["unit"]] += 1

    labels = [label for label, _, _, _ in args.workload]
    totals = {}
    units = defaultdict(lambda: defaultdict(float))
    unit_tree = defaultdict(lambda: defaultdict(float))
    tree_below = defaultdict(lambda: defaultdict(float))
    levels = defaultdict(lambda: defaultdict(float))
    ungated = defaultdict(lambda: defaultdict(float))
    gate_rows = [{"gate": gate} for gate, _, _, _ in GATES]

    for label, instances_path, registers_path, activity_path in args.workload:
        power = {}
        for row in read_tsv(instances_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
            name = row["instance"]
            if name not in classes:
                fail(f"{instances_path}: {name} is not in {args.classes}")
            if row["cell"] != classes[name]["cell"]:
                fail(f"{instances_path}: {name} is a {row['cell']}, not a {classes[name]['cell']}")
            power[name] = number(row["total_w"], f"{instances_path}: {name}") * 1e3
        missing = set(classes) - set(power)
        if missing:
            fail(f"{instances_path} lacks {len(missing)} instances, such as {sorted(missing)[0]}")
        totals[label] = sum(power.values())

        # Units, the tree and its levels
        for name, value in power.items():
            cls = classes[name]
            for unit, fraction in cls["share_map"].items():
                units[unit_row(unit)][label] += value * fraction
                if cls["level"] != "-":
                    unit_tree[unit_row(unit)][label] += value * fraction
                if cls["level"] in BELOW_REGION_ROOTS:
                    tree_below[unit][label] += value * fraction
            if cls["level"] != "-":
                levels[cls["level"]][label] += value
        if abs(sum(units[unit][label] for unit in units) - totals[label]) > 1e-6 * totals[label]:
            fail(f"the units of {label} do not add up to its total")

        def tree_share(name):
            unit = classes[name]["unit"]
            return tree_below[unit][label] / sink_count[unit] if classes[name]["group"] in ("sequential", "macro") else 0.0

        for name, value in power.items():
            for part, test in UNGATED:
                if test(classes[name]):
                    ungated[part][label] += value + tree_share(name)
                    break

        # Gates
        clock_pins = {row["instance"]: number(row["clock_pin_w"], registers_path) * 1e3
                      for row in read_tsv(registers_path, ["instance", "clock_pin_w"])}
        duties = read_duties(activity_path)
        for row, (gate, unit_pattern, name_pattern, signals) in zip(gate_rows, GATES):
            flops = [name for name, cls in classes.items() if cls["group"] == "sequential" and cls["clocks"] == "clk"
                     and re.fullmatch(unit_pattern, cls["unit"]) and re.search(name_pattern, name)]
            if not flops:
                fail(f"gate '{gate}' has no registers")
            for name in flops:
                if name not in clock_pins:
                    fail(f"{registers_path} has no clock pin power of {name}")
            pins = sum(clock_pins[name] for name in flops)
            below = sum(tree_share(name) for name in flops)
            fraction = closed_fraction(duties, **signals)
            row["flops"] = len(flops)
            row[label] = (pins, below, fraction, (pins + below) * fraction)

    # TABLES
    out = []
    if args.groups:
        group_values = {}
        for label, path in args.groups:
            if path.endswith(".json"):
                try:
                    with open(path) as handle:
                        figures = json.load(handle).get("figures", {})
                except (OSError, ValueError) as error:
                    fail(f"{path} can't be read: {error}")
                keys = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                        "combinational": "combinational_power_mw", "macro": "macro_power_mw", "pad": "pad_power_mw",
                        "total": "power_mw", "internal": "internal_power_mw", "switching": "switching_power_mw",
                        "leakage": "leakage_power_mw"}
                for key in keys.values():
                    if key not in figures:
                        fail(f"{path} has no figure {key}")
                group_values[label] = {group: figures[key] for group, key in keys.items()}
            else:
                rows = {row["group"]: row for row in
                        read_tsv(path, ["group", "internal_w", "switching_w", "leakage_w", "total_w"])}
                for group in ("total", "sequential", "combinational", "clock", "macro", "pad"):
                    if group not in rows:
                        fail(f"{path} has no group {group}")
                values = {group: number(rows[group]["total_w"], path) * 1e3 for group in rows}
                for part in ("internal", "switching", "leakage"):
                    values[part] = number(rows["total"][f"{part}_w"], path) * 1e3
                group_values[label] = values
        group_labels = [label for label, _ in args.groups]
        out += rst_table("Power by group (mW)", ["group"] + group_labels,
                         [[group] + [f"{group_values[label][group]:.3f}" for label in group_labels]
                          for group in ("clock", "sequential", "combinational", "macro", "pad", "total", "internal",
                                        "switching", "leakage")])

    flops = defaultdict(int)
    for cls in classes.values():
        if cls["group"] == "sequential":
            flops[unit_row(cls["unit"])] += 1
    out += rst_table("Power by unit, with its share of the clock tree in parentheses (mW)", ["unit", "flops"] + labels,
                     [[unit, flops[unit]] + [f"{units[unit][label]:.3f} ({unit_tree[unit][label]:.3f})" for label in labels]
                      for unit in sorted(units, key=lambda unit: -units[unit][labels[0]])]
                     + [["total", sum(flops.values())] + [f"{totals[label]:.3f}" for label in labels]])

    cells = defaultdict(int)
    for cls in classes.values():
        if cls["level"] != "-":
            cells[cls["level"]] += 1
    unknown = set(cells) - set(LEVELS)
    if unknown:
        fail(f"clock cells of unknown level: {sorted(unknown)}")
    out += rst_table("Clock network by level (mW)", ["level", "cells"] + labels,
                     [[level, cells[level]] + [f"{levels[level][label]:.3f}" for label in labels]
                      for level in LEVELS if cells[level]]
                     + [["clock cells, all", sum(cells.values())]
                        + [f"{sum(levels[level][label] for level in levels):.3f}" for label in labels]])

    saving = {label: sum(row[label][3] for row in gate_rows) for label in labels}
    out += rst_table("Planned unit gates: clock pins + tree below the gate, closed fraction: saving (estimates, mW)",
                     ["gate", "flops"] + labels,
                     [[row["gate"], row["flops"]]
                      + [f"{row[label][0]:.2f} + {row[label][1]:.2f}, {row[label][2]:.2f}: {row[label][3]:.2f}"
                         for label in labels] for row in gate_rows]
                     + [["all gates", sum(row["flops"] for row in gate_rows)]
                        + [f"{saving[label]:.2f} of {totals[label]:.2f} ({100 * saving[label] / totals[label]:.0f}%)"
                           for label in labels]])

    out += rst_table("Power that stays ungated (mW)", ["part"] + labels,
                     [[part] + [f"{ungated[part][label]:.3f}" for label in labels] for part, _ in UNGATED])

    with open(args.rst, "w") as handle:
        handle.write("\n".join(out))
    for label in labels:
        print(f"power_tables: {label}: {totals[label]:.3f} mW, the planned gates save about {saving[label]:.3f} mW "
              f"({100 * saving[label] / totals[label]:.1f}%)")
    print(f"power_tables: written to {args.rst}")


main()
