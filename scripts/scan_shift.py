import os
import re
import subprocess
import sys
from pathlib import Path

HEADER = "00110101"
PATTERN = HEADER + "1" * 40 + HEADER + "0" * 40
THRESHOLDS = ("R", "L", "SL")
KIT_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020")


def fail(level, message):
    print(f"FAIL scan_shift {level}: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# modules of a written netlist: ports with widths, and instances with their pin nets
def read_netlist(path):
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(3)
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
            for port in names.split(","):
                ports[plain(port.strip())] = (direction, width)
        instances = {}
        for cell, inst, pins in re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*(\..*?)\);", body, re.MULTILINE | re.DOTALL):
            if cell in ("input", "output", "wire", "assign", "inout"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\S+?)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    # a bus pin takes its bits from the most significant down
                    bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    connections[pin] = plain(net.strip())
            instances[plain(inst)] = (cell, connections)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.MULTILINE):
            instances[f"assign {left}"] = ("ASSIGN", {"A": plain(right), "Y": plain(left)})
        modules[name] = (ports, instances)
    return modules


# each chain's length in flops, its inversions and what it passes, traced from scan_in to scan_out
def trace_chains(module, chains_of):
    ports, instances = module
    sinks = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((inst, cell, pin))
    count = int(re.match(r"\[(\d+):0\]", ports["scan_in"][1]).group(1)) + 1

    # links after a net: cycles added, the next net, the inversion so far and the kind of link
    def next_links(net, inverted, depth):
        if net == f"scan_out[{chain}]":
            return [(None, None, inverted, None)]
        found = []
        for inst, cell, pin in sinks.get(net, []):
            pins = instances[inst][1]
            if cell.startswith("SDFH") and pin == "SI":
                found.append((1, pins["QN"], not inverted, "flop"))
            elif cell.startswith("DLL") and pin == "D":
                found.append((0, pins["Q"], inverted, "latch"))
            elif pin.startswith("scan_in[") and cell in chains_of:
                inner = int(pin[8:-1])
                length, inner_inverted, _ = chains_of[cell][inner]
                found.append((length, pins[f"scan_out[{inner}]"], inverted ^ inner_inverted, (inst, inner)))
            elif depth < 64 and re.match(r"(BUF|HB|CKBUF|ASSIGN)", cell) and pin == "A":
                found += next_links(pins["Y"], inverted, depth + 1)
            elif depth < 64 and re.match(r"(INV|CKINV)", cell) and pin == "A":
                found += next_links(pins["Y"], not inverted, depth + 1)
        return found

    chains = []
    for chain in range(count):
        net, inverted, length = f"scan_in[{chain}]", False, 0
        passed = {"flop": 0, "latch": 0, "segments": []}
        while True:
            links = next_links(net, inverted, 0)
            if len(links) != 1:
                return chains, f"chain {chain} splits or breaks after {length} flops at net {net}"
            cycles, net, inverted, kind = links[0]
            if cycles is None:
                break
            if kind in ("flop", "latch"):
                passed[kind] += 1
            else:
                passed["segments"].append(kind)
            length += cycles
            if length > 1000000:
                return chains, f"chain {chain} loops"
        chains.append((length, inverted, passed))
    return chains, None


# every partition chain must lie in exactly one chain of the top
def check_segments(module, chains, chains_of):
    instances = module[1]
    expected = {(inst, inner) for inst, (cell, _) in instances.items() if cell in chains_of
                for inner in range(len(chains_of[cell]))}
    seen = [segment for _, _, passed in chains for segment in passed["segments"]]
    missing = sorted(expected - set(seen))
    repeated = sorted({segment for segment in seen if seen.count(segment) > 1})
    if missing:
        return f"no chain passes {len(missing)} partition chains, such as {missing[0][0]} chain {missing[0][1]}"
    if repeated:
        return f"{repeated[0][0]} chain {repeated[0][1]} lies in more than one chain"
    return None


