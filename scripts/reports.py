#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import pathlib
import re
import sys
import tomllib

LEVELS = ("fha_port", "fha_top")
CORNERS = ("slow", "typical", "fast")
CHECK_CORNERS = ("slow", "fast")
MODES = ("func", "shift")
NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


# reports of the own checks
# Every line of a check's report must be one that the check writes, and the report must end in a judged verdict.
# A check that stopped early ends in its reason instead, which is refused here.
VERDICT = re.compile(r"(PASS \S.*|FAIL \S.*: \d+ item\(s\) over their limit)")


def read_check(path, patterns):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    if not VERDICT.fullmatch(lines[-1]):
        raise ReportError(f"{path} ends without a verdict: {lines[-1]!r}")
    parsed = []
    for number, line in enumerate(lines[:-1], 1):
        for name, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                parsed.append((name, match))
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
    return parsed, lines[-1]


def one(parsed, name, path):
    matches = [match for kind, match in parsed if kind == name]
    if len(matches) != 1:
        raise ReportError(f"{path}: {len(matches)} '{name}' lines, expected one")
    return matches[0]


def section(parsed, name, path, least=1):
    matches = [match for kind, match in parsed if kind == name]
    if len(matches) < least:
        raise ReportError(f"{path}: section '{name}' has {len(matches)} lines, expected at least {least}")
    return matches


# timing
TIMING_PATTERNS = [
    ("title", r"Timing, (?P<view>.+), (?P<mode>\w+) mode, (?P<corner>\w+) corner, (?P<parasitics>.+)"),
    ("clock_header", r"clock +check +worst_ps +tns_ps +failing +endpoints +result"),
    ("clock", rf"(?P<clock>\S+) +(?P<check>setup|hold) +(?P<wns>{NUMBER}) +(?P<tns>{NUMBER}) +(?P<failing>\d+) +"
              rf"(?P<endpoints>\d+) +(?P<result>pass|FAIL)"),
    ("paths_header", r"worst (?P<check>setup|hold) paths"),
    ("path", rf"  +(?P<slack>{NUMBER})  (?P<start>\S+) -> (?P<end>\S+)"),
    ("ports_header", r"ports"),
    ("port_header", r"port +dir +bits +setup_ps +hold_ps"),
    ("port", rf"(?P<port>\S+) +(?P<dir>in|out) +(?P<bits>\d+) +(?P<setup>{NUMBER}|-) +(?P<hold>{NUMBER}|-)"),
]

FLAT_PATTERNS = [
    ("title", r"Flat timing across the hierarchy, (?P<mode>\w+) mode, (?P<parasitics>.+)"),
    ("header", r"clock +corner +check +wns_ps +tns_ps +failing +result"),
    ("row", rf"(?P<clock>\S+) +(?P<corner>slow|fast) +(?P<check>setup|hold) +(?P<wns>{NUMBER}) +(?P<tns>{NUMBER}) +"
            rf"(?P<failing>\d+) +(?P<result>pass|FAIL)"),
    ("paths_header", r"worst (?P<check>setup|hold) paths, (?P<corner>\w+) corner"),
    ("path", rf"  +(?P<slack>{NUMBER})  (?P<start>\S+) -> (?P<end>\S+)"),
]


def timing_session(path, mode, corner):
    parsed, verdict = read_check(path, TIMING_PATTERNS)
    title = one(parsed, "title", path)
    if (title["mode"], title["corner"]) != (mode, corner):
        raise ReportError(f"{path}: session is {title['mode']} {title['corner']}, expected {mode} {corner}")
    one(parsed, "clock_header", path)
    one(parsed, "port_header", path)
    clocks = {(m["clock"], m["check"]): m for m in section(parsed, "clock", path, 2)}
    for check in ("setup", "hold"):
        if ("all", check) not in clocks:
            raise ReportError(f"{path}: no '{check}' row for all clocks")
    paths = {"setup": [], "hold": []}
    current = None
    for kind, match in parsed:
        if kind == "paths_header":
            current = match["check"]
        elif kind == "path":
            if current is None:
                raise ReportError(f"{path}: a path before its heading")
            paths[current].append(match)
        elif kind == "ports_header":
            current = None
    for check in ("setup", "hold"):
        if clocks[("all", check)]["endpoints"] != "0" and not paths[check]:
            raise ReportError(f"{path}: no worst {check} paths")
    ports = section(parsed, "port", path)
    return {"title": title, "clocks": clocks, "paths": paths, "ports": ports, "verdict": verdict}


