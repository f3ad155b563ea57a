#!/usr/bin/env python3
"""Port budgets of a hardened level, read from its SDC in each sign-off mode.

The mode files are run in a Tcl interpreter whose SDC commands only record what they are
given, so the table follows the constraints as they stand. Every port must be a clock, held
by case analysis, or have a maximum and a minimum delay in every mode; anything else fails.

    python3 scripts/port_budgets.py --rtl rtl/fve_engine.sv --top fve_engine \\
        --mode func=constraints/fve_engine.func.sdc --mode shift=constraints/fve_engine.shift.sdc \\
        --csv build/handoff/fve_engine/fve_engine_port_budgets.csv --rst doc/integration.rst
"""
import argparse
import csv
import fnmatch
import io
import os
import re
import sys

BEGIN = ".. BEGIN PORT BUDGETS"
END = ".. END PORT BUDGETS"
REFERENCE = "register at the mean {clock} arrival"


def fail(text):
    print(f"FAIL port budgets: {text}")
    sys.exit(1)


def rtl_ports(path, top):
    """(name, direction, width) of the module's ports, from its ANSI header."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in {path}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        ports.append((name, direction, abs(int(msb) - int(lsb)) + 1 if msb else 1))
    if not ports:
        fail(f"no ports in the header of {top} in {path}")
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


class Constraints:
    """What one mode's SDC gives each port bit."""

    def __init__(self, mode, ports, substitutes):
        try:
            import tkinter
        except ImportError:
            fail("this Python has no tkinter, whose Tcl interpreter runs the SDC")
        self.mode = mode
        self.ports = ports
        self.bits = {bit: name for name, _, width in ports for bit in bits(name, width)}
        self.substitutes = substitutes
        self.clocks = {}
        self.cases = {}
        self.delays = {}
        self.tcl = tkinter.Tcl()
        self.tcl.eval("rename source tcl_source")
        for command in ("source", "get_ports", "all_inputs", "all_outputs", "get_clocks", "create_clock",
                        "set_input_delay", "set_output_delay", "set_case_analysis"):
            self.tcl.createcommand(command, getattr(self, "tcl_" + command))
        # Settings that bear on no port budget
        for command in ("set_clock_uncertainty", "set_driving_cell", "set_load", "set_timing_derate",
                        "get_lib_cells"):
            self.tcl.eval(f"proc {command} {{args}} {{}}")

    def run(self, path):
        try:
            self.tcl.eval(f"tcl_source {{{path}}}")
        except Exception as error:
            fail(f"mode {self.mode}, {path}: {error}")

    def match(self, patterns):
        found = []
        for pattern in self.tcl.splitlist(patterns):
            matched = [bit for bit in self.bits if fnmatch.fnmatchcase(bit, pattern.replace("\\", ""))
                       or bit == pattern.replace("\\", "")]
            if not matched:
                raise ValueError(f"get_ports {pattern} matches no port")
            found += matched
        return found

    # The sign-off command's helper names the register nearest the mean clock arrival once the
    # tree is built. Here it stands for that reference by name.
    def tcl_source(self, path):
        path = self.substitutes.get(path, path)
        if path.endswith("/signoff/sdc.tcl"):
            self.tcl.eval("proc at_mean_arrival {clock} {list -clock $clock -reference_pin [list mean $clock]}")
            return ""
        return self.tcl.eval(f"tcl_source {{{path}}}")

    def tcl_get_ports(self, *args):
        return tuple(self.match(" ".join(args)))

    def tcl_all_inputs(self):
        return tuple(bit for bit, name in self.bits.items() if self.direction(name) == "input")

    def tcl_all_outputs(self):
        return tuple(bit for bit, name in self.bits.items() if self.direction(name) == "output")

    def tcl_get_clocks(self, *args):
        return " ".join(args)

    def direction(self, name):
        return next(direction for port, direction, _ in self.ports if port == name)

    def tcl_create_clock(self, *args):
        words = list(args)
        name = words[words.index("-name") + 1]
        period = float(words[words.index("-period") + 1])
        for bit in self.tcl.splitlist(words[-1]):
            self.clocks[bit] = (name, period)
        return ""

    def tcl_set_case_analysis(self, value, ports):
        for bit in self.tcl.splitlist(ports):
            self.cases[bit] = value
        return ""

    def delay(self, kind, args):
        words = list(args)
        clock, reference, sides, values = None, None, [], []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "-clock":
                clock = words[index + 1]
                index += 1
            elif word == "-reference_pin":
                reference = words[index + 1]
                index += 1
            elif word in ("-max", "-min"):
                sides.append(word[1:])
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                raise ValueError(f"{kind} option {word} is not read by this script")
            else:
                values.append(word)
            index += 1
        if len(values) != 2:
            raise ValueError(f"{kind} {' '.join(words)}: a delay and ports expected")
        delay, ports = float(values[0]), values[1]
        if clock is None:
            raise ValueError(f"{kind} on {ports} names no clock")
        reference_words = self.tcl.splitlist(reference) if reference else ()
        source = REFERENCE.format(clock=reference_words[1]) if reference_words[:1] == ("mean",) \
            else (reference or f"{clock} edge at the pin, ideal")
        for bit in self.tcl.splitlist(ports):
            for side in sides or ["max", "min"]:
                self.delays.setdefault(bit, {})[(kind, side)] = (delay, clock, source)

    def tcl_set_input_delay(self, *args):
        self.delay("input", args)
        return ""

    def tcl_set_output_delay(self, *args):
        self.delay("output", args)
        return ""


