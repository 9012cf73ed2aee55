#!/usr/bin/env python3
"""Cell counts per level from Yosys' stat -json, written as a table for runs/."""
import argparse
import json
import math
import re


def read_stat(path):
    text = open(path).read()
    return json.loads(text[text.index("{"):])["design"]


def count(cells, pattern):
    return sum(n for name, n in cells.items() if re.match(pattern, name))


parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True)
parser.add_argument("--top")
parser.add_argument("--slices", type=int, required=True)
parser.add_argument("--chain-flops", type=int, default=450)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

rows = []
levels = [("trf_slice", args.slice)] + ([("trf_top", args.top)] if args.top else [])
for level, path in levels:
    design = read_stat(path)
    cells = design["num_cells_by_type"]
    macros = count(cells, r"fakeram|trf_slice$")
    standard = design["num_cells"] - macros
    flops = count(cells, r"DFF|SDF")
    gates = count(cells, r"ICG")
    slvt = count(cells, r".*_ASAP7_75t_SL$")
    rows.append({
        "level": level,
        "cells": standard,
        "flops": flops,
        "gates": gates,
        "macros": macros,
        "area": design["area"],
        "slvt": 100.0 * slvt / standard,
    })

slice_row = rows[0]
chains = math.ceil(slice_row["flops"] / args.chain_flops)
placed = args.slices * slice_row["cells"] + (rows[1]["cells"] if len(rows) > 1 else 0)

with open(args.out, "w") as out:
    out.write("Synthesis cell counts\n=====================\n\n")
    out.write("Counts from Yosys after mapping to the ASAP7 SS libraries, before scan,\n"
              "placement and repair. Macros are counted apart from standard cells, and the\n"
              "area column includes the macros of the level. This file is written by\n"
              "scripts/synth_counts.py (make synth-counts) from the synthesis reports.\n\n")
    header = ["level", "standard cells", "flip-flops", "clock gates", "macros",
              "area (um2)", "SLVT share"]
    table = [header] + [[r["level"], f'{r["cells"]:,}', f'{r["flops"]:,}', str(r["gates"]),
                         str(r["macros"]), f'{r["area"]:,.0f}', f'{r["slvt"]:.1f}%']
                        for r in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out.write(rule + "\n")
    for i, row in enumerate(table):
        out.write(" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() + "\n")
        if i == 0:
            out.write(rule + "\n")
    out.write(rule + "\n\n")
    longest = math.ceil(slice_row["flops"] / args.chains)
    out.write(f"The slice has {args.chains} scan chains, fixed at the first synthesis. This "
              f"netlist would give\nceil({slice_row['flops']:,} / {args.chain_flops}) = {chains}, "
              f"and its longest chain holds {longest:,} flops.\n")
    if len(rows) > 1:
        out.write(f"Placed standard cells with {args.slices} slices: "
                  f"{args.slices} x {slice_row['cells']:,} + {rows[1]['cells']:,} = {placed:,}.\n")
print(f"slice flops {slice_row['flops']} chains {chains} of {args.chains}")
