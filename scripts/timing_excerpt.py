#!/usr/bin/env python3
# ==============================================================
# timing_excerpt.py  Short excerpt of the hand-off timing reports
# ==============================================================
"""Usage: timing_excerpt.py TITLE REPORT ...

Prints, for each report, its first line, the worst slack, WNS and TNS, the
header of the worst path of every path group and the closing summary. A
report without a summary or without paths stops the script."""

import re
import sys

SUMMARY = re.compile(r"^(\S+ \S+ (setup|hold) at (SS|TT|FF): worst slack .*)$", re.M)


def excerpt(path):
    text = open(path).read()
    lines = text.splitlines()
    summary = SUMMARY.findall(text)
    if not lines or not summary:
        raise ValueError(f"{path}: no summary line")
    out = [lines[0]]
    out += [line for line in lines if re.match(r"^(worst slack|wns|tns) ", line)]
    seen = set()
    for index, line in enumerate(lines):
        if not line.startswith("Path Group:"):
            continue
        group = line.split(":", 1)[1].strip()
        if group in seen:
            continue
        seen.add(group)
        before = lines[max(0, index - 6):index]
        start = next((line.split(":", 1)[1].strip() for line in reversed(before) if line.startswith("Startpoint:")), "")
        end = next((line.split(":", 1)[1].strip() for line in reversed(before) if line.startswith("Endpoint:")), "")
        slack = next((later.strip() for later in lines[index:] if re.search(r"slack \((MET|VIOLATED)\)", later)), "")
        out.append(f"  {group:<14} {start} to {end}: {slack}")
    if not seen:
        raise ValueError(f"{path}: no paths")
    out.append(summary[-1][0])
    return out


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    print(sys.argv[1])
    print("Made by scripts/timing_excerpt.py from the reports that make handoff writes.")
    for path in sys.argv[2:]:
        print()
        try:
            print("\n".join(excerpt(path)))
        except (OSError, ValueError) as error:
            print(f"timing_excerpt: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
