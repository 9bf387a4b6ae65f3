import argparse
import re
import sys


def fail(message):
    print(f"FAIL equiv: {message}")
    sys.exit(1)


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def split_top(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return header, end


# An output that the reference lacks becomes a plain wire, so that its driver stays.
def remove_output(text, top, port):
    header, end = split_top(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"{top} has no port {port}")
    names.remove(port)
    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    body = text[header.end():end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if len(declaration.findall(body)) != 1:
        fail(f"cannot find the one declaration of output {port}")
    body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    return text[:header.start()] + new_header + body + text[end:]


def copy_netlist(arguments):
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(str(error))
    for port in arguments.remove_port:
        text = remove_output(text, arguments.top, port)
    with open(arguments.copy, "w") as output:
        output.write(text)


def write_job(arguments):
    if not arguments.clock:
        fail("no clock given")
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.golden] + arguments.boxes)}",
        f"  - {quoted([arguments.candidate] + arguments.boxes)}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
    ]

    if arguments.paired:
        lines.append("registers: paired")
    else:
        lines.append("mode: replace")

    # word-level golden from the RTL
    if arguments.reference:
        lines += ["golden_x: free", "coarse_cells: true"]

    lines.append(f"clock: {quoted(arguments.clock)}")
    if arguments.constant:
        constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))
        lines.append(f"constants: {{{constants}}}")

    # Every level has several clocks, which the pulse rule refuses. Glitches on clocks and resets and
    # the crossings between clocks are then not checked here.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")

    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget_wall_s}",
        f"report_json: '{arguments.name}.json'",
        f"log_file: '{arguments.name}.log'",
    ]
    with open(f"{arguments.name}.yaml", "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("copy")
    copy.add_argument("--top", required=True)
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--copy", required=True)
    copy.add_argument("--remove-port", action="append", default=[])

    job = commands.add_parser("job")
    job.add_argument("--name", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--boxes", action="append", default=[])
    job.add_argument("--paired", action="store_true")
    job.add_argument("--reference", action="store_true")
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--threads", type=int, default=2)
    job.add_argument("--budget-wall-s", type=int, required=True)

    arguments = parser.parse_args()
    if arguments.command == "copy":
        copy_netlist(arguments)
    else:
        write_job(arguments)


if __name__ == "__main__":
    main()
