import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    print("PINOUT FAIL: the database is read through OpenROAD, so run this script with openroad -python")
    sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FUNCTIONS = {
    "clk": "core clock, 100 MHz",
    "hout_clk": "host output clock, clk forwarded",
    "hout_valid": "host output word valid",
    "hout_data": "host output data bit {bit}",
    "hin_clk": "host input clock, 100 MHz",
    "hin_valid": "host input word valid",
    "hin_data": "host input data bit {bit}",
    "adc_clk": "ADC sample clock, 20 MHz",
    "adc_sum": "sum video bit {bit}",
    "adc_ratio": "monopulse ratio bit {bit}",
    "tx_clk": "transmitter clock, 20 MHz",
    "tx_data[0]": "uplink pulse",
    "tx_data[1]": "uplink phase",
    "tx_data[2]": "uplink control pulse",
    "tx_data[3]": "uplink frame",
    "rst_n": "chip reset, active low",
    "test_mode": "test mode select, held at 0",
    "scan_en": "scan enable, held at 0",
    "tck": "JTAG test clock",
    "tms": "JTAG test mode select",
    "tdi": "JTAG test data in",
    "tdo": "JTAG test data out",
    "trst_n": "JTAG test reset, active low",
}

TEST_FUNCTIONS = {
    "test_mode": "held at 1",
    "rst_n": "reset, passed straight to every domain",
}

SUPPLIES = {
    "sg13g2_IOPadVdd": ("vdd", "core supply, 1.2 V"),
    "sg13g2_IOPadVss": ("vss", "core ground"),
    "sg13g2_IOPadIOVdd": ("iovdd", "IO supply, 3.3 V"),
    "sg13g2_IOPadIOVss": ("iovss", "IO ground"),
}

# clockwise in the layout view from the northeast corner, each side sorted along that direction
SIDES = {
    "east": lambda x, y: -y,
    "south": lambda x, y: -x,
    "west": lambda x, y: y,
    "north": lambda x, y: x,
}

failures = []


def fail(message):
    failures.append(message)
    print(f"PINOUT FAIL: {message}")


def stop(message):
    fail(message)
    sys.exit(1)


