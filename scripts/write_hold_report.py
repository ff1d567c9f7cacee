#!/usr/bin/env python3
# Hold report tables

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEGIN = ".. begin of the part written by scripts/write_hold_report.py"
END = ".. end of the part written by scripts/write_hold_report.py"
REPORTS = {
    "kalinite_dpd": os.path.join(REPO, "runs", "hold_report.rst"),
    "kalinite_dpd_mt2": os.path.join(REPO, "runs", "hold_report_mt2.rst"),
    "kalinite_dpd_40g": os.path.join(REPO, "runs", "hold_report_40g.rst"),
}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CONTRIBUTORS = (
    "sram_outputs", "sram_inputs", "scan_ports", "functional_ports", "coefficient_swap",
    "shift_across_trees", "shift_one_tree", "rest", "unconnected",
)
LABELS = {
    "sram_outputs": "SRAM outputs into registers",
    "sram_inputs": "Registers into SRAM inputs",
    "scan_ports": "Scan ports (scan_in, scan_en, scan_mode, scan_out)",
    "functional_ports": "Functional ports",
    "coefficient_swap": "Coefficient swap (shadow bank and swap strobe into the active groups)",
    "shift_across_trees": "Shift hops between the clk_obs and clk_dsp trees",
    "shift_one_tree": "Shift hops within one tree",
    "rest": "Other register-to-register paths",
    "unconnected": "On no net",
}


class ReportError(Exception):
    pass


# Give a path as seen from the repository, without any folder outside it
def shown(path):
    real = os.path.realpath(path)
    for root, prefix in ((os.path.realpath(os.path.join(REPO, "build")), "build/"),
                         (os.path.realpath(REPO), "")):
        if real == root or real.startswith(root + os.sep):
            return prefix + os.path.relpath(real, root)
    return os.path.basename(path)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {what} {path}: {error.strerror}")


# Read the figures of one make check-hold-buffers log
def parse_check_log(path):
    text = read_text(path, "the check log")
    check = {}
    match = re.search(r"^Hold buffers in (\S+)$", text, re.M)
    if not match:
        raise ReportError(f"{path} names no database (no 'Hold buffers in' line)")
    check["odb"] = match.group(1)
    match = re.search(r"^  hold buffers (\d+), ([\d.]+) um2 of ([\d.]+) um2 of standard cells$", text, re.M)
    if not match:
        raise ReportError(f"{path} has no hold-buffer count line")
    check["count"], check["area"], check["cell_area"] = int(match.group(1)), float(match.group(2)), float(match.group(3))
    verdicts = re.findall(r"^(PASS|FAIL) hold-buffers: (.*)$", text, re.M)
    if len(verdicts) != 1:
        raise ReportError(f"{path} has {len(verdicts)} verdict lines, not one")
    check["verdict"], check["verdict_text"] = verdicts[0]
    match = re.search(r"([\d.]+)% of the standard-cell area, limit ([\d.]+)%", check["verdict_text"])
    if not match:
        raise ReportError(f"cannot read the share and limit from the verdict line of {path}")
    check["share"], check["limit"] = float(match.group(1)), float(match.group(2))
    if "hold buffers by contributor: not made" in text:
        raise ReportError(f"the check made no breakdown in {path}: "
                          + re.search(r"not made \((.*)\)", text).group(1))

    # Breakdown rows, from its header to its total
    match = re.search(r"^  hold buffers by contributor, traced along their chains\n(.*?^    total .*?$)", text, re.M | re.S)
    if not match:
        raise ReportError(f"{path} has no breakdown by contributor")
    rows = {key: (int(count), float(area)) for key, count, area in
            re.findall(r"^    (\w+) +(\d+) +([\d.]+)(?:  .*)?$", match.group(1), re.M)}
    missing = [key for key in CONTRIBUTORS + ("total",) if key not in rows]
    if missing:
        raise ReportError(f"the breakdown in {path} lacks {', '.join(missing)}")
    check["rows"] = {key: rows[key] for key in CONTRIBUTORS}
    total = rows["total"]
    summed = sum(count for count, _ in check["rows"].values())
    if summed != total[0] or total[0] != check["count"]:
        raise ReportError(f"the breakdown in {path} sums to {summed} buffers, its total says {total[0]} "
                          f"and the count line {check['count']}")
    if abs(total[1] - check["area"]) > 0.2:
        raise ReportError(f"the breakdown area {total[1]} um2 in {path} differs from {check['area']} um2")

    # Notes under the breakdown
    for key, pattern in (("macros", r"SRAM chains by macro: (.*)"), ("ports", r"port chains by port: (.*)"),
                         ("units", r"rest by unit of the sink: (.*)")):
        match = re.search(r"^    " + pattern + "$", text, re.M)
        if not match:
            raise ReportError(f"{path} lacks the line '{pattern.split(':')[0]}'")
        check[key] = [(name, int(count)) for name, count in re.findall(r"([\w\[\] ]+?) (\d+)(?:, |$)", match.group(1))]
    match = re.search(r"^    (\d+) chains reach both a scan input and a functional pin", text, re.M)
    if not match:
        raise ReportError(f"{path} lacks the count of chains with both kinds of sink")
    check["mixed"] = int(match.group(1))
    match = re.search(r"^    (\d+) traces passed a logic gate, (\d+) stopped at", text, re.M)
    if not match:
        raise ReportError(f"{path} lacks the count of traces through logic")
    check["through_logic"], check["cut"] = int(match.group(1)), int(match.group(2))
    match = re.search(r"^  the flow logs \((.*)\) report (\d+) hold buffers inserted$", text, re.M)
    check["logged"] = (match.group(1), int(match.group(2))) if match else None
    return check


