#!/usr/bin/env python3
# ==============================================================
# saif_window.py  Cut a bench SAIF down to its window
# ==============================================================
"""Usage: saif_window.py WINDOW.SAIF OPENING.SAIF OPENED_PS OUT.SAIF NOTE ...

The simulator's SAIF writer starts every net at 0 at time zero. It counts
the time up to the opening of the file as T0, and a net that is at 1 when
the file opens as one toggle. WINDOW.SAIF covers the window, and
OPENING.SAIF, from the same run, is opened and closed at the window's
first event, so that its toggle count is the net's value at the opening.
The script takes OPENED_PS off T0 and that count off TC, sets DURATION to
the window and writes each NOTE as a comment line at the head. Every net
must add up to the window, and the two files must list the same nets."""

import re
import sys

DURATION = re.compile(r"\(DURATION (\d+)\)")
NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    window_path, opening_path, opened, out, notes = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5:]

    text = open(window_path).read()
    found = DURATION.search(text)
    if not found:
        print(f"saif_window: no DURATION in {window_path}")
        return 1
    window = int(found.group(1)) - opened
    if window <= 0:
        print(f"saif_window: the file closed at {found.group(1)} ps, not after its opening at {opened} ps")
        return 1

    opening = [(match.group(1), int(match.group(7))) for match in NET.finditer(open(opening_path).read())]
    nets = 0
    wrong = []

    def clip(match):
        nonlocal nets
        name, low, high, floating, unknown, both, toggles = match.group(1), *(int(value) for value in match.groups()[1:])
        start_name, start_value = opening[nets] if nets < len(opening) else (None, None)
        low -= opened
        toggles -= start_value if start_value is not None else 0
        if start_name != name or start_value not in (0, 1) or low < 0 or toggles < 0 \
                or low + high + floating + unknown != window:
            wrong.append(name)
        nets += 1
        return f"({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {both}) (TC {toggles})"

    text = NET.sub(clip, text)
    text = DURATION.sub(f"(DURATION {window})", text, count=1)
    if nets == 0 or wrong or nets != len(opening):
        print(f"saif_window: {len(wrong)} of {nets} nets do not fit the window of {window} ps "
              f"or the opening file's {len(opening)} nets, first {wrong[:3]}")
        return 1

    with open(out, "w") as handle:
        for note in notes:
            handle.write(f"// {note}\n")
        handle.write(text)
    print(f"saif_window: {nets} nets over {window} ps from {opened} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
