#!/usr/bin/env python3
# Four-state control outputs of the RTL

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIME_LIMIT = 900


def fail(figure):
    print(f"FAIL four-state: {figure}", flush=True)
    sys.exit(1)


def run(command, log):
    print("  " + " ".join(command[:4]) + " ...", flush=True)
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=PROJECT,
                                  timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {TIME_LIMIT} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not on the PATH")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["lost_reset"])
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = json.load(open(f"{PROJECT}/{arguments.design}"))
    sources = [f"{PROJECT}/{path}" for path in design["files"]]
    print(f"Four-state simulation of {design['top']}, {len(sources)} RTL files" +
          (", with the reset of stat_valid removed" if arguments.fault else ""), flush=True)

    # Copy the RTL and take the reset off the stat_valid register, for the selftest
    if arguments.fault:
        shutil.rmtree(f"{work}/rtl", ignore_errors=True)
        shutil.copytree(f"{PROJECT}/rtl", f"{work}/rtl")
        path = f"{work}/rtl/packet_filter.sv"
        text = open(path).read()
        text, count = re.subn(r"if \(rst\) begin\s*stat_valid <= 1'b0;\s*end else if", "if", text)
        if count != 1:
            fail("cannot remove the reset of stat_valid in the copy of rtl/packet_filter.sv")
        open(path, "w").write(text)
        sources = [f"{work}/{path}" for path in design["files"]]

    # Elaborate the RTL with Yosys into one module. Icarus 13 refuses a loop variable that indexes
    # a packed dimension ahead of another index (window[lane][tap] in linear_shaper.sv), so it
    # simulates the elaborated RTL, registers and all, before any optimization. The bench
    # instantiates kalinite_dpd, so another product's top is renamed to it.
    kit = f"{PROJECT}/tests/four_state/kit_cells.v"
    models = sorted(glob.glob(f"{PROJECT}/tb/models/*.sv"))
    elaborated = f"{work}/{design['top']}_elaborated.v"
    script = (f"read_verilog -lib {kit}; read_verilog -lib -sv {' '.join(models)}; "
              f"read_slang {' '.join(sources)} --top {design['top']}; proc; "
              + (f"rename {design['top']} kalinite_dpd; " if design["top"] != "kalinite_dpd" else "")
              + f"write_verilog -noattr {elaborated}")
    log = f"{work}/elaborate.log"
    status = run(["yosys", "-q", "-p", script], log)
    if status != 0 or not os.path.exists(elaborated):
        fail(f"Yosys cannot elaborate the RTL (status {status}), see {log}")

    # Compile the elaborated RTL, the SRAM models and the kit cells in Icarus
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
    print(f"  {' '.join(version)}")
    log = f"{work}/compile.log"
    status = run(["iverilog", "-g2012", "-o", f"{work}/four_state.vvp", "-s", "four_state_tb",
                  f"{PROJECT}/tests/four_state/four_state_tb.sv", elaborated] + models + [kit], log)
    if status != 0:
        errors = [line for line in open(log).read().splitlines() if ": error:" in line]
        for line in errors[:6]:
            print(f"  {line}")
        fail(f"iverilog stopped with status {status} and {len(errors)} errors, see {log}")

    # Simulate
    log = f"{work}/simulation.log"
    status = run(["vvp", "-n", f"{work}/four_state.vvp"], log)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("FOUR-STATE") or line.startswith("  word"):
            print(f"  {line}")
    done = re.search(r"FOUR-STATE done: (\d+) cycles checked, (\d+) with stat_valid unknown, (\d+) words accepted", text)
    if status != 0 or not done:
        fail(f"the simulation did not finish (status {status}), see {log}")
    checked, unknown, words = (int(value) for value in done.groups())
    if unknown:
        first = re.search(r"stat_valid is (\w) at checked cycle (\d+)", text)
        fail(f"stat_valid is {first.group(1)} in {unknown} of {checked} cycles after reset, first in cycle {first.group(2)}")
    if words == 0:
        fail(f"no reply was accepted in {checked} cycles, so the packets did not reach the status port")
    print(f"PASS four-state: stat_valid known in all {checked} cycles after reset, idle and with 9 packets ({words} words accepted)")


if __name__ == "__main__":
    main()
