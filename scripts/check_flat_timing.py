#!/usr/bin/env python3
"""Slack, port slack, fabric skew and scan clock placement from the flat timing sessions."""

import argparse
import os
import sys

SCAN_CLOCKS = ["scan_clk_top", "scan_clk_slice0", "scan_clk_slice1", "scan_clk_slice2", "scan_clk_slice3"]


class MissingFigure(Exception):
    pass


def read_figures(path, mode, corner):
    """Figures of one session by name, and the lines that are not figures of it"""
    figures = {}
    unparsed = []
    with open(path) as source:
        for line in source:
            if not line.strip():
                continue
            words = line.split(maxsplit=3)
            if len(words) != 4 or words[0] != mode or words[1] != corner:
                unparsed.append(line.strip())
                continue
            name, value = words[2], words[3].strip()
            if name.endswith("_pin"):
                figures[name] = value
                continue
            try:
                figures[name] = float(value)
            except ValueError:
                unparsed.append(line.strip())
    return figures, unparsed


def need(figures, name):
    if name not in figures:
        raise MissingFigure(name)
    return figures[name]


class Judge:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def verdict(self, ok, text):
        self.checks += 1
        self.failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}")


def group(figures, clock):
    """Clock arrival at one clock's registers, in ps"""
    count = int(need(figures, f"{clock}_registers"))
    if count == 0:
        return None
    return {
        "count": count,
        "unclocked": int(need(figures, f"{clock}_unclocked")),
        "edge": need(figures, f"{clock}_edge_ps"),
        "period": need(figures, f"{clock}_period_ps"),
        "earliest": need(figures, f"{clock}_arrival_min_ps"),
        "latest": need(figures, f"{clock}_arrival_max_ps"),
        "mean": need(figures, f"{clock}_arrival_mean_ps"),
        "earliest_pin": figures.get(f"{clock}_earliest_pin"),
        "latest_pin": figures.get(f"{clock}_latest_pin"),
        "memories": int(figures.get(f"{clock}_memories", 0)),
    }


def note_ends(mode, corner, clock, found):
    if found["earliest_pin"] and found["latest_pin"]:
        print(f"NOTE {mode} {corner} {clock} earliest {found['earliest_pin']} {found['earliest']:.1f} ps, "
              f"latest {found['latest_pin']} {found['latest']:.1f} ps")
    if found["memories"]:
        print(f"NOTE {mode} {corner} {clock} {found['memories']} memory clock pins left out")


def worst_path(figures, prefix):
    start = figures.get(f"{prefix}start_pin")
    end = figures.get(f"{prefix}end_pin")
    return f", {start} to {end}" if start and end else ""


