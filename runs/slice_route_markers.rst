Slice: where the detailed route's markers lie
=============================================

The routed slice of run ``slice, 80b7ea6`` left 3,110 router markers after six passes
(``slice_frozen_route.rst``). We binned the router's marker report against the slice's final
DEF and its placed DEF, in Python, to find what the markers have in common. No flow stage was
changed or run for this record.

The routed slice holds 98,424 standard cells and 5,077 taps besides its seven memories. Of
them, 14,339 came after placement:

================================= ========= ======================
kind                              cells     added after placement
================================= ========= ======================
logic                             61,438    177 (repair)
scan flops (SDFHx1)               21,382    0
clock buffers (BUFx12)            10,102    10,102
word gates (ICGx1)                2,960     1,477 copies
hold cells (HB)                   2,583     2,583
================================= ========= ======================

Markers
-------

On a 10 um grid the markers fall in 36 of the 373 tiles that hold cells, and the 20 worst
tiles hold 96% of them. They form five spots, each inside one unit:

================================ ======== ================= ================ ======== ==========
spot (um)                        markers  unit              utilization,     BUFx12   on clock
                                                            placed / routed           nets
================================ ======== ================= ================ ======== ==========
x 60 to 90, y 0 to 30            1,141    reservation       0.61 / 0.83      574      277
x 145 to 175, y 115 to 140       673      slot allocation   0.44 / 0.73      693      317
x 38 to 62, y 38 to 62           448      completion write  0.57 / 0.80      417      197
x 115 to 135, y 75 to 105        367      slot allocation   0.43 / 0.69      475      154
x 55 to 85, y 88 to 112          319      slot allocation   0.62 / 0.89      655      118
================================ ======== ================= ================ ======== ==========

No tile with markers was above 0.7 after placement. The 16 tiles with 50 or more markers went
from 0.55 to 0.87, and 22.6 of the 32 points they gained are clock buffers. The tree builder gave
every word gate and gate copy a root buffer and two leaf buffers, whatever its sinks: 8,946 of
the 10,102 BUFx12 sit below word gates, and the gated nets that the tree stage's log lists have
2 to 7 flops. The clock nets carry 11% of the wire and 35% of the markers (1,102), and 934 of
those are on the small trees below the gates. The nets with the double-spacing rule have 2.

The power grid's M2 to M5 via stacks under the M5 straps hold about 380 markers more than an
even spread would (25% of the markers within 0.25 um of a strap, which covers 13% of the width),
among them all 226 markers on VDD or VSS. No marker lies within 5.7 um of a memory, and none is
on a net to a block pin.

Router size
-----------

The router holds 99,791 nets, 357,693 pins and 1,220,597 guides. In the route of the chain fix
its memory rose from 4.1 GB before the first pass to 26.5 GB before that pass had committed any
marker, and markers appeared in four batches. The first two passes each worked through the whole
slice with all 8 threads busy (24.6 and 28.4 minutes). The memory follows the slice's size; no
single setting of the flow accounts for it.

Next step
---------

The small trees below the word gates are the first change to make: a gate with a few flops
within a short span drives them without the tree builder's three buffers, and the builder gets
smaller buffers for the rest. The copies' limit (``CTS_LEAF_SPAN``) belongs to the same trial,
since the 1,477 copies brought about 4,400 of those buffers. Without the added buffers the spots
would sit at 0.51 to 0.70, where this route leaves about 4 markers a tile. That estimate has not
been tested, and the gated flops' earlier arrival must be judged for skew, hold and clock slew
at the tree and global-route stages first. Sparser M5 straps (pairs every 10.8 um) would halve
the via stacks, at a cost in IR drop that the ``ir`` check has to judge.
