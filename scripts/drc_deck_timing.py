"""Time sign-off's written DRC decks on cut-outs of sign-off's checked GDS.

Usage:
  drc_deck_timing.py RUN_DRC_DIR OUT_DIR CAP_S JOBS DECK[,DECK...] CUT [CUT ...]

RUN_DRC_DIR is the drc folder of a sign-off run: it holds checked.gds and,
for each DECK (such as extra0), DECK.drc and DECK.log.cmd as that run wrote
them. Each deck runs as its command line says, with only the input, the
report and the top cell replaced by the cut-out's.

A CUT is NAME:X0,Y0,X1,Y1[:OPTION,...] in um. Options:
  nofill   remove the filler instances (sg13g2_fill_*) before cutting
  deep     run the deck with run_mode=deep instead of the written mode

For each cut-out the script writes the cut GDS, counts its shapes on the
layers that the latch-up and front-end rules read, measures the largest
merged polygon of each of those layers (vertices and extent), runs every
deck under a time cap of CAP_S seconds, JOBS at a time, and writes
OUT_DIR/table.csv and OUT_DIR/table.txt. A run that reaches the cap is
written as '>CAP'; a run that fails otherwise is written as 'failed' and
makes the script exit 1.
"""
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as db

LAYERS = {"Activ": (1, 0), "NWell": (31, 0), "pSD": (14, 0), "GatPoly": (5, 0), "Cont": (6, 0)}
MERGED = ("Activ", "NWell", "pSD")


def parse_cut(text):
    parts = text.split(":")
    if len(parts) not in (2, 3):
        sys.exit(f"bad cut-out '{text}': NAME:X0,Y0,X1,Y1[:OPTIONS]")
    box = [float(v) for v in parts[1].split(",")]
    if len(box) != 4:
        sys.exit(f"bad box in '{text}'")
    options = set(parts[2].split(",")) if len(parts) == 3 else set()
    unknown = options - {"nofill", "deep"}
    if unknown:
        sys.exit(f"unknown option {sorted(unknown)} in '{text}'")
    return parts[0], box, options


def make_cut(source, name, box, options, out_dir):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if "nofill" in options:
        doomed = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_fill")]
        for inst in doomed:
            inst.delete()
    cut_index = layout.clip(top.cell_index(), db.DBox(*box))
    cut = layout.cell(cut_index)
    cut.name = name
    path = os.path.join(out_dir, f"{name}.gds")
    options_out = db.SaveLayoutOptions()
    options_out.select_cell(cut_index)
    layout.write(path, options_out)
    # Shapes are counted in the cut-out as written, read back alone.
    layout = db.Layout()
    layout.read(path)
    cut = layout.top_cell()
    stats = {"cut": name, "width_um": box[2] - box[0], "height_um": box[3] - box[1],
             "options": "+".join(sorted(options)) or "-"}
    total = 0
    for label, (num, dt) in LAYERS.items():
        index = layout.find_layer(num, dt)
        region = db.Region() if index is None else db.Region(cut.begin_shapes_rec(index))
        count = region.count()
        total += count
        stats[f"{label}_shapes"] = count
        if label in MERGED:
            most, extent = 0, 0.0
            for poly in region.merged().each():
                vertices = poly.num_points()
                if vertices > most:
                    most = vertices
                    extent = max(poly.bbox().width(), poly.bbox().height()) * layout.dbu
            stats[f"{label}_max_vertices"] = most
            stats[f"{label}_max_extent_um"] = round(extent, 1)
    stats["shapes_read"] = total
    return path, stats


def deck_command(run_dir, deck, cut_gds, cut_name, report, options):
    cmd_file = os.path.join(run_dir, f"{deck}.log.cmd")
    with open(cmd_file) as handle:
        line = handle.read().strip()
    words = shlex.split(line.split("&&", 1)[1])
    replaced = {"input": cut_gds, "report": report, "top_cell": cut_name, "topcell": cut_name}
    if "deep" in options:
        replaced["run_mode"] = "deep"
    out, seen = [], set()
    for i, word in enumerate(words):
        if i > 0 and words[i - 1] == "-rd":
            key = word.split("=", 1)[0]
            if key in replaced:
                word = f"{key}={replaced[key]}"
                seen.add(key)
        out.append(word)
    missing = set(replaced) - seen
    if missing:
        sys.exit(f"{cmd_file}: no -rd {sorted(missing)} to replace")
    return out


def run_one(command, cap, log):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            proc = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=cap)
        except subprocess.TimeoutExpired:
            return f">{cap}"
    elapsed = time.monotonic() - start
    if proc.returncode != 0:
        return "failed"
    with open(log) as handle:
        if not re.search(r"completed in [0-9.]+ seconds", handle.read()):
            return "failed"
    return f"{elapsed:.0f}"


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    run_dir, out_dir, cap, jobs = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    decks = sys.argv[5].split(",")
    cuts = [parse_cut(text) for text in sys.argv[6:]]
    os.makedirs(out_dir, exist_ok=True)
    source = os.path.join(run_dir, "checked.gds")
    for deck in decks:
        for suffix in (".drc", ".log.cmd"):
            if not os.path.isfile(os.path.join(run_dir, deck + suffix)):
                sys.exit(f"{run_dir} has no {deck}{suffix}")
    rows, runs = [], []
    for name, box, options in cuts:
        gds, stats = make_cut(source, name, box, options, out_dir)
        print("cut", stats, flush=True)
        rows.append(stats)
        for deck in decks:
            report = os.path.join(out_dir, f"{name}.{deck}.lyrdb")
            runs.append((stats, deck, deck_command(run_dir, deck, os.path.abspath(gds), name, report, options),
                         os.path.join(out_dir, f"{name}.{deck}.log")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_one, cmd, cap, log): (stats, deck) for stats, deck, cmd, log in runs}
        for future in concurrent.futures.as_completed(futures):
            stats, deck = futures[future]
            stats[f"{deck}_s"] = future.result()
            print("ran", stats["cut"], deck, stats[f"{deck}_s"], flush=True)
    fields = list(rows[0].keys())
    for row in rows:
        fields += [key for key in row if key not in fields]
    with open(os.path.join(out_dir, "table.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    widths = [max(len(f), *(len(str(r.get(f, ""))) for r in rows)) for f in fields]
    with open(os.path.join(out_dir, "table.txt"), "w") as handle:
        handle.write("  ".join(f.ljust(w) for f, w in zip(fields, widths)) + "\n")
        for row in rows:
            handle.write("  ".join(str(row.get(f, "")).ljust(w) for f, w in zip(fields, widths)) + "\n")
    print(open(os.path.join(out_dir, "table.txt")).read())
    failed = [(r["cut"], d) for r in rows for d in decks if r.get(f"{d}_s") == "failed"]
    if failed:
        sys.exit(f"failed runs: {failed}")


if __name__ == "__main__":
    main()
