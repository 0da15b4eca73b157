#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
WEST_OUTPUTS = {"cfg_ready", "rpt_last", "rpt_valid", "rpt_data"}

# CLOCK PINS
# Pin, clock, period and modes as the mode constraints give them.
CLOCK_PINS = [
    ("core_clk", "core_clk", "840 ps", "func, capture, bist"),
    ("tck", "tck", "40 ns", "func, capture, bist"),
    ("scan_clk[0]", "scan_clk_0", "4 ns, rising at 0 ns", "shift"),
    ("scan_clk[1]", "scan_clk_1", "4 ns, rising at 1 ns", "shift"),
    ("scan_clk[2]", "scan_clk_2", "4 ns, rising at 2 ns", "shift"),
    ("scan_clk[3]", "scan_clk_3", "4 ns, rising at 3 ns", "shift"),
]


def read_table(path):
    if not path.is_file():
        sys.exit(f"integration_tables: {path} is missing; run make views-read first")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["group", "clock"]:
        sys.exit(f"integration_tables: {path} has no heading line")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"integration_tables: {path}: cannot read '{line}'")
        values = [None if value == "-" else float(value) for value in fields[2:]]
        rows[(fields[0], fields[1])] = dict(zip(("setup", "hold", "latest", "earliest"), values))
    if not rows:
        sys.exit(f"integration_tables: {path} holds no rows")
    return rows


def signed(value):
    return f"{value:+.1f}" if value != 0 else "0.0"


def span(values, sign=True):
    if not values:
        sys.exit("integration_tables: a table cell has no figures")
    low, high = min(values), max(values)
    text = signed if sign else (lambda value: f"{value:.1f}")
    return text(low) if low == high else f"{text(low)} to {text(high)}"


def ports(rows, field, keep=lambda group: True):
    return [figures[field] for (group, clock), figures in rows.items()
            if group != "insertion" and figures[field] is not None and keep(group)]


def insertion(rows, clock):
    figures = rows.get(("insertion", clock))
    if figures is None:
        sys.exit(f"integration_tables: no insertion row for {clock}")
    return figures


def list_table(title, heading, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [heading] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def model_tables(build, run, slice_run):
    slice_compare = {corner: read_table(build / "port_slice/views_read" / f"compare_{corner}.txt")
                     for corner in CORNERS}
    block_compare = {corner: read_table(build / "gyrolite_mba/views_read" / f"compare_{corner}.txt")
                     for corner in CORNERS}
    heading = ["Figure"] + list(CORNERS)

    slice_body = [
        ["Input setup"] + [span(ports(slice_compare[c], "setup")) for c in CORNERS],
        ["Input hold"] + [span(ports(slice_compare[c], "hold")) for c in CORNERS],
        ["Latest clock-to-output"] + [span(ports(slice_compare[c], "latest")) for c in CORNERS],
        ["Earliest clock-to-output"] + [span(ports(slice_compare[c], "earliest")) for c in CORNERS],
        ["Insertion, late and early"] + [
            f"{signed(insertion(slice_compare[c], 'clk')['latest'])}, "
            f"{signed(insertion(slice_compare[c], 'clk')['earliest'])}" for c in CORNERS],
    ]
    west = lambda group: group in WEST_OUTPUTS
    south = lambda group: group not in WEST_OUTPUTS
    block_body = [
        ["Input setup"] + [span(ports(block_compare[c], "setup")) for c in CORNERS],
        ["Input hold"] + [span(ports(block_compare[c], "hold")) for c in CORNERS],
        ["Latest clock-to-output"] + [span(ports(block_compare[c], "latest")) for c in CORNERS],
        ["Earliest clock-to-output, south and TAP"]
        + [span(ports(block_compare[c], "earliest", south)) for c in CORNERS],
        ["Earliest clock-to-output, west"]
        + [span(ports(block_compare[c], "earliest", west)) for c in CORNERS],
    ]
    for clock in ("core_clk", "tck"):
        block_body.append([f"``{clock}`` insertion, late and early"] + [
            f"{signed(insertion(block_compare[c], clock)['latest'])}, "
            f"{signed(insertion(block_compare[c], clock)['earliest'])}" for c in CORNERS])
    return {
        "slice_model": list_table(f"Slice model less routed slice (ps), range over the port groups [{slice_run}]",
                                  heading, slice_body),
        "block_model": list_table(f"Block model less routed block (ps), range over the port groups [{run}]",
                                  heading, block_body),
    }


def clock_table(build):
    layout = {}
    for corner in CORNERS:
        rows = read_table(build / "gyrolite_mba/views_read" / f"layout_{corner}.txt")
        rows.update(read_table(build / "gyrolite_mba/views_read" / f"shift_{corner}.txt"))
        layout[corner] = rows
    heading = ["Pin", "Clock", "Period", "Modes", "Insertion SS (ps)", "TT (ps)", "FF (ps)"]
    body = []
    for pin, clock, period, modes in CLOCK_PINS:
        cells = []
        for corner in CORNERS:
            figures = insertion(layout[corner], clock)
            cells.append(f"{figures['earliest']:.1f} to {figures['latest']:.1f}")
        body.append([f"``{pin}``", f"``{clock}``", period, modes] + cells)
    return {"clocks": list_table("", heading, body).replace(".. list-table:: \n", ".. list-table::\n")}


def replace_tables(text, tables):
    for name, table in tables.items():
        pattern = re.compile(
            rf"(\.\. table {name}, written by flow/integration_tables\.py\n\n)(.*?)(\n\n\.\. end of table {name}\n)",
            re.S)
        text, count = pattern.subn(lambda match: match.group(1) + table + match.group(3), text)
        if count != 1:
            sys.exit(f"integration_tables: table {name} has {count} markers in the note, not 1")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--note", default="doc/integration.rst", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="run tag of the block's views read, for example V17")
    parser.add_argument("--slice-run", help="run tag of the slice's views read, if another")
    arguments = parser.parse_args()

    tables = model_tables(arguments.build, arguments.run, arguments.slice_run or arguments.run)
    tables.update(clock_table(arguments.build))
    text = arguments.note.read_text()
    arguments.note.write_text(replace_tables(text, tables))


if __name__ == "__main__":
    main()
