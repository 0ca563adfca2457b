#!/usr/bin/env python3

import argparse
import re
import sys

HEADER = re.compile(r"# (\w+) (\S+), (.+)")
EMPTY = re.compile(r"(\w+) (registers|sram) (\S+) 0")
BRANCH = re.compile(r"(\w+) (registers|sram) (\S+) (\d+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)")
UNIT = re.compile(r"(\w+) unit (\S+) (\S+)")
CAPTURE = re.compile(r"(\w+) capture (\S+) (\d+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)")
NO_CAPTURE = re.compile(r"(\w+) capture (\S+) 0")
SLEW = re.compile(r"(\w+) slew (\S+) ([0-9.]+) ([0-9.]+)")
READ = re.compile(r"(\w+) read (\S+) (-?[0-9.]+)")
HOLD = re.compile(r"hold (\w+) (\d+) ([0-9.]+)")
SPARE = re.compile(r"spare delay (\d+) ([0-9.]+)")
EXPECTED = [("core_clk", "registers"), ("core_clk", "sram"), ("event_clk", "registers")]
HOLD_KINDS = ["repair", "sram_inputs", "resized"]


def fail(message, period=""):
    print(f"FAIL clock-report{period}: {message}")
    sys.exit(1)


def read_corner(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not HEADER.fullmatch(lines[0]):
        fail(f"{path} has no header line")
    corner, layout, parasitics = HEADER.fullmatch(lines[0]).groups()
    branches = {}
    units = {}
    captures = {}
    slews = {}
    reads = {}
    hold = {}
    spare = None
    for line in lines[1:]:
        if match := EMPTY.fullmatch(line):
            clock, group, branch = match.groups()
            branches[(clock, group, branch)] = None
        elif match := BRANCH.fullmatch(line):
            clock, group, branch, count, low, mean, high, skew = match.groups()
            branches[(clock, group, branch)] = (int(count), float(low), float(mean), float(high), float(skew))
        elif match := UNIT.fullmatch(line):
            clock, pair, unit = match.groups()
            units[(clock, pair)] = unit
        elif match := NO_CAPTURE.fullmatch(line):
            captures[match.groups()] = None
        elif match := CAPTURE.fullmatch(line):
            clock, pair, count, low, mean, high, skew = match.groups()
            captures[(clock, pair)] = (int(count), float(low), float(mean), float(high), float(skew))
        elif match := SLEW.fullmatch(line):
            clock, pair, slew, limit = match.groups()
            slews[(clock, pair)] = (float(slew), float(limit))
        elif match := READ.fullmatch(line):
            clock, pair, read = match.groups()
            reads[(clock, pair)] = float(read)
        elif match := HOLD.fullmatch(line):
            kind, count, area = match.groups()
            hold[kind] = (int(count), float(area))
        elif match := SPARE.fullmatch(line):
            spare = (int(match.group(1)), float(match.group(2)))
        else:
            fail(f"unparsed line in {path}: {line}")
    for clock, group in EXPECTED:
        if branches.get((clock, group, "all")) is None:
            fail(f"{path} has no {group} on {clock}")
    for kind in HOLD_KINDS:
        if kind not in hold:
            fail(f"{path} does not count the {kind} hold cells")
    if spare is None:
        fail(f"{path} does not count the spare delay cells")
    return {"corner": corner, "layout": layout, "parasitics": parasitics,
            "branches": branches, "units": units, "captures": captures, "slews": slews, "reads": reads,
            "hold": hold, "spare": spare}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--period", help="core_clk period that the targets were derived for, ns")
    parser.add_argument("--max-skew", type=float, help="core_clk register skew, slow corner, ns")
    parser.add_argument("--lead", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="each pair's lead over its earliest capture flop, slow corner, ns")
    parser.add_argument("--lead-fast", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="the same lead at the fast corner, ns")
    parser.add_argument("--max-read", type=float,
                        help="each pair's slowest read, macro clock to capture setup and uncertainty, slow corner, ns")
    parser.add_argument("--max-macro-slew", type=float,
                        help="A_CLK slew that the lead's lower bound assumes, slow corner, ns")
    parser.add_argument("--max-insertion", type=float, help="mean core_clk register insertion, slow corner, ns")
    parser.add_argument("--max-hold-cells", type=int, help="hold cells of every kind")
    args = parser.parse_args()

    corners = [read_corner(path) for path in args.reports]
    stage = re.match(r"(\d)_", corners[0]["layout"])
    if stage is None:
        fail(f"cannot tell the stage of {corners[0]['layout']}")
    targets = [args.max_skew, args.lead, args.lead_fast, args.max_read, args.max_macro_slew, args.max_insertion,
               args.max_hold_cells]
    if int(stage.group(1)) < 4 and any(target is not None for target in targets):
        print(f"note: the targets are not judged on {corners[0]['layout']}, which has no clock tree")
        args.max_skew = args.lead = args.lead_fast = args.max_read = args.max_macro_slew = None
        args.max_insertion = args.max_hold_cells = None
    judged = int(stage.group(1)) >= 4
    names = [corner["corner"] for corner in corners]
    if sorted(names) != ["fast", "slow"]:
        fail(f"corners {names}, not slow and fast")
    if len({(corner["layout"], corner["parasitics"]) for corner in corners}) != 1:
        fail("the corners were measured on different layouts")
    if len({tuple(sorted(corner["hold"].items())) for corner in corners}) != 1:
        fail("the corners count different hold cells")
    period = f" at {args.period} ns" if args.period is not None else ""

    # LATENCY BY BRANCH

    print(f"{'corner':6} {'clock':9} {'sinks':9} {'branch':26} {'count':>6} "
          f"{'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
    for corner in corners:
        for (clock, group, branch), figures in sorted(corner["branches"].items()):
            if figures is None:
                continue
            count, low, mean, high, skew = figures
            print(f"{corner['corner']:6} {clock:9} {group:9} {branch:26} {count:6d} "
                  f"{low:8.3f} {mean:8.3f} {high:8.3f} {skew:8.3f}")
        for (clock, pair), figures in sorted(corner["captures"].items()):
            if figures is None:
                continue
            count, low, mean, high, skew = figures
            print(f"{corner['corner']:6} {clock:9} {'capture':9} {pair:26} {count:6d} "
                  f"{low:8.3f} {mean:8.3f} {high:8.3f} {skew:8.3f}")
    print()

    # MACRO CLOCK LEAD

    # A pair's lead is judged over its earliest capture flop, the flop whose
    # read has the least time, and taken from the later of its two macro clock
    # pins. The leads over the capture flops' mean, over the unit's registers
    # and over every core_clk register are shown for comparison. Before the
    # clock tree is built there is no early branch to hold to a lead.
    print(f"{'corner':6} {'pair':10} {'capture':>7} {'earliest':>9} {'mean':>7} {'unit':26} {'unit':>7} "
          f"{'all':>7} {'read':>7} {'A_CLK slew':>10} {'limit':>7}")
    summary = []
    misses = []
    for corner in corners:
        name = corner["corner"]
        branches = corner["branches"]
        registers = branches[("core_clk", "registers", "all")][2]
        window = args.lead if name == "slow" else args.lead_fast
        earliest_leads = []
        reads = []
        worst_slew = 0.0
        for (clock, group, pair), figures in sorted(branches.items()):
            if clock != "core_clk" or group != "sram" or pair == "all":
                continue
            macro_mean, macro_late = figures[2], figures[3]
            lead = registers - macro_mean
            unit = corner["units"].get((clock, pair), "")
            unit_figures = branches.get((clock, "registers", unit))
            unit_lead = f"{unit_figures[2] - macro_mean:7.3f}" if unit_figures else f"{'-':>7}"
            capture = corner["captures"].get((clock, pair))
            slew, limit = corner["slews"].get((clock, pair), (None, None))
            if capture:
                earliest = capture[1] - macro_late
                earliest_leads.append(earliest)
                capture_figures = f"{capture[0]:7d} {earliest:9.3f} {capture[2] - macro_mean:7.3f}"
            else:
                earliest = None
                capture_figures = f"{0:7d} {'-':>9} {'-':>7}"
            slew_figures = f"{slew:10.3f} {limit:7.3f}" if slew is not None else f"{'-':>10} {'-':>7}"
            read = corner["reads"].get((clock, pair))
            read_figure = f"{read:7.3f}" if read is not None else f"{'-':>7}"
            if read is not None:
                reads.append(read)
            print(f"{name:6} {pair:10} {capture_figures} {unit or '-':26} {unit_lead} {lead:7.3f} {read_figure} "
                  f"{slew_figures}")

            if window:
                if earliest is None:
                    misses.append(f"{pair} has no capture flops")
                elif not window[0] <= earliest <= window[1]:
                    misses.append(f"{pair} leads its earliest capture flop by {earliest:.3f} ns at the "
                                  f"{name} corner, not {window[0]:.2f} to {window[1]:.2f}")
            if name == "slow" and args.max_read is not None:
                if read is None:
                    misses.append(f"no read time for {pair}")
                elif read > args.max_read:
                    misses.append(f"{pair} reads in {read:.3f} ns, over the {args.max_read:.2f} that the lower "
                                  f"lead bound assumes")
            if judged:
                if slew is None:
                    misses.append(f"no A_CLK slew for {pair} at the {name} corner")
                elif slew > limit:
                    misses.append(f"{pair} A_CLK slew {slew:.3f} ns over the macro's {limit:.3f} at the {name} corner")
                elif name == "slow" and args.max_macro_slew is not None and slew > args.max_macro_slew:
                    misses.append(f"{pair} A_CLK slew {slew:.3f} ns over the {args.max_macro_slew:.2f} "
                                  f"that the lower lead bound assumes")
            if slew is not None:
                worst_slew = max(worst_slew, slew)
            if unit and lead <= 0.0:
                fail(f"the {pair} macro clock trails the core_clk registers by {-lead:.3f} ns at the "
                     f"{name} corner")

        leads = (f"leads {min(earliest_leads):.3f} to {max(earliest_leads):.3f}" if earliest_leads
                 else "no capture flops")
        bounds = f" (window {window[0]:.2f} to {window[1]:.2f})" if window else ""
        slowest = f", slowest read {max(reads):.3f}" if name == "slow" and reads else ""
        summary.append(f"{name} {leads}{bounds}{slowest}, A_CLK slew {worst_slew:.3f}, registers mean {registers:.3f} "
                       f"skew {branches[('core_clk', 'registers', 'all')][4]:.3f}")
        if name == "slow":
            count, low, mean, high, skew = branches[("core_clk", "registers", "all")]
            if args.max_skew is not None and skew > args.max_skew:
                misses.append(f"core_clk register skew {skew:.3f} ns over {args.max_skew:.2f} at the slow corner")
            if args.max_insertion is not None and mean > args.max_insertion:
                misses.append(f"mean core_clk register insertion {mean:.3f} ns over {args.max_insertion:.2f} at the slow corner")
    print()

    # HOLD CELLS

    hold = corners[0]["hold"]
    for kind in HOLD_KINDS:
        print(f"hold cells {kind:12} {hold[kind][0]:6d} {hold[kind][1]:10.1f} um2")
    cells = sum(count for count, area in hold.values())
    area = sum(area for count, area in hold.values())
    spare_cells, spare_area = corners[0]["spare"]
    print(f"spare delay cells  {spare_cells:6d} {spare_area:10.1f} um2, not counted as hold cells")
    if args.max_hold_cells is not None and cells > args.max_hold_cells:
        misses.append(f"{cells} hold cells, over {args.max_hold_cells}")
    if misses:
        fail("; ".join(misses) + f" ({corners[0]['layout']}, {corners[0]['parasitics']})", period)
    print(f"PASS clock-report{period}: over the earliest capture flops {'; '.join(summary)} ns; "
          f"{cells} hold cells, {area:.0f} um2 ({spare_cells} spare delay cells apart); "
          f"{corners[0]['layout']}, {corners[0]['parasitics']}")


if __name__ == "__main__":
    main()
