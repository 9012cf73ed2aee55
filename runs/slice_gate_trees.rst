Slice: word gates without their small trees
===========================================

The tree stage of this record was tried on branch ``slice-s8`` (b3ba144) and is merged into the main flow.

The tree builder put a root and two leaf BUFx12 below every word gate and gate copy, whatever its
sinks, and those buffers filled the five spots where the detailed route of ``slice, 80b7ea6``
failed (``slice_route_markers.rst``). The tree stage now takes them out once the builder has run.
A gate with at most 32 flops (``CTS_GATE_SINKS``) drives them itself. It is sized from ICGx1 up to
ICGx5 until the slew at each flop is within 50 ps at SS on placement estimates
(``CTS_GATE_SLEW_PS``), with the clock wires estimated on M3 for this step
(``CTS_GATE_WIRE_LAYER``), since the router takes the nets into register clock pins on every layer.
Where ICGx5 cannot hold that, the gate's flops are cut in two and the second half gets a copy of
the gate on the same clock net. The few gates with more flops (up to 265) drive one BUFx12 for
each group of at most 32 in place of the builder's deeper trees.

The builder also held the registers' tree back by six delay buffers at its root (about 144 ps at
SS) and, in main's run, put 459 more into the gates' tree, all sized for the gates' trees as it had
estimated them. All of them are taken out, and the tree is balanced from the timer's arrivals with
the mixed delay chains of the top's tree stage. The target is the mean arrival of the flops that
gates drive themselves, at SS and at FF. Every group more than 15 ps early (``CTS_BALANCE_PS``)
gets a chain ahead of it: the registers' tree at its root, the gates of one leaf of the gates' tree
ahead of that leaf's buffer, or else a single gate. Later groups are left as they are. The memory
clocks, the leaf splits and the scan restitch are unchanged. The gate-copy procedures and the delay
chains now live in ``flow/clock_procedures.tcl``, which both tree stages source.

Trials
------

Each trial started from the placed slice of main (the placement of ``slice, 80b7ea6``, whose stage
stamps equal those of this branch), ran ``flow/cts.tcl`` and ``flow/global_route.tcl`` with 4
threads, and stopped before the detailed route. Timing is at SS in functional mode and hold at FF,
both corners loaded.

* Trial 1 kept the builder's trees below the 27 largest gates, moved each of them that came late
  up past the buffer that drove it, up to three times, and sized the gates on M5 wire estimates.
  Its 66 moves put those gates on a third-level net of the gates' tree, whose pins read up to
  270 ps at global route.
* Trial 2 is the flow of 90dbbe6: one level of buffers below the large gates, no moves, and M3
  estimates for the sizing.
* Trial 3 adds a span limit of its own for the gate copies made before the tree,
  ``CTS_GATE_SPAN`` = 40 um, while leaf nets are still split at 60 um (``CTS_LEAF_SPAN``). The
  copies rose from 1,477 to 2,477.

================================ ================ ================ ================ ================
tree stage                       main (e7177b4)   trial 1          trial 2          trial 3
================================ ================ ================ ================ ================
cells                            98,003           89,616           89,298           90,422
clock cells (``clk*``)           9,637            1,901            1,715            2,199
word gates and copies            2,960            3,398            3,413            4,093
delay buffers                    465 (builder)    295 (chains)     347 (chains)     505 (chains)
utilization                      62.4%            57.9%            57.8%            58.5%
insertion, SS / FF               422.0 / 246.8 ps 358.5 / 211.9 ps 351.6 / 203.8 ps 340.9 / 196.4 ps
latency spread, SS (rise)        289.5 ps         292.4 ps         286.3 ps         261.8 ps
setup skew, SS                   244.0 ps         202.3 ps         183.5 ps         162.9 ps
worst clock pin, SS              77.6 ps          250.4 ps         84.5 ps          77.4 ps
clock pins over 60 ps, SS        41               62               36               27
setup WNS, SS                    -34.4 ps         -18.1 ps         -16.8 ps         -12.9 ps
hold WNS, FF                     +7.9 ps          +8.4 ps          +9.2 ps          +8.5 ps
hold buffers                     2,335            1,685            1,526            1,513
================================ ================ ================ ================ ================

