#!/usr/bin/env python3
import pathlib
import sys


def pending_rows(path, level):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == f"{level}:router_drc":
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def count_violations(report):
    violations = 0
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            violations += 1
        elif not line[0].isspace():
            sys.exit(f"FAIL router_drc: unread line {number} of {report}: {line.strip()}")
    return violations


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: router_drc.py LEVEL RESULTS REPORTS")
    level, results, reports = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])

    # the router's last report is written with the routed database
    routed = results / "5_route.odb"
    report = reports / "5_route_drc.rpt"
    for needed in (routed, report):
        if not needed.is_file():
            sys.exit(f"FAIL router_drc {level}: {needed} is missing")
    if report.stat().st_mtime < routed.stat().st_mtime - 3600:
        sys.exit(f"FAIL router_drc {level}: {report} is older than {routed}")

    violations = count_violations(report)
    listed = pending_rows("signoff/pending", level)
    print(f"router DRC of {level}: {violations} violations in {report}")
    if violations == 0:
        print(f"PASS router_drc {level}")
    elif listed:
        print(f"OPEN router_drc {level}: listed as pending ({next(iter(listed.values()))})")
    else:
        print(f"FAIL router_drc {level}: {violations} violations that signoff/pending does not list")
        sys.exit(1)


main()