def read_ports(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read the port list: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        stop(f"{path} holds no module {top}")
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:(?:wire|logic|reg|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
        r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for direction, left, right, names in declaration.findall(found.group(1)):
        for name in re.split(r"\s*,\s*", names.strip()):
            if left:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        stop(f"module {top} in {path} declares no ports")
    return ports


def read_chains(path):
    roles = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read the scan chains: {error}")
    if not lines or lines[0].split()[:4] != ["chain", "clock", "scan_in", "scan_out"]:
        stop(f"{path} does not start with the chain table's header")
    chains = 0
    for line in lines[1:]:
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        chain, clock, scan_in, scan_out = int(fields[0]), fields[1], fields[2], fields[3]
        roles.setdefault(scan_in, []).append(("scan in", chain))
        roles.setdefault(scan_out, []).append(("scan out", chain))
        roles.setdefault(clock, []).append(("scan clock", chain))
        chains += 1
    if not chains:
        stop(f"{path} lists no chain")
    return roles


def chain_text(role, chains):
    chains = sorted(chains)
    if len(chains) == 1:
        return f"{role}, chain {chains[0]}"
    if chains == list(range(chains[0], chains[-1] + 1)):
        return f"{role}, chains {chains[0]} to {chains[-1]}"
    return f"{role}, chains " + ", ".join(str(chain) for chain in chains)


def function_of(port):
    if port in FUNCTIONS:
        return FUNCTIONS[port]
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if bus and bus.group(1) in FUNCTIONS:
        return FUNCTIONS[bus.group(1)].format(bit=bus.group(2))
    fail(f"port {port} has no function text in scripts/pinout.py")
    return ""


def output_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# pads that reach a scan flop's enable through logic
def scan_enable_pads(block):
    nets = set()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            enable = inst.findITerm("SCE")
            if enable is not None and enable.getNet() is not None:
                nets.add(enable.getNet().getName())
    pads = set()
    seen = set()
    waiting = list(nets)
    while waiting:
        name = waiting.pop()
        if name in seen:
            continue
        seen.add(name)
        driver = output_driver(block.findNet(name))
        if driver is None:
            continue
        inst = driver.getInst()
        if inst.getMaster().isPad():
            pads.add(inst.getName())
            continue
        if inst.getMaster().isSequential():
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                waiting.append(iterm.getNet().getName())
    return pads


def side_of(die, x, y):
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get)


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def read_pads(block, ports):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    covers = [inst for inst in block.getInsts() if inst.getMaster().isCover()]
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        x, y = centre(box)
        side = side_of(die, x, y)
        pad = {"inst": inst.getName(), "cell": master.getName(), "side": side, "place": (x, y)}

        # bond pad in line with the cell, outside it
        across = (lambda cx, cy: abs(cy - y)) if side in ("east", "west") else (lambda cx, cy: abs(cx - x))
        span = (box.yMax() - box.yMin()) / 2 if side in ("east", "west") else (box.xMax() - box.xMin()) / 2
        bonds = []
        for cover in covers:
            cx, cy = centre(cover.getBBox())
            inside = box.xMin() <= cx <= box.xMax() and box.yMin() <= cy <= box.yMax()
            if across(cx, cy) < span and not inside and side_of(die, cx, cy) == side:
                bonds.append((cx, cy))
        if len(bonds) != 1:
            fail(f"pad {inst.getName()} has {len(bonds)} bond pads in line with it")
            continue
        pad["x"] = (bonds[0][0] - die.xMin()) / units
        pad["y"] = (bonds[0][1] - die.yMin()) / units

        if master.getType() == "PAD_POWER":
            if master.getName() not in SUPPLIES:
                fail(f"supply pad {inst.getName()} is a {master.getName()}, which has no supply text")
                continue
            pin, text = SUPPLIES[master.getName()]
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            terms = [bterm.getName() for bterm in net.getBTerms()] if net is not None else []
            if len(terms) != 1:
                fail(f"supply pad {inst.getName()} pin {pin} reaches {len(terms)} supply ports")
                continue
            pad.update(port=terms[0], direction="supply", function=text, test="")
        else:
            terms = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getMTerm().getSigType() == "SIGNAL" and net is not None:
                    terms += [bterm.getName() for bterm in net.getBTerms()]
            if len(terms) != 1:
                fail(f"pad {inst.getName()} reaches {len(terms)} ports ({' '.join(terms)})")
                continue
            port = terms[0]
            if port not in ports:
                fail(f"pad {inst.getName()} carries port {port}, which the port list lacks")
                continue
            pad.update(port=port, direction=ports[port], function=function_of(port), test=TEST_FUNCTIONS.get(port, ""))
        pads.append(pad)
    return pads


def ring_order(pads):
    ordered = []
    for side, key in SIDES.items():
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: key(*pad["place"]))
        for position, pad in enumerate(row, start=1):
            pad["position"] = position
        ordered += row
    for number, pad in enumerate(ordered, start=1):
        pad["number"] = number
    return ordered


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def write_document(path, pads, run, die_um):
    sides = list(SIDES)
    kinds = ["VDD", "VSS", "IOVDD", "IOVSS"]
    count_rows = []
    for side in sides:
        row = [pad for pad in pads if pad["side"] == side]
        count_rows.append([side, str(len(row)), str(sum(pad["direction"] != "supply" for pad in row))]
                          + [str(sum(pad["port"] == kind for pad in row)) for kind in kinds])
    signals = sum(pad["direction"] != "supply" for pad in pads)
    pad_rows = []
    for pad in pads:
        port = pad["port"] if pad["direction"] == "supply" else f"``{pad['port']}``"
        pad_rows.append([str(pad["number"]), pad["side"], str(pad["position"]), f"{pad['x']:.1f}", f"{pad['y']:.1f}",
                         port, pad["direction"], pad["cell"], pad["function"], pad["test"]])
    lines = [
        f".. generated by scripts/pinout.py from the final database of run {run}, do not edit",
        "",
        "Pinout",
        "======",
        "",
        f"The die of ``rocs_chip`` is {die_um:,.0f} um square with {len(pads)} pads, {signals} for signals and "
        f"{len(pads) - signals} for supplies. The pads are listed as placed in the final layout of run {run}.",
        "",
        "Pads are numbered clockwise in the layout view, looking onto the top metal, starting at the northeast "
        "corner: the east side from north to south, then the south side from east to west, the west side from "
        "south to north and the north side from west to east. The position on a side counts in the same "
        "direction. Coordinates are the centres of the bond pads in um from the southwest corner of the die.",
        "",
        "Signal inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The test-mode column gives "
        "the role of a pad while ``test_mode`` is 1, and a pad with no entry there keeps its functional role.",
        "",
    ]
    lines += table(["Side", "Pads", "Signal", "VDD", "VSS", "IOVDD", "IOVSS"], count_rows, [12, 8, 8, 8, 8, 8, 8])
    lines += ["", "Pads", "----", ""]
    lines += table(["Pad", "Side", "Position", "x (um)", "y (um)", "Port", "Dir", "Pad cell", "Function",
                    "Test mode"], pad_rows, [5, 6, 6, 7, 7, 13, 7, 16, 20, 13])
    with open(path, "w") as document:
        document.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    options = parser.parse_args()

    top = options.top or json.load(open(os.path.join(ROOT, "design.json")))["top"]
    ports = read_ports(options.ports, top)
    roles = read_chains(options.chains)

    if not os.path.isfile(options.design):
        stop(f"no database at {options.design}")
    database = odb.dbDatabase.create()
    odb.read_db(database, options.design)
    block = database.getChip().getBlock()
    pads = read_pads(block, ports)

    # every port has exactly one pad
    placed = {}
    for pad in pads:
        if pad["direction"] != "supply":
            placed.setdefault(pad["port"], []).append(pad["inst"])
    for port in ports:
        if port not in placed:
            fail(f"port {port} has no pad")
        elif len(placed[port]) > 1:
            fail(f"port {port} has {len(placed[port])} pads ({' '.join(placed[port])})")

    # test roles from the scan chains and the scan enable's pads
    by_port = {pad["port"]: pad for pad in pads}
    for port, assigned in roles.items():
        if port not in by_port:
            fail(f"scan chain port {port} has no pad")
            continue
        texts = []
        for role in ("scan clock", "scan in", "scan out"):
            chains = [chain for name, chain in assigned if name == role]
            if chains:
                texts.append(chain_text(role, chains))
        by_port[port]["test"] = ", ".join(texts)
    mode_pads = [pad["inst"] for pad in pads if pad["port"] == "test_mode"]
    enable_pads = scan_enable_pads(block) - set(mode_pads)
    if not enable_pads:
        fail("no pad but test_mode reaches the scan enable of the scan flops")
    for pad in pads:
        if pad["inst"] in enable_pads:
            pad["test"] = "scan enable"

    if failures:
        print(f"PINOUT FAIL: {len(failures)} problems, {options.out} not written")
        sys.exit(1)
    die = block.getDieArea()
    write_document(options.out, ring_order(pads), options.run, (die.xMax() - die.xMin()) / block.getDbUnitsPerMicron())
    print(f"PINOUT PASS: {len(pads)} pads, {len(ports)} ports, written to {options.out}")


main()
