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


def build(reports):
    names = list(reports[("func", "SS")])
    for key, ports in reports.items():
        if list(ports) != names:
            missing = sorted(set(names) ^ set(ports))
            raise ReportError(f"{key[0]} at {key[1]} differs in its ports: {' '.join(missing[:5])}")

    groups = OrderedDict()
    for port in names:
        mode = choose(reports, port)
        slow = reports[(mode, "SS")][port]
        fast = reports[(mode, "FF")][port]
        for field in ("kind", "clocks", "detail", "cells"):
            if slow[field] != fast[field]:
                raise ReportError(f"{port} in {mode}: {field} differs between SS and FF")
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
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the port latency table from the timer's reports.")
    parser.add_argument("--run", required=True, help="run or commit that the database comes from")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("reports", nargs=4, help="func SS, func FF, shift SS and shift FF reports")
    args = parser.parse_args()
    if not args.run.strip():
        print("port_latency.py: --run names no run", file=sys.stderr)
        return 1
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    try:
        reports = {key: read_report(path, *key) for key, path in zip(keys, args.reports)}
        rows = build(reports)
    except ReportError as error:
        print(f"port_latency.py: {error}", file=sys.stderr)
        return 1
    write(args.out, args.run, rows)
    print(f"Port latency: {len(rows)} rows in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
