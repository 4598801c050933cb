#!/usr/bin/env python3
"""Slack, fabric skew and scan clock placement from the flat timing sessions."""

import argparse
import os
import sys

SCAN_CLOCKS = ["scan_clk_top", "scan_clk_slice0", "scan_clk_slice1", "scan_clk_slice2", "scan_clk_slice3"]
SETUP_CORNERS = {"SS"}


def read_figures(path, mode, corner):
    figures = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 4 and words[0] == mode and words[1] == corner:
                figures[words[2]] = float(words[3])
    return figures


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
    count = int(figures.get(f"{clock}_registers", 0))
    if figures.get(f"{clock}_unclocked", 0) > 0:
        print(f"NOTE {int(figures[f'{clock}_unclocked'])} registers of {clock} have no clock arrival")
    if count == 0:
        return None
    return {
        "count": count,
        "edge": figures[f"{clock}_edge_ps"],
        "period": figures[f"{clock}_period_ps"],
        "earliest": figures[f"{clock}_arrival_min_ps"],
        "latest": figures[f"{clock}_arrival_max_ps"],
        "mean": figures[f"{clock}_arrival_mean_ps"],
    }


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
            figures = read_figures(path, mode, corner) if os.path.exists(path) else {}
            if figures.get("complete") != 1:
                judge.verdict(False, f"{mode} {corner}: the timing session did not finish ({path})")
                continue

            # slack; setup is held at the slow corner only
            setup = f"setup WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.1f} ps"
            if corner in SETUP_CORNERS:
                judge.verdict(figures["setup_wns_ps"] >= 0, f"{mode} {corner} {setup}")
            else:
                print(f"NOTE {mode} {corner} {setup}")
            judge.verdict(figures["hold_wns_ps"] >= 0,
                          f"{mode} {corner} hold WNS {figures['hold_wns_ps']:.1f} ps, TNS {figures['hold_tns_ps']:.1f} ps")

            # fabric skew over the registers of the top and every slice
            fabric = group(figures, args.fabric_clock)
            if mode in ("func", "mbist"):
                if fabric is None:
                    judge.verdict(False, f"{mode} {corner} no register on {args.fabric_clock}")
                else:
                    skew = fabric["latest"] - fabric["earliest"]
                    judge.verdict(skew <= args.skew_ps,
                                  f"{mode} {corner} {args.fabric_clock} skew {skew:.1f} ps over {fabric['count']} "
                                  f"registers, arrival {fabric['earliest']:.1f} to {fabric['latest']:.1f} ps "
                                  f"(at most {args.skew_ps:.0f})")

            if mode not in ("shift", "capture"):
                continue
            groups = {clock: group(figures, clock) for clock in SCAN_CLOCKS}
            missing = [clock for clock, found in groups.items() if found is None]
            if missing:
                judge.verdict(False, f"{mode} {corner} no register on {' '.join(missing)}")
                continue
            for clock, found in groups.items():
                insertion = [found[key] - found["edge"] for key in ("mean", "earliest", "latest")]
                print(f"INSERTION {mode} {corner} {clock} {found['count']} registers, mean {insertion[0]:.1f}, "
                      f"min {insertion[1]:.1f}, max {insertion[2]:.1f} ps")

            # In shift, each group's earliest edge must follow the group before
            # it, the last wrapping round to the next period of the first.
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

    print(f"flat timing: {judge.checks - judge.failures} of {judge.checks} checks pass")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
