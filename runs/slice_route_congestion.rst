Slice clock tree and global route
=================================

The slice of 1b8f5da was placed again and taken through the clock tree to a global route
without overflow. The runs below used ``flow/cts.tcl``, ``flow/scan_reorder.tcl`` and
``flow/global_route.tcl`` with 4 to 8 threads. Figures at SS in functional mode, hold at FF,
both corners loaded together.

Clock tree and scan hops
------------------------

The first tree (b1ee8dd, ``slice_clock_tree.rst``) needed 11,644 hold cells, almost all on
scan hops between flops of different clock leaves. The chains are now dealt again once the
tree exists: the flops of one leaf net stay together in one chain, leaves go to the chains in
the order of their mean x, and each chain keeps its ports and its first and last links. Hold
repair may use the HB delay cells, and the tree builder adds no dummy loads.

========================== ============== ==============
figure                     b1ee8dd tree   1b8f5da tree
========================== ============== ==============
hops between clock leaves  17,723         3,660
longest chain              429            434
hold cells                 11,644         1,416
clock cells                5,814          5,708
cells                      102,133        89,777
utilization                60.3%          58.1%
setup WNS, SS              -35.9 ps       +2.7 ps
hold WNS, FF               -2.9 ps        +8.7 ps
========================== ============== ==============

Two other trees were tried and dropped. With the word gates' nets skipped, the tree builder
put every gate on a tree of its own for "macros" 229 ps ahead of the registers (spread of the
register arrivals 163 to 487 ps). With ``-no_insertion_delay`` as well it built one tree, but
the three kinds of register sat at about 300 ps (free), 373 ps (under a word gate) and 432 ps
(under a unit gate with a tree below it). Hanging the word gates on the register leaves or
their parents after the tree overloaded those nets (latency up to 693 and 861 ps).

Every tree's root net gets a double-spacing rule, and so did the 2,970 small trees under the
word gates. The global router then spent each round of 30 overflow iterations turning those
rules off again (GRT-0273) and had not converged after 45 minutes. The rule now stays on the
13 nets of the main tree only.

Congestion
----------

With the cells packed at a target density of 0.72 into about 78% of the free area, and a
flat layer adjustment of 0.25, the first global route had 90,139 overflowing tracks before its
iterations (M2 53,292, M4 23,585) and did not converge. The placer's own estimate saw no
congestion (top 0.5% of tiles at 0.80), so its routability mode changed nothing. The map
(``trf_slice_congestion_before.png``, overflow in orange, memories in blue) shows one hot spot
of about 80 x 80 um in the middle of the core. Its nets belong mostly to the slot allocation
(142,000 mentions in the congestion report), the clock (56,000), the realignment (29,000) and
the reservation table (21,000). The slot allocation already sat at 51% density there, against
62% for the slice, since its 256-word link and sideband arrays with their two read ports wire
far more than their area.

Three changes went in together:

* target density 0.62, so that the cells spread over the whole free area;
* a density screen of soft blockages, 1 um in every 4 um, over the centre of the core between
  the memory columns (35 to 75% of the width, 25 to 80% of the height), which keeps a quarter
  of that area free in global placement;
* layer adjustments of 0.25 on M2, 0.15 on M3, 0.1 on M4, 0.05 on M5 and 0 on M6, so that the
  upper layers take the long wires.

=============================== ============== ==================
figure, before the iterations   density 0.62,  density 0.62,
                                flat 0.25      screen and layers
=============================== ============== ==================
overflow, all layers            90,139         14,342
overflow on M2                  53,292         4,986
overflow on M4                  23,585         7,312
largest horizontal tile excess  21             8
=============================== ============== ==================

The adjustments alone, without the screen, gave 31,315. With the screen the remaining spots lie
over the memory columns (``trf_slice_congestion_after.png``), where wires that cross a memory
have only M5 and M6, and the router cleared them in 14 iterations: zero overflow, usage M2 60%,
M3 58%, M4 58%, M5 33%, M6 45%. The placed slice met timing with the screen as well (+2.1 ps),
and after the tree it read -4.6 ps setup and +6.6 ps hold with 1,556 hold cells and 90,193
cells (58.4%).

Routing the clock on M4 to M6 alone changed the overflow by less than 1% and was not kept.

Timing at global route
----------------------

The stage's first run repaired on global-route parasitics (973 buffers for 480 slew misses,
setup repair to -34.8 ps, 270 hold buffers) and only then opened the router's incremental
round, so the repaired nets kept their old guides: -342 ps at SS and -69 ps of hold at FF after
the round. A second round on that database, opened ahead of its repairs, reached -14.7 ps. The
stage now opens the round first. Run so from the tree, it ended at -213 ps and -110 ps of hold,
with the worst path launched at 586 ps against a mean insertion of 404 ps at the tree's
estimate; the routed clock nets are the next thing to read. No detailed route has been run.
