#!/usr/bin/env python3
"""Port budgets of both levels with the flat-timing slack behind them, written as doc/budgets.rst."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
LEVELS = ("partition", "top")
DIRECTIONS = ("input", "output")
STATUSES = {
    "constant": "held constant",
    "no_path": "no path",
    "unconstrained": "unconstrained",
    "no_slack": "no slack",
}
HEADER = "level group direction pins kind slack launch capture start end".split()
NUMBER = re.compile(r"-?\d+\.\d+")


class InputError(Exception):
    pass


def read_ports(path, corner, mode):
    """Rows of one flat run's port table, keyed by (level, group, kind)."""
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    title = re.fullmatch(r"Worst slack in ns through the port groups of (\S+) at the (\w+) corner in (\w+) mode",
                         lines[0])
    if not title:
        raise InputError(f"{path}:1: cannot read '{lines[0]}'")
    if (title[2], title[3]) != (corner, mode):
        raise InputError(f"{path} holds the {title[2]} corner in {title[3]} mode, not {corner} {mode}")

    rows = {}
    header_seen = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not header_seen and len(fields) == 3 and fields[0] == "reference":
            continue
        if not header_seen and fields == HEADER:
            header_seen = True
            continue
        if not header_seen or len(fields) != len(HEADER):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(HEADER, fields))
        if (row["level"] not in LEVELS or row["direction"] not in DIRECTIONS or not row["pins"].isdigit()
                or row["kind"] not in ("setup", "hold")
                or not (NUMBER.fullmatch(row["slack"]) or row["slack"] in STATUSES)):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        key = (row["level"], row["group"], row["kind"])
        if key in rows:
            raise InputError(f"{path}:{number}: {' '.join(key)} appears twice")
        rows[key] = row
    if not rows:
        raise InputError(f"{path} has no port groups")
    return rows


def port_entries(path, root):
    """[[timing.port]] entries of a sign-off configuration, its includes first."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    entries = []
    for include in includes:
        entries += port_entries(root / include, root)
    return entries + config.get("timing", {}).get("port", [])


def budget(entries, group, direction, mode):
    """(budget in ns, reference, entry name) of the first entry that binds the group, or None."""
    key = f"{direction}_ns"
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(group, name) for name in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key not in entry:
            continue
        return entry[key][1], entry.get("against", "mean"), ", ".join(names)
    return None


def number_text(value):
    text = f"{value:g}"
    return text if "." in text else f"{text}.0"


def slack_text(row):
    if NUMBER.fullmatch(row["slack"]):
        return f"{float(row['slack']):.3f}"
    return STATUSES[row["slack"]]


def clocks(runs, level, group, direction, mode):
    """Clocks of the group's budget: launch at an input, capture at an output, from any run that has one."""
    field = "launch" if direction == "input" else "capture"
    order = [(f"slow_{mode}", "setup"), (f"fast_{mode}", "hold")]
    order += [(f"{corner}_{other}", kind) for other in MODES if other != mode
              for corner, kind in (("slow", "setup"), ("fast", "hold"))]
    for run, kind in order:
        row = runs[run].get((level, group, kind))
        if row and row[field] != "-":
            return row[field].split(",")
    return []


def reference_text(names, against, level):
    if not names:
        return "no clock, not timed"
    clock_list = " and ".join(f"``{name}``" for name in names)
    if against != "mean":
        return f"{clock_list}, at the clock pin"
    owner = "a partition's" if level == "partition" else "the top's"
    return f"{clock_list}, mean arrival at {owner} registers"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def level_rows(runs, entries, level):
    keys = sorted({(key[1], runs["slow_func"][key]["direction"]) for key in runs["slow_func"] if key[0] == level},
                  key=lambda item: (DIRECTIONS.index(item[1]), item[0]))
    rows = []
    for group, direction in keys:
        for mode in MODES:
            setup = runs[f"slow_{mode}"].get((level, group, "setup"))
            hold = runs[f"fast_{mode}"].get((level, group, "hold"))
            if setup is None or hold is None:
                raise InputError(f"{level} group {group} is missing from the {mode} runs")
            bound = budget(entries, group, direction, mode)
            if bound is None:
                budget_cell, reference, entry = "none", "", "none"
            else:
                budget_cell, against, entry = number_text(bound[0]), bound[1], f"``{bound[2]}``"
                reference = reference_text(clocks(runs, level, group, direction, mode), against, level)
            rows.append([f"``{group}``", direction, budget_cell, entry, reference, mode,
                         slack_text(setup), slack_text(hold)])
    return rows


