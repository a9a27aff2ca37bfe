#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TESTBENCH = HERE / "powerup_tb.v"

# Icarus builds the always_* processes with a wider sensitivity than needed, which changes no result.
KNOWN_WARNING = re.compile(r"sorry: constant selects in always_\* processes are not")


def fail(message):
    print(f"FAIL: powerup check, {message}")
    sys.exit(1)


def rtl_sources(design, rtl):
    files = json.loads(design.read_text())["files"]
    sources = []
    for name in files:
        path = rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
        if not path.is_file():
            fail(f"{path} not found")
        sources.append(path)
    models = sorted((rtl / "models").glob("*.v"))
    if not models:
        fail(f"no SRAM models in {rtl / 'models'}")
    return sources + models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL list")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that stands for rtl/ in the RTL list")
    parser.add_argument("--work", required=True, help="folder for this run")
    parser.add_argument("--powerups", type=int, default=200, help="power-ups from random states")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    design = Path(args.design)
    if not design.is_file():
        fail(f"{design} not found")
    sources = rtl_sources(design, Path(args.rtl).resolve())
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # COMPILE
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(version[0] if version else "iverilog printed no version")
    start = time.monotonic()
    image = work / "powerup_tb.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-I", str(HERE), "-s", "powerup_tb", "-o", str(image), str(TESTBENCH)]
    with open(compile_log, "w") as out:
        result = subprocess.run(command + [str(path) for path in sources], stdout=out, stderr=subprocess.STDOUT)
    for line in compile_log.read_text().splitlines():
        if not KNOWN_WARNING.search(line):
            print(line)
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog failed, see {compile_log}")
    compiled = time.monotonic()

    # SIMULATE
    sim_log = work / "simulation.log"
    try:
        with open(sim_log, "w") as out:
            result = subprocess.run(["vvp", "-n", str(image), f"+powerups={args.powerups}", f"+seed={args.seed}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s, see {sim_log}")
    print(f"compile {compiled - start:.0f} s, simulation {time.monotonic() - compiled:.0f} s")
    lines = sim_log.read_text().splitlines()

    # Loads of the reset set are the normal case and are only counted.
    normal = re.compile(r"^LOAD powerup \d+ at [\d.]+ ns: width 120 height 68 crop_bottom 8 crop_en 1 deblock_en 1 load 1$")
    for line in lines:
        if not normal.match(line) and "$finish called" not in line:
            print(line)
    print(f"{sum(1 for line in lines if normal.match(line))} loads of the reset set")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {sim_log}")

    verdict = [line for line in lines if line.startswith("powerup check ")]
    if len(verdict) != 1:
        fail(f"{len(verdict)} result lines in {sim_log}")
    if not verdict[0].startswith("powerup check PASS"):
        fail(verdict[0].removeprefix("powerup check FAIL: "))
    print("PASS: powerup check")


if __name__ == "__main__":
    main()
