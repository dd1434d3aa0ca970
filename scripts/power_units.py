#!/usr/bin/env python3
"""Power of sign-off's instance table (power/instances.tsv) by unit and by cell class.

    scripts/power_units.py BEFORE.tsv [AFTER.tsv] [--labels A,B]

Units are the instance's first level below u_core; the pads, the clock tree cells that the
flow puts at the top level (clkbuf_*, clock_*) and any other top-level cell are rows of their
own. Classes go by cell name: memories (RM_*), pads (sg13g2_IOPad*, and everything inside a
pad instance), clock gates (*lgcp*), clock tree buffers (top-level clkbuf_* and clock_*),
flip-flops (*df*, *dl*) and the rest as combinational. This classing is the script's own and
differs from sign-off's groups, which are the figures that the targets use. The memories'
accesses that the sign-off configuration adds for each macro are not in the table, so they
are not in these rows either. A line that doesn't parse stops the script with an error.
"""
import argparse
import re
import sys


def unit_of(name):
    parts = name.split("/")
    if parts[0].startswith("u_pad_"):
        return "pads"
    if parts[0] == "u_core" and len(parts) > 2:
        unit = parts[1]
        return re.sub(r"^gen_decoder\[\d+\]\.", "gen_decoder[*].", unit)
    if parts[0] == "u_core":
        return "u_core (own cells)"
    if re.match(r"(clkbuf_|clock_)", parts[0]):
        return "clock tree at the top level"
    return "other top-level cells"


def class_of(name, cell):
    if cell.startswith("RM_"):
        return "memories (Liberty, without the added accesses)"
    if name.startswith("u_pad_") or cell.startswith("sg13g2_IOPad"):
        return "pads"
    if "lgcp" in cell:
        return "clock gates"
    if "/" not in name and re.match(r"(clkbuf_|clock_)", name):
        return "clock tree buffers"
    if re.match(r"sg13g2_(s?df|dl)", cell):
        return "flip-flops and latches"
    return "combinational and others"


def read(path):
    units, classes = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                watts = float(fields[total_column])
            except ValueError:
                sys.exit(f"{path}:{number}: total '{fields[total_column]}' is not a number")
            name, cell = fields[0], fields[1]
            unit, kind = unit_of(name), class_of(name, cell)
            units[unit] = units.get(unit, 0.0) + watts * 1e3
            classes[kind] = classes.get(kind, 0.0) + watts * 1e3
    if not units:
        sys.exit(f"{path}: no instance rows")
    return units, classes


def table(title, columns, labels):
    keys = sorted(set().union(*columns), key=lambda key: -max(column.get(key, 0.0) for column in columns))
    width = max(len(key) for key in keys + [title])
    print(f"{title:<{width}}  " + "  ".join(f"{label:>10}" for label in labels))
    for key in keys:
        print(f"{key:<{width}}  " + "  ".join(f"{column.get(key, 0.0):10.3f}" for column in columns))
    print(f"{'sum':<{width}}  " + "  ".join(f"{sum(column.values()):10.3f}" for column in columns))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of one or more runs")
    parser.add_argument("--labels", help="column labels, comma-separated")
    args = parser.parse_args()
    labels = args.labels.split(",") if args.labels else [f"run {i + 1}" for i in range(len(args.tables))]
    if len(labels) != len(args.tables):
        sys.exit("one label for each table")
    read_tables = [read(path) for path in args.tables]
    print("mW at the power virus, from sign-off's instance table\n")
    table("unit", [units for units, _ in read_tables], labels)
    table("class (by cell name)", [classes for _, classes in read_tables], labels)


if __name__ == "__main__":
    main()