def port_budgets(level):
    # the specification's budgets are in the locked limits; a partition's own are in its configuration
    sources = [("specification", pathlib.Path(f"signoff/{level}.limits.toml")),
               (f"{level} configuration", pathlib.Path(f"signoff/{level}.toml"))]
    entries = []
    for name, path in sources:
        if not path.is_file():
            raise ReportError(f"missing input {path}")
        with path.open("rb") as file:
            data = tomllib.load(file)
        for entry in data.get("timing", {}).get("port", []):
            entries.append((name, entry))
    return entries


def budget_of(entries, port, direction, mode):
    key = "input_ns" if direction == "in" else "output_ns"
    for source, entry in entries:
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", MODES):
            return entry[key][1] * 1000.0, source
    return None, None


def report_timing(arguments):
    checks = pathlib.Path(arguments.checks)
    scopes = {"fha_port": checks / "fha_port", "fha_top": checks / "fha_top", "flat": checks / "fha_top"}
    sessions = {}
    for scope, folder in scopes.items():
        for mode in MODES:
            for corner in CORNERS:
                prefix = "timing_flat" if scope == "flat" else "timing"
                sessions[scope, mode, corner] = timing_session(folder / f"{prefix}_{mode}_{corner}.txt", mode, corner)

    flat_judged = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            path = checks / "fha_top" / f"report_flat_{mode}_{corner}.txt"
            parsed, verdict = read_check(path, FLAT_PATTERNS)
            title = one(parsed, "title", path)
            if title["mode"] != mode:
                raise ReportError(f"{path}: mode {title['mode']}, expected {mode}")
            rows = section(parsed, "row", path, 4)
            if {row["corner"] for row in rows} != {corner}:
                raise ReportError(f"{path}: rows of corners {sorted({row['corner'] for row in rows})}, expected {corner}")
            flat_judged[mode, corner] = (rows, verdict)

    out = []
    out.append(f"Timing of run {arguments.run}: each level from its own database, and both levels flat with every "
               "partition copy, at every mode and corner (ps)")
    out.append("")
    out.append(f"{'scope':<9} {'mode':<6} {'corner':<8} {'setup':>10} {'setup_tns':>11} {'failing':>8} "
               f"{'hold':>10} {'hold_tns':>10} {'failing':>8} {'endpoints':>10}")
    for (scope, mode, corner), session in sessions.items():
        setup = session["clocks"][("all", "setup")]
        hold = session["clocks"][("all", "hold")]
        out.append(f"{scope:<9} {mode:<6} {corner:<8} {float(setup['wns']):>10.1f} {float(setup['tns']):>11.1f} "
                   f"{setup['failing']:>8} {float(hold['wns']):>10.1f} {float(hold['tns']):>10.1f} "
                   f"{hold['failing']:>8} {setup['endpoints']:>10}")

    out.append("")
    out.append("clocks with failing endpoints")
    failing = [(key, clock, check, row) for key, session in sessions.items()
               for (clock, check), row in session["clocks"].items() if clock != "all" and row["failing"] != "0"]
    for (scope, mode, corner), clock, check, row in failing:
        out.append(f"  {scope:<9} {mode:<6} {corner:<8} {clock:<10} {check:<6} worst {float(row['wns']):8.1f} "
                   f"tns {float(row['tns']):10.1f} failing {row['failing']}")
    if not failing:
        out.append("  none")

    out.append("")
    out.append("worst paths (three of each check)")
    for (scope, mode, corner), session in sessions.items():
        for check in ("setup", "hold"):
            for match in session["paths"][check][:3]:
                out.append(f"  {scope:<9} {mode:<6} {corner:<8} {check:<6} {float(match['slack']):8.1f}  "
                           f"{match['start']} -> {match['end']}")

    out.append("")
    out.append("flat timing by the script of make check-flat, timed by the layout tool, one corner a session")
    for (mode, corner), (rows, verdict) in flat_judged.items():
        for row in rows:
            if row["clock"] == "all":
                out.append(f"  {mode:<6} {row['corner']:<6} {row['check']:<6} wns {float(row['wns']):8.1f} "
                           f"tns {float(row['tns']):10.1f} failing {row['failing']:>5} {row['result']}")
        out.append(f"  {verdict}")

    # port budgets
    # The constraints set the budgets as delays outside the block, so a port's worst slack is its margin
    # against them. Clock ports have no budget.
    for scope in LEVELS + ("flat",):
        level = "fha_top" if scope == "flat" else scope
        entries = port_budgets(level)
        out.append("")
        out.append(f"port budgets of {level}{' timed flat' if scope == 'flat' else ''}: worst slack over the three "
                   "corners, against the budget as given")
        out.append(f"  {'port':<16} {'dir':<4} {'bits':>4} {'mode':<6} {'budget_ps':>9} {'source':<24} "
                   f"{'setup_ps':>9} {'hold_ps':>9}")
        for mode in MODES:
            ports = {}
            for corner in CORNERS:
                for match in sessions[scope, mode, corner]["ports"]:
                    ports.setdefault(match["port"], []).append(match)
            for port, matches in sorted(ports.items()):
                if len(matches) != len(CORNERS):
                    raise ReportError(f"{level} {mode}: port {port} is missing at some corner")
                setups = [float(m["setup"]) for m in matches if m["setup"] != "-"]
                holds = [float(m["hold"]) for m in matches if m["hold"] != "-"]
                # clock and supply ports, and ports under case analysis, have no paths
                if not setups and not holds:
                    continue
                budget, source = budget_of(entries, port, matches[0]["dir"], mode)
                budget_text = "-" if budget is None else f"{budget:.0f}"
                source = source or "none given"
                out.append(f"  {port:<16} {matches[0]['dir']:<4} {matches[0]['bits']:>4} {mode:<6} "
                           f"{budget_text:>9} {source:<24} "
                           f"{(f'{min(setups):.1f}' if setups else '-'):>9} {(f'{min(holds):.1f}' if holds else '-'):>9}")
    return out