The spread and skew figures are those of ``report_clock_latency`` and ``report_clock_skew``, which
include the memories' clock pins. In trial 3 the registers' tree ends at 327.9 ps and the gates'
own flops at 332.8 ps (SS), and the means of the gate groups run from 315.3 to 398.7 ps. The late
end is the large gates behind their buffers. In main the registers' tree and the gated flops both
averaged about 437 ps.

================================ ================ ================ ================ ================
global route                     main (e7177b4)   trial 1          trial 2          trial 3
================================ ================ ================ ================ ================
cells                            98,415           90,206           89,801           90,780
utilization                      62.6%            58.2%            58.0%            58.6%
setup WNS, SS                    -12.0 ps         +1.6 ps          +0.7 ps          +4.7 ps
hold WNS, FF                     +8.9 ps          +10.1 ps         +10.0 ps         +4.9 ps
hold buffers                     255              207              142              119
worst clock pin, SS              84.9 ps          269.6 ps         95.5 ps          84.4 ps
clock pins over 60 ps, SS        57               176              237              71
overflow                         0                0                0                0
usage M2 / M3 / M4 / M5 / M6     56 52 50 20 36%  57 54 52 22 40%  57 54 52 22 40%  56 52 50 18 36%
wire                             1.456 m          1.516 m          1.521 m          1.434 m
================================ ================ ================ ================ ================

Hot spots
---------

