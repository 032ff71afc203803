#!/usr/bin/env python3
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "four_state"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    rtl = [line.strip() for line in (ROOT / "rtl" / "files.f").read_text().splitlines()
           if line.strip() and not line.startswith("#")]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.sv"))
    sources = rtl + models + ["tests/four_state_tb.sv"]
    image = BUILD / "four_state.vvp"
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *sources],
                                 cwd=ROOT, capture_output=True, text=True, timeout=600)
    (BUILD / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        print("FOUR-STATE FAIL: iverilog did not compile the design")
        return 1
    sim_run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    (BUILD / "sim.log").write_text(sim_run.stdout + sim_run.stderr)
    lines = sim_run.stdout.splitlines()
    print("\n".join(line for line in lines if "FOUR-STATE" in line or "UNKNOWN" in line))
    if sim_run.returncode != 0 or not any(line.startswith("FOUR-STATE PASS") for line in lines):
        print("FOUR-STATE FAIL: see build/four_state/sim.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