# clocks
CLOCK_PATTERNS = [
    ("title", r"Clock insertion and skew, (?P<level>\w+) at (?P<stage>\w+), (?P<corner>\w+) corner, .+"),
    ("header", r"clock +part +registers +min +max +mean +skew +result"),
    ("row", rf"(?P<clock>\S+) +(?P<part>\S+) +(?P<count>\d+) +(?P<min>{NUMBER}) +(?P<max>{NUMBER}) +"
            rf"(?P<mean>{NUMBER}) +(?P<skew>{NUMBER}) +(?P<result>pass|FAIL|no limit)"),
    ("limits", r"limits: .+"),
]


def report_clocks(arguments):
    checks = pathlib.Path(arguments.checks)
    out = [f"Clock insertion and skew of run {arguments.run}, from the final layouts, propagated clocks without "
           "derates (ps)", ""]
    out.append(f"{'corner':<7} {'clock':<9} {'scope':<22} {'registers':>9} {'min':>7} {'max':>7} {'skew':>7} "
               f"{'limit':>12} {'result':>8}")
    for corner in CHECK_CORNERS:
        rows = {}
        for level in LEVELS:
            path = checks / level / f"clocks_{corner}.txt"
            parsed, verdict = read_check(path, CLOCK_PATTERNS)
            title = one(parsed, "title", path)
            if title["corner"] != corner or title["level"] != level:
                raise ReportError(f"{path}: report of {title['level']} {title['corner']}")
            for match in section(parsed, "row", path, 2):
                rows[level, match["clock"], match["part"]] = match
        wanted = [("fha_port", "core_clk", "partition", "within a partition", "650 / 60"),
                  ("fha_port", "rx_clk", "partition", "within a partition", "380 / 60"),
                  ("fha_top", "core_clk", "top", "top's own registers", "650 / 120"),
                  ("fha_top", "core_clk", "flat", "across the hierarchy", "650 / 120")]
        wanted += [("fha_top", f"rx_clk{port}", "flat", "across the hierarchy", "380 / 60") for port in range(8)]
        for level, clock, part, scope, limit in wanted:
            if (level, clock, part) not in rows:
                raise ReportError(f"no {clock} row for {part} in the {level} report at the {corner} corner")
            row = rows[level, clock, part]
            out.append(f"{corner:<7} {clock:<9} {scope:<22} {row['count']:>9} {float(row['min']):>7.1f} "
                       f"{float(row['max']):>7.1f} {float(row['skew']):>7.1f} {limit:>12} {row['result']:>8}")
        copies = [rows[key] for key in rows if key[0] == "fha_top" and key[1] == "core_clk" and key[2].startswith("u_port")]
        if len(copies) != 8:
            raise ReportError(f"{len(copies)} partition copies of core_clk at the {corner} corner, expected 8")
        low = min(float(row["min"]) for row in copies)
        high = max(float(row["max"]) for row in copies)
        out.append(f"{corner:<7} {'core_clk':<9} {'eight partition copies':<22} {8 * int(copies[0]['count']):>9} "
                   f"{low:>7.1f} {high:>7.1f} {high - low:>7.1f} {'':>12} {'':>8}")
    out.append("")
    out.append("limit: insertion / skew; skew is the spread of register clock arrivals in the scope")
    return out


