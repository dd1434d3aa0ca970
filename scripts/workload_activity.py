#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
PLATFORM = os.environ.get("FLOW_HOME", "/opt/flow") + "/platforms/ihp-sg13g2"
SRAMS = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "A",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "A",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "A",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "AB",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "AB",
}

# counts the clock edges of each SRAM port by its enable state, because the macros' clock
# energy depends on MEN, WEN and REN together and a timer that takes them as independent
# underestimates sparse accesses
ACCESS_COUNTER = """
module workload_access_counter #(parameter string MASTER = "", parameter string PORT = "")
    (input logic clk, input logic men, input logic wen, input logic ren);
    longint unsigned edges [8];
    initial foreach (edges[state]) edges[state] = 0;
    always @(posedge clk) edges[{men, wen, ren}] += 1;
    final $display("ACCESS %m %s %s %0d %0d %0d %0d %0d %0d %0d %0d", MASTER, PORT, edges[0], edges[1], edges[2],
                   edges[3], edges[4], edges[5], edges[6], edges[7]);
endmodule
"""

DUMP = """
module workload_activity_dump;
    initial begin
        $dumpfile("{saif}");
        $dumpvars;
    end
endmodule

bind {top} workload_activity_dump u_activity_dump ();
"""


def fail(message):
    print(f"FAIL workload activity: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    if result.returncode != 0:
        print("".join(open(log).readlines()[-20:]), end="")
        fail(f"{command[0]} stopped with exit code {result.returncode} (see {log})")


def clock_energies(library, port):
    """rise plus fall energy in pJ of the port's clock pin for each {MEN, WEN, REN} state"""
    text = open(library).read()
    start = text.find(f"pin({port}_CLK)")
    if start < 0:
        fail(f"{library} has no pin {port}_CLK")
    end = text.find("pin(", start + 4)
    energies = {}
    group = re.compile(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\)'
                       r'\s*;\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\)')
    for condition, rise, fall in group.findall(text[start:end]):
        levels = {}
        for term in condition.replace(" ", "").split("&"):
            levels[term.lstrip("!")] = 0 if term.startswith("!") else 1
        state = tuple(levels.get(f"{port}_{name}") for name in ("MEN", "WEN", "REN"))
        if None in state:
            fail(f"{library}: unexpected condition {condition} on {port}_CLK")
        energies[state[0] * 4 + state[1] * 2 + state[2]] = float(rise) + float(fall)
    if not energies:
        fail(f"{library}: no clock energy found on {port}_CLK")
    return energies


def build(work, jobs, test):
    design = json.load(open("design.json"))
    bench = design["bench"]
    if f"+test={test}" not in bench["plusargs"]:
        fail(f"design.json has no +test={test} run")

    # cell models from Liberty; the clock gate has no function there and has its own model
    cells = os.path.join(work, "cells.v")
    libraries = [f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib", f"{PLATFORM}/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(work, "cells.log"))

    counters = os.path.join(work, "access_counter.sv")
    with open(counters, "w") as output:
        output.write(ACCESS_COUNTER)
        for master, ports in SRAMS.items():
            for port in ports:
                output.write(f"bind {master} workload_access_counter #(.MASTER(\"{master}\"), .PORT(\"{port}\")) u_count_{port.lower()} "
                             f"(.clk({port}_CLK), .men({port}_MEN), .wen({port}_WEN), .ren({port}_REN));\n")
    saif = os.path.join(work, "workload.saif")
    dump = os.path.join(work, "activity_dump.sv")
    with open(dump, "w") as output:
        output.write(DUMP.format(saif=saif, top=design["top"]))

    # only the core is traced: tracing the bench's variables, or chip ports that alias them, stops
    # Verilator with an internal error; the lines that instantiate the chip and the core stay traced,
    # or the dump would hold nothing below them
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as output:
        output.write("`verilator_config\n")
        for path, instance in [(path, f"{design['top']}\\s+dut") for path in bench["files"]] + \
                [(path, r"rocs_core\s+(#\(.*\)\s*)?u_core") for path in design["files"]]:
            lines = open(path).read().splitlines()
            kept = set()
            for number, line in enumerate(lines, start=1):
                if re.match(rf"\s*{instance}\b", line):
                    end = next(later for later in range(number, len(lines) + 1) if lines[later - 1].strip() == ");")
                    kept.update(range(number, end + 1))
            if path in design["files"] and not kept and not path.endswith(f"/{design['top']}.sv"):
                continue
            start = 1
            for number in sorted(kept) + [len(lines) + 1]:
                if number > start:
                    output.write(f'tracing_off -file "*{path}" -lines {start}-{number - 1}\n')
                start = number + 1

    sram_models = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    sram_models += [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    objects = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "--trace-saif", "-j", str(jobs), "--top-module", bench["top"],
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "-DFUNCTIONAL", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--Mdir", objects,
         *bench["files"], "tests/sg13g2_slgcp_1.sv", cells, *sram_models, *design["files"], counters, dump, control,
         "--top-module", bench["top"]], os.path.join(work, "build.log"))
    return os.path.join(objects, "V" + bench["top"]), saif, design["clocks"][0]["period_ns"]


