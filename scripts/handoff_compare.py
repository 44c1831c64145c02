#!/usr/bin/env python3
# ==============================================================
# handoff_compare.py  Hand-off worst slack against the sign-off
# ==============================================================
"""Compare the worst setup and hold slack of every hand-off timing session
with the sign-off run of the same level, mode and corner."""

import argparse
import pathlib
import re
import sys

TOLERANCE_PS = 1.0
SESSION = re.compile(r"^handoff slack (\S+) (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$")


def failure(message):
    print(f"HANDOFF COMPARE FAIL: {message}")
    sys.exit(1)


# Worst slack in ps by check, from the sign-off's own table of one session
def signoff_worst(table):
    if not table.is_file():
        failure(f"missing {table}")
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[{"max": "setup", "min": "hold"}[fields[1]]] = float(fields[2]) * 1000.0
    if set(worst) != {"setup", "hold"}:
        failure(f"no worst setup and hold slack in {table}")
    return worst


# Worst slack in ps by check, from the last line of one hand-off session
def handoff_worst(log, level, mode, corner):
    if not log.is_file():
        failure(f"missing {log}")
    lines = log.read_text().splitlines()
    found = SESSION.match(lines[-1]) if lines else None
    if not found or found.groups()[:3] != (level, mode, corner):
        failure(f"no slack line for {level} {mode} {corner} at the end of {log}")
    return {"setup": float(found.group(4)), "hold": float(found.group(5))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, type=pathlib.Path,
                        help="folder of the hand-off session logs, LEVEL.MODE.CORNER.log")
    parser.add_argument("--signoff", required=True, action="append", metavar="LEVEL=FOLDER",
                        help="a sign-off run of one level, with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--out", type=pathlib.Path, help="table of the comparison")
    arguments = parser.parse_args()

    rows = []
    misses = 0
    for entry in arguments.signoff:
        level, _, folder = entry.partition("=")
        timing = pathlib.Path(folder) / "timing"
        if not level or not timing.is_dir():
            failure(f"no sign-off timing folder in '{entry}'")
        sessions = sorted(path.parent for path in timing.glob("*/*/sta.tsv"))
        if not sessions:
            failure(f"no sign-off session in {timing}")
        for session in sessions:
            mode, corner = session.parent.name, session.name
            signoff = signoff_worst(session / "sta.tsv")
            handoff = handoff_worst(arguments.timing / f"{level}.{mode}.{corner}.log", level, mode, corner)
            for check in ("setup", "hold"):
                difference = handoff[check] - signoff[check]
                verdict = "ok" if abs(difference) <= TOLERANCE_PS else "MISS"
                misses += verdict == "MISS"
                rows.append(f"{level:<9} {mode:<6} {corner:<3} {check:<6} {signoff[check]:>11.3f} "
                            f"{handoff[check]:>11.3f} {difference:>8.3f}  {verdict}")

    header = (f"{'Level':<9} {'Mode':<6} {'Cor':<3} {'Check':<6} {'Sign-off':>11} {'Hand-off':>11} "
              f"{'Diff':>8}  Verdict (ps, limit {TOLERANCE_PS:g})")
    table = "\n".join([header] + rows)
    print(table)
    if arguments.out:
        arguments.out.write_text(table + "\n")
    if misses:
        failure(f"{misses} of {len(rows)} worst slacks differ from the sign-off by more than {TOLERANCE_PS:g} ps")
    print(f"HANDOFF COMPARE PASS: {len(rows)} worst slacks within {TOLERANCE_PS:g} ps of the sign-off")


if __name__ == "__main__":
    main()
