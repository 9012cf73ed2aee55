Slice: density of the reservation and slot-allocation clusters
===============================================================

The ten-pass detailed route of ``slice, 0272a92`` left its 1,429 markers in two clusters, the
slot reservation at the slice's south-west corner and the slot allocation near its north edge
(``rtl_repairs.rst``). The slice was built again at 5fcd663 on a new machine. Placement and the
tree stage came out equal to those of 0272a92 (same figures, same flow files, 8 threads), so
we read the clusters on these databases with a scratch OpenROAD script that bins the cells in
5 um squares (cell area over bin area, every placed cell but the memories).

Cause
-----

Neither unit is dense after placement. Its bins sit at the placer's level, and the densest
bins of the die then belong to the drain, the scheduler and the realigner (up to 16.8 signal
pins per um2, no markers in the route of 0272a92). The tree stage fills the two clusters:

=============================== ============== ==============
densest bins (cell area)        placed         clock tree
=============================== ============== ==============
reservation, x 0-45, y 0-20 um  61 to 67%      78 to 86%
slot allocation, x 140-180,     53 to 60%      74 to 88%
y 80-140 um
=============================== ============== ==============

Of what the tree stage added, as a share of each window's area:

============================= ================================================================
window                        cells added or resized by the tree stage
============================= ================================================================
x 0-45, y 0-20 um             hold cells (HB4xp67) 3.0%, new gate copies 4.0%, BUFx12 1.6%,
                              gates sized up 2.7%
x 140-180, y 125-150 um       new gate copies (ICGx1) 6.0%, BUFx12 4.5%, larger copies 3.4%,
                              gates sized up 2.2%
============================= ================================================================

The slot allocation's word gates each clock 8 or 15 flops spread along their bit columns, so
the tree stage copies each gate once for every further 40 um group of its flops
(``CTS_GATE_SPAN``). The copies, their feed buffers and the port paths' hold cells land among
the flops, in the two units with the most gated flops per um2 (6,199 and 1,969 scan flops).

Trial: gated flops on a wider master in global placement
--------------------------------------------------------

To hold room beside the gated flops, a trial gave the 19,678 flops behind a clock gate
``SDFHx4`` (1.24 times as wide as ``SDFHx1``) during global placement only, and swapped them
back before stitching and legalization (scratch build, 8 threads, row ``slice, wide flops``).
It changed nothing that matters. The wider flops raised the placer's own density floor from 0.64
to 0.70, so the placer packed every bin, gated or not, to the new floor, and the clusters came
out of it as full as before:

=============================== ============== ==============
densest bins (cell area)        placed         clock tree
=============================== ============== ==============
reservation, x 0-45, y 0-20 um  60 to 64%      76 to 83%
slot allocation, x 140-180,     54 to 60%      77 to 89%
y 80-140 um
=============================== ============== ==============

It also cost 9 ps of placed setup (-6.7 ps against +2.3). The trial's script change is not in
the flow. With the core at 54% by the floorplan's rule, room in these units has to come from
fewer cells added there: fewer gate copies (a gate placed among its word's flops instead of a
span rule), or the hold cells of the port paths placed outside the reservation. Neither has
been tried.

Global route with margins
-------------------------

Every route so far read 70 to 100 ps worse setup after extraction than at global route, and
the routed slice of 0272a92 broke the 320 ps slew limit on 1,207 pins that the estimate had
repaired. Since 5fcd663 the global route stage repairs setup to a margin of 30 ps and slew and
load to 20% under their limits. On the same tree as 0272a92 it reads +10.6 ps and hold +2.3 ps
at FF, against +0.5 and +1.5, with 1,083 cells added (280 hold cells) and no overflow, in 49.8
minutes. Its estimate leaves no pin over a limit.

Detailed route
--------------

The twenty-pass route of ``slice, 5fcd663`` ran at 12 threads beside the bench and mutant runs
and two CI replicas. Its first five passes left 74,923, 21,097, 22,300, 5,837 and 3,137
violations by the router's count (pass 0 took about 80 minutes, pass 1 about 55), close to the
route of 0272a92, whose same passes ended at 19,389, 20,599, 5,705 and 3,292 after the first.
Alone on the machine, passes 5 to 9 took 8 to 15 minutes each and left 2,130, 1,769, 1,455,
1,229 and 1,012 violations, against 2,480, 2,005, 1,864, 1,643 and 1,415 in the route of 0272a92,
so after ten passes the route with the global route's margins has 28% fewer. Its eleventh pass
was still running after 5 hours, when the session ended and stopped it, so it has no database,
no marker locations and no extracted timing.

Trial: gate copies every 80 um
------------------------------

The route of ``slice, d3c0906`` left 114 of its 133 violations in the slot reservation and 19
in the slot allocation, whose densest 5 um bins held 82 to 92% and 88 to 99% cell area after the
tree stage. Since the gate copies were the largest share of what the tree stage added there, a
trial built that slice again from its synthesis with ``CTS_GATE_SPAN`` at 80 um in place of 40
(scratch build, 12 threads, beside the top's global route; not in the flow) and read it after
the tree stage:

============================= ================= =================
after the tree stage          span 40 (flow)    span 80 (trial)
============================= ================= =================
gate copies                   2,471             1,188
setup at SS / hold at FF      -10.5 / +0.5 ps   +1.7 / +0.5 ps
cells, utilization            96,820, 57.4%     95,548, 56.7%
reservation, densest bins     82 to 92%         79 to 84%
slot allocation, densest bins 88 to 99%         85 to 92%
clock pins over 60 ps at SS   37                311
word gates over their slew    1                 117
============================= ================= =================

Halving the copies takes about 7 points off the densest bins and cuts 1,272 cells, but the
longer gate nets put 311 clock pins over the flow's 60 ps target and 117 word gates over their
slew, so the span alone is not the fix. The trial was not routed.

Density screens over the clusters
---------------------------------

The slice already keeps a share of its centre free of cells in global placement with soft
blockages, 1 um in every 4 um, which the legalizer may still use. At f127c97 two more screens
cover the two clusters: 30% of the south-west corner (x 0 to 20% and y 0 to 16% of the core),
where the slot reservation sits, and 25% of the north end of the slot allocation (x 55 to 80%,
y 80 to 95%), whose south part already lies under the centre screen. The placer then spreads
those units over more rows, and the room that the screens held is there for the tree stage's
additions. The slice was built from its synthesis with the screens (row ``slice, f127c97``) and
its densest 5 um bins read as follows, with the same script as above:

============================= ================== ==================
densest bins (cell area)      ``slice, d3c0906`` ``slice, f127c97``
============================= ================== ==================
reservation, placed           64 to 66%          49 to 51%
reservation, global route     85 to 92%          65 to 82%
slot allocation, placed       61 to 69%          57 to 66%
slot allocation, global route 82 to 99%          77 to 84%
============================= ================== ==================

At global route the reservation's densest bins carry 12.3 to 14.0 signal pins per um2 (15.4 to
17.3 before) and the slot allocation's 12.4 to 13.3 (12.6 to 16.9). One reservation bin, at x 10,
y 10 um, still reaches 82%. Placed setup is +4.1 ps (+1.7 ps), the tree stage ends at -23.6 ps on
an input port's path into the descriptor buffer (-10.5 ps), and global route at +25.2 ps with
hold +10.1 ps at FF (+30.7 and +7.3 ps), with no overflow. The tree stage makes as many gate
copies as before (2,481), with 25 clock pins over the 60 ps target (37) and no word gate over its
slew (1). Whether the detailed route leaves fewer markers in the clusters is not known yet.