def judge_session(judge, args, figures, mode, corner):
    # slack between registers and memories
    setup_wns = need(figures, "setup_wns_ps")
    hold_wns = need(figures, "hold_wns_ps")
    judge.verdict(setup_wns >= 0,
                  f"{mode} {corner} setup WNS {setup_wns:.1f} ps, TNS {need(figures, 'setup_tns_ps'):.1f} ps"
                  + worst_path(figures, "setup_"))
    judge.verdict(hold_wns >= 0,
                  f"{mode} {corner} hold WNS {hold_wns:.1f} ps, TNS {need(figures, 'hold_tns_ps'):.1f} ps"
                  + worst_path(figures, "hold_"))

    # port paths, against the mean arrival at the top's own registers
    references = sorted(name[:-len("_port_reference_pin")] for name in figures
                        if name.endswith("_port_reference_pin"))
    if not references:
        judge.verdict(False, f"{mode} {corner} no port delay placed at a mean clock arrival")
    for clock in references:
        print(f"NOTE {mode} {corner} {clock} port delays at {figures[clock + '_port_reference_pin']} "
              f"{need(figures, clock + '_port_reference_ps'):.1f} ps, mean {need(figures, clock + '_port_mean_ps'):.1f} "
              f"ps over {int(need(figures, clock + '_port_registers'))} registers of the top")
    for check in ("setup", "hold"):
        worst = figures.get(f"port_{check}_wns_ps")
        if worst is None:
            judge.verdict(False, f"{mode} {corner} port {check}: no port path was timed")
            continue
        judge.verdict(worst >= 0, f"{mode} {corner} port {check} WNS {worst:.1f} ps, "
                      f"TNS {need(figures, f'port_{check}_tns_ps'):.1f} ps" + worst_path(figures, f"port_{check}_"))

    # fabric skew over the registers of the top and every slice
    if mode in ("func", "mbist"):
        fabric = group(figures, args.fabric_clock)
        if fabric is None:
            judge.verdict(False, f"{mode} {corner} no register on {args.fabric_clock}")
        else:
            skew = fabric["latest"] - fabric["earliest"]
            judge.verdict(skew <= args.skew_ps and fabric["unclocked"] == 0,
                          f"{mode} {corner} {args.fabric_clock} skew {skew:.1f} ps over {fabric['count']} "
                          f"registers, {fabric['unclocked']} without arrival, arrival {fabric['earliest']:.1f} "
                          f"to {fabric['latest']:.1f} ps (at most {args.skew_ps:.0f})")
            note_ends(mode, corner, args.fabric_clock, fabric)

    if mode not in ("shift", "capture"):
        return
    groups = {clock: group(figures, clock) for clock in SCAN_CLOCKS}
    missing = [clock for clock, found in groups.items() if found is None]
    if missing:
        judge.verdict(False, f"{mode} {corner} no register on {' '.join(missing)}")
        return

    # insertion of each group at its registers
    for clock, found in groups.items():
        insertion = [found[key] - found["edge"] for key in ("mean", "earliest", "latest")]
        judge.verdict(found["unclocked"] == 0,
                      f"{mode} {corner} {clock} insertion mean {insertion[0]:.1f}, min {insertion[1]:.1f}, "
                      f"max {insertion[2]:.1f} ps over {found['count']} registers, "
                      f"{found['unclocked']} without arrival")
        note_ends(mode, corner, clock, found)

    # In shift, each group's earliest edge must follow the group before it,
    # the last wrapping round to the next period of the first.
    if mode == "shift":
        order = sorted(SCAN_CLOCKS, key=lambda clock: groups[clock]["edge"])
        for before, after in zip(order, order[1:] + order[:1]):
            earliest = groups[after]["earliest"]
            if after == order[0]:
                earliest += groups[after]["period"]
            gap = earliest - groups[before]["latest"]
            judge.verdict(gap >= args.shift_gap_ps,
                          f"shift {corner} {before} to {after}: {gap:.1f} ps from the last edge of one "
                          f"to the first of the next (at least {args.shift_gap_ps:.0f})")

    # In capture, the five groups' mean insertions must agree.
    if mode == "capture":
        insertions = {clock: groups[clock]["mean"] - groups[clock]["edge"] for clock in SCAN_CLOCKS}
        spread = max(insertions.values()) - min(insertions.values())
        judge.verdict(spread <= args.capture_spread_ps,
                      f"capture {corner} mean insertion spread {spread:.1f} ps, "
                      f"{min(insertions, key=insertions.get)} {min(insertions.values()):.1f} to "
                      f"{max(insertions, key=insertions.get)} {max(insertions.values()):.1f} ps "
                      f"(at most {args.capture_spread_ps:.0f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with MODE.CORNER.txt of each session")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--fabric-clock", default="clk")
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--shift-gap-ps", type=float, default=1500.0)
    parser.add_argument("--capture-spread-ps", type=float, default=100.0)
    args = parser.parse_args()

    judge = Judge()
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.work, f"{mode}.{corner}.txt")
            figures, unparsed = read_figures(path, mode, corner) if os.path.exists(path) else ({}, [])
            if figures.get("complete") != 1:
                judge.verdict(False, f"{mode} {corner}: the timing session did not finish ({path})")
                continue
            for line in unparsed:
                judge.verdict(False, f"{mode} {corner}: unparsed line '{line}' in {path}")
            try:
                judge_session(judge, args, figures, mode, corner)
            except MissingFigure as missing:
                judge.verdict(False, f"{mode} {corner}: no figure {missing} in {path}")

    print(f"flat timing: {judge.checks - judge.failures} of {judge.checks} checks pass")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
