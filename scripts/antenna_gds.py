#!/usr/bin/env python3
"""Antenna check of a whole GDS, with the metal and gates inside the SRAMs and pads.

The router's check_antennas reads each SRAM and pad through its abstract, and the kit's own antenna deck
counts a gate as protected once any diffusion joins its net, through whatever metal. This check runs the
kit's deck, changed at run time in three places so that, for each metal and via level, a diffusion (a
diode or a driver) protects a gate only where the metal up to that level joins the two:
  - the diode flag is always 0, so every gate is judged against the ratio without a diode (Ant.b, Ant.d);
  - each level's ratio is evaluated with the diffusion on the same net, as the level's connectivity
    stands;
  - a gate whose piece of net holds more than the kit's minimum diode area (0.16 um2) gets a ratio of 0
    at that level.
The limits are the kit's own, read by the deck from the kit's rule file. The changed deck is written
into the output folder, never into the repository.

Any marker, a kit deck that no longer reads as expected, a KLayout run that fails or times out, or a
report without its categories is a failure.

usage: antenna_gds.py --gds FILE --top CELL --out DIR [--threads N] [--timeout SECONDS]
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

# each change: the kit deck's text, its replacement, and how often the text must occur
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
         "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
         "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def ratio_name(category):
    """The cumulative ratio that a category of the deck judges, or None for the rules without one."""
    rule, _, level = category.partition("_")
    if rule == "Ant.b" and level in METALS:
        return "m1_ratio" if level == "Metal1" else f"sum_m1_{SHORT[level]}"
    if rule == "Ant.d" and level in VIAS:
        return "sum_v1" if level == "Via1" else f"sum_v1_{SHORT[level]}"
    return None


def strict_deck(out_dir):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    deck_dir = Path(kit) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        fail(f"the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new, count in CHANGES:
        found = text.count(old)
        if found != count:
            fail(f"the kit's antenna deck holds '{old}' {found} times, not {count}: the deck has changed")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    script_dir = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(script_dir) != 1:
        fail(f"the kit's antenna deck sets script_dir {len(script_dir)} times, not once")
    lines[script_dir[0]] = f"  script_dir = '{deck_dir}'\n"
    deck = out_dir / "strict_antenna.drc"
    deck.write_text("".join(lines))
    return deck


def values(item):
    found = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("[#") and "] float: " in text:
            name, number = text[2:].split("] float: ")
            found[name] = float(number)
        elif text.startswith("polygon: "):
            found["polygon"] = text[len("polygon: "):]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    report = out_dir / "antenna.lyrdb"
    summary = out_dir / "antenna_gds.txt"
    for stale in (report, summary):
        stale.unlink(missing_ok=True)
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no layout {args.gds}")
    deck = strict_deck(out_dir)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    with open(out_dir / "klayout.log", "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish within {args.timeout} s")
    if run.returncode != 0:
        fail(f"KLayout exited with {run.returncode}; see {out_dir / 'klayout.log'}")
    if not report.is_file():
        fail(f"KLayout wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    categories = [c.findtext("name").strip("'") for c in root.find("categories") or []]
    expected = ["Ant.a", "Ant.c", "Ant.g"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]
    missing = [name for name in expected if name not in categories]
    if missing:
        fail(f"report {report} lacks the categories {', '.join(missing)}")

    # one line a gate: the lowest level at which it fails, its ratio there, and the highest ratio it reaches
    gates = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        found = values(item)
        key = (cell, found.get("polygon", "?"))
        name = ratio_name(category)
        ratio = found.get(name) if name else None
        if name and ratio is None:
            fail(f"marker of {category} in {cell} has no value {name}")
        gates.setdefault(key, []).append((category, ratio))

    lines = [f"# antenna check of {args.gds} (top {args.top}) with the kit's deck made strict: a diffusion",
             "# protects a gate only from the level whose metal joins it; limits are the kit's",
             f"# {len(categories)} rule categories read; {sum(len(v) for v in gates.values())} markers on {len(gates)} gates"]
    for (cell, polygon), hits in sorted(gates.items()):
        first_category, first_ratio = hits[0]
        worst = max((ratio for _, ratio in hits if ratio is not None), default=None)
        ratio_text = f"ratio {first_ratio:.1f}" if first_ratio is not None else "no ratio"
        worst_text = f", highest {worst:.1f}" if worst is not None else ""
        lines.append(f"{first_category}: gate {polygon} in cell {cell}: {ratio_text}{worst_text}; "
                     f"{len(hits)} rules: {' '.join(c for c, _ in hits)}")
    lines.append(f"{'FAIL' if gates else 'PASS'}: {len(gates)} gates over the kit's antenna limits")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    main()
