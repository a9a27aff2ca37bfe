#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = sorted((ROOT / "rtl" / "models").glob("*.v"))
EXTRA_CELLS = HERE / "extra_cells.v"
CHAINS = 16
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^ (\S+) (\\\S+|\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")


# CELL MODELS
def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            pattern = f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"
            found = sorted(LIBERTY_DIR.glob(pattern))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files match {LIBERTY_DIR}/{pattern}, expected one")
            files.append(found[0])
    return files


def build_cell_models(build):
    models = build / "asap7_cells.v"
    if models.exists():
        return models

    # Private names let two checks started together build the models side by side.
    lib_dir = build / f"liberty.{os.getpid()}"
    partial = build / f"asap7_cells.v.{os.getpid()}"
    lib_dir.mkdir(parents=True, exist_ok=True)
    for source in liberty_files():
        target = lib_dir / source.name.removesuffix(".gz")
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)
    log = build / "cell_models.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-c", str(HERE / "cell_models.tcl")], stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, CELL_LIB_DIR=str(lib_dir), CELL_MODELS=str(partial)))
    shutil.rmtree(lib_dir)
    if result.returncode != 0 or not partial.exists():
        fail(f"yosys could not write the cell models, see {log}")
    partial.replace(models)
    return models


def defined_modules(models):
    names = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.MULTILINE))
    names |= set(re.findall(r"^`ASAP7_\w+\((\w+)\)", EXTRA_CELLS.read_text(), re.MULTILINE))
    for path in MACRO_MODELS:
        names |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE))
    return names


# NETLIST
def read_netlist(path):
    if not path.is_file():
        fail(f"netlist {path} not found")
    text = path.read_text()
    if not re.search(r"^module rosalind_ilp\b", text, re.MULTILINE):
        fail(f"{path} holds no module rosalind_ilp")
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances[name.lstrip("\\")] = cell
    if not instances:
        fail(f"no cell instance found in {path}")
    if not any(cell.startswith("SDFH") for cell in instances.values()):
        fail(f"{path} has no scan flops, so it is not a netlist after scan stitching")
    return instances


def check_models(instances, models):
    known = defined_modules(models)
    used = {}
    for cell in instances.values():
        used[cell] = used.get(cell, 0) + 1
    missing = sorted(cell for cell in used if cell not in known)
    print(f"{len(instances)} instances of {len(used)} cell types")
    for cell in missing:
        print(f"no model for {cell} ({used[cell]} instances)")
    if missing:
        fail(f"{len(missing)} cell types without a model")


# SCAN CHAINS
def read_chains(path, instances):
    if not path.is_file():
        fail(f"chain list {path} not found")
    positions = {chain: {} for chain in range(CHAINS)}
    errors = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            print(f"{path}:{number}: cannot parse '{line}'")
            errors += 1
            continue
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        if chain not in positions:
            print(f"{path}:{number}: chain {chain} is outside 0 to {CHAINS - 1}")
            errors += 1
        elif position in positions[chain]:
            print(f"{path}:{number}: chain {chain} position {position} listed twice")
            errors += 1
        elif not instances.get(name, "").startswith("SDFH"):
            print(f"{path}:{number}: {name} is not a scan flop of the netlist")
            errors += 1
        else:
            positions[chain][position] = name
    lengths = []
    for chain in range(CHAINS):
        length = len(positions[chain])
        if length == 0:
            print(f"chain {chain} missing from {path}")
            errors += 1
        elif sorted(positions[chain]) != list(range(length)):
            print(f"chain {chain} positions are not 0 to {length - 1}")
            errors += 1
        lengths.append(length)
    if errors:
        fail(f"{errors} problems in the chain list")
    flops = sum(1 for cell in instances.values() if cell.startswith("SDFH"))
    print(f"chain lengths {' '.join(str(length) for length in lengths)}, {sum(lengths)} of {flops} scan flops")
    return lengths


# SIMULATION
def simulate(work, top, testbench, netlist, models, plusargs, timeout):
    sources = [str(testbench), str(EXTRA_CELLS), str(models)] + [str(path) for path in MACRO_MODELS] + [str(netlist)]
    image = work / f"{top}.vvp"
    compile_log = work / "compile.log"
    start = time.monotonic()
    with open(compile_log, "w") as out:
        result = subprocess.run(["iverilog", "-g2012", "-I", str(HERE), "-s", top, "-o", str(image)] + sources, stdout=out,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")
    compiled = time.monotonic()
    sim_log = work / "simulation.log"
    try:
        with open(sim_log, "w") as out:
            result = subprocess.run(["vvp", "-n", str(image)] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {timeout} s, see {sim_log}")
    finished = time.monotonic()
    print(f"compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {sim_log}")
    return sim_log.read_text().splitlines()


def run_scan_shift(args, work, models, instances):
    lengths = read_chains(Path(args.chains), instances)
    length_file = work / "chain_lengths.hex"
    length_file.write_text("".join(f"{length:x}\n" for length in lengths))
    lines = simulate(work, "scan_shift_tb", HERE / "scan_shift_tb.v", args.netlist, models,
                     [f"+lengths={length_file}", f"+extra={args.extra}"], args.timeout)
    results = {}
    for line in lines:
        match = re.match(r"chain (\d+) length (\d+) .* (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(3)
            print(line)
        elif line.startswith(("ERROR", "scan shift", "shifting")):
            print(line)
    if any(line.startswith("ERROR") for line in lines):
        fail("the testbench stopped on an error")
    if sorted(results) != list(range(CHAINS)):
        fail(f"results for {len(results)} of {CHAINS} chains")
    failed = [chain for chain in range(CHAINS) if results[chain] != "PASS"]
    if failed or f"scan shift PASS: {CHAINS} chains" not in lines:
        fail(f"scan shift, chains {' '.join(str(chain) for chain in failed)}")
    print(f"PASS: scan shift through {CHAINS} chains")


def run_reset_check(args, work, models):
    lines = simulate(work, "reset_check_tb", HERE / "reset_check_tb.v", args.netlist, models,
                     [f"+hold={args.hold}", f"+run={args.run}"], args.timeout)
    for line in lines:
        if not line.startswith(("VCD", "/", "$finish")):
            print(line)
    if not any(line.startswith("reset check PASS") for line in lines):
        unknown = [line.split()[1] for line in lines if line.startswith("UNKNOWN")]
        fail(f"reset check, unknown outputs: {' '.join(unknown) or 'none reported'}")
    print("PASS: reset check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan-shift", "reset-check"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list, for scan-shift")
    parser.add_argument("--build", required=True, help="folder for the cell models")
    parser.add_argument("--work", required=True, help="folder for this run")
    parser.add_argument("--extra", type=int, default=256, help="bits compared at each scan_out")
    parser.add_argument("--hold", type=int, default=16, help="ring_clk cycles in reset")
    parser.add_argument("--run", type=int, default=40, help="ring_clk cycles after release")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.netlist = Path(args.netlist).resolve()

    require_tools("yosys", "iverilog", "vvp")
    build = Path(args.build)
    work = Path(args.work)
    build.mkdir(parents=True, exist_ok=True)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    start = time.monotonic()
    models = build_cell_models(build)
    instances = read_netlist(args.netlist)
    check_models(instances, models)
    if args.check == "scan-shift":
        if not args.chains:
            fail("scan-shift needs --chains")
        run_scan_shift(args, work, models, instances)
    else:
        run_reset_check(args, work, models)
    print(f"total {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
