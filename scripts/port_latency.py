#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import OrderedDict

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
FIELDS = ["mode", "corner", "port", "direction", "kind", "clocks", "registers", "min_ps", "max_ps", "detail",
          "cells"]

# Interfaces in the order of the interface note; a port that matches none goes last.
ORDER = ["clk_core", "pclk", "scan_clk", "core_rst_n", "presetn", "in_", "deq_req_", "deq_cell_", "hbm_wr_",
         "hbm_rd_req_", "hbm_rd_", "apb_", "scan_", "VDD", "VSS"]

NOTES = {
    "clock": "clock pin, no register of its own",
    "static": "static, held by case analysis in both modes",
    "unread": "not read",
    "constant": "constant in this mode",
    "undriven": "not driven",
    "supply": "supply pin",
}


class ReportError(Exception):
    pass


def read_report(path, mode, corner):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != FIELDS:
        raise ReportError(f"{path}: the header is not {' '.join(FIELDS)}")
    ports = OrderedDict()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            raise ReportError(f"{path}:{number}: {len(row)} fields, {len(FIELDS)} expected")
        record = dict(zip(FIELDS, row))
        if (record["mode"], record["corner"]) != (mode, corner):
            raise ReportError(f"{path}:{number}: {record['mode']} at {record['corner']}, "
                              f"expected {mode} at {corner}")
        if record["kind"] == "register":
            try:
                record["min_ps"] = float(record["min_ps"])
                record["max_ps"] = float(record["max_ps"])
            except ValueError:
                raise ReportError(f"{path}:{number}: {record['port']} has registers and no arrival")
        record["cells"] = set(record["cells"].split())
        ports[record["port"]] = record
    if not ports:
        raise ReportError(f"{path}: no ports")
    return ports


def bus(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bits(indices):
    if indices == [None]:
        return ""
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    text = ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))
    return f"[{text}]"


def place(name):
    for rank, prefix in enumerate(ORDER):
        if name == prefix or name.startswith(prefix) and prefix.endswith("_"):
            return rank
    return len(ORDER)


def note(record):
    kind = record["kind"]
    if kind == "register":
        parts = ["shift mode"] if record["mode"] == "shift" else []
        if record["detail"]:
            side = "to" if record["direction"] == "input" else "from"
            parts.append(f"also combinational {side} {record['detail'].replace(',', ', ')}")
        return ", ".join(parts)
    if kind == "reset":
        return "asynchronous, into reset synchronizers only"
    if kind == "through":
        side = "to" if record["direction"] == "input" else "from"
        return f"combinational {side} {record['detail'].replace(',', ', ')}"
    if kind == "blocked":
        return f"stopped by case analysis at {record['detail'].replace(',', ', ')}"
    return NOTES.get(kind, kind)


# Scan ports are listed as shift mode times them, on scan_clk.
def choose(reports, port):
    shift = reports[("shift", "SS")][port]
    if port.startswith("scan_") and shift["kind"] in ("register", "clock"):
        return "shift"
    return "func"


def port_names(reports):
    names = list(reports[("func", "SS")])
    for key, ports in reports.items():
        if list(ports) != names:
            missing = sorted(set(names) ^ set(ports))
            raise ReportError(f"{key[0]} at {key[1]} differs in its ports: {' '.join(missing[:5])}")
    return names


def pick(reports, port):
    mode = choose(reports, port)
    slow = reports[(mode, "SS")][port]
    fast = reports[(mode, "FF")][port]
    for field in ("kind", "clocks", "detail", "cells"):
        if slow[field] != fast[field]:
            raise ReportError(f"{port} in {mode}: {field} differs between SS and FF")
    return mode, slow, fast


def build(reports):
    groups = OrderedDict()
    for port in port_names(reports):
        mode, slow, fast = pick(reports, port)
        base, index = bus(port)
        key = (base, slow["direction"], slow["kind"], slow["clocks"], mode, note(slow))
        group = groups.setdefault(key, {"indices": [], "cells": set(), "SS": [], "FF": []})
        group["indices"].append(index)
        group["cells"] |= slow["cells"]
        for corner, record in (("SS", slow), ("FF", fast)):
            if record["kind"] == "register":
                group[corner].append((record["min_ps"], record["max_ps"]))

    rows = []
    for (base, direction, kind, clocks, mode, text), group in groups.items():
        row = [f"``{base}{bits(group['indices'])}``", direction, clocks.replace(",", ", ") or "-",
               str(len(group["cells"])) if group["cells"] else "-"]
        for corner in CORNERS:
            arrivals = group[corner]
            if arrivals:
                row += [f"{min(low for low, _ in arrivals):.1f}", f"{max(high for _, high in arrivals):.1f}"]
            else:
                row += ["-", "-"]
        rows.append((place(base), base, row + [text or "-"]))
    rows.sort(key=lambda item: (item[0], item[1]))
    return [row for _, _, row in rows]


