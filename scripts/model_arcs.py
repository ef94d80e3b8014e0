#!/usr/bin/env python3
"""Worst arcs of the func timing models, by interface, from make compare-model.

Reads the model figures of the three func comparisons (setup model at SS, hold
models at SS and FF) that make compare-model writes, and prints the table of
the integration notes (section 8.2) in reStructuredText: for each interface and
corner the largest setup, the largest hold, the latest clock to output (setup
model) and the earliest clock to output (hold model), in ps.

Usage: model_arcs.py MODEL_COMPARE_DIR

Stops with a message and exit status 1 on a missing file, a line it cannot
read, an interface without ports or a figure that is missing.
"""

import csv
import sys
from pathlib import Path

GROUPS = [
    ("``tm_*``", ("tm_",)),
    ("``cls_*``", ("cls_",)),
    ("``mtx_*`` and ``mrx_*``", ("mtx_", "mrx_")),
    ("``test_*``", ("test_",)),
]

# (file tag, quantities read, reduction) for each column
COLUMNS = {
    "ss": [
        ("ss_setup", ("setup_rise", "setup_fall"), max),
        ("ss_hold", ("hold_rise", "hold_fall"), max),
        ("ss_setup", ("clk_to_out_max_rise", "clk_to_out_max_fall"), max),
        ("ss_hold", ("clk_to_out_min_rise", "clk_to_out_min_fall"), min),
    ],
    "ff": [
        None,
        ("ff_hold", ("hold_rise", "hold_fall"), max),
        None,
        ("ff_hold", ("clk_to_out_min_rise", "clk_to_out_min_fall"), min),
    ],
}

HEADER = ["Interface", "Corner", "Largest setup", "Largest hold", "Latest output", "Earliest output"]
FIELDS = ["port", "direction", "quantity", "block_ps", "model_ps", "difference_ps",
          "block_ocv_ps", "model_ocv_ps"]


def fail(message):
    print(f"model_arcs: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != FIELDS:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                fail(f"{path} line {number}: {len(row)} fields, expected {len(FIELDS)}")
            try:
                value = float(row[4])
            except ValueError:
                fail(f"{path} line {number}: model figure '{row[4]}' is not a number")
            rows.append((row[0], row[2], value))
    if not rows:
        fail(f"{path} holds no figures")
    return rows


def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


def main(argv):
    if len(argv) != 2:
        fail("usage: model_arcs.py MODEL_COMPARE_DIR")
    folder = Path(argv[1])
    tables = {tag: read_table(folder / f"model_compare_func_{tag}.csv")
              for tag in ("ss_setup", "ss_hold", "ff_hold")}

    seen = {name: 0 for name, _ in GROUPS}
    for port, _, _ in tables["ss_setup"]:
        name = group_of(port)
        if name is not None:
            seen[name] += 1
    for name, count in seen.items():
        if count == 0:
            fail(f"no port of {name} in the setup model's figures")

    lines = []
    for name, _ in GROUPS:
        for corner in ("ss", "ff"):
            cells = [name, corner.upper()]
            for column in COLUMNS[corner]:
                if column is None:
                    cells.append("")
                    continue
                tag, quantities, reduce = column
                values = [value for port, quantity, value in tables[tag]
                          if quantity in quantities and group_of(port) == name]
                if not values:
                    fail(f"no {'/'.join(quantities)} figure of {name} in {tag}")
                cells.append(f"{reduce(values):.1f}")
            lines.append(cells)

    widths = [max(len(HEADER[i]), *(len(cells[i]) for cells in lines)) for i in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(HEADER, widths)).rstrip())
    print(rule)
    for cells in lines:
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv)
