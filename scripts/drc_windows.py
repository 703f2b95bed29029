"""Runs the kit's DRC runner on overlapping windows of a merged GDS.

Usage: $PYTHON_EXE scripts/drc_windows.py GDS TOP SIGNOFF_DRC OUT [--core W,H] [--border UM]
       [--jobs N] [--cap S] [--windows I,J,...] [--area X0,Y0,X1,Y1] [--run-only | --judge-only]

The die, or the given area of it, is cut into window cores of W by H um,
numbered row by row from the south-west corner. Each window is its core
enlarged by the border and clipped to the die. It is written as a GDS of its
own and checked by the kit's runner, unchanged, with the main and extra rules
and without density rules, N windows at a time. A marker counts in the window
whose core holds the centre of its box. Markers inside a kit SRAM (cells
RM_IHPSG13_*) are counted apart and listed. Every rule that sign-off's drc
folder SIGNOFF_DRC declares must be in every window's report. Exit 0, with a
last line starting DRC WINDOWS PASS, only when every window ran to its end
within S seconds and no counted marker is left. --run-only cuts and runs the
windows and judges nothing, so that it can run beside sign-off; --judge-only
judges the windows that an earlier run left in OUT.
"""
import argparse
import concurrent.futures
import glob
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# The longest reach of a rule on the layers that the design draws is that of
# TM2.bR (kit main deck, beol/5_25_topmetal2.drc): 5 um space along a parallel
# run of more than 50 um (TM2_bR_cr) to a TopMetal2 line whose width is judged
# within 5 um. Next come Slt.c (sg13g2_maximal.drc, 30 um) and LU.a, LU.b
# (20 um). With a border of at least 55 um the window holds every shape within
# reach of the core, and its cut edges lie further out. A marker in the core
# is then the one that the whole die gives.
RULE_REACH = 55.0

# Rules that reach further read only these layers, which the design does not
# draw. The run fails if one of them is drawn.
LONG_REACH_LAYERS = {
    (157, None): "LBE (LBE.b 1500 um, LBE.d 150 um, LBE.a and LBE.c 100 um)",
    (5, 23): "GatPoly:nofill (GFil.i 400 um)",
    (9, None): "Passiv (Pad.a1 150 um, Padb.b 70 um)",
    (41, None): "dfpad (Padb.a 60 um, Padb.b 70 um)",
    (39, None): "EdgeSeal (LBE.d 150 um, Seal.m one per chip)",
    (36, None): "MIM (MIM.g 5625 um2 per device)",
    (26, None): "TRANS (npn13G2.bR emitters per chip)",
}

RUNNER = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
SRAM_CELLS = re.compile(r"RM_IHPSG13_.*")


def load_report(path):
    """(report, rule names, problem or None) of a KLayout report database."""
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        return None, set(), f"cannot read {path}: {error}"
    rules = {category.name() for category in report.each_category()}
    if not rules:
        return report, rules, f"no rule categories in {path}"
    return report, rules, None


def declared_rules(signoff_drc):
    """Rule names of sign-off's written decks and reports, and the problems met."""
    decks = sorted(glob.glob(os.path.join(signoff_drc, "*.drc")))
    reports = sorted(glob.glob(os.path.join(signoff_drc, "*.lyrdb")))
    problems = []
    if not decks:
        problems.append(f"no decks in {signoff_drc}")
    if not reports:
        problems.append(f"no reports in {signoff_drc}")
    names = set()
    for path in decks:
        with open(path, encoding="utf-8") as deck:
            found = re.findall(r'\boutput\(\s*"([^"]+)"\s*,\s*"', deck.read())
        for name in found:
            if "#{" in name:
                problems.append(f"rule name {name} in {path} is built at run time")
            else:
                names.add(name)
    for path in reports:
        report, categories, problem = load_report(path)
        if problem:
            problems.append(problem)
            continue
        names.update(categories)
    return names, problems


def long_reach_layers(layout, top):
    drawn = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for (layer, datatype), description in LONG_REACH_LAYERS.items():
            if info.layer == layer and datatype in (None, info.datatype) and not top.begin_shapes_rec(index).at_end():
                drawn.append(f"{info.layer}/{info.datatype} {description}")
    return drawn


def window_grid(area, die, core_width, core_height, border):
    """(core, window) boxes in dbu, row by row from the south-west corner."""
    def edges(low, high, step):
        count = max(1, math.ceil((high - low) / step))
        return [low + i * step for i in range(count)] + [high]

    xs = edges(area.left, area.right, core_width)
    ys = edges(area.bottom, area.top, core_height)
    windows = []
    for row in range(len(ys) - 1):
        for column in range(len(xs) - 1):
            core = db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            windows.append((core, core.enlarged(border, border) & die))
    return windows, len(xs) - 1, len(ys) - 1