# Read the start, end, group and slack of each path of a hold.rpt
def parse_hold_report(path):
    text = read_text(path, "the hold report")
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^ +(-?[\d.]+) +slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and kind and slack):
            raise ReportError(f"cannot read a path of {path}, starting '{block.splitlines()[0]}'")
        if kind.group(1) != "min":
            raise ReportError(f"{path} holds a {kind.group(1)} path, not a hold path")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": float(slack.group(1))})
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


# Read the macro pins and the worst hold slack of each endpoint from sign-off's table
def parse_endpoint_slacks(path):
    macro_pins = set()
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            elif fields[0] == "slack" and len(fields) >= 3 and fields[1] == "min" and fields[2] == "hold":
                if len(fields) != 7:
                    raise ReportError(f"cannot read line {number} of {path}")
                slacks.append((float(fields[4]), fields[5], fields[6]))
    if not slacks or not macro_pins:
        raise ReportError(f"{path} lists {len(slacks)} hold endpoints and {len(macro_pins)} macro pins")
    return macro_pins, slacks


def read_signoff(folder):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(report_path, "the sign-off report"))
    except json.JSONDecodeError as error:
        raise ReportError(f"cannot parse {report_path}: {error}")
    try:
        slack_check = report["checks"]["slack"]
        items = {item["name"]: item for item in slack_check["items"]}
        figures = report["figures"]
    except (KeyError, TypeError):
        raise ReportError(f"{report_path} has no slack check with items and no figures")

    signoff = {"report": report, "slack_check": slack_check, "corners": {}}
    for mode in MODES:
        for corner in CORNERS:
            entry = {}
            for check in ("hold", "output_hold"):
                name = f"{check}/{mode}/{corner}"
                if name not in items:
                    raise ReportError(f"{report_path} has no slack item {name}")
                match = re.match(r"(-?[\d.e-]+) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)$", items[name]["text"])
                if not match:
                    raise ReportError(f"cannot read the slack item {name}: {items[name]['text']}")
                entry[check] = {"slack": float(match.group(1)), "limit": float(match.group(2)),
                                "start": match.group(3), "end": match.group(4), "status": items[name]["status"]}
            figure = f"hold_slack_{mode}_{corner}_ns"
            if figure not in figures:
                raise ReportError(f"{report_path} has no figure {figure}")
            if abs(figures[figure] - entry["hold"]["slack"]) > 1e-4:
                raise ReportError(f"{figure} is {figures[figure]} but the slack item says {entry['hold']['slack']}")
            timing = os.path.join(folder, "timing", mode, corner)
            print(f"Reading {shown(timing)}")
            entry["paths"] = parse_hold_report(os.path.join(timing, "hold.rpt"))
            entry["macro_pins"], entry["endpoints"] = parse_endpoint_slacks(os.path.join(timing, "sta.tsv"))
            signoff["corners"][(mode, corner)] = entry
    signoff["estimate_note"] = [note for note in slack_check.get("notes", []) if "typical only" in note]
    return signoff


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Make sure that the check and sign-off read one database
def same_database(check, signoff):
    odb = check["odb"] if os.path.isabs(check["odb"]) else os.path.join(REPO, check["odb"])
    if not os.path.exists(odb):
        raise ReportError(f"the database {check['odb']} that the check read is gone, so it cannot be matched")
    inputs = signoff["report"].get("inputs", {})
    signed = {name: digest for name, digest in inputs.items() if name.endswith(".odb")}
    if not signed:
        raise ReportError("the sign-off report lists no database among its inputs")
    # An ECO's sign-off also lists its frozen start database, so match the check's by its path
    name = shown(odb)
    if len(signed) == 1:
        name = next(iter(signed))
    elif name not in signed:
        raise ReportError(f"the sign-off report lists {len(signed)} databases among its inputs, "
                          f"and {name}, which the check read, is not one of them")
    digest = sha256(odb)
    if digest != signed[name]:
        raise ReportError(f"the check read {shown(odb)} (SHA-256 {digest[:12]}), sign-off another "
                          f"(SHA-256 {signed[name][:12]})")
    return digest, name