def cell_models(work):
    kit = Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
    models = []
    sources = [(kit / f"asap7sc7p5t_{name}.v").read_text() for name in KIT_FILES]
    sources.append((Path(__file__).parent / "cells" / "asap7_sequential.v").read_text())
    # UDP tables stop Verilator, and only the sequential cells use them
    sources = [re.sub(r"^primitive.*?^endprimitive", "", text, flags=re.MULTILINE | re.DOTALL) for text in sources]
    for threshold in THRESHOLDS:
        path = work / f"cells_{threshold}.v"
        path.write_text("\n".join(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ") for text in sources))
        models.append(path)
    return models


def bench(level, ports, cycles):
    clocks = {"fha_port": ("core_clk", "rx_clk"), "fha_top": ("scan_clk",)}[level]
    high = ("scan_en", "scan_mode")
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", "  logic clock = 1'b0;",
             f"  localparam string PATTERN = \"{PATTERN}\";", f"  localparam int CYCLES = {cycles};"]
    width = ports["scan_in"][1]
    lines += [f"  logic {width} scan_in;", f"  wire {width} scan_out;", ""]
    connections = []
    for port, (direction, port_width) in sorted(ports.items()):
        if direction == "output":
            if port != "scan_out":
                lines.append(f"  wire {port_width or ''} {port}_open;")
                connections.append(f".{port} ({port}_open)")
            continue
        if port in clocks:
            value = "clock"
        elif port in high or port.endswith("rst_n") or re.match(r"rst_n\d+$", port):
            value = "'1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f".{port} ({value})")
    connections.append(".scan_out (scan_out)")
    lines += ["", f"  {level} dut ("] + ["    " + c + "," for c in connections[:-1]] + ["    " + connections[-1], "  );", ""]
    lines += ["  // shift: the input changes away from the rising edge, the output is read after it",
              "  initial begin",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = {$bits(scan_in){cycle < PATTERN.len() && PATTERN[cycle] == \"1\"}};",
              "      #2 clock = 1'b1;",
              "      #2 $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "      #1 clock = 1'b0;",
              "    end",
              "    $finish;",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    level, work, netlists = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    work.mkdir(parents=True, exist_ok=True)
    modules = {}
    for netlist in netlists:
        if not Path(netlist).exists():
            fail(level, f"no netlist {netlist}")
        modules.update(read_netlist(netlist))
    if level not in modules:
        fail(level, f"no module {level} in {' '.join(netlists)}")

    # partitions first, so that the top's chains can go through them
    chains_of = {}
    if level == "fha_top":
        chains_of["fha_port"], problem = trace_chains(modules["fha_port"], {})
        if problem:
            fail(level, f"fha_port: {problem}")
    chains, problem = trace_chains(modules[level], chains_of)
    if problem:
        fail(level, problem)
    if chains_of:
        problem = check_segments(modules[level], chains, chains_of)
        if problem:
            fail(level, problem)

    ports = modules[level][0]
    cycles = max(length for length, _, _ in chains) + len(PATTERN)
    (work / "scan_shift_tb.sv").write_text(bench(level, ports, cycles))
    macros = sorted(str(path) for path in Path(os.environ["FLOW_ROOT"], "tb", "macros").glob("*.sv"))
    build = ["verilator", "--binary", "--timing", "-j", os.environ.get("CHECK_THREADS", "4"), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "-o", "../scan_shift_tb",
             *map(str, cell_models(work)), *macros, *netlists, str(work / "scan_shift_tb.sv")]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(level, f"the simulator build failed, see {work / 'build.log'}")
    run = subprocess.run([str(work / "scan_shift_tb"), "+verilator+rand+reset+2"], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        if line.startswith("SHIFT "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits[::-1]
    if run.returncode or len(samples) != cycles:
        fail(level, f"the simulation stopped after {len(samples)} of {cycles} cycles, see {work / 'run.log'}")

    # The chain's output at cycle t is the input of cycle t - length + 1, inverted if its flops invert it.
    print(f"Scan shift, {level}, netlist {' '.join(netlists)}")
    print(f"pattern {HEADER} and runs, {len(PATTERN)} bits, {cycles} cycles of scan_en = scan_mode = 1")
    print(f"{'chain':>5} {'length':>8} {'own_flops':>10} {'latches':>8} {'segments':>9} {'inverted':>9} {'seen_after':>11} {'seen_as':>10} {'result':>8}")
    inverse = PATTERN.translate(str.maketrans("01", "10"))
    failures = 0
    for chain, (length, inverted, passed) in enumerate(chains):
        output = "".join(samples[cycle][chain] for cycle in range(cycles))
        found = {"inverted": output.find(inverse), "true": output.find(PATTERN)}
        seen_as = min((at, kind) for kind, at in found.items() if at >= 0)[1] if max(found.values()) >= 0 else "lost"
        seen_after = found[seen_as] + 1 if seen_as != "lost" else None
        ok = seen_as == ("inverted" if inverted else "true") and seen_after == max(length, 1)
        failures += not ok
        print(f"{chain:>5} {length:>8} {passed['flop']:>10} {passed['latch']:>8} {len(passed['segments']):>9} "
              f"{'yes' if inverted else 'no':>9} {str(seen_after):>11} {seen_as:>10} {'pass' if ok else 'FAIL':>8}")
    for chain, (_, _, passed) in enumerate(chains):
        if passed["segments"]:
            print(f"chain {chain} passes " + ", ".join(f"{inst}[{inner}]" for inst, inner in passed["segments"]))
    print("a chain passes when every pattern bit leaves it exactly its length of cycles later, inverted only if its flops invert it")
    if failures:
        print(f"FAIL scan_shift {level}: {failures} chain(s) lost or changed the pattern")
        sys.exit(1)
    print(f"PASS scan_shift {level}")


main()
