#!/usr/bin/env python3
# =============================================================================
# budget_doc.py - port budget table of the flat sessions as a document
# =============================================================================

import pathlib
import sys

SESSIONS = (("func", "func_slow", "func_fast"), ("shift", "shift_slow", "shift_fast"))
HEADER = ["instance", "port", "dir", "clock", "budget", "flat", "margin", "worst", "bit", "far", "end"]


def read_rows(path):
    if not path.is_file():
        sys.exit(f"budget_doc: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        sys.exit(f"budget_doc: {path} does not start with the budget table header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 9:
            sys.exit(f"budget_doc: {path}:{number} cannot be read: {line}")
        instance, port, direction, clock, budget, flat, margin, bit, far = fields
        try:
            figures = tuple(float(value) for value in (budget, flat, margin))
        except ValueError:
            sys.exit(f"budget_doc: {path}:{number} has a figure that is not a number: {line}")
        rows[(instance, port, direction, clock)] = figures + (bit,)
    if not rows:
        sys.exit(f"budget_doc: {path} has no rows")
    return rows


def cell(figures, index):
    return "" if figures is None else f"{figures[index]:.1f}"


def table(mode, setup, hold):
    keys = sorted(set(setup) | set(hold))
    columns = ["Instance", "Port", "Dir", "Clock", "Setup budget", "Setup flat", "Setup margin",
               "Hold budget", "Hold flat", "Hold margin"]
    body = []
    for key in keys:
        late = setup.get(key)
        early = hold.get(key)
        body.append(list(key) + [cell(late, 0), cell(late, 1), cell(late, 2),
                                 cell(early, 0), cell(early, 1), cell(early, 2)])
    widths = [max(len(row[index]) for row in body + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    misses = sum(1 for key in keys
                 if (setup.get(key) and setup[key][2] < 0) or (hold.get(key) and hold[key][2] < 0))
    return lines, len(keys), misses


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: budget_doc.py FLAT_FOLDER RUN OUTPUT")
    folder = pathlib.Path(sys.argv[1])
    run = sys.argv[2]
    output = pathlib.Path(sys.argv[3])

    text = [
        "..",
        "   " + "=" * 75,
        f"   {output.name} - port budgets against flat timing",
        "   " + "=" * 75,
        "",
        ".. Written by scripts/flat_timing/budget_doc.py from the budget tables of",
        "   the flat timing sessions (make flat-budget-doc). Do not edit by hand.",
        "",
        "#" * 45,
        "Port budgets against flat timing",
        "#" * 45,
        "",
        f"Each row is one port group of a partition instance in flat run {run}, with",
        "the figures of its worst bit. The budget is the partition's own SDC delay",
        "for the group and the flat figure is the one that the Flegetonte-MJU",
        "Integration Notes define in section 9.2, so a negative margin is a miss.",
        "Setup is judged at SS and hold at FF. All figures are in ps.",
        "",
    ]
    number = 0
    for mode, slow, fast in SESSIONS:
        number += 1
        setup = read_rows(folder / slow / "budgets.txt")
        hold = read_rows(folder / fast / "budgets.txt")
        lines, count, misses = table(mode, setup, hold)
        title = f"{number}. {mode.capitalize()} mode"
        text += [title, "=" * len(title), "",
                 f"The table holds {count} port groups, of which {misses} miss a budget.", ""]
        text += lines + [""]
    output.write_text("\n".join(text))
    print(f"budget_doc: {output} written from {folder}")


main()
