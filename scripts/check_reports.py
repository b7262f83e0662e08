#!/usr/bin/env python3
import argparse
import os
import sys

RESETS = ["reset", "path", "from", "clock", "arcs", "recovery", "removal"]
SECTIONS = {
    "resets": [
        ("RESET ARCS", RESETS),
        ("RESET GROUPS", ["reset", "path", "arcs", "recovery", "removal"]),
        ("PORT BOUNDS", ["reset", "from", "to", "max_delay"]),
        ("UNTIMED", ["reset", "pins", "reason"]),
        ("RESET ARC CHECK", None),
    ],
    "clock_stops": [
        ("GATING CHECKS", ["instance", "kind", "cell", "clock", "checked", "setup", "hold", "held", "sinks",
                           "widths", "pulse_width"]),
        ("CROSSINGS", ["from", "to", "receiver", "signal", "bits", "max_delay"]),
    ],
}
HEADER = ["design", "mode", "corner", "layout", "parasitics"]
RESET_PORTS = ["rst_core_n", "rst_apb_n", "rst_sleep_n"]


class Report:
    def __init__(self, path, kind, mode, corner, levels):
        self.path = path
        self.levels = levels
        self.kind = kind
        self.mode = mode
        self.corner = corner
        self.problems = []
        self.sections = {}
        self.worst = {}

    def problem(self, text):
        self.problems.append(f"{os.path.basename(self.path)}: {text}")

    def number(self, row, column, text, allow_none=False, integer=False):
        if allow_none and text == "none":
            return None
        try:
            value = int(text) if integer else float(text)
        except ValueError:
            self.problem(f"{column} of '{' '.join(row)}' cannot be read: '{text}'")
            return None
        if not integer and value < 0:
            self.problem(f"negative {column} slack {value} in '{' '.join(row)}'")
        if not integer:
            self.worst[column] = min(value, self.worst.get(column, value))
        return value

    def read(self):
        with open(self.path) as handle:
            lines = [line.rstrip("\n") for line in handle]
        if not lines or lines[-1] != "END":
            self.problem("the report does not end with END, so it may be cut short")
        fields = {}
        for line in lines[1:8]:
            key, _, value = line.partition(" ")
            fields[key] = value
        for key in HEADER:
            if key not in fields:
                self.problem(f"header line '{key}' is missing")
        if fields.get("mode") != self.mode or fields.get("corner") != self.corner:
            self.problem(f"header names {fields.get('mode')} at {fields.get('corner')}")
        parasitics = fields.get("parasitics", "").split()
        if len(parasitics) < 3 or not parasitics[0].isdigit() or not parasitics[2].isdigit():
            self.problem(f"parasitics line cannot be read: '{fields.get('parasitics')}'")
        elif int(parasitics[2]) > 0.1 * int(parasitics[0]):
            self.problem(f"{parasitics[2]} of {parasitics[0]} nets have no parasitics")

        # SECTIONS
        # A section is its title, a line of column names, its rows and a count of them.
        at = 0
        for title, columns in SECTIONS[self.kind]:
            try:
                at = lines.index(title, at)
            except ValueError:
                self.problem(f"section {title} is missing")
                continue
            body = []
            end = at + 1
            while end < len(lines) and not lines[end].startswith("rows "):
                if lines[end] in ("END", "") or lines[end] in [name for name, _ in SECTIONS[self.kind]]:
                    break
                body.append(lines[end])
                end += 1
            if end >= len(lines) or not lines[end].startswith("rows "):
                self.problem(f"section {title} has no row count")
                continue
            if columns is not None:
                if not body or body[0].split("  ") != columns:
                    self.problem(f"section {title} does not have the columns {' '.join(columns)}")
                    continue
                body = body[1:]
            count = lines[end].split()[1]
            if not count.isdigit() or int(count) != len(body):
                self.problem(f"section {title} counts {count} rows and holds {len(body)}")
            rows = []
            for line in body:
                row = line.split("  ") if columns is not None else [line]
                if columns is not None and len(row) != len(columns):
                    self.problem(f"row '{line}' of {title} has {len(row)} fields, not {len(columns)}")
                    continue
                rows.append(row)
            self.sections[title] = rows
            at = end

    # RESETS
    def check_resets(self):
        arcs = self.sections.get("RESET ARCS", [])
        if "RESET ARCS" in self.sections and not arcs:
            self.problem("no recovery or removal arc was timed")
        seen = set()
        for title in ("RESET ARCS", "RESET GROUPS"):
            for row in self.sections.get(title, []):
                reset, path = row[0], row[1]
                self.number(row, "arcs", row[-3], integer=True)
                self.number(row, "recovery", row[-2])
                self.number(row, "removal", row[-1], allow_none=(path == "port"))
                seen.add((reset, path))
        for row in self.sections.get("PORT BOUNDS", []):
            self.number(row, "max_delay", row[3])
        untimed = set()
        for row in self.sections.get("UNTIMED", []):
            self.number(row, "pins", row[1], integer=True)
            untimed.add(row[0])
        wanted = "bypass" if self.mode == "shift" else "synchronizer"
        for reset in RESET_PORTS:
            if (reset, wanted) not in seen and reset not in untimed and "RESET ARCS" in self.sections:
                self.problem(f"{reset} has neither {wanted} arcs nor untimed pins")
        if "RESET ARC CHECK" in self.sections:
            quoted = [row[0] for row in self.sections["RESET ARC CHECK"]]
            if not any(line.startswith("> check-reset-arcs: PASS") for line in quoted):
                self.problem("the reset-arc check is not quoted with a PASS")

    # CLOCK STOPS
    def check_clock_stops(self):
        rows = self.sections.get("GATING CHECKS", [])
        kinds = {row[1] for row in rows}
        if "GATING CHECKS" in self.sections and not {"gate", "mux"} <= kinds:
            self.problem("gating checks list no clock gate or no test mux")
        for row in rows:
            kind, clock, held = row[1], row[3], row[7]
            running = clock != "none"
            # A mux whose select is held by case analysis has no gating check
            static = kind == "mux" and "S=" in held
            self.number(row, "setup", row[5], allow_none=not running or static)
            self.number(row, "hold", row[6], allow_none=not running or static)
            sinks = self.number(row, "sinks", row[8], integer=True)
            widths = self.number(row, "widths", row[9], integer=True)
            self.number(row, "pulse_width", row[10], allow_none=not widths)
            if running and not sinks:
                self.problem(f"{row[0]} carries {clock} to no register")
        crossings = self.sections.get("CROSSINGS", [])
        for row in crossings:
            self.number(row, "bits", row[4], integer=True)
            self.number(row, "max_delay", row[5])
        if self.mode == "func" and "CROSSINGS" in self.sections:
            signals = {row[3] for row in crossings}
            for level in self.levels:
                if level not in signals:
                    self.problem(f"the {level} level has no maximum-delay slack")
            if not any(row[3] == "data_q" for row in crossings):
                self.problem("no transfer word has a maximum-delay slack")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", default="func sleep shift")
    parser.add_argument("--corners", default="ss_100C_1v60 ff_n40C_1v95")
    parser.add_argument("--levels", default="run ready parked",
                        help="the sleep levels, by the name of their synchronizers, that need a maximum-delay slack")
    args = parser.parse_args()

    problems = []
    count = 0
    for corner in args.corners.split():
        for mode in args.modes.split():
            for kind in SECTIONS:
                path = os.path.join(args.folder, f"{kind}_{mode}_{corner}.rpt")
                if not os.path.isfile(path):
                    problems.append(f"{os.path.basename(path)} is missing")
                    continue
                report = Report(path, kind, mode, corner, args.levels.split())
                report.read()
                if kind == "resets":
                    report.check_resets()
                else:
                    report.check_clock_stops()
                problems += report.problems
                count += 1
                figures = " ".join(f"{key} {value:.3f}" for key, value in sorted(report.worst.items()))
                print(f"{kind:11s} {mode:5s} {corner}  worst: {figures or 'none'}")

    for line in problems[:40]:
        print(f"  {line}")
    if problems:
        print(f"check-reports: FAIL ({len(problems)} problems in {args.folder})")
        return 1
    print(f"check-reports: PASS ({count} reports in {args.folder})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
