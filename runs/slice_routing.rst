Slice routing
=============

The slice of 1b8f5da (placed and clock tree as in ``slice_route_congestion.rst``) was taken
from its global route to a detailed route. Stage scripts ``flow/global_route.tcl`` and
``flow/detail_route.tcl``, 8 threads. Timing at SS in functional mode, hold at FF, both
corners loaded together, global-route parasitics unless said otherwise.

Clock nets round the memories
-----------------------------

The global route of f1dd851 (clock nets on M2 to M6) met no overflow but left -213.3 ps at SS
and -109.9 ps of hold at FF. In the worst hold path the capturing leaf buffer
``clkbuf_leaf_53_core_clk_regs`` added 169 ps at FF, with 2.5 fF on its own net: its input net
``clknet_5_8_0_core_clk_regs`` had 36 fF. That net's driver stands east of reorder bank 1
(x 36.7 to 53.4 um, y 73.7 to 157.7 um) and its six loads west of it, in the 20 um channel
between banks 0 and 1. The router took it south round the memory, about 210 um of guides on
M2 and M3 for a span of 57 um. Among the 7,411 clock nets, 31 ran more than twice their span
plus 20 um, nearly all of them word-gate nets of the slot allocation between the same banks.
The repair had seen the clock before the router's last reroute, so its final report and the
stage's disagreed.

Clock nets now route on M4 to M6 (M4 to M7 at the top), where the tree's wire estimate (M5)
holds and a memory can be crossed on M5 and M6. The same stage then gave -180.5 ps and
-12.3 ps, with no overflow after 13 iterations (usage M2 60%, M3 58%, M4 58%, M5 33%,
M6 46%).

Repairs and the router's last reroute
-------------------------------------

The repairs run inside the router's incremental round. In that run setup repair ended at
-29.7 ps, and the stage read -180.5 ps once legalization had moved the new cells and their
neighbours (up to 13.5 um) and the router had rerouted those nets at the end of the round.
A second round of the same repairs ended at +0.3 ps and read -157.6 ps after its reroute
(hold -0.6 ps). On the 200 worst paths eight nets ran about three times their span, for
example ``u_return/u_drain/net8727`` (73 um span, 230 um of guides on M2 to M6); the rest of
the loss is the legalization's. The stage keeps two rounds (``GRT_REPAIR_ROUNDS``). The
router's own critical-net preference (``-critical_nets_percentage``) was not tried.

============================ ================= ================== ==================
figure                       f1dd851           clock M4 to M6     two rounds
============================ ================= ================== ==================
setup WNS, SS                -213.3 ps         -180.5 ps          -157.6 ps
setup TNS                    -9.0 ns           -5.1 ns            see ``runs.rst``
hold WNS, FF                 -109.9 ps         -12.3 ps           -0.6 ps
cells                        92,146            91,542             92,043
utilization                  59.0%             58.8%              59.0%
overflow                     0                 0                  0
run time                     46 min            36 min             50 min
============================ ================= ================== ==================

Detailed route, fill and stream
-------------------------------

The detailed router needs about 40 GB on this slice (12.5 GB at a tenth of its first pass,
the same with 4 threads as with 8), so it runs alone; it stopped another job's global route
three times by the machine's memory. With ``-droute_end_iter 3`` it ran four passes in
132 minutes:

=========== ============ ==========
pass        violations   time
=========== ============ ==========
0           91,512       33 min
1           about 54,000 36 min
2           44,336       31 min
3           18,494       27 min
=========== ============ ==========

The database was then filled (DECAP and FILLER cells of all three threshold voltages, since
the filler placer stopped on the LVT gaps with R cells alone), extracted with the kit's rules
and streamed with KLayout (``flow/finish.tcl``, ``flow/gds.py``). Timing on the extracted
parasitics, both corners loaded:

========================== =================
figure                     routed and filled
========================== =================
setup WNS, SS              -219.7 ps
setup TNS                  -16.3 ns
hold WNS, FF               +0.3 ps
cells                      92,043
utilization                59.0%
SLVT share                 2.9%
router markers             18,494
========================== =================

The worst path is the one of the global route, now 62 ps worse: ``u_return/u_drain/wire8778``
drives 45.7 fF of a net that the router took round, and the next buffer arrives 255 ps later.
The stage's route had been judged at -157.6 ps, which is beyond what the plan allows for a
detailed route (timing nearly met); it was started anyway, bounded, to give the slice a GDS and
a first whole sign-off run in the same session.

The stages ran by their scripts in a worktree of cf6be9e with the fill change of 009afb3
(flow settings and scripts otherwise as committed there), on the RTL of 1b8f5da. Every
stage's settings sit in ``flow/backend.mk``, which every stage after placement stamps, so a
change of the fill cells alone would rerun the clock tree: the finish and stream were started
by hand with the Makefile's environment. Its layout picture has since been replaced by that of ``slice_frozen_route.rst``.

Since 0dc0f24 each stage's stamp holds the values of the settings that it reads, not the whole
of ``flow/backend.mk``.

Repair on the routed database
-----------------------------

The ECO stage (``flow/eco.tcl`` of 0dc0f24, 12 threads) ran on this routed slice. It extracted
the routed database, read the SPEF at both corners, and repaired slew, setup and hold inside the
router's incremental round, with unchanged cells locked during legalization:

========================== ================ ====================
figure                     routed           after the repairs
========================== ================ ====================
slew violations            592 nets         0 (513 buffers, 14 resized)
setup WNS, SS              -219.7 ps        -72.8 ps
setup endpoints missed     437              93
setup TNS                  -14.9 ns         -1.8 ns
hold WNS, FF               +0.3 ps          +10.1 ps (25 buffers)
========================== ================ ====================

Setup repair swapped the threshold voltage of 1,130 cells and resized 6, which left hold at
-26.2 ps before hold repair. The worst endpoint left
is the enable of a slot-allocation word gate (``gen_word[224].u_side_gate``). In all 1,671 cells
were new or resized and 3,844 nets lost their wires. These figures are the repairs' own, on the
extracted parasitics of unchanged nets and estimates for changed ones. The incremental global
route that ends the round then ran single-threaded for over 40 minutes, and the stage was stopped
before its detailed route, which needs about 40 GB, so that the top's sign-off run and the power
run could have the memory. So the stage has no database yet and stays out of the chain.
