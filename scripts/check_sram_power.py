#!/usr/bin/env python3
"""SRAM power as counted for IR analysis, from the sign-off power instance table."""

import math
import pathlib
import sys
import tomllib

USAGE = "usage: check_sram_power.py [instances.tsv] [signoff configuration]"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO = "fakeram_256x128"
MINIMUM_MW = 4.0
MINIMUM_ROWS = 10


def fail(message):
    print(f"error: {message}")
    print("SRAM_POWER FAIL")
    sys.exit(1)


def read_config(path):
    """Merges a sign-off configuration with the files that it includes."""
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        other = read_config(pathlib.Path(name))
        for key, value in other.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def main():
    if len(sys.argv) > 3 or any(argument.startswith("-") for argument in sys.argv[1:]):
        print(USAGE)
        fail("bad arguments")
    table = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/cashew_pol/power/instances.tsv")
    config = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/cashew_pol.toml")

    # The table holds each instance's power from its Liberty and the workload. Sign-off adds
    # power.macro_mw to each macro row before IR analysis, so that sum is the counted power.
    added_mw = read_config(config).get("power", {}).get("macro_mw", {}).get(MACRO, 0.0)
    if not isinstance(added_mw, (int, float)) or added_mw < 0:
        fail(f"power.macro_mw.{MACRO} in {config} is not a power")
    print(f"counting rule: table total_w plus power.macro_mw.{MACRO} ({added_mw} mW) from {config}")

    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{table}: unknown header {lines[0]!r}, expected {chr(9).join(HEADER)!r}" if lines else f"{table} is empty")

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{table} line {number}: {len(fields)} fields, expected {len(HEADER)}")
        if fields[1] != MACRO:
            continue
        try:
            total_mw = float(fields[5]) * 1e3
        except ValueError:
            fail(f"{table} line {number}: total_w {fields[5]!r} is not a number")
        if not math.isfinite(total_mw):
            fail(f"{table} line {number}: total_w {fields[5]!r} is not finite")
        rows.append((fields[0], total_mw))

    low = 0
    for name, total_mw in rows:
        counted_mw = total_mw + added_mw
        verdict = "ok" if counted_mw >= MINIMUM_MW else "LOW"
        low += verdict == "LOW"
        print(f"{name}: table {total_mw:.3f} mW, counted {counted_mw:.3f} mW (minimum {MINIMUM_MW}) {verdict}")
    print(f"{MACRO} rows: {len(rows)} (minimum {MINIMUM_ROWS})")
    print(f"rows under {MINIMUM_MW} mW: {low}")

    if low or len(rows) < MINIMUM_ROWS:
        print("SRAM_POWER FAIL")
        sys.exit(1)
    print("SRAM_POWER PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
