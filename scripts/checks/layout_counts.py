import argparse
import os
import re
import sys
from pathlib import Path

import odb

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
COPIES = 4


class CannotRun(Exception):
    pass


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def load_block(path, lefs):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        if not lefs:
            raise CannotRun("a DEF needs its LEF files (--lef)")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise CannotRun(f"no LEF {lef}")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return chip.getBlock()


def count(block, hold_name):
    per_micron = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "slvt": 0, "used": 0.0, "hold_masters": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        if inst.getPlacementStatus() != "NONE":
            box = inst.getBBox()
            figures["used"] += box.getDX() * box.getDY() / per_micron ** 2
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / per_micron ** 2
        figures["cells"] += 1
        figures["area"] += area
        if master.getName().endswith("_SL"):
            figures["slvt"] += 1
        if hold_name.fullmatch(inst.getName().rsplit("/", 1)[-1]):
            figures["hold"] += 1
            figures["hold_area"] += area
            figures["hold_masters"][master.getName()] = figures["hold_masters"].get(master.getName(), 0) + 1
    core = block.getCoreArea()
    figures["core"] = core.dx() * core.dy() / per_micron ** 2
    if figures["cells"] == 0 or figures["core"] <= 0:
        raise CannotRun(f"{block.getName()} has no cells or no core")
    return figures


def check(arguments, lines, problems):
    hold_name = re.compile(arguments.hold_name)
    levels = [("cor_cluster", arguments.cluster, arguments.cluster_hold_pct),
              ("stibnite_cor", arguments.top, arguments.top_hold_pct)]
    figures = {}
    for level, path, _ in levels:
        figures[level] = count(load_block(path, arguments.lef), hold_name)
        lines.append(f"{level}: {path}")
    lines.append(f"hold buffers are instances named {arguments.hold_name}: repair_timing -hold, the hold patch and the ECO's delay buffers at the cluster port windows")
    lines.append("")

    lines.append(f"{'level':14} {'cells':>8} {'area um2':>10} {'hold':>6} {'hold um2':>9} {'hold %':>7} {'limit':>6} "
                 f"{'slvt':>7} {'slvt %':>7}")
    for level, _, limit in levels:
        level_figures = figures[level]
        hold_pct = 100 * level_figures["hold_area"] / level_figures["area"]
        slvt_pct = 100 * level_figures["slvt"] / level_figures["cells"]
        lines.append(f"{level:14} {level_figures['cells']:8d} {level_figures['area']:10.1f} {level_figures['hold']:6d} "
                     f"{level_figures['hold_area']:9.1f} {hold_pct:7.2f} {limit:6.1f} {level_figures['slvt']:7d} {slvt_pct:7.2f}")
        if hold_pct >= limit:
            problems.append(f"{level}: hold buffers are {hold_pct:.2f}% of cell area, limit under {limit}%")
        if slvt_pct > arguments.slvt_pct:
            problems.append(f"{level}: SLVT is {slvt_pct:.2f}% of cells, limit {arguments.slvt_pct}%")
        masters = ", ".join(f"{name} {number}" for name, number in sorted(level_figures["hold_masters"].items()))
        if masters:
            lines.append(f"{'':14} hold buffer cells: {masters}")

    # Flat count: the cluster is placed four times.
    cluster, top = figures["cor_cluster"], figures["stibnite_cor"]
    flat_cells = COPIES * cluster["cells"] + top["cells"]
    flat_slvt = COPIES * cluster["slvt"] + top["slvt"]
    flat_pct = 100 * flat_slvt / flat_cells
    lines.append(f"{'flat':14} {flat_cells:8d} {'':10} {'':6} {'':9} {'':7} {'':6} {flat_slvt:7d} {flat_pct:7.2f}")
    if flat_pct > arguments.slvt_pct:
        problems.append(f"flat: SLVT is {flat_pct:.2f}% of cells, limit {arguments.slvt_pct}%")

    # Cluster utilization, cells and banks over the core, on the floorplan check's window.
    utilization = 100 * cluster["used"] / cluster["core"]
    low, high = arguments.utilization - arguments.below, arguments.utilization + arguments.above
    lines.append("")
    lines.append(f"cluster utilization {utilization:.1f}% ({cluster['used']:.0f} of {cluster['core']:.0f} um2), "
                 f"{arguments.utilization:.0f}% planned, window {low:.0f}% to {high:.0f}%")
    if not low <= utilization <= high:
        problems.append(f"cor_cluster: utilization {utilization:.1f}% is outside {low:.0f}% to {high:.0f}%")

    cluster_hold = 100 * cluster["hold_area"] / cluster["area"]
    top_hold = 100 * top["hold_area"] / top["area"]
    return (f"hold buffers {cluster_hold:.2f}% (cluster), {top_hold:.2f}% (top); SLVT {flat_pct:.2f}% flat; "
            f"cluster utilization {utilization:.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers, SLVT share and cluster utilization of the final databases.")
    parser.add_argument("--cluster", default="build/cor_cluster/final.odb", help=".odb, or .def with --lef")
    parser.add_argument("--top", default="build/stibnite_cor/final.odb", help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
    # repair_timing -hold names its buffers holdN; the hold patch and the ECO's delay buffers at the
    # cluster port windows are named patch_hold_N and budget_hold_N, and count as hold buffers too.
    parser.add_argument("--hold-name", default=r"(?:hold|patch_hold_|budget_hold_)\d+",
                        help="regular expression for a hold buffer's own name")
    parser.add_argument("--cluster-hold-pct", type=float, default=8.0)
    parser.add_argument("--top-hold-pct", type=float, default=10.0)
    parser.add_argument("--slvt-pct", type=float, default=28.0)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--below", type=float, default=2.0, help="points below the planned utilization accepted")
    parser.add_argument("--above", type=float, default=6.0, help="points above the planned utilization accepted")
    parser.add_argument("--report", default=os.path.join(os.environ.get("CHECKS_BUILD", "build/checks"), "layout_counts.rpt"))
    arguments = parser.parse_args()

    lines = ["hold buffers, SLVT share and cluster utilization of the final databases"]
    problems = []
    try:
        summary = check(arguments, lines, problems)
        if problems:
            lines.append("")
            lines.extend(f"  {problem}" for problem in problems)
            lines.append(f"FAIL layout_counts: {len(problems)} {'miss' if len(problems) == 1 else 'misses'}; {summary}")
        else:
            lines.append(f"PASS layout_counts: {summary}")
    except CannotRun as error:
        lines.append(f"FAIL layout_counts: cannot run, {error}")
        problems.append(str(error))
    except Exception as error:      # a crash is a failure, never a pass
        lines.append(f"FAIL layout_counts: cannot run, {type(error).__name__}: {error}")
        problems.append(str(error))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    sys.stdout.flush()
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    # OpenROAD's Python turns SystemExit into a traceback, so leave directly.
    os._exit(1 if problems else 0)


main()