# IR drop
# The sign-off command records the hash of every input, so a run is taken only for the layout that is reported.
def signoff_run(path, level, checks):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"missing input {path}: run the sign-off command's ir check of {level} first")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not readable JSON: {error}")
    layout = pathlib.Path(checks).parent / "flow" / level / "results" / "asap7" / level / "base" / "6_final.def"
    recorded = report.get("inputs", {}).get(f"build/flow/{level}/results/asap7/{level}/base/6_final.def")
    if recorded is None:
        raise ReportError(f"{path}: no hash of the routed DEF among its inputs")
    if not layout.is_file():
        raise ReportError(f"missing input {layout}")
    if hashlib.sha256(layout.read_bytes()).hexdigest() != recorded:
        raise ReportError(f"{path} was run on another layout than {layout}")
    if level == "fha_top":
        partition_power(path.parent / "ir")
    return report, recorded


# The top's run takes each partition copy's power from the partition's own run. Without that run the copies draw
# nothing, and the top's drop would leave out most of the current. The power table (power/instances.tsv) lists the
# copies at zero, since it counts cells of the top alone, so the copies' power is read from the solver script of each
# rail (ir/RAIL.tcl), whose watts list is the power that the IR solve applies to each instance.
WATTS_LINE = re.compile(r'set ::so::watts \[list (.*)\]\s*$')
WATTS_PAIR = re.compile(r'"([^"]+)" "([^"]+)"')


def partition_power(ir_dir):
    ir_dir = pathlib.Path(ir_dir)
    scripts = sorted(ir_dir.glob("*.tcl"))
    if not scripts:
        raise ReportError(f"missing input {ir_dir}/*.tcl: the ir check's solver scripts")
    copies = {}
    for script in scripts:
        found = None
        with script.open() as file:
            for line in file:
                match = WATTS_LINE.match(line)
                if match:
                    found = match[1]
                    break
        if found is None:
            raise ReportError(f"{script}: no watts list")
        rail = {}
        for name, value in WATTS_PAIR.findall(found):
            if re.fullmatch(r"u_port\d", name):
                try:
                    rail[name] = float(value)
                except ValueError:
                    raise ReportError(f"{script}: unparsed power {value!r} of {name}")
        if len(rail) != 8:
            raise ReportError(f"{script}: {len(rail)} partition copies in the watts list, expected 8")
        idle = sorted(name for name, watts in rail.items() if watts <= 0.0)
        if idle:
            raise ReportError(f"{script}: no power in {', '.join(idle)}; the top's run needs the partition's own "
                              "power run under build/signoff/fha_port")
        if copies and copies != rail:
            raise ReportError(f"{script}: partition copies' power differs from the other rail's")
        copies = rail
    return copies


