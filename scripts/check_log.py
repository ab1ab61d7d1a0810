"""Judge a tool log: it must end cleanly, print its completion marker, and hold no failure message."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--done", required=True, help="line the run prints when it has finished")
    parser.add_argument("--pattern", action="append", default=[], help="regular expression of a failure")
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{args.log}: cannot read the log: {error}")
        return 1

    failures = []
    patterns = [re.compile(pattern) for pattern in args.pattern]
    for number, line in enumerate(lines, 1):
        if any(pattern.search(line) for pattern in patterns):
            failures.append(f"{args.log}:{number}: {line}")

    if not lines or lines[-1] != "exit 0":
        failures.append(f"{args.log}: the run did not end with exit 0 ({lines[-1] if lines else 'empty log'})")
    if args.done not in lines:
        failures.append(f"{args.log}: no line '{args.done}'")

    for failure in failures[:40]:
        print(failure)
    if failures:
        print(f"{args.log}: {len(failures)} failures")
        return 1
    print(f"{args.log}: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
