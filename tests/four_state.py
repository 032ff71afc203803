#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "four_state"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from reset")
    parser.add_argument("--filelist", default="rtl/files.f",
                        help="the RTL's file list; its paths count from the checkout unless absolute")
    parser.add_argument("--models", default="tb/models", help="the folder of the macro models")
    parser.add_argument("--build", default=str(BUILD), help="the folder for the image and the logs")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    filelist = ROOT / args.filelist
    if not filelist.is_file():
        print(f"FOUR-STATE FAIL: no file list at {filelist}")
        return 1
    rtl = [line.strip() for line in filelist.read_text().splitlines()
           if line.strip() and not line.startswith("#")]
    models = sorted(str(path) for path in (ROOT / args.models).glob("*.sv"))
    if not rtl or not models:
        print(f"FOUR-STATE FAIL: {len(rtl)} RTL files and {len(models)} macro models found")
        return 1
    sources = rtl + models + ["tests/four_state_tb.sv"]
    image = build / "four_state.vvp"
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *sources],
                                 cwd=ROOT, capture_output=True, text=True, timeout=600)
    (build / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        print("FOUR-STATE FAIL: iverilog did not compile the design")
        return 1
    sim_run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    (build / "sim.log").write_text(sim_run.stdout + sim_run.stderr)
    lines = sim_run.stdout.splitlines()
    print("\n".join(line for line in lines if "FOUR-STATE" in line or "UNKNOWN" in line))
    if sim_run.returncode != 0 or not any(line.startswith("FOUR-STATE PASS") for line in lines):
        print(f"FOUR-STATE FAIL: see {build / 'sim.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
