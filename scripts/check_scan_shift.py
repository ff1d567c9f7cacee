#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
CHAINS = 16
SEED = 2024
TIME_LIMIT = 1800
started = time.time()


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(figure):
    print(f"FAIL scan-shift: {figure}", flush=True)
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=PROJECT,
                                    env=env, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran over {TIME_LIMIT} s, see {log}")
    if status != 0:
        with open(log) as output:
            print("".join(output.readlines()[-20:]), end="")
        fail(f"{os.path.basename(command[0])} ended with status {status}, see {log}")


# Map each module of a Verilog file to its ports' directions
def port_directions(path):
    modules = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", open(path).read(), re.S | re.M):
        modules[name] = {port: direction for direction, port in
                         re.findall(r"\b(input|output|inout)\b[^;,()]*?(\w+)\s*(?=[;,)])", body)}
    return modules


# Read the instances as {name: (master, {pin: net}, start, end)} and the assigns as {left: right}
def parse_netlist(text):
    instances = {}
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        assigns[match.group(1)] = match.group(2)
    pattern = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        instances[name.strip()] = (master, pins, match.start(), match.end())
    return instances, assigns


# Walk back from scan_out[index] to a scan input, through flops, lock-up latches and buffers
def trace_chain(index, instances, drivers, assigns):
    net = f"scan_out[{index}]"
    flops, latches, inversions = [], [], 0
    for _ in range(len(instances) + 2):
        while net in assigns:
            net = assigns[net]
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            if int(found.group(1)) != index:
                return None, f"starts at scan_in[{found.group(1)}]"
            flops.reverse()
            return {"flops": flops, "latches": latches, "inversions": inversions}, ""
        if net not in drivers:
            where = f"SI of {flops[-1]}" if flops else net
            return None, f"{where} is undriven"
        name = drivers[net][0]
        master = instances[name][0]
        pins = instances[name][1]
        if master.startswith("SDFH"):
            if name in flops:
                return None, f"loops at {name}"
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif master.startswith("DLL"):
            latches.append(name)
            net = pins.get("D", "")
        elif re.match(r"(BUF|HB)", master):
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins.get("A", "")
        else:
            return None, f"reaches {name} ({master}) at {net}"
    return None, "does not end"