def in_core(point, core, die):
    """Half-open on the inner edges. The outer cores reach beyond the die."""
    return ((core.left == die.left or point.x >= core.left) and (core.right == die.right or point.x < core.right)
            and (core.bottom == die.bottom or point.y >= core.bottom) and (core.top == die.top or point.y < core.top))


def sram_boxes(layout, top):
    """(cell, box in um) of every outermost SRAM placement under the top."""
    holders = {cell.cell_index() for cell in layout.each_cell()
               if any(SRAM_CELLS.fullmatch(layout.cell(index).name) for index in cell.called_cells())}
    boxes = []

    def descend(cell, trans):
        for instance in cell.each_inst():
            child = instance.cell
            is_sram = SRAM_CELLS.fullmatch(child.name)
            if not is_sram and child.cell_index() not in holders:
                continue
            for member in instance.dcell_inst.each_cplx_trans():
                if is_sram:
                    boxes.append((child.name.split("$")[0], (trans * member) * child.dbbox()))
                else:
                    descend(child, trans * member)

    descend(top, db.DCplxTrans())
    return boxes


def write_window(layout, top, name, window, path):
    clipped = layout.clip(top.cell_index(), window)
    layout.cell(clipped).name = name
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(path, options)
    layout.prune_cell(clipped, -1)


def run_window(gds, name, folder, cap):
    """Runs the kit's runner on one window and returns (seconds, problem or None)."""
    # Flat, because a deep report names each cell once with one example
    # placement, and a marker inside a cell placed many times could then not be
    # put in its core. Flat also ran faster on the trial windows. The runner
    # hands --density_thr to every deck as its thread count, all cores if unset.
    command = [sys.executable, RUNNER, f"--path={gds}", f"--topcell={name}", f"--run_dir={folder}",
               "--mp=1", "--density_thr=1", "--no_density", "--run_mode=flat"]
    log_path = os.path.join(folder, "runner.log")
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        try:
            code = process.wait(timeout=cap)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return time.time() - started, f"stopped at the cap of {cap:.0f} s"
    seconds = time.time() - started
    # The runner exits 1 on markers as well as on errors, and only its log tells them apart
    with open(log_path, errors="replace") as log:
        text = log.read()
    if code != 0 and "Violations were detected" not in text:
        return seconds, f"runner exit {code}, see {log_path}"
    if "Traceback" in text or "Skipping." in text:
        return seconds, f"runner error, see {log_path}"
    return seconds, None


def read_outcome(folder):
    """(seconds, problem or None) that the run left in a window's folder."""
    path = os.path.join(folder, "outcome.txt")
    if not os.path.isfile(path):
        return 0.0, f"no outcome in {folder}: run the windows first"
    with open(path) as outcome:
        lines = outcome.read().split("\n")
    if len(lines) < 2 or not lines[0].strip().isdigit():
        return 0.0, f"unreadable outcome {path}"
    return float(lines[0]), lines[1].strip() or None


def item_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
        elif value.is_text():
            box += value.text().bbox()
    return box


