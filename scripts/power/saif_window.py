#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--saif", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    if os.path.exists(args.out + ".tmp"):
        os.remove(args.out + ".tmp")
    print(f"POWER FAIL: {message}")
    sys.exit(1)


# window from the simulation log
window_pattern = re.compile(r"window (\w+) from ([0-9.]+) ns to ([0-9.]+) ns, ([0-9]+) core cycles$")
windows = []
passed = False
try:
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            match = window_pattern.match(line)
            if match:
                windows.append(match)
            elif line.startswith("POWER PASS"):
                passed = True
            elif line.startswith("POWER FAIL") or line.startswith("BENCH FAIL") or line.startswith("error:"):
                fail(f"{args.log}: {line}")
except OSError as error:
    fail(str(error))
if len(windows) != 1:
    fail(f"{args.log} holds {len(windows)} window lines, not 1")
if not passed:
    fail(f"{args.log} has no POWER PASS line")
open_ns = float(windows[0].group(2))
close_ns = float(windows[0].group(3))

# Verilator writes DURATION from time zero although the dump starts with the window, and it
# leaves the brackets of escaped instance names bare, which OpenSTA keeps escaped.
units_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
timescale_ns = None
duration_done = False
instance_pattern = re.compile(r"^(\s*\(INSTANCE )(\S+)$")
try:
    with open(args.saif) as source, open(args.out + ".tmp", "w") as target:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE ([0-9]+) ?(fs|ps|ns|us)\)", stripped)
                if not match:
                    fail(f"unparsed SAIF line: {stripped}")
                timescale_ns = int(match.group(1)) * units_ns[match.group(2)]
            elif stripped.startswith("(DURATION"):
                match = re.fullmatch(r"\(DURATION ([0-9]+)\)", stripped)
                if not match or timescale_ns is None:
                    fail(f"unparsed SAIF line: {stripped}")
                end_ns = int(match.group(1)) * timescale_ns
                if abs(end_ns - close_ns) > timescale_ns:
                    fail(f"SAIF ends at {end_ns} ns, the window at {close_ns} ns")
                line = f"(DURATION {round((close_ns - open_ns) / timescale_ns)})\n"
                duration_done = True
            elif stripped.startswith("(INSTANCE"):
                match = instance_pattern.match(line.rstrip("\n"))
                if not match:
                    fail(f"unparsed SAIF line: {stripped}")
                name = match.group(2)
                if "/" in name:
                    fail(f"instance name with '/', which read_saif cannot take: {name}")
                name = name.replace("[", "\\[").replace("]", "\\]")
                line = f"{match.group(1)}{name}\n"
            target.write(line)
except OSError as error:
    fail(str(error))
if not duration_done:
    fail(f"{args.saif} has no DURATION")
os.replace(args.out + ".tmp", args.out)
print(f"window {windows[0].group(1)} {close_ns - open_ns:.3f} ns, {windows[0].group(4)} core cycles")
