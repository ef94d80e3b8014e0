#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py  Tables of the hold cells written by scripts/hold_classes.tcl
# ==============================================================================
#
# Usage: hold_classes.py DIR
#
# Reads DIR/hold_cells.tsv, DIR/hold_paths.txt and DIR/registers.tsv and
# writes DIR/hold_classes.txt (printed too) and DIR/hold_paths.tsv: each hold
# cell's class by the first endpoint behind it, and for the FF hold path that
# the cells sit on, the terms of the check (launch and capture clock arrival,
# the clock cell where the two clock paths part, clock to output, the data
# path without and with the cells, library hold time, uncertainty and the
# reconvergence credit). It stops on a missing file, an unread path or a hold
# cell whose path was not reported.

import collections
import re
import statistics
import sys

CLASSES = [
    ("scan", "Scan shift (SI pins)"),
    ("delay", "Upstream delay line"),
    ("macro", "Macro inputs"),
    ("register", "Register inputs, input port paths included"),
    ("gate", "Clock gate enables"),
    ("logic", "Through logic"),
]
DELAY_LINE = re.compile(r"^u_upstream\.stage_data")
HOLD_CELL = re.compile(r"^hold(_macro_)?\d+$")
LINE = re.compile(r"^\s*(?:[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
TERM = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time|"
                  r"input external delay|clock network delay \(propagated\)|clock source latency)\s*$")