def document(runs, partition_entries, top_entries, run, commit):
    header = ["port group", "direction", "budget (ns)", "sign-off entry", "clock and reference", "mode",
              "setup slack at ss (ns)", "hold slack at ff (ns)"]
    widths = [16, 8, 8, 10, 24, 6, 10, 10]
    statuses = {row["slack"] for rows in runs.values() for row in rows.values()} & set(STATUSES)

    lines = [
        f".. Generated by scripts/budget_tables.py (make budget-tables RUN={run}) from the flat timing of",
        f"   run {run} at commit {commit}. Regenerate it instead of editing it.",
        "",
        "============",
        "Port budgets",
        "============",
        "",
        "Keszthely-TFB is closed in two levels, the lane partition and the top, and each level is timed on "
        "its own against budgets at its ports. A port budget is the share of the clock period that a level "
        "leaves to the logic outside the port, and the level's constraints set it as the external delay of the "
        "port. It counts from the mean clock arrival at that level's registers, so each side keeps its own "
        "clock insertion out of the split. The budgets below are the floors that sign-off holds the "
        "constraints to, from the ``[[timing.port]]`` entries of ``signoff/tfb_lane_partition.toml`` and "
        "``signoff/tfb_top.toml`` and their includes. For each port and mode the first entry that matches "
        "binds, and the table names it.",
        "",
        "Flat timing (``make flat-timing``) times the top with the four partitions' own netlists and "
        "extracted wires, so a path across a partition pin runs from register to register with no budget in "
        "between. The slack of a group is the worst over the paths through its pins, setup at the slow "
        "corner (ss) and hold at the fast corner (ff). Positive slack through a partition pin shows that the "
        "two shares together fit in the period. The figures are from run "
        f"{run} at commit ``{commit}``.",
        "",
    ]
    if statuses:
        reasons = {
            "constant": "held constant (case analysis holds every pin of the group)",
            "no_path": "no path (nothing through the group is timed, for example where a false path cuts "
                       "the hold check of an asynchronous reset)",
            "unconstrained": "unconstrained (paths run through the group, but none is timed)",
            "no_slack": "no slack (a timed path came back without a slack, which must be looked into)",
        }
        lines += ["A group without a slack shows why:", ""]
        lines += [f"* {reasons[status]}" for status in STATUSES if status in statuses]
        lines.append("")

    lines += [
        "Partition ports",
        "===============",
        "",
        "The four partitions are copies, so a group holds the pins of that name on all four "
        "(``u_partition_*/cell_data[*]``, for example).",
        "",
    ]
    lines += list_table(header, level_rows(runs, partition_entries, "partition"), widths)
    lines += [
        "",
        "Top ports",
        "=========",
        "",
        "A group holds the top's ports of one name, every bit of a bus together. The clock ports are left out.",
        "",
    ]
    lines += list_table(header, level_rows(runs, top_entries, "top"), widths)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-dir", required=True, type=Path, help="folder of the flat-timing run")
    parser.add_argument("--partition-config", required=True, type=Path)
    parser.add_argument("--top-config", required=True, type=Path)
    parser.add_argument("--root", type=Path, default=Path("."), help="project root, for the configurations' includes")
    parser.add_argument("--run", required=True, help="layout run, for example T11")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        runs = {}
        for corner in ("slow", "fast"):
            for mode in MODES:
                runs[f"{corner}_{mode}"] = read_ports(arguments.flat_dir / f"{corner}_{mode}.ports", corner, mode)
        text = document(runs, port_entries(arguments.partition_config, arguments.root),
                        port_entries(arguments.top_config, arguments.root), arguments.run, arguments.commit)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"budget_tables: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text(text)
    print(f"budget_tables: {arguments.out} from {arguments.flat_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
