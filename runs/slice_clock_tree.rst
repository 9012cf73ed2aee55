First clock tree of the slice
=============================

The placed slice of b1ee8dd went through ``flow/cts.tcl``: a BUFx12 (LVT) tree
with its wires estimated on M5, the memories' clock pins hung on the register
tree, the SDC read again for port budgets at mean arrival, then setup repair
bounded at 300 moves and hold repair with a 10 ps margin, with SS and FF loaded
together.

====================== ============== =====================
figure                 stock buffers  HB delay cells freed
====================== ============== =====================
insertion, SS / FF     411 / 241 ps   409 / 239 ps
clock cells            5,814          5,814
hold cells             11,644         7,529
cells                  102,133        96,525
utilization            60.3%          59.8%
setup WNS, SS          -35.9 ps       -16.4 ps
hold WNS, FF           -2.9 ps        -1.4 ps
====================== ============== =====================

The second column is a trial run with the HB delay cells allowed for hold repair
and no dummy loads in the tree; the flow still bars the HB cells.

The tree is large because the RTL gates every link, sideband and fill pointer
word with its own clock gate: 1,481 gates, each with a small tree of its own.
The hold repair is almost all on scan hops (``SI`` pins, 7,533 of the endpoints)
between flops on different gated branches, whose arrivals differ by up to 60 ps
at FF; the worst before repair was -62 ps at ``u_issue/u_buffer/in_addr[52]``.

The global route of the first tree was stopped in its overflow iterations after
about 45 minutes, at 60% utilization with 7,400 clock nets. Not yet done: a
routed slice, the congestion map, and the choice between a larger outline,
fewer clock gates and chains ordered by clock branch.
