#!/usr/bin/env python3
# Scan exit without SRAM writes

import argparse
import glob
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
TIME_LIMIT = 1800
started = time.time()

# Registers that drive the memories, in the testbench's numbering, with their widths
REGISTERS = [
    ("u_coef_store.ram_ce", 1),
    ("u_coef_store.ram_we", 1),
    ("u_coef_store.ram_address", 8),
    ("u_coef_store.ram_wdata", 32),
    ("u_capture.oc_ce_q", 4),
    ("u_capture.oc_we_q", 1),
    ("u_capture.oc_addr_q", 7),
    ("u_capture.out_data_q", 64),
    ("u_capture.lb_wen_q", 4),
    ("u_capture.lb_waddr_q", 7),
    ("u_capture.lb_wdata_q", 64),
]

# Memories as the testbench names them, with the word written before the shift
MEMORIES = [
    ("store", "coefficient store", "u_coef_store.u_ram.u_ram", 0x00010000),
    ("capture", "output capture bank 2", "u_capture.g_bank[2].u_capture_ram.u_ram", 0x0123456789ABCDEF),
    ("loopback", "loopback bank 1", "u_capture.g_bank[1].u_loopback_ram.u_ram", 0xFEDCBA9876543210),
]


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(figure):
    print(f"FAIL scan-exit: {figure}", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=PROJECT,
                                    timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran over {TIME_LIMIT} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not on the PATH")
    if status != 0:
        with open(log) as output:
            print("".join(output.readlines()[-20:]), end="")
        fail(f"{os.path.basename(command[0])} ended with status {status}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["broken_exit"])
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    netlist = os.path.abspath(arguments.netlist)
    os.makedirs(work, exist_ok=True)
    print(f"Scan exit on {netlist}" +
          (", with a clock edge between scan_en falling and the resets" if arguments.fault else ""), flush=True)
    if not os.path.exists(netlist):
        fail(f"cannot read {netlist}")

    # Build cell models from the TT Liberty files, as the scan-shift check does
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
    model_files = [cells, f"{PROJECT}/tests/scan_shift/kit_cells.v"] + sorted(glob.glob(f"{PROJECT}/tb/models/*.sv"))
    models = {}
    for path in model_files:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", open(path).read(), re.S | re.M):
            models[name] = body

    # Check that every cell of the netlist has a model
    progress("reading the netlist")
    text = open(netlist).read()
    instances = {}
    for master, name in re.findall(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_][\w$]*) *\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name] = master
    missing = sorted({master for master in instances.values() if master not in models})
    if missing:
        fail(f"no model for {', '.join(missing)}")
    if not re.search(r"^module kalinite_dpd\b", text, re.M):
        fail(f"{netlist} has no module kalinite_dpd")
    for _, title, memory, _ in MEMORIES:
        if "\\" + memory not in instances:
            fail(f"no {title} macro {memory} in the netlist")
    progress(f"{len(instances)} instances")

    # Find the flop of every register bit, as yosys names it (u_coef_store.ram_address[5]$_DFF_P_)
    flops = {}
    for name, master in instances.items():
        found = re.fullmatch(r"\\(.+?)(?:\[(\d+)\])?(?:\$\S*)?", name)
        if found:
            flops[(found.group(1), int(found.group(2) or 0))] = (name, master)
    lines = []
    for number, (register, width) in enumerate(REGISTERS):
        for index in range(width):
            label = register + (f"[{index}]" if width > 1 else "")
            if (register, index) not in flops:
                fail(f"no flop for {label} in {netlist}")
            name, master = flops[(register, index)]
            if not re.search(r"\breg\s+IQN\s*;", models[master]):
                fail(f"{label} is {master}, whose model has no IQN state to deposit into")
            lines.append((number * 256 + index, name))
    print(f"  {len(lines)} flop bits in {len(REGISTERS)} registers, for example {flops[('u_coef_store.ram_ce', 0)][0]}")

    # Write the flop table that the testbench includes
    with open(f"{work}/scan_exit_flops.vh", "w") as output:
        output.write(f"// Flops of the registers that drive the memories, written by scripts/check_scan_exit.py\n"
                     f"// from {netlist}\n\n")
        output.write("task automatic set_flop(input int register, input int index, input logic state);\n"
                     "  case (register * 256 + index)\n")
        output.writelines(f"    {key}: dut.{name} .IQN = state;\n" for key, name in lines)
        output.write("    default: $fatal(1, \"no flop for register %0d bit %0d\", register, index);\n"
                     "  endcase\nendtask\n\n")
        output.write("function automatic logic flop_state(input int register, input int index);\n"
                     "  case (register * 256 + index)\n")
        output.writelines(f"    {key}: return dut.{name} .IQN;\n" for key, name in lines)
        output.write("    default: $fatal(1, \"no flop for register %0d bit %0d\", register, index);\n"
                     "  endcase\n  return 1'bx;\nendfunction\n")

    # Compile and simulate
    progress(f"compiling with Icarus, {len(instances)} cells")
    run(["iverilog", "-g2012", "-o", f"{work}/scan_exit.vvp", "-s", "scan_exit_tb", "-I", work,
         "tests/scan_exit/scan_exit_tb.sv", netlist] + model_files, f"{work}/compile.log")
    progress("simulating power-up, store write, shift, exit and reset" +
             (" with the broken exit" if arguments.fault else ""))
    run(["vvp", "-n", f"{work}/scan_exit.vvp"] + (["+broken_exit"] if arguments.fault else []),
        f"{work}/simulation.log")
    log = open(f"{work}/simulation.log").read()
    for line in log.splitlines():
        if line.startswith("SCAN-EXIT"):
            print(f"  {line}")
    done = re.search(r"^SCAN-EXIT done, (\d+) errors", log, re.M)
    if not done:
        fail(f"the simulation did not finish, see {work}/simulation.log")

    # Judge each memory on its word and on every other word
    results = {}
    for memory in re.finditer(r"^SCAN-EXIT memory (\w+) word (\w+) written (\w+) found (\w+), words changed (\d+)", log, re.M):
        results[memory.group(1)] = memory.groups()[1:]
    read = re.search(r"^SCAN-EXIT STORE_READ of word \w+ returns (\w+)", log, re.M)
    print(f"{'memory':<22} {'word':>4} {'written':>16} {'after exit':>16} {'changed':>7}  result")
    written_into = []
    for key, title, _, expected in MEMORIES:
        if key not in results:
            fail(f"no read-back of the {title}, see {work}/simulation.log")
        address, written, found, changed = results[key]
        good = written.lower() == f"{expected:0{len(written)}x}" and found.lower() == written.lower() and changed == "0"
        others = int(changed) - (found.lower() != written.lower())
        if found.lower() != written.lower():
            written_into.append(f"{title} word 0x{address} = 0x{found}")
        if others:
            written_into.append(f"{others} other words of the {title}")
        print(f"{title:<22} {address:>4} {written:>16} {found:>16} {changed:>7}  {'PASS' if good else 'FAIL'}")

    if int(done.group(1)):
        fail(f"{done.group(1)} errors in the simulation, see {work}/simulation.log")
    if written_into:
        hit = len([1 for _, title, _, _ in MEMORIES if any(title in item for item in written_into)])
        fail(f"chain data written into {hit} of {len(MEMORIES)} memories at the exit from shift: "
             f"{', '.join(written_into)}")
    if not read or read.group(1).lower() != results["store"][2].lower():
        fail(f"STORE_READ after the exit returns {read.group(1) if read else 'no reply'}, "
             f"the store holds {results['store'][2]}")
    print(f"PASS scan-exit: the coefficient store, output capture and loopback memories kept every word "
          f"through a shift that left their enables set, the exit and the reset")


if __name__ == "__main__":
    main()
