#!/usr/bin/env python3
# ============================================================================
# ir_summary.py
# Flat static IR drop of slice and top per rail
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------
# signoff's ir check leaves OpenROAD's voltage file of each supply net in
# OUT/ir, named after the net with characters other than word characters,
# dots, exclamation marks and dashes replaced.
def voltage_file(out_dir, rail):
    return Path(out_dir) / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")


def read_drops(path, nominal):
    """Each row's instance, place and drop from the rail's nominal voltage in volts."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for number, row in enumerate(reader, start=2):
            try:
                drop = abs(float(row["Voltage"]) - nominal)
                place = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number} does not parse: {row}")
            rows.append((row["Instance"].replace("\\", ""), place, drop))
    if not rows:
        raise InputError(f"{path} holds no voltages")
    return rows


def worst(rows):
    return max(rows, key=lambda row: row[2])


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summarize(options):
    lines = [
        f"Static IR drop per rail, slice run {options.slice}, top run {options.top}",
        f"Supply {options.supply:.3f} V. The flat sum is judged at {options.scale:g} times the workload's power "
        f"against {options.limit_pct:g}% of the supply, {options.limit_pct * options.supply * 10:.2f} mV.",
        "",
        f"{'Rail':<8} {'Slice worst':>12} {'Top at slices':>14} {'Flat sum':>10} "
        f"{'At ' + format(options.scale, 'g') + 'x':>10} {'Limit':>10}  Result",
    ]
    places = []
    failed = False
    limit = options.limit_pct / 100 * options.supply
    for rail, nominal in options.rails:
        slice_rows = read_drops(voltage_file(options.slice, rail), nominal)
        top_rows = read_drops(voltage_file(options.top, rail), nominal)

        pins = [row for row in top_rows if any(fnmatch.fnmatchcase(row[0], pattern) for pattern in options.instances)]
        found = sorted({row[0] for row in pins})
        if len(found) != options.slices:
            raise InputError(f"{voltage_file(options.top, rail)} has {len(found)} slice instances "
                             f"matching {' '.join(options.instances)}, not {options.slices}: {' '.join(found)}")

        slice_worst = worst(slice_rows)
        top_worst = worst(pins)
        flat = slice_worst[2] + top_worst[2]
        scaled = flat * options.scale
        verdict = "PASS" if scaled <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{rail:<8} {slice_worst[2] * 1e3:>9.2f} mV {top_worst[2] * 1e3:>11.2f} mV "
                     f"{flat * 1e3:>7.2f} mV {scaled * 1e3:>7.2f} mV {limit * 1e3:>7.2f} mV  {verdict}")
        places.append(f"{rail}: slice worst at {slice_worst[0]} ({slice_worst[1][0]:g}, {slice_worst[1][1]:g}), "
                      f"top worst at {top_worst[0]} ({top_worst[1][0]:g}, {top_worst[1][1]:g})")

    lines += [""] + places + [""]
    lines.append("IR FAIL" if failed else "IR PASS")
    return lines, failed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def rail_argument(text):
    name, _, volts = text.partition("=")
    try:
        return name, float(volts)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NET=VOLTS")


def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of the slice and the top, per rail.")
    parser.add_argument("--slice", default="build/signoff/hz_slice", help="the slice's signoff run folder")
    parser.add_argument("--top", default="build/signoff/hz_top", help="the top's signoff run folder")
    parser.add_argument("--rails", nargs="+", type=rail_argument, default=[("VDD", 0.7), ("VSS", 0.0)],
                        help="supply nets with their nominal voltage, NET=VOLTS")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the limit, in volts")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit as a share of the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the workload's power")
    # Tie cells that synthesis names after a slice, such as u_slice_0_20, must not match
    parser.add_argument("--instances", nargs="+", default=["u_slice_[0-9]"], help="slice instances in the top")
    parser.add_argument("--slices", type=int, default=8, help="slice instances expected in the top")
    parser.add_argument("--output", help="summary file")
    options = parser.parse_args()

    try:
        lines, failed = summarize(options)
    except InputError as error:
        lines, failed = [f"IR ERROR {error}"], True
    text = "\n".join(lines) + "\n"
    if options.output:
        Path(options.output).parent.mkdir(parents=True, exist_ok=True)
        Path(options.output).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
