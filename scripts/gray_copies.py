import re
import sys


def fail(message):
    print(f"FAIL gray_buses fha_top: {message}")
    sys.exit(1)


def main():
    partition_report, top_netlist = sys.argv[1], sys.argv[2]
    try:
        lines = open(partition_report).read().splitlines()
        netlist = open(top_netlist).read()
    except OSError as error:
        fail(str(error))

    # the partition's verdict and its two bus rows
    if not lines or not lines[-1].startswith("PASS") and not lines[-1].startswith("FAIL"):
        fail(f"{partition_report} has no verdict")
    rows = {}
    for line in lines:
        words = line.split()
        if words and words[0] in ("write", "read"):
            if len(words) != 6:
                fail(f"cannot read the line '{line}'")
            rows[words[0]] = words[1:]
    if set(rows) != {"write", "read"}:
        fail(f"{partition_report} lacks a bus row")

    copies = sorted(set(re.findall(r"^\s*fha_port\s+(\S+)\s*\(", netlist, re.MULTILINE)))
    if len(copies) != 8:
        fail(f"{len(copies)} partition copies in {top_netlist}, not 8")

    print(lines[0].replace("fha_port", "fha_top, by partition copy,", 1))
    print("The top is not routed, so each copy shows the partition's own figures; the buses lie wholly inside it.")
    print(lines[1])
    failures = 0
    for copy in copies:
        for bus in ("write", "read"):
            bits, shortest, longest, skew, result = rows[bus]
            failures += result != "pass"
            print(f"{copy + '/' + bus:<22} {bits:>6} {shortest:>10} {longest:>10} {skew:>10} {result:>8}")
    corner = lines[-1].split()[-1]
    if failures:
        print(f"FAIL gray_buses fha_top {corner}: {failures} bus(es) over their limit")
        sys.exit(1)
    print(f"PASS gray_buses fha_top {corner}")


main()
