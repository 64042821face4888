#!/usr/bin/env python3
"""Lay out an eqcheck run: inputs one folder below the run folder, and its job file."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Cells without logic that a layout netlist may hold.
PHYSICAL_CELLS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8",
                  "sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_antennanp"]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_ports(text, top, ports):
    """The netlist with these outputs of the top turned into plain wires."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, flags=re.DOTALL)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist's {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    head = text[:header.start(1)] + kept + text[header.end(1):header.end()]
    end = text.find("endmodule", header.end())
    body, tail = text[header.end():end], text[end:]

    for port in ports:
        declaration = re.compile(rf"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;")
        body, count = declaration.subn(rf"wire \g<1>{port};", body, count=1)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {top}")
    return head + body + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run folder; eqcheck starts there")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference of 'gatesyn ref', with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist copy")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--clock-gates", choices=("as_cells", "as_enables"),
                        help="how library clock gates are read, whatever the hints ask")
    parser.add_argument("--golden-x", default="free", choices=("free", "dont_care"))
    parser.add_argument("--mode", default="replace", choices=("replace", "strict", "reset"),
                        help="strict: register by register from the first frame, for two texts of one design; "
                             "reset: both designs from the reset of --reset")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=VALUE",
                        help="reset input and its active level, for mode reset")
    parser.add_argument("--reset-cycles", type=int, default=2, help="ticks for which the reset is held")
    parser.add_argument("--polarity", default="same", choices=("same", "either"),
                        help="either: a register paired under mode strict may hold the complement")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # The checker refuses paths through symbolic links, so everything is resolved.
    run = Path(os.path.realpath(args.run))
    inputs = run / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    for name in ("job.yaml", "eqcheck.log", "report.json"):
        (run / name).unlink(missing_ok=True)

    # INPUTS
    reference = Path(args.reference)
    boxes = Path(str(reference) + ".boxes")
    for path in (reference, boxes, Path(args.netlist)):
        if not path.is_file():
            sys.exit(f"eqcheck_job: {path} is missing")
    shutil.copyfile(reference, inputs / "ref.v")
    shutil.copyfile(boxes, inputs / "ref.v.boxes")
    if not Path(args.stages).is_dir():
        sys.exit(f"eqcheck_job: stages folder {args.stages} is missing")
    shutil.copytree(args.stages, inputs / "stages", symlinks=False)

    # Hints of inferred clock gates or moved registers name the job keys they need
    # in their head, as '# the job needs KEY: VALUE'.
    needed = {}
    hints = Path(args.stages) / "hints.lec"
    if not hints.is_file():
        sys.exit(f"eqcheck_job: {hints} is missing")
    for line in hints.read_text().splitlines():
        if not line.startswith("#"):
            break
        match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)\s*$", line)
        if match:
            needed[match.group(1)] = match.group(2)
        elif "needs" in line:
            sys.exit(f"eqcheck_job: unparsed line in {hints}: {line}")
    if args.clock_gates:
        if needed.get("clock_gates", args.clock_gates) != args.clock_gates:
            sys.exit(f"eqcheck_job: {hints} needs clock_gates: {needed['clock_gates']}, "
                     f"the job asks for {args.clock_gates}")
        needed["clock_gates"] = args.clock_gates

    netlist = Path(args.netlist).read_text()
    if args.remove_port:
        netlist = without_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)

    libs = [os.path.realpath(lib) for lib in args.lib]
    for lib in libs:
        if not Path(lib).is_file():
            sys.exit(f"eqcheck_job: Liberty file {lib} is missing")
    physical = [cell for cell in PHYSICAL_CELLS if re.search(rf"^\s*{cell}\s", netlist, flags=re.MULTILINE)]
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {item} is not PORT=0 or PORT=1")
        constants[port] = value
    resets = {}
    for item in args.reset:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: reset {item} is not PORT=0 or PORT=1")
        resets[port] = value
    if (args.mode == "reset") != bool(resets):
        sys.exit("eqcheck_job: mode reset and --reset go together")

    # JOB
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        f"mode: {args.mode}",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Glitches and crossings between the clocks are the crossing check's business.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    # Both resets are released by a synchronizer stage on the clock of the
    # registers they clear, so at the edge at which a clear ends the registers
    # still see it. Left free, that race let a register behind a gate of the
    # RTL take any value at the release edge, and eqcheck reported a difference
    # that no run of the hardware can show. Under mode strict both sides hold
    # the same gates and registers, so no such race arises.
    if args.mode != "strict":
        lines.append("race: hold")
    if resets:
        lines.append("reset: {" + ", ".join(f"{port}: {value}" for port, value in resets.items()) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    # The kit's only flip-flop with a preset is a scan cell, so a register that
    # resets to one is held inverted behind a clear. eqcheck pairs such
    # registers only where every clock and clear is plain.
    if args.polarity == "either":
        lines.append("polarity: either")
        lines.append("controls: plain")
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    for key, value in needed.items():
        lines.append(f"{key}: {value}")
    if physical:
        lines.append(f"ignored_cells: {quoted(physical)}")
    (run / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {run / 'job.yaml'} written")


if __name__ == "__main__":
    main()
