# Gray-bus report read-back

import os
import re
import sys

report_path = os.environ["VIEW_FILE"]
view = f"Gray-bus report {os.path.basename(report_path)}"
corners = ["ss_100C_1v60", "ff_n40C_1v95"]
limits = {"spread": 1.0, "longest bit": 6.0}
buses = [f"lane {lane} {direction} pointer" for lane in range(4) for direction in ("write", "read")]
failures = 0


def result(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def finish():
    if failures:
        print(f"READ-BACK FAIL {view}: {failures} failures")
        sys.exit(1)
    print(f"READ-BACK PASS {view}")
    sys.exit(0)


# Read the report
print(f"Reading {report_path}")
try:
    with open(report_path) as report:
        lines = report.read().splitlines()
except OSError as error:
    result("read", False, str(error))
    finish()
if not lines or not lines[0].startswith("Gray-bus report of "):
    result("read", False, "no header line")
    finish()

# Split the report by corner at each corner's first line
sections = {}
corner = None
for line in lines[1:]:
    found = re.match(r"Reading \S+ at (\S+)$", line)
    if found:
        corner = found.group(1)
        sections.setdefault(corner, [])
        continue
    if corner is None:
        result("read", False, f"line before the first corner: '{line}'")
        finish()
    sections[corner].append(line)

# Hold each corner to eight buses, two limits each, and its verdict
pattern = re.compile(r"(PASS|FAIL) (lane \d (?:write|read) pointer) (spread|longest bit): ([0-9.]+) ns")
for corner in corners:
    if corner not in sections:
        result(f"{corner} section", False, "missing")
        continue
    figures = {}
    for line in sections[corner]:
        found = pattern.match(line)
        if found:
            verdict, bus, item, value = found.groups()
            figures[(bus, item)] = (verdict, float(value))
        elif line.startswith(("PASS ", "FAIL ")):
            result(f"{corner} line", False, f"unparsed result '{line}'")
    for item, limit in limits.items():
        values = []
        for bus in buses:
            if (bus, item) not in figures:
                result(f"{corner} {bus} {item}", False, "missing")
                continue
            verdict, value = figures[(bus, item)]
            if verdict != ("PASS" if value <= limit else "FAIL"):
                result(f"{corner} {bus} {item}", False, f"{value:.3f} ns reported as {verdict} against {limit} ns")
            values.append(value)
        if len(values) == len(buses):
            worst = max(values)
            result(f"{corner} {item}", worst <= limit, f"8 buses, worst {worst:.3f} ns, limit {limit} ns")
    verdicts = [line for line in sections[corner] if line.startswith("GRAY REPORT ")]
    result(f"{corner} verdict", verdicts == [f"GRAY REPORT PASSED at {corner} with propagated clocks"],
           verdicts[0] if verdicts else "no verdict line")
finish()
