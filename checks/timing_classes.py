#!/usr/bin/env python3

import argparse
import json
import os
import sys

CORNERS = ["slow", "fast"]
ORDER = ["sram_read", "sram_inputs", "unit", "clock_gating", "port", "crossing", "reset_recovery", "scan"]


def fail(message):
    print(f"FAIL timing-classes: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# "):
        fail(f"{path} has no header line")
    header = lines[0][2:].split()
    rows = [line.split("\t") for line in lines[1:]]
    for row in rows:
        if len(row) != columns:
            fail(f"{path} has a line of {len(row)} fields, not {columns}: {' '.join(row)}")
    if not rows:
        fail(f"{path} has no lines")
    return header, rows


def read_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def class_key(name):
    kind, _, detail = name.partition(":")
    return (ORDER.index(kind) if kind in ORDER else len(ORDER), detail)


def class_label(name):
    kind, _, detail = name.partition(":")
    labels = {"sram_read": f"SRAM read {detail}", "sram_inputs": "SRAM inputs", "unit": detail,
              "clock_gating": "clock gating", "port": f"port {detail}", "crossing": f"crossing {detail}",
              "reset_recovery": "reset recovery", "scan": "scan"}
    return labels.get(kind, name)


def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def ns(seconds):
    return seconds * 1e9


def signed(value, digits=3):
    return "" if value is None else f"{value:+.{digits}f}"


