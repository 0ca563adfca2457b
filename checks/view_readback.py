import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNER_LIBS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", SRAM + "_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", SRAM + "_fast_1p32V_m55C.lib"],
}
# A view may read worse than the flat block by up to 60 ps, and better by 5 ps
# at most, since that is the error that hides a miss at the chip. A timer that
# times a gate's inputs together where they carry one signal reads its early
# delay faster: written so, the slow view's demod input hold read 41 ps worse
# than flat, so the views are written with inputs timed one at a time.
PESSIMISM_NS = 0.060
OPTIMISM_NS = 0.005
# sign of view minus flat by which the view reads better
BETTER = {"setup_slack": 1, "hold_slack": 1, "late_clock_to_output": -1, "early_clock_to_output": 1}

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="views")
parser.add_argument("--build", default="build/das_frontend/views")
parser.add_argument("--out", default="build/V_readback")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--sdc-name", default="das_frontend",
                    help="the views' SDCs are NAME_func.sdc and NAME_shift.sdc, as for a speed grade")
parser.add_argument("--lib", action="append", default=[], metavar="MODE_CORNER=FILE",
                    help="read this file as the view of a mode and corner")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
view_libs = {(mode, corner): os.path.join(args.views, f"das_frontend_{mode}_{corner}.lib")
             for mode in MODES for corner in CORNERS}
for setting in args.lib:
    key, path = setting.split("=", 1)
    mode, corner = key.split("_")
    view_libs[(mode, corner)] = path

os.makedirs(args.out, exist_ok=True)


def session(side, mode, corner):
    name = f"{side}_{mode}_{corner}"
    figures = os.path.join(args.out, name + ".txt")
    if os.path.exists(figures):
        os.remove(figures)
    env = dict(os.environ, READBACK_SIDE=side, READBACK_FIGURES=figures,
               READBACK_SDC=os.path.join(args.views, f"{args.sdc_name}_{mode}.sdc"))
    if side == "sdc":
        env.update(READBACK_LIBS=" ".join(os.path.join(platform, "lib", lib) for lib in CORNER_LIBS[corner]),
                   READBACK_NETLIST=os.path.join(args.build, "das_frontend.v"))
        command = ["sta", "-no_splash", "-exit", "-threads", "1", "checks/view_readback.tcl"]
    elif side == "view":
        env.update(READBACK_TECH_LEF=os.path.join(platform, "lef", "sg13g2_tech.lef"),
                   READBACK_LEF=os.path.join(args.views, "das_frontend.lef"),
                   READBACK_LIB=view_libs[(mode, corner)])
        command = ["openroad", "-no_splash", "-exit", "-threads", "1", "checks/view_readback.tcl"]
    else:
        env.update(READBACK_LIBS=" ".join(os.path.join(platform, "lib", lib) for lib in CORNER_LIBS[corner]),
                   READBACK_NETLIST=os.path.join(args.build, "das_frontend.v"),
                   READBACK_SPEF=os.path.join(args.build, f"das_frontend_{corner}.spef"))
        command = ["sta", "-no_splash", "-exit", "-threads", "1", "checks/view_readback.tcl"]
    for variable in ("READBACK_SDC", "READBACK_LEF", "READBACK_LIB", "READBACK_NETLIST", "READBACK_SPEF"):
        if variable in env and not os.path.isfile(env[variable]):
            return name, None, f"{env[variable]} is missing"
    with open(os.path.join(args.out, name + ".log"), "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(figures):
        return name, None, f"session failed (exit {status}), see {args.out}/{name}.log"
    values = {}
    with open(figures) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4:
                return name, None, f"unparsed line in {figures}: {line.strip()}"
            group, clock, figure, value = fields
            try:
                values[(group, clock, figure)] = None if value == "none" else float(value)
            except ValueError:
                return name, None, f"unparsed value in {figures}: {line.strip()}"
    if not values:
        return name, None, f"{figures} is empty"
    return name, values, ""


jobs = [(side, mode, corner) for mode in MODES for corner in CORNERS for side in ("flat", "view", "sdc")]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = {name: (values, error) for name, values, error in pool.map(lambda job: session(*job), jobs)}

# COMPARISON

faults = []
rows = []
for mode in MODES:
    for corner in CORNERS:
        read, read_error = results[f"sdc_{mode}_{corner}"]
        if read_error or read.get(("all", "all", "sdc_read")) != 2:
            faults.append(f"{mode} {corner}: the written SDC does not read on its own. {read_error}")
        view, view_error = results[f"view_{mode}_{corner}"]
        flat, flat_error = results[f"flat_{mode}_{corner}"]
        for error in (view_error, flat_error):
            if error:
                faults.append(f"{mode} {corner}: {error}")
        if view is None or flat is None:
            continue
        if set(view) != set(flat):
            faults.append(f"{mode} {corner}: the view and the flat block report different figures")
            continue
        for key in flat:
            group, clock, figure = key
            if view[key] is None and flat[key] is None:
                rows.append((mode, corner, group, clock, figure, "none", "none", "", ""))
                continue
            if view[key] is None or flat[key] is None:
                faults.append(f"{mode} {corner} {group} {figure}: timed on one side only")
                rows.append((mode, corner, group, clock, figure, str(view[key]), str(flat[key]), "", "FAIL"))
                continue
            difference = view[key] - flat[key]
            optimism = BETTER[figure] * difference
            verdict = "FAIL" if optimism > OPTIMISM_NS or -optimism > PESSIMISM_NS else ""
            if verdict:
                faults.append(f"{mode} {corner} {group} {figure}: view {view[key]:.4f}, "
                              f"flat {flat[key]:.4f} ns")
            rows.append((mode, corner, group, clock, figure, f"{view[key]:.4f}", f"{flat[key]:.4f}",
                         f"{difference:+.4f}", verdict))

header = ("mode", "corner", "group", "clock", "figure", "view_ns", "flat_ns", "view_minus_flat_ns", "")
widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
table = [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
         for row in [header] + rows]
report_path = os.path.join(args.out, "readback.txt")
with open(report_path, "w") as report:
    report.write("\n".join(table + faults) + "\n")
limits = f"{OPTIMISM_NS * 1000:.0f} ps better or {PESSIMISM_NS * 1000:.0f} ps worse"
if faults or not rows:
    first = faults[0] if faults else "no figure compared"
    print(f"view-readback: FAIL, {len(faults)} faults (over {limits}, or unread), "
          f"first {first}; table in {report_path}")
    sys.exit(1)
worst = max((abs(float(row[7])) for row in rows if row[7]), default=0.0)
print(f"view-readback: PASS, {len(rows)} figures within {limits} than the flat block, "
      f"largest difference {worst * 1000:.1f} ps, with {args.sdc_name}_*.sdc; table in {report_path}")
