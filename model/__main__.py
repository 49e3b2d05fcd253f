# Run one case file

import argparse

from .cases import load
from .report import print_summary
from .scheduler import run


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("case")
    parser.add_argument("--trace", action="store_true", help="print every command")
    arguments = parser.parse_args()

    case, config, requests, events = load(arguments.case)
    print(f"case {arguments.case}: {len(requests)} requests")
    result = run(config, requests, events, case.get("cycles"))
    window = case.get("window")
    figures = print_summary(result, tuple(window) if window else None, arguments.trace)
    return 1 if figures["errors"] else 0


if __name__ == "__main__":
    raise SystemExit(main())