def ps(nanoseconds):
    return f"{nanoseconds * 1000:+.1f}"


# Drop the cell-type suffix that synthesis puts on register names
def bare(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


# Fill a paragraph, keeping each inline literal on one line
def paragraph(text):
    text = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def render(check, signoff, run, check_log, folder, digest, signed_name):
    lines = [BEGIN, ".. Written from the check log and the sign-off folder, so edit the generator instead.", ""]

    # Name a copy of the database by the path that sign-off lists, since the digests match
    database = shown(check["odb"])
    if database != signed_name:
        database = f"{signed_name} (read from a copy with the same SHA-256)"
    lines += paragraph(
        f"This part is written by scripts/write_hold_report.py. "
        f"The figures in it are from run {run}. The hold-buffer figures are taken from the log of "
        f"``make check-hold-buffers`` ({shown(check_log)}) on {database}, and the slack "
        f"figures from the sign-off report of the same database in {shown(folder)} (SHA-256 "
        f"{digest[:16]}). They are not timed again here.")

    # Count and share
    share_of_hold = lambda area: f"{100.0 * area / check['area']:.1f}%" if check["area"] else "0%"
    logged = (f"{check['logged'][1]:,} ({check['logged'][0]})" if check["logged"]
              else "not compared, no CTS or global-route log was read")
    lines += list_table(f"Hold buffers, run {run}", ["Figure", "Value"], [
        ["Hold buffers (instances named hold<N> and hold_shift<N>)", f"{check['count']:,}"],
        ["Insertions reported by the flow logs", logged],
        ["Hold-buffer area", f"{check['area']:.1f} um2"],
        ["Standard-cell area", f"{check['cell_area']:,.1f} um2"],
        ["Share of the standard-cell area", f"{check['share']:.2f}%, limit {check['limit']:.0f}%"],
        ["Check verdict", f"{check['verdict']}"],
    ], [60, 40])

    # Contributors
    rows = []
    for key in CONTRIBUTORS:
        count, area = check["rows"][key]
        if key == "unconnected" and count == 0:
            continue
        rows.append([LABELS[key], f"{count:,}", f"{area:.1f}", share_of_hold(area)])
    rows.append(["Total", f"{check['count']:,}", f"{check['area']:.1f}", "100%"])
    lines += list_table(f"Hold buffers by contributor, run {run}",
                        ["Contributor", "Buffers", "Area (um2)", "Share of the hold-buffer area"], rows, [52, 14, 14, 20])
    listing = lambda pairs: ", ".join(f"{name} {count}" for name, count in pairs) or "none"
    lines += paragraph(f"Chains at SRAM pins, by macro type: {listing(check['macros'])}. A chain that "
                       "reaches two macro types is counted under both.")
    lines += paragraph(f"Chains at ports, by port: {listing(check['ports'])}.")
    lines += paragraph("Other register-to-register chains, by the unit of their first functional sink: "
                       f"{listing(check['units'])}.")
    lines += paragraph(f"{check['mixed']:,} chains reach both a scan input and a functional pin and are "
                       f"counted in the functional rows. {check['through_logic']:,} traces had to pass a "
                       f"logic gate, and {check['cut']} stopped at the 256-net bound of the trace.")

    # Worst hold slack at each corner
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            entry = signoff["corners"][(mode, corner)]
            hold, output = entry["hold"], entry["output_hold"]
            rows.append([mode, corner, ps(hold["slack"]), f"{bare(hold['start'])} to {bare(hold['end'])}",
                         ps(output["slack"]), f"{bare(output['start'])} to {bare(output['end'])}"])
    lines += list_table(f"Worst hold slack in ps, sign-off of run {run}",
                        ["Mode", "Corner", "Registers and inputs", "Path", "Outputs", "Path"],
                        rows, [8, 8, 12, 32, 10, 30])

    # Worst path of each clock at TT and FF
    rows = []
    for mode in MODES:
        for corner in ("TT", "FF"):
            entry = signoff["corners"][(mode, corner)]
            macro_instances = {pin.rsplit("/", 1)[0] for pin in entry["macro_pins"]}
            groups = {}
            for path in entry["paths"]:
                if path["group"] not in groups or path["slack"] < groups[path["group"]]["slack"]:
                    groups[path["group"]] = path
            for group, path in sorted(groups.items()):
                sram = path["start"] in macro_instances or path["end"] in macro_instances
                rows.append([f"{mode} {corner}", group, ps(path["slack"]),
                             bare(path["start"]), bare(path["end"]), "yes" if sram else "no"])
    lines += list_table(f"Worst hold path of each clock at TT and FF, sign-off of run {run}",
                        ["Mode and corner", "Clock", "Slack (ps)", "From", "To", "SRAM pin"],
                        rows, [14, 10, 10, 28, 28, 10])

    # Paths on the typical-only SRAM views
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            entry = signoff["corners"][(mode, corner)]
            pins = entry["macro_pins"]
            sram = [item for item in entry["endpoints"] if item[1] in pins or item[2] in pins]
            if sram:
                worst = min(sram)
                rows.append([mode, corner, f"{len(sram):,} of {len(entry['endpoints']):,}", ps(worst[0]),
                             f"{bare(worst[2])} to {bare(worst[1])}"])
            else:
                rows.append([mode, corner, f"0 of {len(entry['endpoints']):,}", "", ""])
    note = signoff["estimate_note"]
    lines += paragraph(
        "Sign-off times every path from or to a macro pin with the macros' typical Liberty at all three "
        "corners" + (f", and says so in its slack check (\"{note[0]}\")." if note
                     else ". Its slack check carries no note on it in this run.")
        + " The figures that rest on those views are the SRAM rows of the contributor table, the rows "
        "marked yes in the path table above, and the following endpoints, whose worst hold path starts or "
        "ends at an SRAM pin.")
    lines += list_table(f"Hold endpoints on SRAM paths, sign-off of run {run}",
                        ["Mode", "Corner", "Endpoints", "Worst slack (ps)", "Path"], rows, [8, 8, 16, 14, 54])

    # Status of the sign-off report
    others = [item for item in signoff["slack_check"]["items"] if item["status"] != "pass"]
    verdict = signoff["report"].get("verdict", "missing")
    failed_hold = [item for item in others if "hold" in item["name"]]
    text = (f"The verdict of this sign-off report is {verdict}. "
            + ("Some hold items of its slack check did not pass." if failed_hold
               else "Every hold item of its slack check passed."))
    if others:
        lines += paragraph(text + " The slack items that did not pass are:")
        lines += [f"- {item['name']} ({item['status']}): {item['text']}" for item in others] + [""]
    else:
        lines += paragraph(text)
    lines += [END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the hold report")
    parser.add_argument("--check-log", required=True, help="log of make check-hold-buffers")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, such as r08")
    parser.add_argument("--product", choices=sorted(REPORTS), default="kalinite_dpd",
                        help="product whose report is written, which sets the default of --report")
    parser.add_argument("--report", help="report to write, runs/hold_report.rst for the one-tap slice")
    args = parser.parse_args()
    args.report = args.report or REPORTS[args.product]

    try:
        print(f"Reading {shown(args.check_log)}")
        check = parse_check_log(args.check_log)
        print(f"Reading {shown(args.signoff)}")
        signoff = read_signoff(args.signoff)
        print(f"Matching the database {shown(check['odb'])} with sign-off's")
        digest, signed_name = same_database(check, signoff)
        text = read_text(args.report, "the report")
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            raise ReportError(f"{args.report} lacks exactly one pair of markers for the generated part")
        part = render(check, signoff, args.run, args.check_log, args.signoff, digest, signed_name)
        head, rest = text.split(BEGIN)
        tail = rest.split(END, 1)[1]
        with open(args.report + ".new", "w") as handle:
            handle.write(head + part.rstrip("\n") + tail)
        os.replace(args.report + ".new", args.report)
    except ReportError as error:
        print(f"FAIL hold-report: {error}")
        return 1
    print(f"Wrote the generated part of {shown(args.report)} for run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
