Slice clock-pin slew and routing hot spots
==========================================

The routed slice of 1b8f5da (``slice_routing.rst``) had 302 clock pins over the 60 ps limit at
TT, all but one in the slot allocation (worst 282.9 ps at
``u_return/u_slot_alloc/gen_word[221].side_word[0]$_DFF_P_/CLK``), and its detailed route
stopped with 18,494 markers in four clusters. Both were traced back to the clock tree, the
pins and the placement, and the fixes were judged at global route. The trials started from the
synthesized netlist of 1b8f5da and ran the stage scripts with 4 threads. Slews below are the
worst of rise and fall at each pin, on global-route parasitics unless said otherwise.

Clock-pin slew
--------------

At the clock tree stage the slews were nearly all within the limit: on placement estimates
only 2 register clock pins were over 60 ps at TT and 21 at SS (worst 84 ps, at a memory
clock buffer). At global route the same tree had 601 register clock pins over at TT (731 at
SS, 568 at FF), and the slew hardly depended on the corner (437 ps at TT, 439 ps at FF), so the
wire was the cause. The word gates of the slot allocation each clock 8 or 15 flops, but a
word's flops sit beside the read logic of their bits, so one gate's flops spread over up to
170 um and often across a reorder-buffer bank. The tree builder placed the small tree's branch
buffers by geometry, and the router keeps only the inner tree nets on M4 to M6; a net into
register clock pins takes every layer. The leaf nets therefore went on M2 and M3 round the
banks and through the crowded channels::

   clknet_1_1_0_u_return\/u_slot_alloc\/gen_word\[191\].side_clk 332.5 ps
     span 59 um, guides 191 um (M2 44, M3 55, M4 33, M5 35, M6 24), driver at x 184.7 um,
     six of its seven flops at x 219 to 228 um, east of bank 2 (x 197.4 to 214.2 um)

Of the 7,411 clock nets, 306 crossed a memory, and every leaf net over 60 ps spanned more
than 30 um. M6 over banks 1 and 2 was the fullest layer of the slice, since every net of a
channel leaves it there or at its south end.

Three trials were dropped. Splitting the long leaf nets after the tree alone put the new
buffers on the small trees' root nets, which then ran up to 170 um on M4 to M6 (registers
fine, 379 buffer inputs over at TT, worst 272 ps). A slew target for the tree builder
(``configure_cts_characterization -max_slew 45``), buffers every 50 um
(``-distance_between_buffers``) and tighter sink clusters changed neither the small trees
nor the estimate. Splitting the inner nets as well loaded the clock port's net (171 ps at SS).

The clock tree stage now copies each word gate, before the tree is built, once for every
further group of its flops; a group lies on one side of every memory and spans at most 60 um
(``CTS_LEAF_SPAN``). The copies share the gate's clock, enable and test enable, so every gated
flop keeps its gate's function, and the tree builder balances them like the gates. Leaf nets
that still cross a memory or span more than 60 um are split after the tree, and each memory's
clock buffer sits halfway between its feed and the clock pin at the memory's far corner. Each
stage report now gives the worst clock-tree pin slew at the slow corner and the count over
60 ps.

Routing hot spots
-----------------

The markers of the stopped detailed route were counted by 10 um tile against the guide usage
of the global route that it followed (share of the raw tracks of each layer). Tiles with 300
markers or more used 64% of M3 and 69% of M4, tiles with fewer than 20 used 39% and 42%, while
M2 differed little (37% and 29%). The global router, derated by 0.15 on M3 and 0.1 on M4, saw no
overflow in either. The four clusters had these causes:

* x 60 to 100, y 0 to 20 um (6,516 markers): ``place_pins`` packed the 545 completion pins into
  22 um (x 72 to 94 um) of their 97 um share, with their input buffers and registers behind
  them at up to 84% utilization. The pins are now placed evenly over the whole edge, each group
  in name order on M3 and M5 by turns, in the same west-to-east order.
* x 140 to 180, y 100 to 140 um, x 180 to 200, y 40 to 60 um and x 0 to 60, y 40 to 60 um: flop
  arrays of the slot allocation, the reservation and the completion write at about 53%
  utilization, with a third of the markers on clock nets (1,446 of 3,935, 710 of 1,908 and 438
  of 1,359). There the 6,500 nets of the gates' small trees crossed the arrays and the
  channels. The gate copies keep each leaf net local.