def write(path, run, rows):
    header = ["Port", "Dir", "Clock", "Registers", "SS min", "SS max", "FF min", "FF max", "Note"]
    lines = [
        ".. Generated by scripts/port_latency.py from the reports of scripts/port_latency.tcl, with make port-latency",
        "",
        "Clock arrival in ps at the registers that launch each output or capture each input, from the clock",
        "pin (``clk_core`` or ``pclk``, and ``scan_clk`` in shift mode), with propagated clocks, extracted",
        "parasitics and the derates of the SDC. Min is the earliest early arrival over the bits of a row, and",
        f"max the latest late arrival. Run: {run}.",
        "",
    ]
    lines += list_table(header, rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def list_table(header, rows, title=""):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# COMPARISON WITH THE RELEASED REPORTS
def difference(new, old):
    value = round(new - old, 1)
    return value if value else 0.0


def signed(value):
    return f"{value:+.1f}" if value else "0.0"


def contrast(reports, released):
    names = port_names(reports)
    released_names = port_names(released)
    present = set(names)
    known = set(released_names)
    entries = []
    for port in names + [name for name in released_names if name not in present]:
        new = pick(reports, port) if port in present else None
        old = pick(released, port) if port in known else None
        issues = []
        comparable = False
        if old is None:
            issues.append("not in the released reports")
        elif new is None:
            issues.append("only in the released reports")
        else:
            mode, record, _ = new
            old_mode, old_record, _ = old
            if mode != old_mode:
                issues.append(f"released as {old_record['kind']} in {old_mode} mode")
            elif record["kind"] != old_record["kind"]:
                issues.append(f"released as {old_record['kind']}")
            elif note(record) != note(old_record):
                issues.append(f"released note: {note(old_record) or 'none'}")
            if record["clocks"] != old_record["clocks"]:
                issues.append(f"released on {old_record['clocks'].replace(',', ', ') or 'no clock'}")
            if record["cells"] != old_record["cells"]:
                issues.append("registers differ")
            comparable = (mode == old_mode and record["kind"] == old_record["kind"] == "register"
                          and record["clocks"] == old_record["clocks"])
        diffs = {}
        if comparable:
            for column, corner in ((1, "SS"), (2, "FF")):
                arrival, released_arrival = new[column], old[column]
                diffs[corner] = (difference(arrival["min_ps"], released_arrival["min_ps"]),
                                 difference(arrival["max_ps"], released_arrival["max_ps"]))
        kinds = [side[1]["kind"] for side in (new, old) if side]
        entries.append({"port": port, "new": new, "old": old, "issues": issues, "diffs": diffs,
                        "blocking": not comparable and (len(kinds) < 2 or "register" in kinds)})
    return entries


def contrast_rows(entries):
    groups = OrderedDict()
    for entry in entries:
        mode, slow, _ = entry["new"] or entry["old"]
        base, index = bus(entry["port"])
        key = (base, slow["direction"], slow["kind"], slow["clocks"], mode, note(slow), tuple(entry["issues"]))
        group = groups.setdefault(key, {"indices": [], "cells": set(), "added": set(), "dropped": set(),
                                        "SS": ([], [], [], []), "FF": ([], [], [], [])})
        group["indices"].append(index)
        if entry["new"]:
            group["cells"] |= slow["cells"]
        if entry["new"] and entry["old"]:
            group["added"] |= slow["cells"] - entry["old"][1]["cells"]
            group["dropped"] |= entry["old"][1]["cells"] - slow["cells"]
        for column, corner in ((1, "SS"), (2, "FF")):
            arrivals, released, early, late = group[corner]
            for side, target in ((entry["new"], arrivals), (entry["old"], released)):
                if side and side[column]["kind"] == "register":
                    target.append((side[column]["min_ps"], side[column]["max_ps"]))
            if corner in entry["diffs"]:
                early.append(entry["diffs"][corner][0])
                late.append(entry["diffs"][corner][1])

    tables = {corner: [] for corner in CORNERS}
    for (base, direction, kind, clocks, mode, text, issues), group in groups.items():
        notes = [text] if text else []
        for issue in issues:
            if issue == "registers differ":
                issue += f" from the release ({len(group['added'])} new, {len(group['dropped'])} gone)"
            notes.append(issue)
        head = [f"``{base}{bits(group['indices'])}``", direction, clocks.replace(",", ", ") or "-",
                str(len(group["cells"])) if group["cells"] else "-"]
        for corner in CORNERS:
            arrivals, released, early, late = group[corner]
            row = list(head)
            for pairs in (arrivals, released):
                if pairs:
                    row += [f"{min(low for low, _ in pairs):.1f}", f"{max(high for _, high in pairs):.1f}"]
                else:
                    row += ["-", "-"]
            for values in (early, late):
                row.append(signed(max(values, key=abs)) if values else "-")
            tables[corner].append((place(base), base, row + [", ".join(notes) or "-"]))
    for corner in CORNERS:
        tables[corner].sort(key=lambda item: (item[0], item[1]))
        tables[corner] = [row for _, _, row in tables[corner]]
    return tables


def largest(entries, corner, side):
    best = None
    for entry in entries:
        if corner in entry["diffs"]:
            value = entry["diffs"][corner][side]
            if best is None or abs(value) > abs(best[0]):
                best = (value, entry["port"])
    return best


def summary(entries, corner, quote=""):
    parts = []
    for side, name in ((0, "early"), (1, "late")):
        best = largest(entries, corner, side)
        if best is None:
            parts.append(f"no {name} arrival compared")
        elif best[0]:
            parts.append(f"largest {name} difference {signed(best[0])} ps at {quote}{best[1]}{quote}")
        else:
            parts.append(f"largest {name} difference 0.0 ps")
    return f"{corner}: {', '.join(parts)}"


def write_comparison(path, run, tables, entries):
    header = ["Port", "Dir", "Clock", "Registers", "Min", "Max", "Released min", "Released max",
              "Early difference", "Late difference", "Note"]
    lines = [
        ".. Generated by scripts/port_latency.py from the reports of scripts/port_latency.tcl, with make "
        "port-latency and LATENCY_AGAINST",
        "",
        "Clock arrival in ps at the registers that launch each output or capture each input, from the clock",
        "pin (``clk_core`` or ``pclk``, and ``scan_clk`` in shift mode), with propagated clocks, extracted",
        "parasitics and the derates of the SDC, beside the released arrival. Min is the earliest early",
        "arrival over the bits of a row, and max the latest late arrival. A difference is the arrival here",
        "less the released one at the same port, so a positive difference is a later clock. Each row gives",
        "the difference of largest magnitude over its bits, which can exceed the difference between its own",
        f"and the released min or max. Run: {run}.",
    ]
    for corner in CORNERS:
        lines += [""] + list_table(header, tables[corner], f"Clock arrival at {corner}")
    lines += ["", "The largest differences over every port register are:", ""]
    lines += [f"- {summary(entries, corner, '``')}" for corner in CORNERS]
    blocked = [entry["port"] for entry in entries if entry["blocking"]]
    if blocked:
        names = ", ".join(f"``{port}``" for port in blocked)
        lines += ["", f"These ports could not be compared, for the reason given in their note: {names}."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def beyond(entries, limit):
    failures = []
    for entry in entries:
        if entry["blocking"]:
            failures.append(f"{entry['port']}: {', '.join(entry['issues'])}")
        for column, corner in ((1, "SS"), (2, "FF")):
            if corner not in entry["diffs"]:
                continue
            new, old = entry["new"][column], entry["old"][column]
            for side, field, name in ((0, "min_ps", "early"), (1, "max_ps", "late")):
                value = entry["diffs"][corner][side]
                if abs(value) > limit:
                    failures.append(f"{entry['port']}: {corner} {name} {signed(value)} ps "
                                    f"({new[field]:.1f} against {old[field]:.1f})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Writes the port latency table from the timer's reports.")
    parser.add_argument("--run", required=True, help="run or commit that the database comes from")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--against", nargs=4, metavar="REPORT",
                        help="released func SS, func FF, shift SS and shift FF reports to compare with")
    parser.add_argument("--limit", type=float, metavar="PS",
                        help="fail when a port's arrival differs from the released one by more than PS")
    parser.add_argument("reports", nargs=4, help="func SS, func FF, shift SS and shift FF reports")
    args = parser.parse_args()
    if not args.run.strip():
        print("port_latency.py: --run names no run", file=sys.stderr)
        return 1
    if args.limit is not None and (args.against is None or not args.limit >= 0):
        parser.error("--limit needs --against and a limit of 0 ps or more")
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    try:
        reports = {key: read_report(path, *key) for key, path in zip(keys, args.reports)}
        if args.against is None:
            rows = build(reports)
        else:
            released = {key: read_report(path, *key) for key, path in zip(keys, args.against)}
            entries = contrast(reports, released)
            tables = contrast_rows(entries)
    except ReportError as error:
        print(f"port_latency.py: {error}", file=sys.stderr)
        return 1

    if args.against is None:
        write(args.out, args.run, rows)
        print(f"Port latency: {len(rows)} rows in {args.out}")
        return 0

    write_comparison(args.out, args.run, tables, entries)
    print(f"Port latency: {len(tables['SS'])} rows against the released reports in {args.out}")
    for corner in CORNERS:
        print(f"Port latency against the released reports, {summary(entries, corner)}")
    for entry in entries:
        if entry["issues"]:
            print(f"Port latency against the released reports, {entry['port']}: {', '.join(entry['issues'])}")
    if args.limit is None:
        return 0

    failures = beyond(entries, args.limit)
    if failures:
        count = f"{len(failures)} failure{'s' if len(failures) > 1 else ''}"
        print(f"Port latency against the released reports: {count} at a limit of {args.limit:g} ps")
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"Port latency within {args.limit:g} ps of the released reports at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