def ir_figures(report, path):
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{path}: no ir check in the report")
    drops = {}
    for item in check.get("items", []):
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        figure = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (.+)", item.get("text", ""))
        if not name or not figure:
            raise ReportError(f"{path}: unparsed ir item {item!r}")
        drops[name[1]] = (float(figure[1]), float(figure[3]), figure[4], item.get("status"))
    if not drops:
        raise ReportError(f"{path}: the ir check has no rails")
    return drops


def report_ir(arguments):
    out = ["Static IR drop per rail, from the sign-off command's ir check on the layouts reported here", ""]
    shares = {"fha_port": 0.5, "fha_top": 2.5}
    drops = {}
    for level in LEVELS:
        path = pathlib.Path(arguments.signoff) / level / "report.json"
        report, layout_hash = signoff_run(path, level, arguments.checks)
        drops[level] = ir_figures(report, path)
        out.append(f"{level}: {path}, sign-off {report.get('version')}, verdict {report.get('verdict')}, "
                   f"routed DEF sha256 {layout_hash[:12]}")
        for note in report["checks"]["ir"].get("notes", []):
            out.append(f"  note: {note}")
        if level == "fha_top":
            copies = partition_power(path.parent / "ir")
            out.append(f"  partition copies: {len(copies)}, {min(copies.values()) * 1e3:.2f} to "
                       f"{max(copies.values()) * 1e3:.2f} mW each in the solver's power list, from the partition's run")
    out.append("")
    out.append(f"{'rail':<6} {'level':<9} {'drop_%':>8} {'drop_mV':>8} {'limit_%':>8} {'worst at':<40} {'result':>7}")
    rails = sorted(set(drops["fha_port"]) | set(drops["fha_top"]))
    for rail in rails:
        total = 0.0
        for level in LEVELS:
            if rail not in drops[level]:
                raise ReportError(f"no drop for {rail} in the {level} run")
            percent, millivolts, where, _ = drops[level][rail]
            total += percent
            result = "pass" if percent <= shares[level] else "FAIL"
            out.append(f"{rail:<6} {level:<9} {percent:>8.3f} {millivolts:>8.2f} {shares[level]:>8.1f} {where:<40} "
                       f"{result:>7}")
        out.append(f"{rail:<6} {'sum':<9} {total:>8.3f} {'':>8} {3.0:>8.1f} {'':<40} "
                   f"{'pass' if total <= 3.0 else 'FAIL':>7}")
    out.append("")
    out.append("limits: 0.5% inside a partition from its M5 supply pins, 2.5% in the top from the M9 feed points, "
               "3% in all")
    return out


# Gray pointer buses
GRAY_PATTERNS = [
    ("title", r"Gray pointer buses, (?P<level>\w+) at (?P<stage>\w+), (?P<corner>\w+) corner, (?P<parasitics>.+)"),
    ("header", r"bus +bits +shortest +longest +skew +result"),
    ("row", rf"(?P<bus>\S+) +(?P<bits>\d+) +(?P<shortest>{NUMBER}) +(?P<longest>{NUMBER}) +(?P<skew>{NUMBER}) +"
            rf"(?P<result>pass|FAIL)"),
    ("limits", r"limits: .+"),
    ("note", r"delay runs from .+"),
]
GRAY_REGISTERS = {"write": ("u_eb.write_gray", "u_eb.u_write_sync.stage1"),
                  "read": ("u_eb.read_gray", "u_eb.u_read_sync.stage1")}


