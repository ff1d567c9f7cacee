#!/usr/bin/env python3
# Clock, scan, supply and slack tables of the integration notes

import argparse
import csv
import json
import os
import re
import sys
import textwrap
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/write_integration_tables.py"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
MODE_CLOCKS = {"func": ("clk_dsp", "clk_obs"), "shift": ("clk_scan",)}
COPIES = 32
# Flat timing at a top has read hold inside a block up to this much worse than the block alone
FLAT_HOLD_LOSS_NS = 0.006


class TableError(Exception):
    pass


def shown(path):
    real = os.path.realpath(path)
    for root, prefix in ((os.path.realpath(os.path.join(REPO, "build")), "build/"),
                         (os.path.realpath(REPO), "")):
        if real == root or real.startswith(root + os.sep):
            return prefix + os.path.relpath(real, root)
    return os.path.basename(path)


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:len(columns)] != list(columns):
        raise TableError(f"{path} does not start with the columns {' '.join(columns)}")
    return rows[1:]


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


# Drop the escapes and the cell-type suffix of a register name
def bare(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def latency_part(path, report, run):
    columns = ("mode", "corner", "clock", "sinks", "tree", "count", "min_ps", "mean_ps", "max_ps")
    table = {}
    for row in read_tsv(path, columns):
        if len(row) != len(columns):
            raise TableError(f"cannot read the row '{' '.join(row)}' of {path}")
        mode, corner, clock, sinks, tree, count, low, mean, high = row
        try:
            table.setdefault((mode, clock, sinks, tree), {})[corner] = (int(count), float(low), float(mean), float(high))
        except ValueError:
            raise TableError(f"cannot read the row '{' '.join(row)}' of {path}")

    # Compare the register means with sign-off's mean clock arrival of the same run
    figures = report.get("figures", {})
    worst = 0.0
    for mode in MODES:
        for clock in MODE_CLOCKS[mode]:
            for corner in CORNERS:
                parts = [values[corner] for key, values in table.items()
                         if key[:3] == (mode, clock, "registers") and corner in values]
                if not parts:
                    raise TableError(f"{path} has no registers on {clock} in {mode} at {corner}")
                name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if name not in figures:
                    raise TableError(f"the sign-off report has no figure {name}")
                mean = sum(count * average for count, _, average, _ in parts) / sum(count for count, *_ in parts)
                worst = max(worst, abs(mean - 1000.0 * figures[name]))

    rows = []
    sink_names = {"registers": "registers", "sram": "SRAM clock pins"}
    tree_names = {"dsp": "clk_dsp tree", "obs": "clk_obs tree", "none": "no tree"}
    for (mode, clock, sinks, tree), values in sorted(
            table.items(), key=lambda item: (MODES.index(item[0][0]), item[0][1], item[0][3], item[0][2])):
        missing = [corner for corner in CORNERS if corner not in values]
        if missing:
            raise TableError(f"{path} lacks {' '.join(missing)} for {clock} {sinks} in {mode}")
        counts = {values[corner][0] for corner in CORNERS}
        cells = [f"{values[corner][2]:.1f} ({values[corner][1]:.1f} to {values[corner][3]:.1f})" for corner in CORNERS]
        rows.append([mode, clock, f"{sink_names.get(sinks, sinks)}, {tree_names.get(tree, tree)}",
                     "/".join(str(count) for count in sorted(counts))] + cells)
    lines = paragraph(
        f"This part is written by {SCRIPT} from {shown(path)}, which scripts/report_clock_latency.tcl "
        f"measured on the database of run {run} with the sign-off parasitics of each corner. Each cell "
        "gives the mean and, in parentheses, the earliest and latest pin, in ps from the clock port. "
        "Every register's latency is taken midway between its early and late arrival, which takes out "
        f"the on-chip variation derates. The register means agree with the sign-off report's mean clock "
        f"arrival within {worst:.1f} ps.")
    lines += list_table(f"Clock insertion delay in ps, run {run}",
                        ["Mode", "Clock", "Sinks", "Pins", "SS", "TT", "FF"], rows, [8, 10, 26, 8, 16, 16, 16])
    return lines


def chains_part(path, run):
    columns = ("chain", "flops", "clk_obs", "clk_dsp", "latches", "inversions", "head", "first_clk_dsp", "last")
    rows = []
    off_chain = []
    for row in read_tsv(path, columns):
        if row[:1] == ["off_chain"]:
            if len(row) != 4:
                raise TableError(f"cannot read the row '{' '.join(row[:3])}' of {path}")
            off_chain.append((row[1], int(row[2]), row[3].split()))
            continue
        if len(row) != len(columns):
            raise TableError(f"cannot read the row '{' '.join(row)}' of {path}")
        chain, flops, obs, dsp, latches, inversions, head, first_dsp, last = row
        polarity = "inverted" if int(inversions) % 2 else "not inverted"
        after = f", then {bare(first_dsp)} on clk_dsp" if int(obs) and first_dsp != "-" else ""
        rows.append([f"scan_in[{chain}] to scan_out[{chain}]", flops, obs, latches, polarity,
                     f"{bare(head)}{after}", bare(last)])
    if not rows:
        raise TableError(f"{path} lists no chain")
    lengths = sorted({int(row[1]) for row in rows})
    lines = paragraph(
        f"This part is written by {SCRIPT} from {shown(path)}, which scripts/report_scan_chains.tcl "
        f"traced from each scan_in port through the database of run {run}. A chain shifts one bit per "
        f"flop, from {lengths[0]} to {lengths[-1]} clk_scan cycles, and the lock-up latch adds no cycle. "
        "The Output column tells whether the bits leave scan_out inverted from the way they entered scan_in.")
    lines += list_table(f"Scan chains, run {run}",
                        ["Chain", "Flops", "clk_obs flops", "Lock-up latches", "Output", "Head", "Last flop"],
                        rows, [18, 7, 8, 8, 9, 28, 22])
    if off_chain:
        total = sum(count for _, count, _ in off_chain)
        kinds = ", ".join(f"{count} {master}" for master, count, _ in off_chain)
        names = sorted({bare(name) for _, _, members in off_chain for name in members})
        units = sorted({re.sub(r"\.(stage1_q|q|rst)$", "", name) for name in names})
        lines += paragraph(f"{total} registers are on no chain ({kinds}). They are the stages of "
                           f"{', '.join(units)}.")
    return lines


def power_part(report, limits_path, run):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"cannot read {limits_path}: {error}")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    corner = limits.get("power", {}).get("corner")
    if limit is None or corner is None:
        raise TableError(f"{limits_path} gives no ir_drop_pct limit or power corner")
    try:
        ir = {item["name"]: item for item in report["checks"]["ir"]["items"]}
        power = {item["name"]: item for item in report["checks"]["power"]["items"]}
        notes = report["checks"]["ir"].get("notes", []) + report["checks"]["power"].get("notes", [])
        figures = report["figures"]
    except (KeyError, TypeError):
        raise TableError("the sign-off report has no ir and power checks")

    rows = []
    voltages = set()
    for net in ("VDD", "VSS"):
        item = ir.get(f"drop/{net}")
        if not item:
            raise TableError(f"the sign-off report has no drop/{net} item")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", item["text"])
        if not match:
            raise TableError(f"cannot read drop/{net}: {item['text']}")
        percent, at_most, millivolts, where, x, y = match.groups()
        voltages.add(round(float(millivolts) / float(percent) * 100.0 / 1000.0, 2))
        rows.append([net, f"{float(percent):.2f}%", f"{float(at_most):g}%", f"{float(millivolts):.1f}",
                     f"{bare(where)} ({x}, {y})", item["status"]])
    if len(voltages) != 1:
        raise TableError(f"the drops give different supply voltages ({voltages})")
    voltage = voltages.pop()
    total = power.get("total")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total["text"]) if total else None
    if not match or "macro_power_mw" not in figures:
        raise TableError("the sign-off report gives no total power with its run, mode and corner")
    milliwatts, test, mode, power_corner = match.groups()
    current = float(milliwatts) / voltage

    lines = paragraph(
        f"This part is written by {SCRIPT} from the sign-off report of run {run} and the limit "
        f"of {float(limit):g}% per rail at {corner} in the sign-off limits.")
    lines += list_table(f"Static IR drop at {corner} inside the slice, run {run}",
                        ["Rail", "Drop", "Limit", "mV", "Worst instance (x, y in um)", "Sign-off"], rows,
                        [8, 10, 8, 8, 54, 12])
    left = min(float(limit) - float(row[1].rstrip("%")) for row in rows)
    lines += paragraph(
        f"The drop is taken with ideal supplies at the M9 pins, at {voltage:.2f} V. The slice therefore "
        f"leaves at least {left:.2f}% of its own {float(limit):g}% unused in this run. In the sign-off "
        f"workload ({test}, {mode} mode, {power_corner}) the slice draws {float(milliwatts):.1f} mW, of "
        f"which {figures['macro_power_mw']:.1f} mW is in the SRAMs (their Liberty power at the workload's "
        f"activity plus the stated draw of the limits' power table), that is about "
        f"{current:.0f} mA per rail and {COPIES * current / 1000.0:.1f} A for {COPIES} copies.")
    if notes:
        lines += ["Sign-off notes on these figures:", ""]
        for note in notes:
            lines += textwrap.wrap(f"- {note}.", 78, subsequent_indent="  ", break_long_words=False,
                                   break_on_hyphens=False)
        lines += [""]
    return lines


