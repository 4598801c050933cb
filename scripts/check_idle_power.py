#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two activity windows."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def figure(log, name):
    try:
        with open(log) as source:
            found = re.findall(rf"^FIGURE {re.escape(name)} (\d+)\s*$", source.read(), re.MULTILINE)
    except OSError:
        fail(f"no bench log {log}")
    if len(found) != 1:
        fail(f"{log} gives {len(found)} values of {name}, expected one")
    return int(found[0])


def window(args):
    start = figure(args.log, args.start)
    end = figure(args.log, args.end)
    if end <= start:
        fail(f"{args.log}: window {start} to {end} ns is empty")
    print(f"+activity_from_ns={start} +activity_to_ns={end}")


# The simulator's SAIF counts toggles and high time from the moment that the
# file is opened, but states its duration from time zero. The duration is set
# to the window, or every activity would be diluted by the time before it.
def duration(args):
    start = figure(args.log, args.start)
    end = figure(args.log, args.end)
    scale = None
    written = False
    with open(args.saif) as source, open(args.out, "w") as out:
        for line in source:
            if not written:
                match = re.match(r"\s*\(TIMESCALE\s+1\s*(ps|ns)\)", line)
                if match:
                    scale = 1000 if match.group(1) == "ps" else 1
                elif line.lstrip().startswith("(DURATION"):
                    if scale is None:
                        fail(f"{args.saif} states no timescale ahead of its duration")
                    line = f"(DURATION {(end - start) * scale})\n"
                    written = True
            out.write(line)
    if not written:
        fail(f"{args.saif} has no duration")


def standard_cell_mw(report):
    groups = {}
    try:
        with open(report) as source:
            for line in source:
                words = line.split()
                if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                    groups[words[0]] = float(words[4]) * 1e3
    except OSError:
        fail(f"no power report {report}")
    if "Total" not in groups:
        fail(f"{report} holds no power table")
    return groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0), groups


def judge(args):
    idle, idle_groups = standard_cell_mw(args.idle)
    full, full_groups = standard_cell_mw(args.full)
    for name, groups in (("idle", idle_groups), ("full load", full_groups)):
        print(f"NOTE {name}: " + ", ".join(f"{group.lower()} {value:.3f} mW" for group, value in groups.items()))
    if full <= 0:
        fail(f"full-load standard-cell power is {full:.3f} mW")
    share = idle / full
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} idle standard-cell power {idle:.3f} mW of {full:.3f} mW at full load, "
          f"{100 * share:.1f}% (at most {100 * args.limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("window", "duration"):
        command = commands.add_parser(name)
        command.add_argument("--log", required=True, help="the bench's log with the window's figures")
        command.add_argument("--start", required=True)
        command.add_argument("--end", required=True)
        if name == "duration":
            command.add_argument("--saif", required=True)
            command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--idle", required=True)
    command.add_argument("--full", required=True)
    command.add_argument("--limit", type=float, default=0.15)
    args = parser.parse_args()
    {"window": window, "duration": duration, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
