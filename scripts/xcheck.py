#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAMS = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Icarus cannot index a multi-dimensional packed array by a variable in a continuous
# assignment, so these modules are elaborated by Yosys first and simulated as plain Verilog.
# Their clock gate wrappers stay black boxes there, and Icarus takes the wrapper from the RTL
# with the kit's gate model
ELABORATED = ["rocs_sequencer_windows"]
GATE_WRAPPER = "rocs_clock_gate.sv"


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    if result.returncode != 0:
        with open(log) as output:
            lines = [line for line in output if "sorry: ifnone" not in line]
        print("".join(lines[-20:]), end="")
        fail(f"{command[0]} stopped with exit code {result.returncode} (see {log})")


def simulate(rtl, work):
    os.makedirs(work, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not sources:
        fail(f"no RTL in {rtl}")

    wrapper = os.path.join(rtl, GATE_WRAPPER)
    if wrapper not in sources:
        fail(f"{wrapper} is missing")

    elaborated = []
    for module in ELABORATED:
        source = os.path.join(rtl, module + ".sv")
        if source not in sources:
            fail(f"{source} is missing")
        sources.remove(source)
        target = os.path.join(work, module + ".v")
        run(["yosys", "-q", "-p", f"read_verilog -sv -lib {wrapper}; "
             f"read_slang --top {module} --ignore-assertions {source}; proc; opt_clean; "
             f"write_verilog -noattr {target}"], os.path.join(work, module + ".log"))
        elaborated.append(target)

    models = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
    models += [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    models += [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    program = os.path.join(work, "xcheck.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", program,
         "tests/xcheck_tb.sv", *sources, *elaborated, *models], os.path.join(work, "build.log"))

    log = os.path.join(work, "run.log")
    with open(log, "w") as output:
        subprocess.run(["vvp", "-n", program], stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    return [line.rstrip() for line in open(log) if line.strip() and "$finish called" not in line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bad", help="patch for a copy of the RTL that must fail the check")
    parser.add_argument("--work", default="build/scan/xcheck")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()

    rtl = arguments.rtl
    work = arguments.work
    if arguments.bad:
        work = os.path.join(arguments.work, "bad")
        copy = os.path.join(work, "tree")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(arguments.rtl, os.path.join(copy, "rtl"))
        os.makedirs(work, exist_ok=True)
        run(["patch", "-p1", "--forward", "-i", os.path.abspath(arguments.bad)], os.path.join(work, "patch.log"), cwd=copy)
        rtl = os.path.join(copy, "rtl")

    lines = simulate(rtl, work)
    print("\n".join(line for line in lines if "unknown output" in line or "host words" in line or "XCHECK" in line))
    print(f"xcheck {time.time() - started:.0f} s")
    passed = bool(lines) and lines[-1] == "XCHECK PASS"
    if not arguments.bad:
        if not passed:
            fail(f"see {os.path.join(work, 'run.log')}")
        return
    if passed or not any("unknown output" in line for line in lines):
        fail(f"the bad RTL from {arguments.bad} was not caught")
    print(f"bad case refused as it must be: {arguments.bad}")


if __name__ == "__main__":
    main()
