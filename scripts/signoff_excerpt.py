"""Excerpt of a sign-off run's log for runs/

Keeps each check's verdict line, its failing and open items (a pending row's
text cut to a pointer), the figures line and the last line.

    python3 scripts/signoff_excerpt.py LOG [--from LINE_START] --title TITLE > runs/NAME.txt
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--from", dest="start", default="", help="start at the first line that begins so")
    parser.add_argument("--title", required=True, help="the excerpt's first line: level, command, build, checkout, date")
    arguments = parser.parse_args()
    lines = open(arguments.log, errors="replace").read().splitlines()
    if arguments.start:
        first = next((index for index, line in enumerate(lines) if line.startswith(arguments.start)), None)
        if first is None:
            sys.exit(f"signoff_excerpt: no line starts with {arguments.start!r}")
        lines = lines[first:]
    out = [arguments.title,
           "excerpt of the run's log by scripts/signoff_excerpt.py: each check's verdict line and its failing "
           "items, with the pending rows' text cut", ""]
    for line in lines:
        if re.match(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+\S+\s", line) or line.startswith("figures:"):
            out.append(line)
        elif re.match(r"^\s+(fail|open) ", line):
            out.append(re.sub(r"\[open: .*", "[open: see signoff/pending]", line))
        elif line.startswith("SIGNOFF "):
            out.append(line)
            break
    else:
        sys.exit("signoff_excerpt: the log has no SIGNOFF line")
    print("\n".join(out))


if __name__ == "__main__":
    main()
