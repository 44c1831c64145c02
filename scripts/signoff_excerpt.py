#!/usr/bin/env python3
# ==============================================================
# signoff_excerpt.py  Short excerpt of a sign-off report
# ==============================================================
"""Usage: signoff_excerpt.py REPORT_JSON TITLE

Prints the verdict of every check, the items of the timing, power, IR,
DRC, LVS, electrical and levels checks, and the main figures, from the
report.json that a sign-off run writes. The excerpts in runs/excerpts are
made with it."""

import json
import sys

DETAILED = ("slack", "clocks", "electrical", "power", "ir", "drc", "lvs", "levels", "placement", "record")
FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "ir_drop_mv", "die_width_um",
           "die_height_um", "die_area_um2", "utilisation_pct", "cell_area_um2", "wire_length_um",
           "router_violations", "drc_violations", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "clock_slew_ps", "lines_percent", "branches_percent", "mutants_percent", "all_levels_cells")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    report = json.load(open(sys.argv[1]))
    print(sys.argv[2])
    print()
    print(f"verdict: {report['verdict']}")
    print()
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(item["status"] == "pass" for item in items)
        print(f"{check['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed")
        if name in DETAILED:
            for item in items:
                print(f"      {item['status']:<5} {item['name']}: {item['text'][:160]}")
        for note in check.get("notes", [])[:3]:
            print(f"      note: {note[:160]}")
    print()
    figures = report["figures"]
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            print(f"{name:<22} {value:.6g}" if isinstance(value, float) else f"{name:<22} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