def report_gray(arguments):
    checks = pathlib.Path(arguments.checks)
    out = [f"Gray pointer buses of run {arguments.run}, timed flat with every partition copy (ps)", ""]
    out.append(f"{'corner':<7} {'bus':<24} {'first stage':<28} {'bits':>4} {'shortest':>9} {'longest':>8} "
               f"{'skew':>6} {'result':>7}")
    for corner in CHECK_CORNERS:
        path = checks / "fha_top" / f"report_gray_{corner}.txt"
        parsed, verdict = read_check(path, GRAY_PATTERNS)
        title = one(parsed, "title", path)
        if title["corner"] != corner or not title["parasitics"].startswith("extracted, top and"):
            raise ReportError(f"{path}: not a flat report at the {corner} corner")
        rows = section(parsed, "row", path)
        names = {row["bus"] for row in rows}
        expected = {f"u_port{port}/{side}" for port in range(8) for side in GRAY_REGISTERS}
        if names != expected or len(rows) != 16:
            raise ReportError(f"{path}: buses {sorted(names)} are not the sixteen expected")
        for row in rows:
            copy, side = row["bus"].split("/")
            launch, capture = GRAY_REGISTERS[side]
            out.append(f"{corner:<7} {copy + '/' + launch:<24} {capture:<28} {row['bits']:>4} "
                       f"{float(row['shortest']):>9.1f} {float(row['longest']):>8.1f} {float(row['skew']):>6.1f} "
                       f"{row['result']:>7}")
        out.append(f"        {verdict}")
    out.append("")
    out.append("limits: 600 ps from each bit's launching clock pin to its first stage's D pin, 100 ps bit-to-bit skew")
    return out