def slack_part(report, run):
    figures = report.get("figures", {})
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise TableError(f"the sign-off report has no setup or hold slack for {mode} at {corner}")
            rows.append([mode, corner, f"{setup * 1000.0:+.1f}", f"{hold * 1000.0:+.1f}",
                         f"{(hold - FLAT_HOLD_LOSS_NS) * 1000.0:+.1f}"])
    lines = paragraph(
        f"This part is written by {SCRIPT} from the sign-off report of run {run}, which times the "
        f"slice alone with its extracted parasitics and the mode constraints.")
    lines += list_table(f"Worst slack inside the slice, run {run}",
                        ["Mode", "Corner", "Setup (ps)", "Hold (ps)",
                         f"Hold less {FLAT_HOLD_LOSS_NS * 1000.0:.0f} ps (ps)"], rows, [14, 14, 24, 24, 24])
    return lines


# Name a part of the document. The derivative's parts carry its name, so that both products' tables
# can stand in one document.
def part_name(product, name):
    return name if product == "kalinite_dpd" else f"{product} {name}"


def replace_part(text, name, content):
    begin = f".. begin of the {name} part written by {SCRIPT}"
    end = f".. end of the {name} part written by {SCRIPT}"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise TableError(f"the document lacks exactly one pair of markers for the {name} part")
    head, rest = text.split(begin)
    body = [begin, ".. Written from data of the run, so edit the generator instead.", ""] + content + [end]
    return head + "\n".join(body) + rest.split(end, 1)[1]


