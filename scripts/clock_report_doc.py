#!/usr/bin/env python3
"""Clock insertion and skew of the top's port registers and SRAM clock pins, written as doc/clock_report.rst."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
NUMBER = r"-?\d+\.\d+"
PROSE = {
    "Latest rising edge of clk at each pin from the clk pin, with the constraints' derates, in ns.",
    "A partition's own flops are its clk pin plus the clock tree path of its timing view.",
}
PATTERNS = {
    "title": re.compile(r"Clock insertion of (\S+) at (\S+), from (.+)"),
    "mode": re.compile(r"Port is the port group that the register faces in (\w+) mode\."),
    "unfaced": re.compile(r"no register faces (\S+): (\S.*)"),
    "rows_header": re.compile(r"group\s+port\s+pin\s+ss\s+ff"),
    "row": re.compile(rf"(\S+)\s+(\S+)\s+(\S.*?)\s+({NUMBER})\s+({NUMBER})"),
    "summary_header": re.compile(r"group\s+pins\s+corner\s+min\s+max\s+mean\s+skew"),
    "summary": re.compile(rf"(\S.*?)\s+(\d+)\s+(ss|ff)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"
                          r"(?:\s+earliest (\S.*?) latest (\S.*))?"),
    "result": re.compile(rf"(insertion, latest sink|skew within a partition, worst group"
                         r"|skew across the block, every clock pin)"
                         rf"\s+ss\s+({NUMBER})\s+ff\s+({NUMBER})\s+limit\s+({NUMBER})\s+(pass|FAIL)"
                         r"(?:\s+\((\S+) at ss, (\S+) at ff\))?"),
    "note": re.compile(r"note at (ss|ff): (\S.*)"),
}
RESULTS = ("insertion, latest sink", "skew within a partition, worst group", "skew across the block, every clock pin")


class InputError(Exception):
    pass


def read_report(path):
    """The rows, summary, results and notes of a clock report table."""
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    title = PATTERNS["title"].fullmatch(lines[0].rstrip())
    if not title:
        raise InputError(f"{path}:1: not a clock report table")
    report = {"rows": [], "unfaced": {}, "summary": {}, "results": {}, "notes": []}
    report["block"], report["stage"], report["source"] = title.groups()

    section = "head"
    for number, line in enumerate(lines[1:], 2):
        def match(name):
            return PATTERNS[name].fullmatch(line.rstrip())

        if not line.strip():
            continue
        elif section == "head" and line in PROSE:
            continue
        elif section == "head" and match("mode"):
            report["mode"] = match("mode")[1]
        elif section == "head" and match("unfaced"):
            found = match("unfaced")
            report["unfaced"][found[1]] = [port.strip() for port in found[2].split(",")]
        elif section == "head" and match("rows_header"):
            section = "rows"
        elif section == "rows" and match("summary_header"):
            section = "summary"
        elif section == "rows" and match("row"):
            group, port, pin, ss, ff = match("row").groups()
            report["rows"].append({"group": group, "ports": port.split(","), "pin": pin,
                                   "ss": float(ss), "ff": float(ff)})
        elif section in ("summary", "results") and match("result"):
            found = match("result")
            report["results"][found[1]] = {"ss": float(found[2]), "ff": float(found[3]), "limit": float(found[4]),
                                           "verdict": found[5], "groups": (found[6], found[7])}
            section = "results"
        elif section == "summary" and match("summary"):
            found = match("summary")
            report["summary"].setdefault(found[1], {})[found[3]] = {
                "pins": int(found[2]), "min": float(found[4]), "max": float(found[5]), "mean": float(found[6]),
                "skew": float(found[7]), "earliest": found[8], "latest": found[9]}
        elif section in ("results", "notes") and match("note"):
            report["notes"].append(f"{match('note')[2]} (at {match('note')[1]})")
            section = "notes"
        else:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")

    if "mode" not in report or not report["rows"]:
        raise InputError(f"{path} has no rows")
    pins = report["summary"].get("every clock pin", {})
    if set(pins) != set(CORNERS) or any(pins[corner]["latest"] is None for corner in CORNERS):
        raise InputError(f"{path} has no line on every clock pin at ss and ff")
    if set(report["summary"].get("all tabled", {})) != set(CORNERS):
        raise InputError(f"{path} has no line on all tabled pins at ss and ff")
    if set(report["results"]) != set(RESULTS):
        raise InputError(f"{path} lacks some of the results: {', '.join(RESULTS)}")
    return report


def partition_side(top, partition):
    """Rows of the partition's own port registers, placed at each partition of the top.

    The top sees a partition's flops only through its view's clock tree path. Each flop's insertion
    from the partition's own report is shifted so that the partition's latest flop lands on the view's
    latest path, or on the clock pin where the view has no path.
    """
    latest = {corner: partition["summary"]["every clock pin"][corner]["max"] for corner in CORNERS}
    placed = []
    for name in sorted({row["group"] for row in top["rows"] if row["group"] != "sram"}):
        view = [row for row in top["rows"] if row["group"] == name and row["pin"].startswith(f"{name}/")]
        anchor = [row for row in view if "max clock tree path" in row["pin"]]
        if anchor:
            offset = {corner: anchor[0][corner] - latest[corner] for corner in CORNERS}
        elif len(view) == 1:
            offset = {corner: view[0][corner] for corner in CORNERS}
        else:
            raise InputError(f"no clock tree path row of {name} in the top's table")
        for row in partition["rows"]:
            placed.append({"group": name, "ports": row["ports"], "pin": f"{name}/{row['pin']}", "side": "partition",
                           **{corner: row[corner] + offset[corner] for corner in CORNERS}})
    return placed


def spread(rows, corner):
    times = [row[corner] for row in rows]
    return min(times), max(times), max(times) - min(times)


def pin_text(pin):
    return f"``{pin}``"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def partition_section(name, top, partition, placed):
    top_rows = [dict(row, side="top") for row in top["rows"]
                if row["group"] == name and not row["pin"].startswith(f"{name}/")]
    own_rows = [row for row in placed if row["group"] == name]
    groups = sorted({port for row in top_rows + own_rows for port in row["ports"]})

    table = []
    for group in groups:
        members = [row for row in top_rows + own_rows if group in row["ports"]]
        counts = [sum(1 for row in members if row["side"] == side) for side in ("top", "partition")]
        cells = [f"``{group}``", f"{counts[0]} + {counts[1]}"]
        for corner in CORNERS:
            low, high, skew = spread(members, corner)
            cells += [f"{low:.3f} to {high:.3f}", f"{skew:.3f}"]
        cells += [pin_text(min(members, key=lambda row: row["ss"])["pin"]),
                  pin_text(max(members, key=lambda row: row["ss"])["pin"])]
        table.append(cells)

    view_rows = [row for row in top["rows"] if row["group"] == name and row["pin"].startswith(f"{name}/")]
    whole = top_rows + view_rows
    cells = ["all, with the view's clock tree path", f"{top['summary'][name]['ss']['pins']}"]
    for corner in CORNERS:
        figures = top["summary"][name][corner]
        cells += [f"{figures['min']:.3f} to {figures['max']:.3f}", f"{figures['skew']:.3f}"]
    cells += [pin_text(min(whole, key=lambda row: row["ss"])["pin"]),
              pin_text(max(whole, key=lambda row: row["ss"])["pin"])]
    table.append(cells)

    lines = [name, "-" * len(name), ""]
    lines += list_table(["port group", "registers (top + partition)", "insertion at ss (ns)", "skew at ss (ns)",
                         "insertion at ff (ns)", "skew at ff (ns)", "earliest at ss", "latest at ss"],
                        table, [14, 10, 12, 8, 12, 8, 22, 22])
    unfaced = sorted(set(top["unfaced"].get(name, [])) & set(partition["unfaced"].get("ports", [])))
    if unfaced:
        listed = ", ".join(f"``{port}``" for port in unfaced)
        lines += [f"No register on either side faces {listed} in {top['mode']} mode.", ""]
    return lines


def document(top, partition, run, commit):
    results = top["results"]
    insertion = results["insertion, latest sink"]
    partition_skew = results["skew within a partition, worst group"]
    block_skew = results["skew across the block, every clock pin"]
    names = sorted({row["group"] for row in top["rows"] if row["group"] != "sram"})
    placed = partition_side(top, partition)

    lines = [
        f".. Generated by scripts/clock_report_doc.py (make clock-report-doc RUN={run}) from the clock reports",
        f"   of run {run} at commit {commit}. Regenerate it instead of editing it.",
        "",
        "============",
        "Clock report",
        "============",
        "",
        f"The top ({top['block']}) builds one clock tree from its ``clk`` pin. Its sinks are the top's "
        "registers, the clock pins of the eight SRAMs and the clock pins of the four partitions, and each "
        "partition builds its own tree from its pin. Insertion is the latest rising edge of ``clk`` at a "
        "clock pin, counted from the ``clk`` pin with the constraints' derates, and skew is the spread of "
        "insertion over a set of pins. The figures are from the clock reports (``make clock-report``) of "
        f"run {run} at its {top['stage']} stage, commit ``{commit}``, on extracted wires at the slow (ss) "
        "and fast (ff) corners.",
        "",
        "Block",
        "=====",
        "",
        f"Every clock pin must see at most {insertion['limit']:.1f} ns of insertion. The port registers of "
        f"one partition, on both sides of its pins, must lie within {partition_skew['limit']:.1f} ns of "
        "each other, and every clock pin of the block, the SRAM clock pins and the partitions' flops among "
        f"them, within {block_skew['limit']:.1f} ns.",
        "",
    ]
    table = []
    for label, result, text in (("insertion, latest sink", insertion, "insertion, latest clock pin"),
                                ("skew within a partition, worst group", partition_skew,
                                 "skew within a partition, worst partition"),
                                ("skew across the block, every clock pin", block_skew,
                                 "skew across the block, every clock pin")):
        where = ""
        if result["groups"][0]:
            where = f" ({result['groups'][0]} at ss, {result['groups'][1]} at ff)"
        table.append([text + where, f"{result['ss']:.3f}", f"{result['ff']:.3f}", f"{result['limit']:.2f}",
                      result["verdict"]])
    lines += list_table(["figure", "ss (ns)", "ff (ns)", "limit (ns)", "result"], table, [40, 10, 10, 10, 10])

    pins = top["summary"]["every clock pin"]
    table = [[corner, str(pins[corner]["pins"]), f"{pins[corner]['min']:.3f}", pin_text(pins[corner]["earliest"]),
              f"{pins[corner]['max']:.3f}", pin_text(pins[corner]["latest"]), f"{pins[corner]['skew']:.3f}"]
             for corner in CORNERS]
    tabled = top["summary"]["all tabled"]
    lines += [
        "Over every clock pin of the block, each partition's flops taken as its view's earliest and latest "
        "clock tree path, the insertion spreads as follows. Over the port registers and SRAM clock pins "
        f"alone, the pins tabled below, it spreads over {tabled['ss']['skew']:.3f} ns at ss and "
        f"{tabled['ff']['skew']:.3f} ns at ff.",
        "",
    ]
    lines += list_table(["corner", "clock pins", "earliest (ns)", "earliest pin", "latest (ns)", "latest pin",
                         "spread (ns)"], table, [8, 8, 8, 26, 8, 26, 8])
    if top["notes"]:
        lines += ["The clock report noted:", ""] + [f"* {note}" for note in top["notes"]] + [""]

    lines += [
        "Partition port registers",
        "========================",
        "",
        "A port register faces a partition pin group when it launches data into the group's pins or "
        f"captures data from them, as the connections show in {top['mode']} mode. A register that faces "
        "several groups counts in each. The top's registers are measured at the top. The partition's own "
        "flops are seen at the top only through the clock tree path of the partition's timing view, so we "
        "take each partition-side register's insertion from the partition's own clock report and shift it "
        "until the partition's latest flop meets the view's latest clock tree path. The last row of each "
        "table is the check against the partition limit, with the partition's flops as the view's earliest "
        "and latest path. Pins are named at ss.",
        "",
    ]
    for name in names:
        lines += partition_section(name, top, partition, placed)

    sram_rows = sorted((row for row in top["rows"] if row["group"] == "sram"), key=lambda row: row["pin"])
    lines += [
        "SRAM clock pins",
        "===============",
        "",
        "Each row is the clock pin of an SRAM port that the clock reaches. The tree balances these pins "
        "with the registers around them.",
        "",
    ]
    lines += list_table(["clock pin", "insertion at ss (ns)", "insertion at ff (ns)"],
                        [[pin_text(row["pin"]), f"{row['ss']:.3f}", f"{row['ff']:.3f}"] for row in sram_rows],
                        [40, 12, 12])
    if "sram" in top["summary"]:
        lines += [f"The {len(sram_rows)} SRAM clock pins spread over {top['summary']['sram']['ss']['skew']:.3f} ns "
                  f"at ss and {top['summary']['sram']['ff']['skew']:.3f} ns at ff.", ""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, type=Path, help="the top's clock report table")
    parser.add_argument("--partition-table", required=True, type=Path, help="the partition's clock report table")
    parser.add_argument("--run", required=True, help="layout run, for example T11")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        top = read_report(arguments.table)
        partition = read_report(arguments.partition_table)
        if "sram" not in {row["group"] for row in top["rows"]}:
            raise InputError(f"{arguments.table} is not the top's: it has no SRAM rows")
        if {row["group"] for row in partition["rows"]} != {"ports"}:
            raise InputError(f"{arguments.partition_table} is not the partition's: its rows are not all ports")
        text = document(top, partition, arguments.run, arguments.commit)
    except (InputError, OSError) as error:
        print(f"clock_report_doc: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text(text)
    print(f"clock_report_doc: {arguments.out} from {arguments.table} and {arguments.partition_table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