Utilization here is cell area over the whole rectangle of each spot of ``slice_route_markers.rst``,
taps included, and over the ten worst 10 um tiles of the slice (the worst tiles of main, and each
trial's own worst).

====================== ========= ========= ========= ========= ========= ============ ============
run                    A         B         D         C         E         main's tiles own tiles
====================== ========= ========= ========= ========= ========= ============ ============
main, tree stage       0.82      0.73      0.80      0.68      0.87      0.93         0.93
main, global route     0.83      0.73      0.80      0.69      0.87      0.93         0.93
trial 2, tree stage    0.71      0.54      0.66      0.52      0.72      0.73         0.80
trial 2, global route  0.71      0.54      0.66      0.53      0.72      0.73         0.80
trial 3, tree stage    0.72      0.52      0.70      0.58      0.75      0.74         0.81
trial 3, global route  0.72      0.52      0.70      0.59      0.75      0.74         0.82
====================== ========= ========= ========= ========= ========= ============ ============

At the tree stage the clock buffers in the five spots fell from 2,690 to 335 (trial 2) and 420
(trial 3). The spots now sit at 0.52 to 0.75, about where the route-marker record expected (0.51
to 0.70), and none is above the 0.8 of the tiles that held most of the markers. Trial 3 gave back
up to 0.06 (spot C) to its extra gate copies. The worst tiles of the trials lie along the
south edge (x 10 to 90, y 0 to 10 um, in spot A and west of it) and in spot E, at 0.76 to 0.86.

Worst paths
-----------

At global route the worst setup path of trials 2 and 3 (+0.7 and +4.7 ps) runs inside the
completion write, from ``u_return/u_cpl_write/header_tag[3]`` to ``stage_slot``, both on the
registers' tree, with about 1,170 ps of logic. Main's worst path was the known one from
``u_return/u_qp_list/drain_capture`` through the slot allocation to ``u_return/u_drain/head_side``,
whose launch sat behind the six delay buffers. At the tree stage that path is still the worst
(-16.8 ps in trial 2), now between two leaves of the registers' tree 56 ps apart. Hold is worst on
short hops into flops that come late, such as ``u_return/u_realign/first[13]`` into a payload entry
behind a large gate (+9.2 ps at the tree of trial 2). In trial 3 the second round of global-route
repair left ``u_return/u_drain/qp_needs_next[92]`` to ``qp_needs_next[115]`` at +4.9 ps, short of
the 10 ps margin.

Clock-pin slew
--------------

The nets from the gates to their flops carry most of the pins over 60 ps at global route. Of
trial 2's over-limit pins in a session on its database (209 there, 237 in the stage), 141 were
flop clock pins behind gates (worst 95.5 ps at SS, behind an ICGx3 with four flops), 54 were
leaf-buffer inputs of the registers' tree, as in main, and 11 were gate clock pins on the gates'
tree. The M3 estimate during sizing did not bring the gates' nets within the limit, since their
routed wire is longer and more resistive than either estimate. The 40 um copies of trial 3
shorten those nets: its global route has 71 pins over (main 57), a worst pin of 84.4 ps, and less
wire than main (1.434 against 1.456 m). Trial 3 was not broken down by pin.

Recommendation and what is open
-------------------------------

We recommend the flow of trial 3 (``CTS_GATE_SPAN`` = 40) as the tree stage for the next detailed
route. It removes about 7,600 cells and 4 points of utilization, brings the five spots down to 0.52
to 0.75, lowers insertion by 81 ps at SS, and meets setup and hold at global route with less wire
than main and no layer more than 0.2 points fuller. Before sign-off three things are open. The
clock-pin slew at global route is still above main's count (71 against 57 at SS), and sign-off
judges it at TT on the extracted layout. Hold after the second repair round is +4.9 ps, not the
10 ps margin. The large gates' flops come up to 66 ps after the target, which the hold repair covers
but the balance does not.

No detailed route was run, so the effect on the markers is still the record's estimate, and no
sign-off check was run on these trees. The top's tree stage was changed only to source the shared
procedures and was not run.

Detailed route
--------------

The flow of trial 3 was merged (cbc1347) and run from the placed slice of the frozen RTL with 8
threads, as run ``slice, fb57bc8``. Its tree stage and global route repeat trial 3 on that
placement (-12.9 / +8.5 ps, then +0.5 / +10.1 ps, no overflow). The detailed route ran ten passes
in 104 minutes, with a peak of 39.1 GB:

=========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
pass        1        2        3        4        5        6        7        8        9        10
=========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
violations  64,235   22,279   16,371   2,710    962      540      326      278      186      138
minutes     23.1     27.2     22.5     13.1     3.8      2.2      1.7      1.7      1.8      2.4
=========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

Main's route of ``slice, e7177b4`` had 76,379 after its first pass and 3,601 after its sixth. The
138 left are 56 shorts, 44 end-of-line keep-outs, 15 metal spacings, 8 end-of-line spacings, 7 cut
spacings, 2 cut shorts and 6 rechecks. On the extracted layout the slice missed setup by 69.3 ps at
SS (TNS -3.1 ns) on the known path from ``drain_capture`` through the slot allocation, where a
BUFx3 drives 47 fF with 204 ps of slew, and met hold at FF by 1.3 ps.

A second route of 25 passes from the same global route was started to clear the rest. It ran
beside a CI replica and was killed for memory at 38.7 GB in its second pass, so this record and
the sign-off run carry the ten-pass route.

ECO stage
---------

The old ECO stage repaired slew, setup and hold with the resizer on the extracted layout and routed
the changed nets again. On this route its repair reached -16.7 ps and hold +10.0 ps, but the
detailed route grew past 49 GB within five minutes and was killed. The wires it started from were
no longer the router's, as found below.

A first rewrite (c82caea) kept the resizer and took its new sizes back, and reached -5.5 ps. The
resizer crashed (signal 11) on the routed database unless the router's incremental mode was opened,
and sign-off's ``lvs`` then found 496 open nets and 29 shorts in the stage's database. A dump of
every net's wire found the cause in the extraction at the start of both versions of the stage:
``extract_parasitics`` rewrites the wires of the database it runs on, and after it 91,886 of the
92,111 nets had other wires than the router's (``_00_``: 52 entries and 113 um before, 10 and 51 um
after). The finish stage writes its database before it extracts, which is why the routed
databases so far were whole. The run of c82caea was stopped, and nothing of it is recorded as
routed.

The stage now leaves the resizer and the router out, and reads a SPEF that ``flow/extract.tcl``
writes in a session of its own (9eae53a). In each round every data cell on the worst
path to each endpoint with less than 5 ps of setup slack (``ECO_SETUP_MARGIN_PS``) takes its
fastest flavour by ``swapMaster``, which keeps the cell's layout and every wire. Clock buffers and
gates keep their flavours. On this route:

======== ============= ======== ================ ============
round    endpoints     swaps    setup, SS        hold, FF
======== ============= ======== ================ ============
routed   193           --       -69.3 ps         +1.3 ps
1        193           733      -22.2 ps         +1.3 ps
2        2             14       -0.9 ps          +1.3 ps
3        1             6        +0.4 ps          +1.3 ps
======== ============= ======== ================ ============

These rows are from a trial with a zero margin on the same database. The chain's run with the 5 ps
margin made 883, 20 and 6 swaps in three rounds (909 cells, 3.7% SLVT in all) and ended at
+12.7 ps with hold at +1.3 ps. A dump of every net's wire before and after the stage found no
difference.
