"""Setup and hold by mode and corner from sign-off's timing folders

    python3 scripts/signoff_corners.py build/signoff/LEVEL [...]

Reads each timing/MODE/CORNER/sta.tsv that the run wrote and prints WNS,
TNS (over the endpoints with negative slack) and the worst hold slack, in ps.
A folder without any sta.tsv, or a file without slack rows, stops the script.
"""
import pathlib
import sys


def corner_figures(path):
    setup, hold = [], []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        value = float(fields[4]) * 1000.0
        if fields[1] == "max":
            setup.append(value)
        elif fields[1] == "min":
            hold.append(value)
    if not setup or not hold:
        sys.exit(f"signoff_corners: no setup or hold slack rows in {path}")
    tns = sum(value for value in setup if value < 0)
    return min(setup), tns, min(hold), len(setup)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for run in sys.argv[1:]:
        files = sorted(pathlib.Path(run).glob("timing/*/*/sta.tsv"))
        if not files:
            sys.exit(f"signoff_corners: no timing/*/*/sta.tsv under {run}")
        print(f"{run}: mode corner WNS TNS worst-hold endpoints (ps)")
        for path in files:
            mode, corner = path.parent.parent.name, path.parent.name
            wns, tns, hold, count = corner_figures(path)
            print(f"  {mode:6s} {corner:3s} {wns:+8.1f} {tns:9.1f} {hold:+8.1f} {count:7d}")


if __name__ == "__main__":
    main()