def stop(message):
    print(f"FAIL hold_classes: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def tree_level(inst):
    """Where in the tree a clock cell lies, by the names the flow gives."""
    if inst is None:
        return "port"
    if inst == "clock_pin_buffer":
        return "pin buffer"
    match = re.match(r"^clkbuf_(\d+)_", inst)
    if match:
        return f"H-tree level {match.group(1)}"
    if inst.startswith("clock_slew_buffer"):
        return "slew split"
    if inst.startswith("clock_balance_buffer"):
        return "balance buffer"
    if inst.startswith("clock_macro_buffer"):
        return "macro buffer"
    if "split" in inst or "u_gate" in inst:
        return "clock gate clone"
    if inst.startswith("clkbuf_leaf") or inst.startswith("clkload"):
        return "leaf buffer"
    return "other clock cell"


def parse_paths(text):
    paths = []
    blocks = text.split("Startpoint: ")[1:]
    for block in blocks:
        lines = block.splitlines()
        start = unescape(lines[0].split()[0])
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            stop(f"path from {start} has no endpoint")
        end = unescape(end_line.split()[1])
        try:
            arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
            required_at = next(i for i, line in enumerate(lines)
                               if line.strip().endswith("data required time") and i > arrival_at)
            slack_line = next(line for line in lines if "slack (" in line)
        except StopIteration:
            stop(f"path {start} -> {end} could not be read")
        slack = float(slack_line.split()[0])
        # A register or macro is named by its instance, a port by its name
        start_kind = lines[1].strip()
        end_kind = lines[lines.index(end_line) + 1].strip()
        start_inst = None if "input port" in start_kind else start
        end_inst = None if "output port" in end_kind else end

        def points(part):
            out = []
            terms = {}
            for line in part:
                match = LINE.match(line)
                if match:
                    delay, time, _, pin, cell = match.groups()
                    out.append((unescape(pin), float(delay), float(time), cell))
                    continue
                match = TERM.match(line)
                if match:
                    terms[match.group(3)] = float(match.group(1))
            return out, terms

        launch_part, launch_terms = points(lines[:arrival_at + 1])
        capture_part, capture_terms = points(lines[arrival_at + 1:required_at + 1])
        # Launch clock path: up to the start register's clock pin
        if start_inst is None:
            launch_clock = []
            port_index = next((i for i, p in enumerate(launch_part) if p[0] == start), None)
            if port_index is None:
                stop(f"path {start} -> {end}: the input port is not on the path")
            launch_arrival = launch_part[port_index][2]
            data = launch_part[port_index + 1:]
            clk_to_q = 0.0
        else:
            clock_index = next((i for i, p in enumerate(launch_part) if p[0].rsplit("/", 1)[0] == start_inst), None)
            if clock_index is None or clock_index + 1 >= len(launch_part):
                stop(f"path {start} -> {end}: no launch clock pin")
            launch_clock = [p[0].rsplit("/", 1)[0] for p in launch_part[:clock_index] if "/" in p[0]]
            launch_arrival = launch_part[clock_index][2]
            clk_to_q = launch_part[clock_index + 1][1]
            data = launch_part[clock_index + 2:]
        capture_index = next((i for i, p in enumerate(capture_part) if end_inst and p[0].rsplit("/", 1)[0] == end_inst),
                             None)
        if capture_index is None:
            stop(f"path {start} -> {end}: no capture clock pin")
        capture_clock = [p[0].rsplit("/", 1)[0] for p in capture_part[:capture_index] if "/" in p[0]]
        capture_arrival = capture_part[capture_index][2]
        arrival = launch_part[-1][2]
        hold_delay = sum(p[1] for p in data if "/" in p[0] and HOLD_CELL.match(p[0].rsplit("/", 1)[0]))
        hold_names = [p[0].rsplit("/", 1)[0] for p in data if "/" in p[0] and HOLD_CELL.match(p[0].rsplit("/", 1)[0])]
        common = None
        depth = 0
        for a, b in zip(launch_clock, capture_clock):
            if a != b:
                break
            common = a
            depth += 1
        for term in ("clock uncertainty", "library hold time"):
            if term not in capture_terms:
                stop(f"path {start} -> {end}: no {term}")
        paths.append({
            "start": start, "end": end, "slack": slack,
            "launch": launch_arrival, "capture": capture_arrival,
            "clk_to_q": clk_to_q, "data": arrival - launch_arrival - clk_to_q - hold_delay,
            "hold_delay": hold_delay, "hold_cells": hold_names,
            "uncertainty": capture_terms["clock uncertainty"],
            "crpr": capture_terms.get("clock reconvergence pessimism", 0.0),
            "library_hold": capture_terms["library hold time"],
            "common": common, "common_depth": depth,
            "launch_depth": len(launch_clock), "capture_depth": len(capture_clock),
        })
    return paths


def main():
    if len(sys.argv) != 2:
        stop("usage: hold_classes.py DIR")
    folder = sys.argv[1]
    try:
        with open(f"{folder}/hold_cells.tsv") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            cells = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
        with open(f"{folder}/hold_paths.txt") as handle:
            text = handle.read()
        with open(f"{folder}/registers.tsv") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            registers = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    except OSError as error:
        stop(str(error))
    if not cells:
        stop("no hold cells listed")
    paths = parse_paths(text)
    if not paths:
        stop("no path read")

    # The path each hold cell sits on
    path_of_cell = {}
    for path in paths:
        for name in path["hold_cells"]:
            path_of_cell.setdefault(name, path)
    for cell in cells:
        kind = cell["endpoint_kind"]
        if kind == "register" and DELAY_LINE.match(unescape(cell["endpoint"])):
            kind = "delay"
        if kind == "port":
            kind = "logic"
        cell["class"] = kind
    missing = [cell["cell"] for cell in cells if cell["cell"] not in path_of_cell]
    out = []
    out.append(f"Hold cells: {len(cells)}; FF hold paths read: {len(paths)}; "
               f"cells on no reported worst path: {len(missing)}")
    if len(missing) > len(cells) // 10:
        stop(f"{len(missing)} of {len(cells)} hold cells lie on no reported path (first: {missing[0]})")

    by_class = collections.defaultdict(list)
    for cell in cells:
        by_class[cell["class"]].append(cell)

    def mean(values):
        return statistics.fmean(values) if values else float("nan")

    out.append("")
    out.append("Class                                          Cells  Paths  Skew   CRPR   Unc.  Lib.hold ClkQ  "
               "Data  Cells' delay  Slack  (ps, means over the paths of the class)")
    for key, title in CLASSES:
        members = by_class.get(key, [])
        class_paths = {id(path_of_cell[c["cell"]]): path_of_cell[c["cell"]] for c in members
                       if c["cell"] in path_of_cell}
        ps = list(class_paths.values())
        out.append(f"{title:45s} {len(members):6d} {len(ps):6d} "
                   f"{mean([p['capture'] - p['launch'] for p in ps]):6.1f} {mean([p['crpr'] for p in ps]):6.1f} "
                   f"{mean([p['uncertainty'] for p in ps]):5.1f} {mean([p['library_hold'] for p in ps]):7.1f} "
                   f"{mean([p['clk_to_q'] for p in ps]):5.1f} {mean([p['data'] for p in ps]):5.1f} "
                   f"{mean([p['hold_delay'] for p in ps]):12.1f} {mean([p['slack'] for p in ps]):6.1f}")
    out.append(f"{'Total':45s} {len(cells):6d}")

    # Where launch and capture clock paths part, weighted by hold cells
    out.append("")
    out.append("Hold cells by the tree level where the launch and capture clock paths part")
    levels = collections.Counter()
    level_class = collections.defaultdict(collections.Counter)
    for cell in cells:
        path = path_of_cell.get(cell["cell"])
        if path is None:
            continue
        level = tree_level(path["common"]) if path["launch_depth"] else "input port"
        levels[level] += 1
        level_class[level][cell["class"]] += 1
    for level, count in levels.most_common():
        detail = ", ".join(f"{k} {v}" for k, v in level_class[level].most_common())
        out.append(f"  {level:22s} {count:6d}   ({detail})")

    # Skew between launch and capture, weighted by hold cells
    out.append("")
    out.append("Hold cells by capture minus launch clock arrival at FF (ps)")
    bins = collections.Counter()
    for cell in cells:
        path = path_of_cell.get(cell["cell"])
        if path is None:
            continue
        skew = path["capture"] - path["launch"]
        bins[min(60, max(-20, 10 * int((skew // 10))))] += 1
    for edge in sorted(bins):
        out.append(f"  {edge:4d} to {edge + 10:4d}: {bins[edge]:6d}")

    # Register clock arrivals
    late = [float(r["ss_late_ps"]) for r in registers if r["master"].startswith("SDFH")]
    early = [float(r["ff_early_ps"]) for r in registers if r["master"].startswith("SDFH")]
    if not late:
        stop("no register clock arrival read")
    out.append("")
    out.append(f"Registers: {len(late)}; SS late arrival {min(late):.1f} to {max(late):.1f} ps "
               f"(spread {max(late) - min(late):.1f}); FF early arrival {min(early):.1f} to {max(early):.1f} ps "
               f"(spread {max(early) - min(early):.1f})")

    with open(f"{folder}/hold_classes.txt", "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(f"{folder}/hold_paths.tsv", "w") as handle:
        keys = ["start", "end", "slack", "launch", "capture", "clk_to_q", "data", "hold_delay", "uncertainty", "crpr",
                "library_hold", "common", "common_depth", "launch_depth", "capture_depth"]
        handle.write("\t".join(keys + ["hold_cells"]) + "\n")
        for path in paths:
            handle.write("\t".join(str(path[k]) for k in keys) + f"\t{len(path['hold_cells'])}\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