def read_saif(path):
    """toggle count and share of time at 1 of every traced net bit, by hierarchical name"""
    nets = {}
    scopes = []
    duration = None
    timescale = None
    token = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
    stack = []
    with open(path) as handle:
        words = token.findall(handle.read())
    position = 0
    current = {}
    while position < len(words):
        word = words[position]
        if word == "(":
            keyword = words[position + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                scopes.append(words[position + 2])
                position += 3
                continue
            if keyword == "DURATION":
                duration = float(words[position + 2])
            if keyword == "TIMESCALE":
                found = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[position + 2:position + 4]).replace(")", "").strip())
                if not found:
                    fail(f"{path}: unparsed TIMESCALE")
                timescale = int(found.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[found.group(2)]
            if keyword in ("T0", "T1", "TC", "TX"):
                current[keyword] = int(words[position + 2])
            if keyword not in ("INSTANCE", "NET", "T0", "T1", "TC", "TX", "DURATION") and len(stack) >= 2 and stack[-2] == "NET":
                current = {"name": keyword}
            position += 2
            continue
        if word == ")":
            keyword = stack.pop()
            if keyword == "INSTANCE":
                scopes.pop()
            elif stack and stack[-1] == "NET" and "name" in current:
                name = "/".join(scopes + [current["name"].replace("\\", "")])
                nets[name] = (current.get("TC", 0), current.get("T1", 0))
                current = {}
        position += 1
    if duration is None or timescale is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    return {name: (toggles, high / duration) for name, (toggles, high) in nets.items()}, duration * timescale


def main():
    parser = argparse.ArgumentParser(description="register and SRAM activity of one of the bench's runs")
    parser.add_argument("--test", default="workload", help="bench run, as in +test=NAME")
    parser.add_argument("--root", default=ROOT, help="checkout whose RTL and bench are run, for the database of an earlier run")
    parser.add_argument("--work", default="build/rocs_chip/workload_activity")
    parser.add_argument("--out", required=True, help="activity file for scripts/ir_workload.tcl")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    out = os.path.abspath(arguments.out)
    os.chdir(arguments.root)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    program, saif, period_ns = build(work, arguments.jobs, arguments.test)
    built = time.time()
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(work, "run.log")
    with open(log, "w") as output:
        result = subprocess.run([program, f"+test={arguments.test}", f"+period_ns={period_ns:g}"],
                                stdout=output, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    printed = [line for line in lines if line.strip() and not line.startswith(("ACCESS ", "- "))]
    if result.returncode != 0 or not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"the {arguments.test} run did not pass (see {log})")
    print(f"build {built - started:.0f} s, {arguments.test} run {time.time() - built:.0f} s")

    # register and SRAM pin activity
    nets, duration = read_saif(saif)
    cycles = duration * 1e9 / period_ns
    prefix = None
    for name in nets:
        found = re.match(r"(.*?/dut)/", name)
        if found:
            prefix = found.group(1) + "/"
            break
    if prefix is None:
        fail(f"{saif} holds no net of the chip")

    # SRAM clock energy per instance, from the edge counts and the typical Liberty
    macro_watts = {}
    for line in lines:
        if not line.startswith("ACCESS "):
            continue
        fields = line.split()
        if len(fields) != 12 or fields[2] not in SRAMS:
            fail(f"unparsed line in {log}: {line}")
        instance = fields[1].replace(".", "/").rsplit("/", 1)[0]
        if not instance.startswith(prefix):
            fail(f"SRAM {instance} lies outside the chip")
        instance = instance[len(prefix):]
        table = clock_energies(f"{KIT}/sg13g2_sram/lib/{fields[2]}_typ_1p20V_25C.lib", fields[3])
        counts = [int(count) for count in fields[4:]]
        unknown = [state for state, count in enumerate(counts) if count and state not in table]
        if unknown:
            fail(f"{fields[2]} gives no clock energy on port {fields[3]} for enable states {unknown}, which the run reached")
        joules = sum(count * table.get(state, 0.0) * 1e-12 for state, count in enumerate(counts))
        macro_watts[instance] = macro_watts.get(instance, 0.0) + joules / duration
    if not macro_watts:
        fail("the run printed no SRAM edge counts")

    with open(out, "w") as output:
        output.write(f"run {arguments.test}\n")
        output.write(f"cycles {cycles:.0f} {period_ns:g}\n")
        for name, (toggles, duty) in sorted(nets.items()):
            if name.startswith(prefix):
                output.write(f"net {name[len(prefix):]} {toggles / cycles:.6g} {duty:.6g}\n")
        for instance, watts in sorted(macro_watts.items()):
            output.write(f"macro {instance} {watts:.6g}\n")
    print(f"estimate from the RTL {arguments.test} run: {cycles:.0f} clk cycles, {len(nets)} net bits, "
          f"{len(macro_watts)} SRAM instances, activity in {out}")


if __name__ == "__main__":
    main()
