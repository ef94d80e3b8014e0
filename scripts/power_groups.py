#!/usr/bin/env python3
# ==============================================================================
# power_groups.py  Sign-off workload power summed by instance group
# ==============================================================================

import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The figures carry 16 digits, so sums differ only by the order of addition
# (about 1e-14 mW over 248,000 instances). A tolerance of 1 nW still catches a
# change to one row of a small cell.
TOLERANCE_MW = 1e-6

# ASAP7 names are BASE, drive strength, then _ASAP7_75t_ and the threshold
# voltage (SDFHx4_ASAP7_75t_L, ICGx2p67DC_ASAP7_75t_R, FILLERxp5_ASAP7_75t_SL)
CELL_NAME = re.compile(r"^([A-Z][A-Z0-9_]*?)(x[0-9p]+[A-Za-z0-9]*)?_ASAP7_75t_[A-Z]+$")
REGISTER_BASES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
PHYSICAL_BASES = ("DECAP", "FILLER", "TAPCELL")

RULES = [
    "macros        cell name starts with fakeram",
    "macro access  power.macro_mw of the sign-off configuration, for each macro",
    "clock tree    instance on the clock cell list, traced from the clk port",
    "registers     base name starts with DFF, SDF, ASYNC_DFF, DHL or DLL, or ICG off the clock list",
    "physical      base name DECAP, FILLER or TAPCELL, own row only if its power is not zero",
    "logic         every other cell",
    "hold cells    logic cells named holdN or hold_macro_N (the flow's hold repair), shown apart as a part of logic",
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def base_name(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_clock_cells(path):
    if not path.is_file():
        fail(f"{path} is missing")
    # The power table drops the escapes of bus brackets, so both lists do
    names = {line.strip().replace("\\", "") for line in path.read_text().splitlines() if line.strip()}
    if not names:
        fail(f"{path} lists no instance")
    return names


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not text.endswith("\n"):
        fail(f"{path} does not end with a newline, so its last line may be cut")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")

    instances = {}
    errors = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            errors.append(f"line {number}: {len(fields)} fields")
            continue
        name, cell = fields[0], fields[1]
        try:
            figures = [float(value) for value in fields[2:]]
        except ValueError:
            errors.append(f"line {number}: a figure is not a number")
            continue
        if not all(math.isfinite(value) for value in figures):
            errors.append(f"line {number}: a figure is not finite")
            continue
        internal, switching, leakage, total = figures
        # The timer computes in single precision, so the parts add up to the
        # total within about 1e-7 of it
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-18):
            errors.append(f"line {number}: total_w is not the sum of its parts")
            continue
        if not name or not cell:
            errors.append(f"line {number}: no instance or cell name")
            continue
        if name in instances:
            errors.append(f"line {number}: {name} is listed twice")
            continue
        instances[name] = (cell, figures)
    for error in errors[:10]:
        print(f"FAIL {path} {error}")
    if errors:
        fail(f"{len(errors)} lines of {path} do not parse")
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# power.log states no total, only that its script finished. The total is the
# power check's figure in the run's report.
def read_total(signoff_out):
    log = signoff_out / "power" / "power.log"
    if not log.is_file():
        fail(f"{log} is missing")
    if "SCRIPT FINISHED" not in log.read_text().splitlines():
        fail(f"{log} does not end with SCRIPT FINISHED")
    report = signoff_out / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        figures = json.loads(report.read_text())["figures"]
        return {key: float(figures[f"{key}_power_mw"]) for key in ("internal", "switching", "leakage")} | {
            "total": float(figures["power_mw"])}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report} has no power figures ({error!r})")


