#!/usr/bin/env python3
# Workload run on a gate-level netlist

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import rename_clashes  # noqa: E402

RUN = ["+test=workload", "+seed=1"]


def say(message):
    print(f"netlist_workload: {message}", flush=True)


def fail(message):
    print(f"netlist_workload: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design file that names the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--core-period", default="0.9411")
    parser.add_argument("--sram-model", default=str(ROOT / "sim" / "fakeregfile_128x64.sv"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compiler", default="verilator", help="command that builds with Verilator's options")
    parser.add_argument("--trace", action="store_true", help="trace every net of the idle window")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    work = Path(arguments.work)
    compiler = arguments.compiler.split()
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    if not shutil.which(compiler[0]):
        fail(f"{compiler[0]} is not on PATH")
    work.mkdir(parents=True, exist_ok=True)

    # Find the bench files
    bench = json.loads(Path(arguments.design).read_text())["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    missing = [str(name) for name in bench_files if not name.is_file()]
    if missing:
        fail(f"bench files missing: {', '.join(missing)}")
    includes = sorted({f"-I{name.parent}" for name in bench_files})

    # Build the cell models
    models = work / "cells.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_models.py"), "--out", str(models)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail("the cell models could not be built")

    # Rename instances that share a net's name, as the simulator's compiler requires
    simulated = work / "netlist.v"
    renamed = rename_clashes(netlist, simulated)
    say(f"{renamed} instances renamed in {simulated}")

    # Compile the bench on the netlist with the probes
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = compiler + ["--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
                          "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                          "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                          "--x-assign", "unique", "--x-initial", "unique", "--top-module", "coua_eqa_tb",
                          "--prefix", "Vbench", "--Mdir", str(objects), "-o", "bench", "-CFLAGS", "-O1",
                          "--output-split", "20000", "--trace", "--trace-underscore", "--trace-max-array", "1",
                          *includes]
    command += [str(ROOT / "scripts" / "workload_trace.cpp"), str(ROOT / "scripts" / "workload_pins.sv"),
                str(ROOT / "scripts" / "idle_window.sv"),
                arguments.sram_model, str(models), str(simulated)] + [str(name) for name in bench_files]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    say(f"compiling, log in {work / 'compile.log'}")
    start = time.time()
    with open(work / "compile.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (objects / "bench").exists():
        fail(f"the simulator build failed, see {work / 'compile.log'}")
    say(f"compiled in {time.time() - start:.0f} s")

    # Run the workload with every clock at its period
    trace = work / "idle.vcd"
    pins = work / "pins.log"
    trace.unlink(missing_ok=True)
    pins.unlink(missing_ok=True)
    run = [str(objects / "bench"), *RUN, f"+period_ns={arguments.core_period}", f"+pin_log={pins}"]
    if arguments.trace:
        run.append(f"+idle_trace={trace}")
    (work / "run.cmd").write_text(" ".join(run) + "\n")
    say(f"running {' '.join(RUN)}, log in {work / 'run.log'}")
    start = time.time()
    with open(work / "run.log", "w") as log:
        status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = (work / "run.log").read_text(errors="replace")
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run failed with status {status}, see {work / 'run.log'}")
    if not pins.is_file() or pins.stat().st_size == 0:
        fail(f"no pin log in {pins}")
    if arguments.trace and (not trace.is_file() or trace.stat().st_size == 0):
        fail(f"no trace of the idle window in {trace}")
    say(f"ran in {time.time() - start:.0f} s, BENCH PASS")


if __name__ == "__main__":
    main()
