#!/usr/bin/env python3
import subprocess
import sys
import time

CORES = sys.argv[1] if len(sys.argv) > 1 else "8"
SIGNOFF_FLAGS = sys.argv[2:]

STEPS = [
    ("flow to the final database and GDS", ["make", "final"]),
    ("sign-off command, every check", ["signoff", "run", "signoff/fandango.toml", "-j", CORES, *SIGNOFF_FLAGS]),
    ("four-state simulation", ["make", "four_state"]),
    ("floorplan and scan targets", ["make", "floorcheck"]),
    ("scan shift through every chain", ["make", "scan_sim"]),
    ("clock insertion delay and skew", ["make", "clock_report"]),
    ("SLVT share", ["make", "vt_share"]),
]


def main():
    results = []
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        passed = subprocess.run(command).returncode == 0
        results.append((name, passed, time.time() - start))
        print(f"=== {name}: {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)", flush=True)
        if not passed and name.startswith("flow"):
            break
    for name, passed, seconds in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {seconds:.0f} s")
    failed = sum(1 for _, passed, _ in results if not passed) + len(STEPS) - len(results)
    print(f"signoff: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
