#!/usr/bin/env python3
# Power by group at TT

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="sign-off's per-instance power table (instances.tsv)")
parser.add_argument("--level", required=True)
parser.add_argument("--clock-cells", help="clock-network instances, one a line, from scripts/clock_branches.tcl")
parser.add_argument("--report", help="sign-off's report.json of the same run")
parser.add_argument("--tile-report", help="the tile's own report.json, whose power each tile counts with at the top")
parser.add_argument("--limits", help="the level's sign-off limits, with the power stated for each SRAM")
args = parser.parse_args()

SRAM = "fakeram_256x64"
TILE = "kva_tile"
GROUPS = ["clock network", "registers", "hold repair", "other logic", "SRAMs", "tiles", "fill, tap, decap"]
CLOCK_NAMES = ["clkbuf_*", "clkinv_*", "clkload*", "clk_register_delay_*", "tile_clk_root", "*_clkbuf", "*_root_delay_*"]


def fail(text):
    print(f"power-groups: {text}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"no figure {name} in the report")
    return float(value)


# Read the clock network from the netlist's list, or fall back to names
clock_cells = None
if args.clock_cells:
    try:
        with open(args.clock_cells) as file:
            clock_cells = {line.strip() for line in file if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.clock_cells}: {error}")
    if not clock_cells:
        fail(f"{args.clock_cells} lists no instance")
    print(f"power-groups: clock network from {args.clock_cells}, {len(clock_cells)} instances")
else:
    print("power-groups: no clock-cell list given, so the clock network is taken by name alone "
          f"({', '.join(CLOCK_NAMES)} and ICG cells)")


def group_of(instance, cell):
    if clock_cells is not None:
        if instance in clock_cells:
            return "clock network"
    elif cell.startswith("ICG") or any(fnmatch.fnmatchcase(instance, pattern) for pattern in CLOCK_NAMES):
        return "clock network"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if re.fullmatch(r"hold\d+", instance):
        return "hold repair"
    if cell == SRAM:
        return "SRAMs"
    if cell == TILE:
        return "tiles"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill, tap, decap"
    return "other logic"


# Sum each group, in mW
sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
file_total = 0.0
found_clock = set()
try:
    with open(args.instances) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                fail(f"line {number} of {args.instances} cannot be parsed: {line.strip()!r}")
            group = group_of(instance, cell)
            if group == "clock network":
                found_clock.add(instance)
            row = sums[group]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += internal + switching + leakage
            file_total += total
except OSError as error:
    fail(f"cannot read {args.instances}: {error}")
if clock_cells is not None and clock_cells - found_clock:
    missing = sorted(clock_cells - found_clock)
    fail(f"{len(missing)} clock-network instances are not in the power table, such as {missing[0]}")
print(f"power-groups: {sum(row[0] for row in sums.values())} instances read from {args.instances}")

# Print the table
table_total = sum(row[4] for row in sums.values())
print()
print(f"Power at TT on the workload, {args.level}, from sign-off's instance table")
print(f"{'group':<18} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10} {'share %':>8}")
for group in GROUPS:
    count, internal, switching, leakage, total = sums[group]
    share = 100.0 * total / table_total if table_total else 0.0
    print(f"{group:<18} {count:>8} {internal:>10.3f} {switching:>10.3f} {leakage:>10.4f} {total:>10.3f} {share:>8.1f}")
print(f"{'sum of groups':<18} {sum(row[0] for row in sums.values()):>8} {'':>32} {table_total:>10.3f}")
print(f"{'sum of the file':<18} {'':>8} {'':>32} {file_total:>10.3f}")
print()
print("Registers' internal power includes that of their clock pins. The SRAMs' power is the kit's")
print("Liberty estimate. Fill, tap and decap cells should draw nothing.")
if sums["fill, tap, decap"][4] != 0.0:
    print(f"power-groups: fill, tap and decap cells draw {sums['fill, tap, decap'][4]:.4f} mW")
if abs(table_total - file_total) > 0.01:
    fail(f"the groups sum to {table_total:.3f} mW and the file's total column to {file_total:.3f} mW")

# Set sign-off's own figures beside the groups
if args.report:
    report = read_json(args.report)
    print()
    print(f"Sign-off's figures from {args.report}")
    pairs = [
        ("power_mw", "all groups", table_total),
        ("internal_power_mw", "internal", sum(row[1] for row in sums.values())),
        ("switching_power_mw", "switching", sum(row[2] for row in sums.values())),
        ("leakage_power_mw", "leakage", sum(row[3] for row in sums.values())),
        ("clock_power_mw", "clock network", sums["clock network"][4]),
        ("sequential_power_mw", "registers", sums["registers"][4]),
        ("combinational_power_mw", "hold repair, other logic, fill",
         sums["hold repair"][4] + sums["other logic"][4] + sums["fill, tap, decap"][4]),
        ("macro_power_mw", "SRAMs and tiles", sums["SRAMs"][4] + sums["tiles"][4]),
    ]
    print(f"{'figure':<24} {'sign-off mW':>12}   {'groups here':<32} {'mW':>10}")
    for name, label, value in pairs:
        print(f"{name:<24} {figure(report, name):>12.3f}   {label:<32} {value:>10.3f}")

    # Count the macros as sign-off does. Each tile counts at its own run's power and each SRAM at
    # its Liberty power plus the power that the limits state for it.
    tiles = sums["tiles"][0]
    srams = sums["SRAMs"][0]
    if tiles or srams:
        if not args.tile_report or not args.limits:
            fail("the level has macros, so --tile-report and --limits are needed to count them as sign-off does")
        tile_mw = figure(read_json(args.tile_report), "power_mw") if tiles else 0.0
        try:
            with open(args.limits, "rb") as file:
                limits = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {args.limits}: {error}")
        stated = limits.get("power", {}).get("macro_mw", {}).get(SRAM, 0.0)
        tiles_mw = tiles * tile_mw + sums["tiles"][4]
        srams_mw = sums["SRAMs"][4] + srams * stated
        macro_mw = figure(report, "macro_power_mw")
        power_mw = figure(report, "power_mw")
        print()
        print(f"The tiles' models carry no power, so sign-off counts each of the {tiles} tiles at the {tile_mw:.3f} mW")
        print(f"of the tile's own run, and each of the {srams} SRAMs at its Liberty power plus {stated:g} mW stated in")
        print(f"the limits (power.macro_mw). That gives {tiles_mw + srams_mw:.3f} mW of macro power against sign-off's {macro_mw:.3f} mW.")
        if abs(tiles_mw + srams_mw - macro_mw) > 0.01:
            fail(f"the macros counted here differ from sign-off's macro power by {tiles_mw + srams_mw - macro_mw:+.3f} mW")
        counted = {group: sums[group][4] for group in GROUPS}
        counted["tiles"] = tiles_mw
        counted["SRAMs"] = srams_mw
        whole = sum(counted.values())
        print()
        print(f"Power as sign-off counts it, {args.level}")
        print(f"{'group':<18} {'total mW':>10} {'share %':>8}")
        for group in GROUPS:
            print(f"{group:<18} {counted[group]:>10.3f} {100.0 * counted[group] / whole:>8.1f}")
        print(f"{'sum':<18} {whole:>10.3f}")
        print(f"{'sign-off power_mw':<18} {power_mw:>10.3f}")
        if abs(whole - power_mw) > 0.01:
            fail(f"the groups as sign-off counts them differ from its power_mw by {whole - power_mw:+.3f} mW")
print("power-groups: done")
