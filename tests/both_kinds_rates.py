#!/usr/bin/env python3
"""Sent rate of the bench case both_kinds over several draws of its TRANSMITs' RVs.

Draw 0 is the committed case. Draw N > 0 writes the case again with its random source
seeded with N (the RVs and the data change, nothing else) into a scratch project folder
beside copies of the cases that the run retx reads before it. The bench binary built by
tb/run.sh runs the run retx there once for each cap on waiting descriptors of a kind.
Prints one line a draw and cap and the range a cap; fails when a run does not pass or
prints no figure.
"""
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402


def write_draw(folder, seed):
    cases = folder / "tests" / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    for name in ("retx", "slots"):
        shutil.copytree(ROOT / "tests" / "cases" / name, cases / name)
    if seed == 0:
        shutil.copytree(ROOT / "tests" / "cases" / "both_kinds", cases / "both_kinds")
        return
    original = gen_cases.Case.__init__

    def seeded(self, name, summary):
        original(self, name, summary)
        self.rng = random.Random(seed)

    gen_cases.Case.__init__ = seeded
    try:
        gen_cases.write(cases, gen_cases.build(["both_kinds"]), False)
    finally:
        gen_cases.Case.__init__ = original


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", type=Path, default=ROOT / "build/tb/verilator/obj/Vharq_tb")
    parser.add_argument("--out", type=Path, default=ROOT / "build/both_kinds_rates")
    parser.add_argument("--draws", type=int, default=8)
    parser.add_argument("--caps", type=int, nargs="+", default=[4, 8])
    arguments = parser.parse_args()
    arguments.bench = arguments.bench.resolve()
    if not arguments.bench.exists():
        print(f"FAIL no bench binary at {arguments.bench} (tb/run.sh builds it)")
        return 1
    failed = 0
    rates = {cap: [] for cap in arguments.caps}
    for seed in range(arguments.draws):
        folder = arguments.out / f"draw{seed}"
        write_draw(folder, seed)
        for cap in arguments.caps:
            run = subprocess.run([str(arguments.bench), "+test=retx", "+period_ns=0.6896", f"+both_cap={cap}"],
                                 cwd=folder, capture_output=True, text=True)
            log = run.stdout + run.stderr
            (folder / f"cap{cap}.log").write_text(log)
            found = re.search(r"^FIGURE both_kinds_sent_bits_per_cycle ([0-9.]+)$", log, re.M)
            passed = "BENCH PASS" in log and "BENCH FAIL" not in log
            if not found or not passed:
                failed += 1
                print(f"draw {seed} cap {cap}: FAIL ({'no figure' if not found else 'bench failed'}, "
                      f"see {folder / f'cap{cap}.log'})")
                continue
            rates[cap].append(float(found.group(1)))
            print(f"draw {seed} cap {cap}: {found.group(1)} bits a cycle")
    for cap, values in rates.items():
        if values:
            print(f"cap {cap}: {min(values):.3f} to {max(values):.3f} bits a cycle over {len(values)} draws")
    print(f"{failed} runs failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
