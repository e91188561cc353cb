#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_table.py : power by group from the sign-off
# ------------------------------------------------------------------

import argparse
import csv
import json
import pathlib
import re
import sys
import textwrap
import tomllib

from integration_tables import rst_table

# SRAM masters in the order of the table
SRAMS = [
    ("fakeram_256x64", "node SRAMs"),
    ("fakeram7_64x256", "rule SRAMs"),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# The sign-off's own groups of the standard-cell power
GROUPS = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational logic"),
]


def fail(message):
    sys.exit(f"power_table: {message}")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

def read_instances(path):
    """Instances and watts of the standard cells, the physical cells and
    each SRAM master, from the sign-off's instance table."""
    sums = {"standard": [0, 0.0], "physical": [0, 0.0]}
    sums.update({master: [0, 0.0] for master, _ in SRAMS})
    rows = csv.reader(read_text(path).splitlines(), delimiter="\t")
    header = next(rows, None)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has an unexpected header: {header}")
    for number, row in enumerate(rows, start=2):
        if len(row) != 6:
            fail(f"{path}:{number}: cannot read '{chr(9).join(row)}'")
        try:
            watts = float(row[5])
        except ValueError:
            fail(f"{path}:{number}: total '{row[5]}' is not a number")
        cell = row[1]
        if cell in sums:
            kind = cell
        elif cell.startswith("fakeram"):
            fail(f"{path}:{number}: SRAM master {cell} is not in the table's list")
        elif cell.startswith(PHYSICAL):
            kind = "physical"
        else:
            kind = "standard"
        sums[kind][0] += 1
        sums[kind][1] += watts
    for kind, (count, _) in sums.items():
        if count == 0:
            fail(f"{path} has no {kind} instances")
    return {kind: (count, watts * 1e3) for kind, (count, watts) in sums.items()}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the power-by-group table of the integration notes.")
    parser.add_argument("--run", required=True, help="name of the run, as in the run table")
    parser.add_argument("--signoff", default="build/signoff/tanaro_cls", help="the sign-off run of the hand-off")
    parser.add_argument("--limits", default="signoff/tanaro_cls.limits.toml",
                        help="the limits with the specification's power per SRAM ([power] macro_mw)")
    parser.add_argument("--out", default="doc/tables")
    arguments = parser.parse_args()

    signoff = pathlib.Path(arguments.signoff)
    report = json.loads(read_text(signoff / "report.json"))
    figures = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw"] + [key for key, _ in GROUPS]
    missing = [key for key in needed if key not in figures]
    if missing:
        fail(f"the sign-off report has no {', '.join(missing)}")
    total = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item["name"] == "total":
            total = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$", item["text"])
    if total is None:
        fail("the sign-off report has no readable power/total item")
    workload, mode, corner = total.group(2, 3, 4)

    stated = tomllib.loads(read_text(arguments.limits)).get("power", {}).get("macro_mw", {})
    instances = read_instances(signoff / "power" / "instances.tsv")

    # The sign-off adds the stated figure of each SRAM to the power that
    # its Liberty view gives, so the block's total holds both. The split
    # below is made only when the figures add up that way.
    standard_count, standard_mw = instances["standard"]
    grouped_mw = sum(figures[key] for key, _ in GROUPS)
    if abs(grouped_mw - standard_mw) > 0.005 * standard_mw:
        fail(f"the standard cells give {standard_mw:.3f} mW, the sign-off's groups {grouped_mw:.3f} mW")
    liberty_mw = sum(instances[master][1] for master, _ in SRAMS)
    stated_mw = 0.0
    for master, _ in SRAMS:
        if master not in stated:
            fail(f"{arguments.limits} gives no power.macro_mw for {master}")
        stated_mw += stated[master] * instances[master][0]
    listed_mw = standard_mw + instances["physical"][1] + liberty_mw
    if abs(listed_mw + stated_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"the instances give {listed_mw:.3f} mW and the stated SRAM figures {stated_mw:.3f} mW, "
             f"but the sign-off's total is {figures['power_mw']:.3f} mW")
    if abs(liberty_mw + stated_mw - figures["macro_power_mw"]) > 0.001 * figures["macro_power_mw"]:
        fail(f"the SRAMs give {liberty_mw:.3f} mW from Liberty and {stated_mw:.3f} mW stated, "
             f"but the sign-off's SRAM power is {figures['macro_power_mw']:.3f} mW")

    total_mw = figures["power_mw"]

    def row(group, count, power_mw, source):
        return [group, f"{count:,}" if count else "", f"{power_mw:.1f}", f"{100.0 * power_mw / total_mw:.1f}", source]

    rows = [row(name, None, figures[key], "Liberty, workload") for key, name in GROUPS]
    rows.append(row("standard cells, total", standard_count, standard_mw, "Liberty, workload"))
    sram_count = 0
    for master, name in SRAMS:
        count, power_mw = instances[master]
        sram_count += count
        rows.append(row(f"{name}, {power_mw / count:.2f} mW each", count, power_mw,
                        f"Liberty of ``{master}``, workload"))
    for master, name in SRAMS:
        count = instances[master][0]
        rows.append(row(f"{name}, {stated[master]:.2f} mW each", count, stated[master] * count,
                        "specification, added by the sign-off"))
    rows.append(row("SRAMs, total", sram_count, figures["macro_power_mw"], "both of the above"))
    rows.append(row("taps, fill and decap", instances["physical"][0], instances["physical"][1], "sign-off instance table"))
    rows.append(row("block, total", None, total_mw, "sign-off total"))

    origin = f"the sign-off's power analysis in run {arguments.run}"
    caption = (f"Power by group at {corner} in mode ``{mode}`` on the workload run {workload}, "
               f"generated by doc/scripts/power_table.py from {origin}")
    text = "\n".join([
        ".. " + "-" * 66,
        ".. power_groups.rst : power by group from the sign-off",
        ".. " + "-" * 66,
        f".. Generated by doc/scripts/power_table.py from {origin};",
        ".. do not edit.",
        "",
        f".. table:: {caption}",
        "",
        textwrap.indent(rst_table(["Group", "Instances", "Power (mW)", "Share (%)", "Source"], rows), "   "),
        "",
    ])
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power_groups.rst").write_text(text)
    print(f"power_table: {total_mw:.1f} mW, {standard_mw:.1f} mW in standard cells, "
          f"{liberty_mw:.1f} + {stated_mw:.1f} mW in SRAMs, {out / 'power_groups.rst'}")


if __name__ == "__main__":
    main()