def plain(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


# PATHS

def worst_check(report):
    checks = report.get("checks", [])
    if not checks:
        fail("a path report without a check")
    return min(checks, key=lambda check: check["slack"])


def clock_arrival(check, side):
    points = check.get(f"{side}_clock_path") or []
    return ns(points[-1]["arrival"]) if points else None


def stages(check):
    """Rows of pin, cell, net delay into it, cell delay, arrival; and the totals."""
    points = check["source_path"]
    launch = clock_arrival(check, "source")
    start = points[0]
    rows = [(start["pin"], start["cell"], None,
             ns(start["arrival"]) - launch if launch is not None else None, ns(start["arrival"]))]
    cells = 0
    cell_delay = 0.0
    net_delay = 0.0
    incoming = None
    previous = start["arrival"]
    for point in points[1:]:
        step = ns(point["arrival"] - previous)
        previous = point["arrival"]
        if "capacitance" in point:
            cells += 1
            cell_delay += step
            rows.append((point["pin"], point["cell"], incoming, step, ns(point["arrival"])))
            incoming = None
        else:
            net_delay += step
            incoming = step
    end = points[-1]
    rows.append((end["pin"], end["cell"], incoming, None, ns(end["arrival"])))
    return rows, cells, cell_delay, net_delay


def breakdown(check):
    launch = clock_arrival(check, "source")
    capture = clock_arrival(check, "target")
    rows, cells, cell_delay, net_delay = stages(check)
    skew = capture - launch if launch is not None and capture is not None else None
    return {"slack": ns(check["slack"]), "launch": launch, "capture": capture, "skew": skew,
            "crpr": ns(check.get("crpr", 0.0)), "start": rows[0][3], "cells": cells,
            "cell_delay": cell_delay, "net_delay": net_delay, "margin": ns(check["margin"])}


def class_worst_table(paths, check):
    rows = []
    for name, report in sorted(paths["class_worst"][check].items(), key=lambda item: class_key(item[0])):
        figures = breakdown(worst_check(report))
        rows.append([class_label(name), signed(figures["slack"]), plain(figures["launch"]),
                     plain(figures["capture"]), signed(figures["skew"]), plain(figures["crpr"]),
                     plain(figures["start"]), figures["cells"], plain(figures["cell_delay"]),
                     plain(figures["net_delay"]), plain(figures["margin"])])
    return table(["class", "slack", "launch clock", "capture clock", "capture - launch", "CRPR", "start",
                  "cells", "cell delay", "wire delay", check], rows)


def worst_paths(paths):
    lines = []
    checks = sorted((worst_check(report) for report in paths["worst_setup"]), key=lambda check: check["slack"])
    for rank, check in enumerate(checks, 1):
        figures = breakdown(check)
        lines += [f"{rank}. ``{check['startpoint']}`` to ``{check['endpoint']}``, slack "
                  f"{figures['slack']:+.3f} ns. The clock arrives at {plain(figures['launch'])} ns at the launch "
                  f"and {plain(figures['capture'])} ns at the capture ({figures['crpr']:.3f} ns CRPR), and setup "
                  f"takes {figures['margin']:.3f} ns. "
                  f"{figures['cells']} cells take {figures['cell_delay']:.3f} ns and the wires "
                  f"{figures['net_delay']:.3f} ns after the start.", ""]
        rows, _, _, _ = stages(check)
        lines += ["   " + line if line else "" for line in
                  table(["pin", "cell", "wire", "cell delay", "arrival"],
                        [[f"``{pin}``", cell, plain(net), plain(delay), plain(arrival)]
                         for pin, cell, net, delay, arrival in rows])]
    return lines


# TABLES

def class_tables(classes, setup_corner, hold_corner):
    figures = {}
    for corner, check in [(setup_corner, "setup"), (hold_corner, "hold")]:
        for row in classes[corner]:
            if row[0] == check:
                figures.setdefault(row[1], {})[check] = row
    rows = []
    for name in sorted(figures, key=class_key):
        row = [class_label(name)]
        for check in ["setup", "hold"]:
            entry = figures[name].get(check)
            if entry is None:
                row += ["", "", "", ""]
            else:
                row += [entry[2], entry[3], signed(float(entry[4])), plain(float(entry[5]))]
        rows.append(row)
    return table(["class", f"setup {setup_corner} ends", "failing", "worst", "TNS",
                  f"hold {hold_corner} ends", "failing", "worst", "TNS"], rows)


def port_table(ports):
    figures = {}
    for corner in CORNERS:
        for check, bus, direction, count, ends, failing, worst, tns in ports[corner]:
            figures.setdefault((direction, bus, count), {})[(check, corner)] = (ends, failing, worst)
    rows = []
    for (direction, bus, count), entries in sorted(figures.items()):
        row = [bus, direction, count]
        for key in [("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")]:
            if key not in entries:
                fail(f"no {key[0]} figures for port {bus} at the {key[1]} corner")
            ends, failing, worst = entries[key]
            row.append("untimed" if worst == "untimed" else f"{float(worst):+.3f} ({failing} of {ends})")
        rows.append(row)
    return table(["bus", "direction", "ports", "setup slow", "hold fast", "setup fast", "hold slow"], rows)


def read_slacks(classes, corner):
    return {row[1].partition(":")[2]: float(row[4]) for row in classes[corner]
            if row[0] == "setup" and row[1].startswith("sram_read:")}


def branch_table(branches, untrimmed, classes, corner):
    slacks = read_slacks(classes, corner)
    before = {row[0]: row for row in untrimmed[corner]}
    rows = []
    for pair, unit, macros, mean, low, high, registers, unit_mean, lead, channel, channel_mean, channel_lead \
            in branches[corner]:
        slack = slacks.get(pair)
        earlier = max(0.0, -slack) if slack is not None else None
        old = before.get(pair)
        rows.append([pair, unit, f"{float(mean):.3f} ({float(low):.3f} to {float(high):.3f})",
                     f"{float(unit_mean):.3f}", f"{float(lead):.3f}", f"{float(channel_lead):.3f}",
                     f"{float(old[3]):.3f}" if old else "", f"{float(old[8]):.3f}" if old else "",
                     signed(slack), plain(earlier), plain(float(lead) + earlier if earlier is not None else None)])
    return table(["pair", "unit", "macro clock pins", "unit registers", "lead", "lead on channel",
                  "untrimmed macro pins", "untrimmed lead", "read slack", "earlier by", "lead needed"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--untrimmed", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    classes, ports, branches, untrimmed, paths, headers = {}, {}, {}, {}, {}, {}
    for corner in CORNERS:
        headers[corner], classes[corner] = read_tsv(os.path.join(args.folder, f"classes_{corner}.tsv"), 8)
        _, ports[corner] = read_tsv(os.path.join(args.folder, f"ports_{corner}.tsv"), 8)
        _, branches[corner] = read_tsv(os.path.join(args.folder, f"branches_{corner}.tsv"), 12)
        untrimmed_header, untrimmed[corner] = read_tsv(os.path.join(args.untrimmed, f"branches_{corner}.tsv"), 12)
        headers[f"untrimmed {corner}"] = untrimmed_header
        paths[corner] = read_json(os.path.join(args.folder, f"paths_{corner}.json"))
        for check in ["setup", "hold"]:
            if not paths[corner].get("class_worst", {}).get(check):
                fail(f"paths_{corner}.json has no worst {check} paths by class")
        if len(paths[corner].get("worst_setup", [])) != 10:
            fail(f"paths_{corner}.json does not hold ten worst setup paths")
    periods = {header[4] for header in headers.values()}
    if len(periods) != 1:
        fail(f"the reports are at different periods: {sorted(periods)}")
    period = periods.pop()

    title = f"Timing by path class at {period} ns"
    lines = [title, "=" * len(title), ""]
    lines += ["Each corner was timed in a session of its own, with the func constraints and propagated clocks.",
              "An endpoint is counted once, in the class of its worst path. Times are in ns.", ""]
    lines += table(["session", "layout", "parasitics", "unannotated drivers"],
                   [[key, header[1], header[2], header[6]] for key, header in headers.items()])

    lines += ["Classes", "-------", ""]
    lines += class_tables(classes, "slow", "fast")
    lines += class_tables(classes, "fast", "slow")

    lines += ["Port budgets", "------------", "",
              "Every path from an input bus or to an output bus, as worst slack (failing of timed endpoints).", ""]
    lines += port_table(ports)

    lines += ["Worst path of each class", "------------------------", "",
              "The start is the launch's clock to output, or the port's delay. The last column is the capture "
              "flop's setup or hold time, or the output delay.", ""]
    lines += ["Setup at the slow corner:", ""] + class_worst_table(paths["slow"], "setup")
    lines += ["Hold at the fast corner:", ""] + class_worst_table(paths["fast"], "hold")

    lines += ["Ten worst setup paths at the slow corner", "----------------------------------------", ""]
    lines += worst_paths(paths["slow"])

    lines += ["Macro branches", "--------------", "",
              "Late rising arrival at the clock pins. The lead is over the mean of the unit's registers, and "
              "the lead on the channel over the mean of the unit's registers in the pair's channel. The "
              "untrimmed figures are from the routed layout before the final stage's trim. \"Earlier by\" is "
              "how much the pair's worst read misses setup.", ""]
    for corner in CORNERS:
        lines += [f"At the {corner} corner:", ""] + branch_table(branches, untrimmed, classes, corner)

    with open(args.output, "w") as report:
        report.write("\n".join(lines).rstrip() + "\n")

    def verdict(corner, check):
        rows = [row for row in classes[corner] if row[0] == check]
        worst = min(rows, key=lambda row: float(row[4]))
        failing = [row for row in rows if int(row[3]) > 0]
        count = sum(int(row[3]) for row in failing)
        misses = f"{count} endpoints fail in {len(failing)} classes" if failing else "none fail"
        return f"{check} at {corner} {float(worst[4]):+.3f} ns worst ({worst[1]}), {misses}"

    print(f"PASS timing-classes: every section written at {period} ns; {verdict('slow', 'setup')}; "
          f"{verdict('fast', 'hold')}; {args.output}")


if __name__ == "__main__":
    main()