# elastic-buffer occupancy
def bench_log(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    if not lines:
        raise ReportError(f"{path} is empty")
    if lines[-1] != "BENCH PASS" and lines[-1] != "BENCH FAIL":
        raise ReportError(f"{path} ends without the bench's verdict: {lines[-1]!r}")
    return lines


def figure_line(lines, prefix, pattern, path):
    found = []
    for line in lines:
        if line.startswith(prefix):
            match = re.fullmatch(pattern, line)
            if not match:
                raise ReportError(f"{path}: unparsed line {line!r}")
            found.append(match)
    if len(found) != 1:
        raise ReportError(f"{path}: {len(found)} lines that begin {prefix!r}, expected one")
    return found[0]


def report_occupancy(arguments):
    workload_path = pathlib.Path(arguments.bench) / "+test=workload.log"
    errors_path = pathlib.Path(arguments.bench) / "+test=errors.log"
    workload = bench_log(workload_path)
    errors = bench_log(errors_path)
    peak = int(figure_line(workload, "FIGURE eb_peak_words", r"FIGURE eb_peak_words (\d+)", workload_path)[1])
    dropped = int(figure_line(workload, "FIGURE dropped_words", r"FIGURE dropped_words (\d+)", workload_path)[1])
    full = int(figure_line(errors, "port 3 buffer peak", r"port 3 buffer peak after the full rule: (\d+) words",
                           errors_path)[1])
    out = [f"Elastic-buffer occupancy, RTL bench (sustained run +test=workload, full rule in +test=errors)", ""]
    out.append("The workload run reads PORT_PEAK and PORT_DROPPED of every port, asserts each peak within 1 and 48 "
               "words, and prints each port's figures, the largest peak and the sum of the dropped words.")
    out.append("")
    out.append(f"{'port':>4} {'peak_words':>12} {'dropped_words':>14}")
    ports = {}
    for line in workload:
        if line.startswith("port ") and " sustained: " in line:
            match = re.fullmatch(r"port (\d+) sustained: PORT_PEAK (\d+) words, PORT_DROPPED (\d+) words", line)
            if not match:
                raise ReportError(f"{workload_path}: unparsed line {line!r}")
            ports[int(match[1])] = (int(match[2]), int(match[3]))
    if sorted(ports) != list(range(8)):
        raise ReportError(f"{workload_path}: per-port lines for ports {sorted(ports)}, expected 0 to 7")
    for port in range(8):
        out.append(f"{port:>4} {ports[port][0]:>12} {ports[port][1]:>14}")
    if max(value[0] for value in ports.values()) != peak or sum(value[1] for value in ports.values()) != dropped:
        raise ReportError(f"{workload_path}: per-port lines disagree with the figures")
    out.append(f"workload run: {workload[-1]}, largest peak {peak} words, {dropped} words dropped in all")
    out.append(f"full-rule test: port 3 peaks at {full} words after one-bit sections at line rate "
               f"(the test asks for exactly 63, the full rule's limit), {errors[-1]}")
    result = "pass" if peak <= 48 and dropped == 0 and full == 63 else "FAIL"
    out.append(f"result: {result}")
    return out


# SLVT share and utilization
SLVT_PATTERNS = [
    ("title", r"SLVT share, (?P<level>\w+) at (?P<stage>\w+) \(.+\)"),
    ("header", r"level +copies +standard +slvt +lvt +rvt +fill +tap +decap +share +result"),
    ("row", r"(?P<name>\w+) +(?P<copies>\d+) +(?P<standard>\d+) +(?P<slvt>\d+) +(?P<lvt>\d+) +(?P<rvt>\d+) +"
            rf"(?P<fill>\d+) +(?P<tap>\d+) +(?P<decap>\d+) +(?P<share>{NUMBER})% +(?P<result>pass|FAIL)"),
    ("limit", r"limit: .+"),
]
UTILIZATION_PATTERNS = [
    ("title", r"Utilization, (?P<level>\w+) at (?P<stage>\w+) \(.+\)"),
    ("header", r"stage +cells_um2 +macros_um2 +core_um2 +utilization"),
    ("row", rf"(?P<stage>\w+) +(?P<cells>{NUMBER}) +(?P<macros>{NUMBER}) +(?P<core>{NUMBER}) +(?P<share>{NUMBER})%"),
    ("growth", rf"growth since the floorplan: (?P<growth>[+-]{NUMBER[2:]}) points .+"),
    ("result", r"result: (pass|FAIL)"),
    ("limit", r"limit: .+"),
]


def report_cells(arguments):
    checks = pathlib.Path(arguments.checks)
    out = [f"SLVT share and utilization of run {arguments.run}, from the final layouts", ""]
    out.append(f"{'scope':<10} {'copies':>6} {'standard':>9} {'slvt':>7} {'share':>7} {'limit':>6} {'result':>7}")
    for level in LEVELS:
        path = checks / level / "slvt.txt"
        parsed, verdict = read_check(path, SLVT_PATTERNS)
        rows = section(parsed, "row", path)
        expected = ["fha_port"] if level == "fha_port" else ["fha_top", "fha_port", "chip"]
        if [row["name"] for row in rows] != expected:
            raise ReportError(f"{path}: rows {[row['name'] for row in rows]}, expected {expected}")
        for row in rows:
            if level == "fha_top" and row["name"] == "fha_port":
                continue
            out.append(f"{row['name']:<10} {row['copies']:>6} {row['standard']:>9} {row['slvt']:>7} "
                       f"{float(row['share']):>6.2f}% {'35%':>6} {row['result']:>7}")
    out.append("")
    out.append(f"{'level':<10} {'stage':<12} {'cells_um2':>10} {'macros_um2':>11} {'core_um2':>10} {'utilization':>12}")
    inputs = [("fha_port", "utilization_floorplan.txt"), ("fha_port", "utilization.txt"),
              ("fha_top", "utilization.txt")]
    for level, name in inputs:
        path = checks / level / name
        parsed, verdict = read_check(path, UTILIZATION_PATTERNS)
        title = one(parsed, "title", path)
        if title["level"] != level:
            raise ReportError(f"{path}: report of {title['level']}")
        row = one(parsed, "row", path)
        out.append(f"{level:<10} {row['stage']:<12} {float(row['cells']):>10.1f} {float(row['macros']):>11.1f} "
                   f"{float(row['core']):>10.1f} {float(row['share']):>11.2f}%")
    out.append("")
    out.append("utilization counts standard cells with taps, and macros (at the top the partitions too), over the "
               "core; the partition started at 62%")
    return out


REPORTS = {"timing": report_timing, "clocks": report_clocks, "ir": report_ir, "gray": report_gray,
           "occupancy": report_occupancy, "cells": report_cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=sorted(REPORTS))
    parser.add_argument("--run", required=True)
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--bench", default="build/signoff-bench")
    arguments = parser.parse_args()
    try:
        lines = REPORTS[arguments.report](arguments)
    except ReportError as error:
        print(f"FAIL report {arguments.report}: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
