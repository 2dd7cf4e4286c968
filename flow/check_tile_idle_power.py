#!/usr/bin/env python3
"""The tile figure that the memory test's top configuration names must be the
power of the tile's own run with its clock stopped, within 0.01 mW."""
import json
import sys
import tomllib

TOLERANCE_MW = 0.01


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_tile_idle_power.py TOP_MEMTEST.toml TILE_MEMTEST_REPORT.json")
    config_path, report_path = sys.argv[1:]

    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
    try:
        named = float(config["power"]["macro_mw"]["tg_tile"])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"FAIL {config_path} names no power.macro_mw.tg_tile")

    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        measured = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL no tile power in {report_path}: {error}")

    if abs(named - measured) > TOLERANCE_MW:
        sys.exit(f"FAIL {config_path} counts each tile at {named:.3f} mW, its run gives {measured:.3f} mW")
    print(f"each tile counts at {named:.3f} mW, its run gives {measured:.3f} mW")


if __name__ == "__main__":
    main()