def finish(summary_path, lines):
    """Writes and prints the summary, and returns the exit code that its last line gives."""
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1].startswith("DRC WINDOWS PASS") else 1


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("signoff_drc")
    parser.add_argument("out")
    parser.add_argument("--core", default="200,309.61")
    parser.add_argument("--border", type=float, default=RULE_REACH)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--cap", type=float, default=1800)
    parser.add_argument("--windows", default="")
    parser.add_argument("--area", default="")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--run-only", action="store_true")
    mode.add_argument("--judge-only", action="store_true")
    args = parser.parse_args(argv[1:])

    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "runs.txt" if args.run_only else "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # INPUTS
    failures = []
    if args.border < RULE_REACH:
        failures.append(f"border {args.border} um is under the rules' reach of {RULE_REACH} um")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        failures.append(f"no cell {args.top} in {args.gds}")
    else:
        failures += [f"layer {text} is drawn" for text in long_reach_layers(layout, top)]
    if failures:
        return finish(summary_path, failures + [f"DRC WINDOWS FAIL: {len(failures)} input problems, no window run"])

    # WINDOWS
    unit = layout.dbu
    die = top.bbox()
    core_width, core_height = (int(round(float(part) / unit)) for part in args.core.split(","))
    area = db.DBox(*(float(part) for part in args.area.split(","))).to_itype(unit) if args.area else die
    windows, columns, rows = window_grid(area, die, core_width, core_height, int(round(args.border / unit)))
    chosen = [int(part) for part in args.windows.split(",")] if args.windows else list(range(len(windows)))
    if not chosen or any(not 0 <= index < len(windows) for index in chosen):
        return finish(summary_path, [f"DRC WINDOWS FAIL: windows {args.windows} not in the grid of {len(windows)}"])
    with open(os.path.join(args.out, "windows.txt"), "w") as listing:
        for index, (core, window) in enumerate(windows):
            listing.write(f"{index} core {core.to_dtype(unit)} window {window.to_dtype(unit)}\n")

    # RUNS
    # Windows are cut while the first ones run
    jobs = {}
    outcomes = {}
    if args.judge_only:
        for index in chosen:
            name = f"{args.top}_w{index:03d}"
            folder = os.path.abspath(os.path.join(args.out, name))
            jobs[index] = (name, folder, os.path.join(folder, f"{name}.gds"))
            outcomes[index] = read_outcome(folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for index in [] if args.judge_only else chosen:
            name = f"{args.top}_w{index:03d}"
            folder = os.path.abspath(os.path.join(args.out, name))
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            gds = os.path.join(folder, f"{name}.gds")
            write_window(layout, top, name, windows[index][1], gds)
            jobs[index] = (name, folder, gds)
            futures[pool.submit(run_window, gds, name, folder, args.cap)] = index
        for future in concurrent.futures.as_completed(futures):
            index = futures[future]
            outcomes[index] = future.result()
            seconds, problem = outcomes[index]
            with open(os.path.join(jobs[index][1], "outcome.txt"), "w") as outcome:
                outcome.write(f"{seconds:.0f}\n{problem or ''}\n")
            print(f"window {index} ended after {seconds:.0f} s{', ' + problem if problem else ''}", flush=True)

    if args.run_only:
        lines = [f"window {index}: {outcomes[index][1]}" for index in chosen if outcomes[index][1]]
        verdict = "FAIL" if lines else "PASS"
        lines.append(f"DRC WINDOWS RUN {verdict}: {len(chosen) - len(lines)} of {len(chosen)} windows ran to their end, "
                     "nothing judged")
        with open(summary_path, "w") as summary:
            summary.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict == "PASS" else 1

    # Sign-off's rule list is read only now, so that the windows can run beside it
    declared, problems = declared_rules(args.signoff_drc)
    failures += problems

    # COUNT
    lines = []
    counted = {}
    apart = {}
    die_um = die.to_dtype(unit)
    for index in chosen:
        name, folder, gds = jobs[index]
        core, window = (box.to_dtype(unit) for box in windows[index])
        seconds, problem = outcomes[index]
        if problem:
            failures.append(f"window {index}: {problem}")
            lines.append(f"window {index} {window}: {seconds:.0f} s, failed")
            continue
        report, rules, problem = load_report(os.path.join(folder, f"{name}_{name}_full.lyrdb"))
        if problem:
            failures.append(f"window {index}: {problem}")
            continue
        failures += [f"window {index} missed rule {rule}" for rule in sorted(declared - rules)]

        window_layout = db.Layout()
        window_layout.read(gds)
        srams = sram_boxes(window_layout, window_layout.top_cell())
        inside = 0
        outside = 0
        for item in report.each_item():
            category = report.category_by_id(item.category_id())
            cell = report.cell_by_id(item.cell_id()).name()
            box = item_box(item)
            if cell != name or box.empty():
                failures.append(f"window {index}: {category.name()} marker in cell {cell} has no place on the top")
                continue
            if not in_core(box.center(), core, die_um):
                outside += 1
                continue
            holder = next((sram for sram, extent in srams if box.inside(extent)), None)
            if holder:
                key = (category.name(), holder)
                apart[key] = apart.get(key, 0) + 1
            else:
                key = (category.name(), category.description)
                counted[key] = counted.get(key, 0) + 1
                inside += 1
        lines.append(f"window {index} {window}: {seconds:.0f} s, {len(rules)} rules, "
                     f"{inside} markers in the core, {outside} outside it")

    # SUMMARY
    for (rule, description), count in sorted(counted.items()):
        lines.append(f"{rule}: {count}  {description}")
    for (rule, cell), count in sorted(apart.items()):
        lines.append(f"left out, inside {cell}: {rule}: {count}")
    lines += failures
    total = sum(counted.values())
    verdict = "PASS" if total == 0 and not failures else "FAIL"
    tail = f", {sum(apart.values())} left out inside macros" if apart else ""
    trouble = f", {len(failures)} run problems" if failures else ""
    lines.append(f"DRC WINDOWS {verdict}: {total} markers in {len(declared)} rules, {len(chosen)} of "
                 f"{columns} x {rows} windows of {args.top}{tail}{trouble}")
    return finish(summary_path, lines)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
