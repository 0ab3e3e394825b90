#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (slow|fast) (setup|hold): worst slack (\S+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="+")
    parser.add_argument("--stage", required=True, action="append")
    args = parser.parse_args()

    # A corner may be timed in a session and log of its own.
    found = {}
    for name in args.log:
        with open(name) as log:
            for line in log:
                match = LINE.match(line.strip())
                if match and match.group(1) in args.stage:
                    found[match.group(1, 2, 3)] = match.group(4)

    failures = []
    logs = " ".join(args.log)
    for stage in args.stage:
        # One stage keeps the failure lines that the slack case expects.
        prefix = f"{stage} " if len(args.stage) > 1 else ""
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                value = found.get((stage, corner, check))
                if value is None:
                    failures.append(f"{prefix}{corner} {check}: no figure in {logs}")
                    continue
                try:
                    slack = float(value)
                except ValueError:
                    failures.append(f"{prefix}{corner} {check}: unreadable slack '{value}'")
                    continue
                verdict = "ok" if slack >= 0 else "NEGATIVE"
                print(f"{stage} {corner} {check}: {slack:+.1f} ps {verdict}")
                if slack < 0:
                    failures.append(f"{prefix}{corner} {check}: {slack:+.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SLACK FAIL" if failures else "SLACK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