# Added by sign-off to each instance of a macro, on top of its Liberty power
def read_macro_power(config):
    settings = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"{path} is missing")
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} does not read: {error}")
        included = data.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
        settings.update(data.get("power", {}).get("macro_mw", {}))
    return settings


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 5:
        fail("usage: power_groups.py SIGNOFF_OUT CLOCK_CELLS SIGNOFF_CONFIG LAYOUT_INSTANCES")
    signoff_out, clock_file, config = (Path(argument) for argument in sys.argv[1:4])
    if not sys.argv[4].isdigit():
        fail(f"the instance count of the layout is '{sys.argv[4]}', not a number")
    layout_instances = int(sys.argv[4])

    clock_cells = read_clock_cells(clock_file)
    instances = read_instances(signoff_out / "power" / "instances.tsv")
    reported = read_total(signoff_out)
    macro_power = read_macro_power(config)

    # Rows of cells without power can go missing without changing a sum
    if len(instances) != layout_instances:
        fail(f"the power table lists {len(instances)} instances, the layout {layout_instances}")

    absent = sorted(clock_cells - instances.keys())
    for name in absent[:10]:
        print(f"FAIL clock cell {name} is not in the power table")
    if absent:
        fail(f"{len(absent)} of {len(clock_cells)} clock cells are not in the power table")

    # Hold cells of the flow's repair (repair_timing's holdN and the macro
    # input delay cells hold_macro_N), reported as a part of the logic group
    hold_name = re.compile(r"^hold(_macro_)?[0-9]+$")
    hold_sum = [0.0, 0.0, 0.0, 0.0]
    hold_count = 0

    groups = ["macros", "macro access", "clock tree", "registers", "physical", "logic"]
    sums = {group: [0.0, 0.0, 0.0, 0.0] for group in groups}
    counts = dict.fromkeys(groups, 0)
    gates_off_list = 0
    for name, (cell, figures) in instances.items():
        base = base_name(cell)
        if cell.startswith("fakeram"):
            group = "macros"
            if cell in macro_power:
                sums["macro access"][3] += macro_power[cell] * 1e-3
                counts["macro access"] += 1
        elif name in clock_cells:
            group = "clock tree"
        elif base.startswith(REGISTER_BASES) or base == "ICG":
            group = "registers"
            gates_off_list += base == "ICG"
        elif base in PHYSICAL_BASES:
            group = "physical"
        else:
            group = "logic"
        counts[group] += 1
        sums[group] = [total + value for total, value in zip(sums[group], figures)]
        if group == "logic" and hold_name.match(name):
            hold_count += 1
            hold_sum = [total + value for total, value in zip(hold_sum, figures)]

    physical_note = ""
    if sums["physical"][3] == 0.0:
        physical_note = f"{counts['physical']} physical cells without power, counted under logic"
        counts["logic"] += counts.pop("physical")
        groups.remove("physical")

    # Table in mW
    total = [sum(sums[group][column] for group in groups) * 1e3 for column in range(4)]
    print(f"Power of {signoff_out / 'power' / 'instances.tsv'} in mW, shares of the sign-off total")
    print()
    header = f"{'group':<14}{'instances':>10}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>9}"
    print(header)
    print("-" * len(header))
    for group in groups:
        internal, switching, leakage, group_total = (value * 1e3 for value in sums[group])
        parts = (f"{internal:11.3f}{switching:11.3f}{leakage:11.3f}" if group != "macro access"
                 else f"{'-':>11}{'-':>11}{'-':>11}")
        print(f"{group:<14}{counts[group]:>10}{parts}{group_total:11.3f}{100 * group_total / reported['total']:8.1f}%")
    print("-" * len(header))
    print(f"{'sum':<14}{len(instances):>10}"
          f"{total[0]:11.3f}{total[1]:11.3f}{total[2]:11.3f}{total[3]:11.3f}{100 * total[3] / reported['total']:8.1f}%")
    print(f"{'sign-off':<14}{'':>10}{reported['internal']:11.3f}{reported['switching']:11.3f}"
          f"{reported['leakage']:11.3f}{reported['total']:11.3f}")
    internal, switching, leakage, hold_total = (value * 1e3 for value in hold_sum)
    print(f"{'  hold cells':<14}{hold_count:>10}{internal:11.3f}{switching:11.3f}{leakage:11.3f}{hold_total:11.3f}"
          f"{100 * hold_total / reported['total']:8.1f}%   (part of logic)")
    print()
    print("Rules")
    for rule in RULES:
        print(f"  {rule}")
    print(f"  {len(clock_cells)} clock cells listed, {gates_off_list} ICG cells off the list")
    if physical_note:
        print(f"  {physical_note}")
    print()

    misses = []
    for index, key in enumerate(("internal", "switching", "leakage", "total")):
        difference = total[index] - reported[key]
        if abs(difference) > TOLERANCE_MW:
            misses.append(f"{key} sums to {total[index]:.6f} mW against {reported[key]:.6f} mW of sign-off "
                          f"({difference:+.6f})")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS groups sum to the sign-off total of {reported['total']:.3f} mW within {TOLERANCE_MW:g} mW")


if __name__ == "__main__":
    main()