def main():
    parser = argparse.ArgumentParser(description="Write the clock, scan and supply tables of the integration notes")
    parser.add_argument("--latency", required=True, help="table of scripts/report_clock_latency.tcl")
    parser.add_argument("--chains", required=True, help="table of scripts/report_scan_chains.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the run")
    parser.add_argument("--product", choices=("kalinite_dpd", "kalinite_dpd_mt2"), default="kalinite_dpd",
                        help="product whose parts of the document are written")
    parser.add_argument("--limits", help="sign-off limits, signoff/PRODUCT.limits.toml by default")
    parser.add_argument("--run", required=True, help="name of the run, such as r08")
    parser.add_argument("--doc", default=os.path.join(REPO, "doc", "integration.rst"))
    args = parser.parse_args()
    args.limits = args.limits or os.path.join(REPO, "signoff", f"{args.product}.limits.toml")

    try:
        report_path = os.path.join(args.signoff, "report.json")
        print(f"Reading {shown(report_path)}")
        try:
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise TableError(f"cannot read {report_path}: {error}")
        print(f"Reading {shown(args.latency)}")
        latency = latency_part(args.latency, report, args.run)
        print(f"Reading {shown(args.chains)}")
        chains = chains_part(args.chains, args.run)
        print(f"Reading {shown(args.limits)}")
        power = power_part(report, args.limits, args.run)
        slack = slack_part(report, args.run)
        try:
            with open(args.doc) as handle:
                text = handle.read()
        except OSError as error:
            raise TableError(f"cannot read {args.doc}: {error.strerror}")
        for name, content in (("clock latency", latency), ("scan chain", chains), ("supply", power),
                              ("slack", slack)):
            text = replace_part(text, part_name(args.product, name), content)
        with open(args.doc + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.doc + ".new", args.doc)
    except TableError as error:
        print(f"FAIL integration-tables: {error}")
        return 1
    print(f"Wrote the clock, scan, supply and slack tables of {shown(args.doc)} for run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