def port_row(name, direction, width, modes):
    """One row for a port, or an error when its bits differ or a delay is missing."""
    kind = "input" if direction == "input" else "output"
    row = {"port": name if width == 1 else f"{name}[{width - 1}:0]", "direction": direction, "width": width}
    entries = {}
    for mode, constraints in modes.items():
        seen = set()
        for bit in bits(name, width):
            if bit in constraints.clocks:
                clock, period = constraints.clocks[bit]
                entry = ("clock", clock, f"{period:g}")
            elif bit in constraints.cases:
                entry = ("case", constraints.cases[bit])
            else:
                delays = constraints.delays.get(bit, {})
                for side in ("max", "min"):
                    if (kind, side) not in delays:
                        fail(f"{bit} has no {side} {kind} delay in mode {mode}")
                (high, clock, reference), (low, low_clock, low_reference) = delays[(kind, "max")], delays[(kind, "min")]
                if (clock, reference) != (low_clock, low_reference):
                    fail(f"{bit} has its max and min {kind} delays against different references in mode {mode}")
                entry = ("delay", clock, high, low, reference)
            seen.add(entry)
        if len(seen) != 1:
            fail(f"the bits of {name} are constrained differently in mode {mode}")
        entries[mode] = seen.pop()
    return row, entries


def table(ports, modes):
    rows = []
    for name, direction, width in ports:
        row, entries = port_row(name, direction, width, modes)
        kinds = {entry[0] for entry in entries.values()}
        if len(kinds) != 1:
            # a port that is a constant in one mode and timed in another
            kinds = {"mixed"}
        kind = kinds.pop()
        row["clock"] = ""
        row["reference"] = ""
        for mode, entry in entries.items():
            row[f"{mode}_max_ps"] = ""
            row[f"{mode}_min_ps"] = ""
            if entry[0] == "clock":
                row["clock"] = entry[1]
                row[f"{mode}_max_ps"] = f"period {entry[2]}"
            elif entry[0] == "case":
                row[f"{mode}_max_ps"] = f"constant {entry[1]}"
            else:
                row["clock"] = entry[1]
                row[f"{mode}_max_ps"] = f"{entry[2]:g}"
                row[f"{mode}_min_ps"] = f"{entry[3]:g}"
                if row["reference"] and row["reference"] != entry[4]:
                    fail(f"{name} is measured against different references in different modes")
                row["reference"] = entry[4]
        margins = {-entry[3] for entry in entries.values() if entry[0] == "delay"}
        if len(margins) > 1:
            row["hold_margin_ps"] = "/".join(f"{margin:g}" for margin in sorted(margins))
        else:
            row["hold_margin_ps"] = f"{margins.pop():g}" if margins else ""
        row["kind"] = kind
        rows.append(row)
    return rows


def write_csv(rows, modes, path):
    fields = ["port", "direction", "width", "clock"] + [f"{mode}_{side}_ps" for mode in modes for side in ("max", "min")] \
        + ["hold_margin_ps", "reference"]
    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write(text.getvalue())


def rst_table(rows, modes, sources):
    header = ["Port", "Dir", "Clock"] + [f"{mode.capitalize()} max (ps)" for mode in modes] + ["Hold margin (ps)", "Reference"]
    body = []
    for row in rows:
        body.append([f"``{row['port']}``", "out" if row["direction"] == "output" else "in",
                     row["clock"] or "-"] + [row[f"{mode}_max_ps"] for mode in modes]
                    + [row["hold_margin_ps"] or "-", row["reference"] or "-"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"{BEGIN} (generated by scripts/port_budgets.py from {', '.join(sources)}; do not edit by hand)", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines += [rule, "", END]
    return "\n".join(lines) + "\n"


def replace_block(path, block):
    text = open(path).read()
    start, end = text.find(BEGIN), text.find(END)
    if start < 0 or end < start:
        fail(f"{path} has no {BEGIN} ... {END} block")
    return text[:start] + block + text[text.index("\n", end) + 1:]


def main():
    parser = argparse.ArgumentParser(description="Port budgets of a level from its SDC, one mode file per mode.")
    parser.add_argument("--rtl", required=True, help="RTL file with the level's module header")
    parser.add_argument("--top", required=True, help="module name")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, a sign-off mode's file")
    parser.add_argument("--substitute", action="append", default=[],
                        help="PATH=FILE: read FILE where an SDC sources PATH")
    parser.add_argument("--csv", help="write the table as CSV")
    parser.add_argument("--rst", help="rewrite the table's block in this document")
    parser.add_argument("--check", action="store_true", help="with --rst: fail if the document's block differs")
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.top)
    substitutes = dict(entry.split("=", 1) for entry in args.substitute)
    modes = {}
    for entry in args.mode:
        mode, path = entry.split("=", 1)
        if not os.path.exists(path):
            fail(f"the SDC {path} of mode {mode} is missing")
        modes[mode] = Constraints(mode, ports, substitutes)
        modes[mode].run(path)
    rows = table(ports, modes)

    if args.csv:
        write_csv(rows, modes, args.csv)
        print(f"{args.csv}: {len(rows)} ports of {args.top}, modes {', '.join(modes)}")
    if args.rst:
        sources = [path for path in [entry.split("=", 1)[1] for entry in args.mode]]
        text = replace_block(args.rst, rst_table(rows, modes, sources))
        if args.check:
            if text != open(args.rst).read():
                fail(f"the table in {args.rst} differs from the SDC: run make port-budgets-doc")
            print(f"{args.rst}: the table follows the SDC")
        else:
            open(args.rst, "w").write(text)
            print(f"{args.rst}: table rewritten")


if __name__ == "__main__":
    main()
