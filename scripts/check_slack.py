#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (slow|fast) (setup|hold): worst slack (\S+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    found = {}
    with open(args.log) as log:
        for line in log:
            match = LINE.match(line.strip())
            if match and match.group(1) == args.stage:
                found[(match.group(2), match.group(3))] = match.group(4)

    failures = []
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            value = found.get((corner, check))
            if value is None:
                failures.append(f"{corner} {check}: no figure in {args.log}")
                continue
            try:
                slack = float(value)
            except ValueError:
                failures.append(f"{corner} {check}: unreadable slack '{value}'")
                continue
            verdict = "ok" if slack >= 0 else "NEGATIVE"
            print(f"{args.stage} {corner} {check}: {slack:+.1f} ps {verdict}")
            if slack < 0:
                failures.append(f"{corner} {check}: {slack:+.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SLACK FAIL" if failures else "SLACK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
