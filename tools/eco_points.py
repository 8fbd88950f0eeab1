import argparse
import json
import re
import sys


def fail(message):
    print(f"changed points: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--status", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.status) as status_file:
    status = int(status_file.read().strip())
try:
    with open(arguments.report) as report_file:
        report = json.load(report_file)
except (OSError, ValueError) as error:
    fail(f"no report from the checker (exit {status}): {error}; see {arguments.log}")

# VERDICT
# Exit 0 proves every point equal. Exit 2 with points left as its only
# reason lists them as "differs NAME" or "open NAME", and its detail gives
# both counts. The diagnosis's own count of undecided points is not read:
# it came out 0, 3,535 and 17,018 on the same job, while the verdict said
# none was undecided each time.
points = []
reasons = report.get("reasons", [])
if status == 0 and report.get("verdict") == "EQUIVALENT":
    pass
elif status == 2 and [reason.get("code") for reason in reasons] == ["points-left"]:
    reason = reasons[0]
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
    if not counts:
        fail(f"cannot read the counts in '{reason.get('detail')}'")
    differ, undecided = int(counts.group(1)), int(counts.group(2))
    objects = reason.get("objects", [])
    if len(objects) != reason.get("objects_count") or len(objects) != differ + undecided:
        fail(f"{differ} points differ and {undecided} are undecided, {len(objects)} listed")
    for entry in objects:
        kind, _, point = entry.partition(" ")
        if kind not in ("differs", "open") or not point:
            fail(f"cannot read the point '{entry}'")
        points.append(point)
    print(f"changed points: {differ} differ, {undecided} undecided")
else:
    fail(f"exit {status}, verdict {report.get('verdict')}: {report.get('why')}")

# LIST
# A point is a pin of an instance or an output port, one a line: "pin
# INSTANCE PIN" or "port NAME", with a register's data and clock as its D
# and CLK pins.
PINS = {"data": "D", "clock": "CLK"}
lines = []
for point in points:
    instance, colon, pin = point.rpartition(":")
    if colon:
        lines.append(f"pin {instance} {PINS.get(pin, pin)}\n")
    else:
        lines.append(f"port {point}\n")
with open(arguments.out, "w") as listing:
    listing.write("".join(lines))