# Check that every output bit equals the input bit a delay earlier, inverted or not
def fits(inputs, outputs, delay, inverted):
    return all(outputs[t] == str(inputs[t - delay] ^ inverted) for t in range(delay, len(outputs)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["cut", "move"])
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    print(f"Scan shift on {arguments.odb}" + (f", with one SI {arguments.fault}" if arguments.fault else ""))

    # Write the netlist from the database
    if not os.path.exists(arguments.odb):
        fail(f"cannot read {arguments.odb}")
    netlist = f"{work}/netlist.v"
    progress("writing the netlist")
    environment = dict(os.environ, NETLIST_ODB=os.path.abspath(arguments.odb), NETLIST_OUT=netlist)
    run(["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/write_netlist.tcl"],
        f"{work}/write_netlist.log", environment)

    # Build cell models from the TT Liberty files
    progress("building cell models from Liberty")
    libraries = [f"{LIBRARY_DIR}/asap7sc7p5t_{family}_{flavour}VT_TT_nldm_{date}.lib{suffix}"
                 for flavour in ("L", "R", "SL")
                 for family, date, suffix in (("AO", "211120", ".gz"), ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
                                              ("INVBUF", "220122", ".gz"), ("SEQ", "220123", ""))]
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing:
        fail(f"cannot read {', '.join(missing)}")
    cells = f"{work}/cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries) + f"write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], f"{work}/cells.log")

    # Read the netlist and check that every cell with signal pins has a model
    progress("reading the netlist")
    text = open(netlist).read()
    instances, assigns = parse_netlist(text)
    model_files = [cells, f"{PROJECT}/tests/scan_shift/kit_cells.v"] + sorted(glob.glob(f"{PROJECT}/tb/models/*.sv"))
    directions = {}
    for path in model_files:
        directions.update(port_directions(path))
    physical = [name for name, (master, pins, _, _) in instances.items() if not pins]
    missing = sorted({master for master, pins, _, _ in instances.values() if pins and master not in directions})
    if missing:
        fail(f"no model for {', '.join(missing)}")
    progress(f"{len(instances)} instances, {len(physical)} without signal pins left out")

    # Map each net to the output that drives it
    drivers = {}
    for name, (master, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if net and directions.get(master, {}).get(pin) == "output":
                drivers[net] = (name, pin)

    # Plant the selftest's fault in a copy: cut the SI of a flop in the middle of chain 5, or
    # move it to the middle of chain 9
    if arguments.fault:
        chain, _ = trace_chain(5, instances, drivers, assigns)
        other, _ = trace_chain(9, instances, drivers, assigns)
        if not chain or not other:
            fail("cannot plant the fault, chain 5 or 9 does not trace")
        victim = chain["flops"][len(chain["flops"]) // 2]
        source = "" if arguments.fault == "cut" else instances[other["flops"][len(other["flops"]) // 2]][1]["QN"]
        _, pins, start, end = instances[victim]
        statement = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({source})", text[start:end])
        text = text[:start] + statement + text[end:]
        open(f"{work}/netlist_fault.v", "w").write(text)
        print(f"  SI of {victim} on chain 5 {'cut' if not source else 'moved to ' + source}")
        instances, assigns = parse_netlist(text)

    # Trace each chain from its output back to its input
    progress("tracing the chains")
    chains = {}
    failures = {}
    for index in range(CHAINS):
        chain, reason = trace_chain(index, instances, drivers, assigns)
        if chain:
            chains[index] = chain
        else:
            failures[index] = [f"trace: {reason}"]
    scan_flops = {name for name, (master, _, _, _) in instances.items() if master.startswith("SDFH")}
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    shared = len(on_chains) - len(set(on_chains))
    orphans = len(scan_flops - set(on_chains))
    lengths = [len(chain["flops"]) for chain in chains.values()]

    # Write a pseudo-random pattern
    cycles = 2 * max(lengths + [len(scan_flops) // CHAINS]) + 100
    generator = random.Random(SEED)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(f"{work}/pattern.hex", "w") as output:
        output.writelines(f"{word:04x}\n" for word in words)

    # Leave out the cells without signal pins
    stripped = re.sub(r"^ *\w+ +(\\\S+ |[\w$]+) *\(\s*\);\n", "", text, flags=re.M)

    # Name the top kalinite_dpd, which the bench instantiates, whichever product the netlist is
    stripped = re.sub(r"^module kalinite_dpd_mt2\b", "module kalinite_dpd", stripped, count=1, flags=re.M)
    open(f"{work}/netlist_sim.v", "w").write(stripped)

    # Shift the pattern through every chain
    progress(f"compiling with Icarus, {len(instances) - len(physical)} cells")
    run(["iverilog", "-g2012", "-o", f"{work}/shift.vvp", "-s", "scan_shift_tb",
         "tests/scan_shift/scan_shift_tb.sv", f"{work}/netlist_sim.v"] + model_files,
        f"{work}/compile.log")
    progress(f"shifting {cycles} cycles of seed {SEED}")
    run(["vvp", "-n", f"{work}/shift.vvp", f"+pattern={work}/pattern.hex", f"+trace={work}/trace.txt",
         f"+cycles={cycles}"], f"{work}/shift.log")
    if "SHIFT DONE" not in open(f"{work}/shift.log").read():
        fail(f"the shift did not finish, see {work}/shift.log")
    trace = [line.strip() for line in open(f"{work}/trace.txt")]
    if len(trace) != cycles or any(len(line) != CHAINS for line in trace):
        fail(f"the shift trace {work}/trace.txt is not {cycles} lines of {CHAINS} bits")

    # Compare each output with its input, delayed by the traced length, with the traced polarity
    for index in range(CHAINS):
        inputs = [(word >> index) & 1 for word in words]
        outputs = [line[CHAINS - 1 - index] for line in trace]
        if index in chains:
            length = len(chains[index]["flops"])
            if fits(inputs, outputs, length, chains[index]["inversions"] % 2):
                continue
        measured = [f"{delay}{' inverted' if inverted else ''}" for delay in range(1, cycles - 100)
                    for inverted in (0, 1) if fits(inputs, outputs, delay, inverted)]
        failures.setdefault(index, []).append("shift: output follows the input by " + " or ".join(measured)
                                              if measured else "shift: output follows the input by no delay")

    # Report each chain
    print(f"{'chain':>5} {'flops':>6} {'latches':>8} {'inversions':>11}  result")
    for index in range(CHAINS):
        chain = chains.get(index)
        columns = (len(chain["flops"]), len(chain["latches"]), chain["inversions"]) if chain else ("-", "-", "-")
        result = "FAIL  " + "; ".join(failures[index]) if index in failures else "ok"
        print(f"{index:>5} {columns[0]:>6} {columns[1]:>8} {columns[2]:>11}  {result}")
    print(f"  {len(scan_flops)} scan flops, {shared} on two chains, {orphans} on no traced chain")

    problems = []
    if failures:
        problems.append(f"chain{'s' if len(failures) > 1 else ''} {', '.join(str(index) for index in sorted(failures))} failed")
    if shared or orphans:
        problems.append(f"{shared} flops on two chains and {orphans} on no traced chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if not scan_flops:
        problems.append("no scan flop in the netlist")
    if problems:
        fail(", ".join(problems))
    print(f"PASS scan-shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({len(scan_flops)} in all), "
          f"{cycles} bits each shifted through with the traced length and polarity")


if __name__ == "__main__":
    main()
