import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THRESHOLDS = ("R", "L", "SL")
KIT_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
PERIOD_NS = "0.678"
REPORT = []
REPORT_FILE = None

# Output to a pipe is otherwise held in blocks, and a run stopped early would lose its last lines.
LINE_BUFFERED = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []


def show(line):
    print(line, flush=True)
    REPORT.append(line)


def fail(message):
    show(f"FAIL gatesim: {message}")
    if REPORT_FILE:
        REPORT_FILE.write_text("\n".join(REPORT) + "\n")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", default="1", help="comma-separated seeds of the random starts")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads of one run")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side, and compile jobs of the build")
    parser.add_argument("--timeout", type=int, default=1800, help="wall seconds allowed to one run")
    parser.add_argument("--optimize", default="", help="C++ optimization flag in place of the simulator's default")
    parser.add_argument("--runs", default="", help="run names to keep, separated by semicolons, default every run")
    parser.add_argument("--fault", default="", help="INSTANCE=CELL: one netlist cell swapped for another, which some run must catch")
    return parser.parse_args()


def cell_names(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", text, re.MULTILINE))


# The kit's combinational models for every threshold, the project's own sequential models, and empty
# modules for fill, tap and decap cells, which carry no function.
def cell_models(work, used):
    kit = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    kit = kit / "verilog" / "stdcell"
    sources = []
    for name in KIT_FILES:
        path = kit / f"asap7sc7p5t_{name}.v"
        if not path.is_file():
            fail(f"no cell models {path}")
        sources.append(path.read_text())
    sources.append((ROOT / "scripts" / "cells" / "asap7_sequential.v").read_text())

    # UDP tables stop Verilator, and only the sequential cells use them
    sources = [re.sub(r"^primitive.*?^endprimitive", "", text, flags=re.MULTILINE | re.DOTALL) for text in sources]

    models = []
    for threshold in THRESHOLDS:
        path = work / f"cells_{threshold}.v"
        path.write_text("\n".join(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ") for text in sources))
        models.append(path)

    physical = sorted(name for name in used if PHYSICAL_CELLS.match(name))
    path = work / "cells_physical.v"
    path.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    models.append(path)
    return models, physical


# The netlists add scan ports that the RTL does not use, and the bench must hold them in functional mode.
def check_scan_ties(bench_files):
    for port in ("scan_en", "scan_mode"):
        values = []
        for path in bench_files:
            values += re.findall(rf"^\s*{port}\s*<?=\s*([^;]+);", Path(path).read_text(), re.MULTILINE)
        if not values or any(value.strip() not in ("0", "1'b0", "'0") for value in values):
            fail(f"the bench does not hold {port} at 0 (assignments: {values or 'none'})")


# The instance is found in whichever netlist holds it, and only its cell name changes, so the new cell must
# have the same pins.
def inject_fault(work, netlists, fault):
    instance, _, cell = fault.partition("=")
    if not instance or not cell:
        fail(f"a fault is INSTANCE=CELL, not {fault}")
    pattern = re.compile(rf"^(\s*)(\w+)(\s+){re.escape(instance)}(\s*\()", re.MULTILINE)
    copies = []
    found = None
    for index, netlist in enumerate(netlists):
        text = Path(netlist).read_text()
        matches = pattern.findall(text)
        if matches:
            if found or len(matches) > 1:
                fail(f"instance {instance} is not unique")
            found = (netlist, matches[0][1])
            text = pattern.sub(lambda match: f"{match.group(1)}{cell}{match.group(3)}{instance}{match.group(4)}", text)
        copy = work / f"faulty_{index}_{Path(netlist).name}"
        copy.write_text(text)
        copies.append(str(copy))
    if not found:
        fail(f"no instance {instance} in the netlists")
    return copies, found


def digest(paths, command):
    hashed = hashlib.sha256()
    for path in paths:
        hashed.update(Path(path).read_bytes())
    hashed.update(" ".join(command).encode())
    return hashed.hexdigest()


def build(work, design, netlists, threads, jobs, optimize):
    bench = design["bench"]
    bench_files = [str(ROOT / name) for name in bench["files"]]
    macros = sorted(str(path) for path in (ROOT / "tb" / "macros").glob("*.sv"))

    # The bench takes its sizes from the package, which holds no logic, so it is the only RTL file read.
    package = [str(ROOT / name) for name in design["files"] if name.endswith("_pkg.sv")]
    bench_files = package + bench_files
    for path in bench_files + macros + netlists:
        if not Path(path).is_file():
            fail(f"no file {path}")
    check_scan_ties(bench_files)

    used = set()
    for netlist in netlists:
        used |= cell_names(netlist)
    models, physical = cell_models(work, used)

    binary = work / "Vgatesim"
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(jobs), "--threads", str(threads), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               *(["-CFLAGS", optimize] if optimize else []), "-Mdir", str(work / "obj"), "-o", "../Vgatesim",
               *map(str, models), *macros, *netlists, *bench_files]
    stamp = work / "build.sha256"
    inputs = digest([*models, *macros, *netlists, *bench_files], command)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == inputs:
        return 0.0, physical, True

    stamp.unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    if status or not binary.is_file():
        fail(f"the simulator build failed with exit {status}, see {work / 'build.log'}")
    stamp.write_text(inputs)
    return seconds, physical, False


# A run passes as the sign-off judges it: exit 0, its last line BENCH PASS, no BENCH FAIL, error or failed
# assertion. The simulator's own report follows the bench's last line and begins with '- '.
def judge(status, output, timed_out, stopped):
    if timed_out:
        return "timeout"
    if stopped:
        return "FAIL"
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in output:
        return "FAIL"
    if re.search(r"^%Error|Assertion failed|^\[\d+\] %Error", output, re.MULTILINE):
        return "error"
    if status < 0:
        return f"signal {-status}"
    if status:
        return f"exit {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no verdict"
    return "pass"


def run_one(work, binary, name, plusargs, start, timeout):
    if start == "ones":
        reset = ["+verilator+rand+reset+1"]
    else:
        reset = ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    command = [str(binary), *plusargs.split(), *reset, f"+period_ns={PERIOD_NS}"]
    log = work / "runs" / f"{name}.{'ones' if start == 'ones' else 'seed' + start}.log"
    Path(f"{log}.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")

    # The bench counts every failed check into its verdict, so a run is stopped at the first one to save time.
    began = time.monotonic()
    stopped = False
    lines = []
    with open(log, "w") as output:
        process = subprocess.Popen(LINE_BUFFERED + command, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)
        stop = lambda: os.killpg(process.pid, signal.SIGKILL)
        expired = threading.Event()
        watchdog = threading.Timer(timeout, lambda: (expired.set(), stop()))
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            lines.append(line)
            if line.startswith(("CHECK FAILED", "BENCH FAIL", "%Error")):
                stopped = True
                stop()
                break
        status = process.wait()
        watchdog.cancel()
    timed_out = expired.is_set()
    output = "".join(lines)
    seconds = time.monotonic() - began
    return judge(status, output, timed_out, stopped), seconds


def main():
    global REPORT_FILE
    options = arguments()
    work = Path(options.work)
    if options.fault:
        work = work / ("fault_" + re.sub(r"\W+", "_", options.fault).strip("_"))
    (work / "runs").mkdir(parents=True, exist_ok=True)
    REPORT_FILE = work / "gatesim.txt"
    netlists = [str(Path(options.top_netlist).resolve()), str(Path(options.port_netlist).resolve())]
    for netlist in netlists:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
    fault = None
    if options.fault:
        netlists, fault = inject_fault(work, netlists, options.fault)

    design_file = ROOT / "designs" / "fha_top.json"
    if not design_file.is_file():
        fail(f"no design description {design_file}")
    design = json.loads(design_file.read_text())
    runs = [(plusargs.replace("+", "").replace(" ", ","), plusargs) for plusargs in design["bench"]["plusargs"]]
    if options.runs:
        wanted = options.runs.split(";")
        runs = [run for run in runs if run[0] in wanted]
        if not runs:
            fail(f"no bench run named {options.runs}")
    starts = [seed for seed in options.seeds.split(",") if seed] + ["ones"]

    build_seconds, physical, reused = build(work, design, netlists, options.threads, options.jobs, options.optimize)

    show("Gate-level simulation of the bench on the final netlists")
    show(f"top netlist       {netlists[0]}")
    show(f"partition netlist {netlists[1]}")
    if fault:
        show(f"fault             {fault[0]}: {options.fault.partition('=')[0]} changed from {fault[1]} "
             f"to {options.fault.partition('=')[2]}")
    show(f"build             {'reused, inputs unchanged' if reused else f'{build_seconds:.0f} s'}, "
         f"{options.threads} simulation thread(s) a run, {options.jobs} runs side by side, "
         f"{len(physical)} physical-only cell types given empty models")
    show(f"{'run':<24} {'start':<8} {'result':<12} {'seconds':>8}")

    # Runs go side by side, and lines are printed in the order of the run list as they complete.
    jobs = [(name, plusargs, start) for name, plusargs in runs for start in starts]
    began = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = [pool.submit(run_one, work, work / "Vgatesim", name, plusargs, start, options.timeout)
                   for name, plusargs, start in jobs]
        failures = []
        total = 0.0
        for (name, plusargs, start), future in zip(jobs, futures):
            result, seconds = future.result()
            total += seconds
            label = "ones" if start == "ones" else f"seed {start}"
            show(f"{name:<24} {label:<8} {result:<12} {seconds:>8.1f}")
            if result != "pass":
                failures.append(f"{name} ({label})")
    show(f"{len(jobs)} runs, {total:.0f} s of run time in {time.monotonic() - began:.0f} s, "
         f"logs and commands in {work / 'runs'}")
    if fault:
        if not failures:
            fail(f"the fault was not caught by any of {len(jobs)} runs")
        show(f"PASS gatesim fault: caught by {len(failures)} of {len(jobs)} runs: {', '.join(failures)}")
    else:
        if failures:
            fail(f"{len(failures)} run(s) failed: {', '.join(failures)}")
        show("PASS gatesim")
    REPORT_FILE.write_text("\n".join(REPORT) + "\n")


main()
