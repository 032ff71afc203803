#!/usr/bin/env python3
import subprocess
import sys
import time
from pathlib import Path

CORES = sys.argv[1] if len(sys.argv) > 1 else "8"
SIGNOFF_FLAGS = sys.argv[2:]

# Each step names the build steps it needs; a step whose build failed is counted as failed and not run.
STEPS = [
    ("base", "base flow to the final database and GDS", ["make", "final"], []),
    ("", "four-state simulation", ["make", "four_state"], []),
    ("eco2_src", "third revision: patched sources and design descriptions", ["make", "eco2_src"], []),
    ("", "third revision: four-state simulation of the patched RTL", ["make", "four_state_eco2"], ["eco2_src"]),
    ("", "third revision: core reset sweep fails on the frozen RTL", ["make", "eco2_sweep_frozen"], ["eco2_src"]),
    ("", "sign-off command, fandango", ["signoff", "run", "signoff/fandango.toml", "-j", CORES, *SIGNOFF_FLAGS],
     ["base"]),
    ("eco", "second-stepping ECO on the base's final database", ["make", "eco"], ["base"]),
    ("eco2", "third revision: reference netlist and layout ECO on the second stepping's final database",
     ["make", "eco2_layout", "eco2_cells"], ["eco", "eco2_src"]),
    ("", "floorplan and scan targets", ["make", "floorcheck"], ["base"]),
    ("", "scan shift through every chain", ["make", "scan_sim"], ["base"]),
    ("", "clock insertion delay and skew", ["make", "clock_report"], ["base"]),
    ("", "SLVT share", ["make", "vt_share"], ["base"]),
    ("", "sign-off command, fandango_eco",
     ["signoff", "run", "signoff/fandango_eco.toml", "-j", CORES, *SIGNOFF_FLAGS], ["eco"]),
    ("", "ECO: frozen clock tree and changed share", ["make", "eco_compare"], ["eco"]),
    ("", "ECO: floorplan, scan, clock, SLVT and demand-input timing", ["make", "eco_checks"], ["eco"]),
    ("", "scan_en arrivals at the SE pins", ["make", "scan_enable_timing"], ["base", "eco"]),
    ("views_base", "hand-off views, first stepping", ["make", "views_base"], ["base"]),
    ("views_eco", "hand-off views, second stepping", ["make", "views_eco"], ["eco"]),
    ("", "sign-off command, fandango_eco2",
     ["signoff", "run", "signoff/fandango_eco2.toml", "-j", CORES, *SIGNOFF_FLAGS], ["eco2"]),
    ("", "third revision: floorplan, scan, clock, SLVT and demand-input timing",
     ["make", "eco_checks", "ECO_ODB=build/fandango_eco2/6_final.odb",
      "ECO_SYNTH_STAT=build/fandango_eco2/reports/synth_stat.txt", "CHECKS_DIR=build/checks_eco2"], ["eco2"]),
    ("", "third revision: logic and rules checks fail on broken inputs",
     ["make", "eco2_logic_check-fault", "eco2_rules-fault", "CHECKS_DIR=build/checks_eco2_faults"], ["eco2"]),
    ("views_eco2", "hand-off views, third revision", ["make", "views_eco2"], ["eco2"]),
    ("", "hand-off views consistent across the three revisions", ["make", "views_compare", "views_check"],
     ["views_base", "views_eco", "views_eco2"]),
]


# At most three steps run at once, each with its own log, which is printed when the step ends. Steps start in the
# order of the list once what they need is built, so the chain of builds (base, second stepping, third revision)
# comes ahead of the checks that wait on the same build.
PARALLEL = 3
LOGS = Path("build/signoff_logs")


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    waiting = list(enumerate(STEPS))
    running = {}
    results = {}
    passed_builds = set()
    failed_builds = set()
    while waiting or running:
        for entry in list(waiting):
            number, (build, name, command, needs) = entry
            missing = [need for need in needs if need in failed_builds]
            if missing:
                waiting.remove(entry)
                print(f"=== {name}: FAIL, not run because {', '.join(missing)} failed", flush=True)
                results[number] = (name, False, 0.0)
                if build:
                    failed_builds.add(build)
                continue
            if len(running) >= PARALLEL or not all(need in passed_builds for need in needs):
                continue
            waiting.remove(entry)
            log = open(LOGS / f"{number:02d}.log", "w")
            print(f"=== {name}: {' '.join(command)} (started)", flush=True)
            running[number] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, time.time())
        for number, (process, log, start) in list(running.items()):
            if process.poll() is None:
                continue
            del running[number]
            log.close()
            build, name, command, needs = STEPS[number]
            passed = process.returncode == 0
            seconds = time.time() - start
            results[number] = (name, passed, seconds)
            print(f"=== {name}: {' '.join(command)}", flush=True)
            print((LOGS / f"{number:02d}.log").read_text(), end="", flush=True)
            print(f"=== {name}: {'PASS' if passed else 'FAIL'} ({seconds:.0f} s)", flush=True)
            if build:
                (passed_builds if passed else failed_builds).add(build)
        time.sleep(2)
    for number in sorted(results):
        name, passed, seconds = results[number]
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {seconds:.0f} s")
    failed = sum(1 for _, passed, _ in results.values() if not passed)
    print(f"signoff: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
