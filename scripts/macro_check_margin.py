#!/usr/bin/env python3
"""Register file check margin from the kit's flops.

Usage: macro_check_margin.py LIBERTY_FOLDER
"""
import glob
import gzip
import re
import sys

CELLS = re.compile(r"(DFFHQN|SDFH|DLL|ICG)x")
CHECKS = ("setup_rising", "hold_rising")

# Checks smaller than this at TT are left out of the ratio, where a few
# picoseconds of change would read as a large factor.
FLOOR_PS = 20.0


def read_checks(folder, vt, corner):
    files = glob.glob(f"{folder}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib*")
    if len(files) != 1:
        sys.exit(f"FAIL: expected one SEQ Liberty for {vt} {corner} in {folder}, found {len(files)}")
    opener = gzip.open if files[0].endswith(".gz") else open
    with opener(files[0], "rt") as handle:
        text = handle.read()
    if 'time_unit : "1ps"' not in text:
        sys.exit(f"FAIL: {files[0]} is not in ps")
    checks = {}
    cells = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, cell) in enumerate(cells):
        if not CELLS.match(cell):
            continue
        end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
        body = text[start:end]
        pins = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
        for pin_index, (pin_start, pin) in enumerate(pins):
            pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin_start:pin_end]
            for timing in re.finditer(r"timing_type\s*:\s*\"?(\w+)\"?", pin_body):
                if timing.group(1) not in CHECKS:
                    continue
                group = pin_body[timing.end():timing.end() + 4000]
                for table in re.finditer(r"(rise|fall)_constraint\s*\([^)]*\)\s*\{\s*index_1[^;]*;\s*index_2[^;]*;\s*values\s*\((.*?)\)\s*;", group, re.S):
                    values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
                    checks.setdefault((cell, pin, timing.group(1), table.group(1)), max(values))
    if not checks:
        sys.exit(f"FAIL: no flop checks read from {files[0]}")
    return checks


folder = sys.argv[1]
worst = {}
for vt in ("RVT", "LVT", "SLVT"):
    typical = read_checks(folder, vt, "TT")
    for corner in ("SS", "FF"):
        other = read_checks(folder, vt, corner)
        for key, value in typical.items():
            if key not in other:
                sys.exit(f"FAIL: {key} has no {corner} check")
            if value < FLOOR_PS:
                continue
            ratio = other[key] / value
            slot = (key[2], corner)
            if slot not in worst or ratio > worst[slot][0]:
                worst[slot] = (ratio, vt, key, value, other[key])

print(f"{'check':<14}{'corner':<8}{'ratio':>7}  {'TT ps':>7}{'corner ps':>10}  cell pin edge")
for (check, corner), (ratio, vt, key, value, other) in sorted(worst.items()):
    print(f"{check:<14}{corner:<8}{ratio:>7.3f}  {value:>7.1f}{other:>10.1f}  {key[0]} {key[1]} {key[3]}")

# No credit is taken where a corner's checks are smaller than TT's.
for corner in ("SS", "FF"):
    setup = max(1.0, worst[("setup_rising", corner)][0])
    hold = max(1.0, worst[("hold_rising", corner)][0])
    print(f"{corner}: register file setup derate {setup:.2f}, hold derate {hold:.2f}")
