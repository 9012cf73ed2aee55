Top: DMA bus repeaters, clock tree and a first global route
===========================================================

The top of commit 69f144b was placed around the slice's views and taken through
its clock tree and a trial global route. The slice was not rebuilt. Its abstract
LEF is the placed slice's, and its timing views were written from the slice's
first clock-tree database, one corner a session, with wires estimated from
placement. The earlier views had come from the placed slice without a tree: a
clock pin of 4,539 fF, ``max_clock_tree_path`` of 1,526 ps at SS and
``min_clock_tree_path`` of 0, which no tree at the top can balance. The new views
give a clock pin of 16 fF and these tree paths (rising edge):

====== ======= ======= ===========
corner min     max     mean
====== ======= ======= ===========
SS     346 ps  448 ps  397 ps
FF     224 ps  297 ps  260 ps
====== ======= ======= ===========

DMA bus
-------

With no placement of its own, the placer put both stages of the bus together in
the middle of the die (x = 333 to 560 um), since a chain of port, flop, flop and
port has the same length wherever its flops sit. The two runs to the ports were
then 330 to 470 um long, and ``repair_design`` strung buffers along them on the
default wire estimate (32 ohm/um), mostly BUFx16f for wire length. On the
current RTL that gave 5,712 buffers and inverters on the bus, 3,536 more than
the port buffers and the inverters behind the stage flops (``SDFH`` has only
``QN``).

The floorplan now places the two stages in columns at a third and two thirds of
the width, two bits a row, in the order of their pins, which sit on M6 in a
70 um band at the middle of the spine. The run drivers (INVx8), the input
buffers (BUFx12f) and the output buffers (BUFx4f) stand beside them and their
nets are kept from the resizer. Without repeaters the placed bus met timing on
an M6 estimate (247 ps, 297 ps of slew). A trial global route then put the bus
on M2, M4 and M6 in equal parts (146,000, 141,000 and 148,000 um of guides), since
OpenROAD has no routing layer range for a single net, and on those parasitics
the bus read -91 ps and 1,215 ps of slew. Each run therefore has one BUFx8
halfway, in columns at a sixth, a half and five sixths of the width, which holds
the slew under the limit on any horizontal layer.

=============================== ================ ================ ================
figure                          placer's choice  stages placed    with repeaters
=============================== ================ ================ ================
cells on the bus (no flops)     5,712            2,199            3,808
repeaters beyond the minimum    3,536            0                1,632
buffers from ``repair_design``  15,192           11,520           11,449
top cells placed                67,071           63,375           64,940
bus slack, default estimate     107 ps           130 ps           171 ps
bus slack, M2                   --               --               108 ps
bus slack, M6                   215 ps           247 ps           238 ps
run slew, default / M2 / M6     258 / -- / 254   500 / -- / 297   173 / 230 / 120
top WNS at placement, SS        +2.8 ps          +2.4 ps          +11.4 ps
=============================== ================ ================ ================

The minimum is 544 input buffers, 1,088 run inverters and 544 output buffers
(2,176). The cells beyond the runs are buffers on the scan hops from the stage
flops. ``make dma-report`` writes these figures to ``reports/dma_bus.txt``. The
bus power has not been measured again; the idle ratio needs the routed netlist
and the bench's activity.

Clock tree
----------

``flow/cts_top.tcl`` builds the register tree as the slice does, with the six
slice clock gates taken off it. The gates stand in the spine in front of the
slice clock pins, and a trunk of BUFx12 from the clock port, at the mouth of the
channel west of the middle column, runs up that channel and along the spine to a
driver at each column. The script then compares each slice's registers (slice
pin arrival plus the view's mean tree path) with the mean arrival at the top's
registers at SS, delays the register tree's root for the latest slice and adds
BUFx4 ahead of each earlier slice's gate.

A first attempt gave every clock gate's output a tree of its own
(``clock_tree_synthesis -clk_nets``). The trees were built apart and not
balanced: the top's registers arrived from 311 to 1,100 ps at SS, and after
the tree setup read -440 ps on 1,234 endpoints and hold -645 ps on 7,975. The
run was stopped during hold repair.

The second column is the run on the bus without repeaters, the third the run on
the bus with repeaters and with the electrical pass described below.

============================ =================== =================== ===================
figure                       a tree for each gate register tree       same, bus repeated
============================ =================== =================== ===================
register arrivals, SS        311 to 1,100 ps     mean 951 ps         mean 942 ps
mean insertion, SS / FF      813 / 553 ps        951 / 599 ps        942 / 591 ps
slice registers, SS          not balanced        +2 to +18 ps        +5 to +24 ps
slice registers, FF          not balanced        -16 to +15 ps       -11 to +20 ps
setup before repair, SS      -440 ps, 1,234 ends -154 ps, 44 ends    -91 ps, 122 ends
setup after repair, SS       --                  -12.9 ps            -17.0 ps
hold before repair, FF       -645 ps, 7,975 ends -248 ps, 5,610 ends -212 ps, 5,209 ends
hold after repair, FF        stopped             -108 ps, -5.5 ns    -85 ps, -5.6 ns
hold buffers                 --                  8,459               7,872
clock cells                  --                  2,005               1,994
slew violations              --                  ICG pins, to 975 ps 2, to 326 ps
cells                        --                  73,979              74,962
run time                     stopped             19 min              22 min
============================ =================== =================== ===================

The slice registers' figures are their lateness against the mean arrival at the
top's registers. The delay buffers of the balance are 21 in both runs.

The worst setup path is ``desc_data[76]`` to ``u_desc_steer/port_drop``. The
worst hold path is ``scan_in[317]`` to ``u_reset/running_n`` SI, a port path
whose register is clocked about 85 ps off the mean arrival, so hold repair can
not fix it without breaking setup. The port registers are not yet held to the
mean arrival. In the run without repeaters setup repair
cloned clock gates of the descriptor steering, whose enables and ``test_mode``
pins were then left with up to 975 ps of slew, because ``test_mode`` is held by
case analysis. The stage now runs ``repair_design`` with the case analysis
lifted after setup repair, which left two slews over the limit.

Global route
------------

A trial global route of the clock-tree database (layers M2 to M7, adjustment
0.25, three congestion iterations) took 22 minutes and ended with 164,458 of
overflow, 146,889 of it on M3, all vertical and all over the south row of
slices (y = 0 to 170 um) across its whole width, where M3 has no capacity. The
nets are those of the south edge: the slices' scan outputs, the AHB-Lite and
register nets and their port buffers. M7, the only free vertical layer over a
slice, was used to 2.6%. The stage's own run reached its sixth extra
iteration at about a minute each and was stopped. Why the router leaves these
nets on M3 over the slices instead of M7 is not settled; the next checks are the
capacity of a gcell over a slice on each layer and the south ports' positions.

Not run: detailed routing, fill, GDS and the top's views. The stage figures
above are from estimated parasitics; nothing has been extracted.
