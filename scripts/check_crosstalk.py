#!/usr/bin/env python3
"""Setup and hold with the coupling doubled and removed, beside the extracted coupling, at each scope."""

import argparse
import os
import re
import sys

# corner, factor and the checks that the session answers for
READINGS = [("SS", "1", ("setup", "hold")), ("SS", "bound", ("setup", "hold")),
            ("FF", "1", ("hold",)), ("FF", "bound", ("hold",))]
BOUND = {("SS", "bound", "setup"), ("SS", "bound", "hold"), ("FF", "bound", "hold")}


class Unusable(Exception):
    pass


def read_session(path, mode, corner):
    """Worst slack and worst paths of a scope session, by check"""
    if not os.path.exists(path):
        raise Unusable(f"no figures {path}")
    worst = {}
    paths = {"setup": [], "hold": []}
    complete = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:2] != [mode, corner] or len(words) < 4:
                raise Unusable(f"unparsed line '{line.strip()}' in {path}")
            name, values = words[2], words[3:]
            try:
                if name == "complete":
                    complete = values == ["1"]
                elif re.fullmatch(r"(setup|hold)_wns_ps", name) and len(values) == 1:
                    worst[name.split("_")[0]] = float(values[0])
                elif re.fullmatch(r"(setup|hold)_path\d+", name) and len(values) == 3:
                    paths[name.split("_")[0]].append((float(values[0]), values[1], values[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Unusable(f"unparsed line '{line.strip()}' in {path}")
    if not complete:
        raise Unusable(f"the timing session did not finish ({path})")
    return worst, paths


def read_flat_session(path, mode, corner):
    """The same from a flat session: its figures must be complete, and its log holds the slack and paths"""
    if not os.path.exists(path):
        raise Unusable(f"no figures {path}")
    with open(path) as source:
        if f"{mode} {corner} complete 1" not in (line.strip() for line in source):
            raise Unusable(f"the timing session did not finish ({path})")
    log = os.path.splitext(path)[0] + ".log"
    if not os.path.exists(log):
        raise Unusable(f"no log {log}")
    worst = {}
    found = {"max": {}, "min": {}}
    start = end = kind = None
    with open(log) as source:
        for line in source:
            match = re.match(r"all paths: setup WNS (\S+) ps, hold WNS (\S+) ps", line)
            if match:
                try:
                    worst = {"setup": float(match.group(1)), "hold": float(match.group(2))}
                except ValueError:
                    raise Unusable(f"unparsed line '{line.strip()}' in {log}")
                continue
            match = re.match(r"(Startpoint|Endpoint|Path Type): (\S+)", line)
            if match:
                if match.group(1) == "Startpoint":
                    start, end, kind = match.group(2), None, None
                elif match.group(1) == "Endpoint":
                    end = match.group(2)
                else:
                    kind = match.group(2)
                continue
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and start and end and kind in found:
                key = (start, end)
                slack = float(match.group(1))
                found[kind][key] = min(slack, found[kind].get(key, slack))
                start = end = kind = None
    if set(worst) != {"setup", "hold"}:
        raise Unusable(f"no line 'all paths: setup WNS ..., hold WNS ...' in {log}")
    paths = {check: sorted((slack, start, end) for (start, end), slack in found[kind].items())
             for check, kind in (("setup", "max"), ("hold", "min"))}
    return worst, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with SCOPE/MODE.CORNER.fFACTOR.txt of each session")
    parser.add_argument("--scopes", nargs="+", default=["snr_slice", "snr_engine", "flat"])
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift", "capture"])
    parser.add_argument("--flat-scope", default="flat", help="scope whose sessions are flat timing sessions")
    parser.add_argument("--setup-ps", type=float, default=0.0)
    parser.add_argument("--hold-ps", type=float, default=0.0)
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()

    failures = []
    table = []
    worst_paths = []
    for scope in args.scopes:
        for mode in args.modes:
            slack = {}
            for corner, factor, checks in READINGS:
                path = os.path.join(args.work, scope, f"{mode}.{corner}.f{factor}.txt")
                reader = read_flat_session if scope == args.flat_scope else read_session
                try:
                    worst, paths = reader(path, mode, corner)
                except Unusable as problem:
                    failures.append(f"{scope} {mode} {corner} F={factor}: {problem}")
                    continue
                for check in checks:
                    if check not in worst:
                        failures.append(f"{scope} {mode} {corner} F={factor}: no {check} path was timed ({path})")
                        continue
                    slack[(corner, factor, check)] = worst[check]
                    if (corner, factor, check) not in BOUND:
                        continue
                    target = args.setup_ps if check == "setup" else args.hold_ps
                    if worst[check] < target:
                        failures.append(f"{scope} {mode} {corner} {check} {worst[check]:.1f} ps with F={factor} "
                                        f"(at least {target:.0f})")
                    for item in paths[check][:args.paths]:
                        worst_paths.append((scope, mode, corner, f"{check} F={factor}") + item)

            def cell(corner, factor, check):
                value = slack.get((corner, factor, check))
                return f"{value:8.1f}" if value is not None else f"{'-':>8}"
            table.append(f"{scope:<11} {mode:<8} SS {cell('SS', '1', 'setup')} {cell('SS', 'bound', 'setup')} "
                         f"{cell('SS', '1', 'hold')} {cell('SS', 'bound', 'hold')}")
            table.append(f"{scope:<11} {mode:<8} FF {'':>8} {'':>8} {cell('FF', '1', 'hold')} {cell('FF', 'bound', 'hold')}")

    print("worst slack in ps, with the coupling as extracted (F=1) and under the bound, where it is "
          "doubled on late paths and removed on early ones")
    print(f"{'scope':<11} {'mode':<8} corner {'setup F1':>6} {'bound':>8} {'hold F1':>8} {'bound':>8}")
    for line in table:
        print(line)
    print(f"\nworst {args.paths} paths under the bound")
    for scope, mode, corner, reading, slack, start, end in worst_paths:
        print(f"{scope:<11} {mode:<8} {corner} {reading:<12} {slack:8.1f}  {start} -> {end}")
    print()
    for line in failures:
        print(f"FAIL {line}")
    sessions = len(args.scopes) * len(args.modes) * len(READINGS)
    print(f"crosstalk bound: {sessions} sessions, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
