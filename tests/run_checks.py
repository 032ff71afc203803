#!/usr/bin/env python3
import os
import subprocess
import sys
import time

STEPS = [
    ("reference model self-test", ["python3", "model/fandango_model.py", "--selftest"]),
    ("bench cases match the model", ["python3", "model/make_cases.py", "--check"]),
    ("lock, design, bench, mutants and coverage", ["make", "coverage"]),
    ("third revision: lock, design and bench on the patched RTL", ["make", "eco2_bench"]),
    ("third revision: core reset sweep fails on the frozen RTL", ["make", "eco2_sweep_frozen"]),
    ("four-state simulation", ["make", "four_state"]),
    ("third revision: four-state simulation of the patched RTL", ["make", "four_state_eco2"]),
    ("flow through placement", ["make", "place"]),
    ("early sign-off on the placed design", ["make", "early"]),
    ("floorplan and scan targets", ["make", "floorcheck"]),
    ("via-1 script stops on the placed design", ["make", "cut_keepout-fault"]),
]


def main():
    only = sys.argv[1:]
    results = []
    for name, command in STEPS:
        if only and not any(word in name for word in only):
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        run = subprocess.run(command)
        passed = run.returncode == 0
        results.append((name, passed, time.time() - start))
        print(f"=== {name}: {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)", flush=True)
    for name, passed, seconds in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {seconds:.0f} s")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"checks: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
