#!/usr/bin/env python3
"""Rates of the bench cases both_kinds and short_combines over other draws of their RVs.

Draw 0 is the committed case. Draw N > 0 writes the case again with its random source
seeded with N (the TRANSMITs' RVs and the data change, nothing else) into a scratch project
folder beside copies of the other cases that the run retx reads. --tx-qm Q writes the
TRANSMITs of short_combines at Qm Q (E stays 15,360, so 120 modulator beats), also for
draw 0. The bench binary built by tb/run.sh runs the run retx there once for each cap on
waiting descriptors of a kind (+both_cap or +short_cap). Prints one line a draw and cap
with the case's figures and the range a cap; fails when a run does not pass or prints no
figure.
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

RUN_CASES = ("retx", "slots", "both_kinds", "short_combines")
CAP_ARGUMENT = {"both_kinds": "both_cap", "short_combines": "short_cap"}
DEFAULT_CAPS = {"both_kinds": [4, 8], "short_combines": [6]}


def write_draw(folder, case, seed, tx_qm):
    cases = folder / "tests" / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    for name in RUN_CASES:
        if name != case:
            shutil.copytree(ROOT / "tests" / "cases" / name, cases / name)
    if seed == 0 and tx_qm is None:
        shutil.copytree(ROOT / "tests" / "cases" / case, cases / case)
        return
    original = gen_cases.Case.__init__

    def seeded(self, name, summary):
        original(self, name, summary)
        if seed:
            self.rng = random.Random(seed)

    gen_cases.Case.__init__ = seeded
    try:
        if case == "short_combines" and tx_qm is not None:
            built = gen_cases.short_combines(tx_qm)
            gen_cases.write(cases, [(built, built.files())], False)
        else:
            gen_cases.write(cases, gen_cases.build([case]), False)
    finally:
        gen_cases.Case.__init__ = original


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=sorted(CAP_ARGUMENT), default="both_kinds")
    parser.add_argument("--bench", type=Path, default=ROOT / "build/tb/verilator/obj/Vharq_tb")
    parser.add_argument("--out", type=Path, default=ROOT / "build/mixed_rates")
    parser.add_argument("--draws", type=int, default=8)
    parser.add_argument("--caps", type=int, nargs="+")
    parser.add_argument("--tx-qm", type=int, choices=(1, 2, 4, 6, 8, 10),
                        help="Qm of the TRANSMITs of short_combines")
    arguments = parser.parse_args()
    if arguments.tx_qm is not None and arguments.case != "short_combines":
        parser.error("--tx-qm applies to short_combines only")
    caps = arguments.caps or DEFAULT_CAPS[arguments.case]
    arguments.bench = arguments.bench.resolve()
    if not arguments.bench.exists():
        print(f"FAIL no bench binary at {arguments.bench} (tb/run.sh builds it)")
        return 1
    figures = [f"{arguments.case}_llrs_per_cycle", f"{arguments.case}_sent_bits_per_cycle"]
    failed = 0
    rates = {cap: [] for cap in caps}
    for seed in range(arguments.draws):
        folder = arguments.out / arguments.case / f"draw{seed}"
        write_draw(folder, arguments.case, seed, arguments.tx_qm)
        for cap in caps:
            run = subprocess.run([str(arguments.bench), "+test=retx", "+period_ns=0.6896",
                                  f"+{CAP_ARGUMENT[arguments.case]}={cap}"],
                                 cwd=folder, capture_output=True, text=True)
            log = run.stdout + run.stderr
            (folder / f"cap{cap}.log").write_text(log)
            found = [re.search(rf"^FIGURE {name} ([0-9.]+)$", log, re.M) for name in figures]
            passed = "BENCH PASS" in log and "BENCH FAIL" not in log
            if not all(found) or not passed:
                failed += 1
                print(f"draw {seed} cap {cap}: FAIL ({'no figure' if not all(found) else 'bench failed'}, "
                      f"see {folder / f'cap{cap}.log'})")
                continue
            llrs, bits = (float(match.group(1)) for match in found)
            rates[cap].append((llrs, bits))
            print(f"draw {seed} cap {cap}: {llrs:.3f} LLRs and {bits:.3f} bits a cycle")
    for cap, values in rates.items():
        if values:
            llrs = [v[0] for v in values]
            bits = [v[1] for v in values]
            print(f"cap {cap}: {min(llrs):.3f} to {max(llrs):.3f} LLRs and {min(bits):.3f} to {max(bits):.3f} "
                  f"bits a cycle over {len(values)} draws")
    print(f"{failed} runs failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