* The channels between the reorder-buffer pairs held 30 to 36% cells of other units, whose
  nets had to leave the channel over the banks. A density screen now keeps half of each
  channel free in global placement (18 to 19% after placement).

The guide usage in the four clusters and over the core:

======================= ======================== ========================
region (um)             before: M3, M4, M5, M6   after: M3, M4, M5, M6
======================= ======================== ========================
x 60-100, y 0-20        52, 56, 42, 46%          38, 51, 9, 19%
x 140-180, y 100-140    56, 71, 50, 73%          43, 57, 27, 52%
x 180-200, y 40-60      64, 72, 61, 70%          43, 32, 16, 23%
x 0-60, y 40-60         56, 63, 38, 53%          37, 26, 7, 3%
whole core              37, 40, 26, 41%          33, 33, 15, 30%
======================= ======================== ========================

Tiles above 65% on M3 or M4 fell from 145 to 84. The fullest tile after the change is M4 at
x 80 to 90, y 60 to 70 um, just south of the banks' channel mouths.

Figures
-------

The committed chain of this branch ran from the floorplan through the global route stage
(``flow/global_route.tcl`` with its two repair rounds). The first two columns are global routes
without the repair rounds, on the placement of 1b8f5da and on the trial (the committed
placement and gate copies, with the memory buffers still at their pins). Timing is at SS in
functional mode and hold at FF, both corners loaded together.

============================== ============== ============== ================
figure                         1b8f5da        trial          committed chain
============================== ============== ============== ================
register clock pins over 60 ps 731/601/568    0/0/0          0/0/0
  at SS/TT/FF
other tree pins over 60 ps     104/70/61      81/53/43       100/51/42
  at SS/TT/FF
worst clock-tree pin, SS/TT    442/437 ps     147/140 ps     115/105 ps
usage M2/M3/M4/M5/M6 (%)       60/58/58/33/46 55/52/49/19/35 55/52/49/19/35
wire length                    1,708,939 um   1,425,379 um   1,427,804 um
overflow, router iterations    0, 14          0, 5           0, 4
============================== ============== ============== ================

The stage figures against the run of ``slice_routing.rst`` (1b8f5da, its second global-route
row):

============================ ============== ================
figure                       1b8f5da        committed chain
============================ ============== ================
placed: setup WNS, SS        +2.1 ps        +4.4 ps
clock tree: setup WNS, SS    -4.6 ps        -11.0 ps
clock tree: hold WNS, FF     +6.6 ps        +5.5 ps
clock cells                  5,807          9,452
hold cells at the tree       1,556          2,861
global route: setup WNS, SS  -157.6 ps      +7.4 ps
global route: TNS            -1.2 ns        0.0 ns
global route: hold WNS, FF   -0.6 ps        +10.0 ps
cells                        92,043         97,640
utilization                  59.0%          62.5%
global-route stage time      50 min         27 min (4 threads)
============================ ============== ================

The repair rounds read -67.4 ps after the first round's reroute and +7.4 ps after the second.
The gate copies and their small trees cost 3,600 clock cells and 1,300 more hold cells (mostly
on scan hops), 4 points of utilization after the tree.

What is open
------------

The remaining pins over 60 ps are inputs of the main tree's last level and of the split
buffers below ``clknet_5_10_0_core_clk_regs`` and its neighbours (worst
``clkbuf_leaf_94_core_clk_regs/A``, 105 ps at TT), and the clock pins of reorder banks 0 and 1
(90 ps at TT), whose buffers stand halfway to their feed. Sign-off checks only the register
clock pins, which are all within the limit here, but the block specification asks for the
tree to meet the limit at the slow corner, so these are the next work. The SDC sets no
clock-path slew limit.

No detailed route was run, so the marker count after these changes is not known; the figures
above are global-route estimates. The committed layer adjustments are unchanged (0.25 on M2 to
0 on M6), and they did not foresee the markers. From the tile counts above, adjustments of 0.3
on M2, 0.35 on M3 and M4, 0.2 on M5 and 0.15 on M6 would put the marked tiles over capacity
and leave the rest under it. A global route of the 1b8f5da tree with them was stopped after
two rounds of ten congestion iterations without converging, before it wrote its overflow map,
and the committed placement has not been routed with them. The router's critical-net
preference (``-critical_nets_percentage``) was not tried. The fullest tile is now M4 at x 80 to 90, y 60 to 70 um
(124% of its raw tracks).
