Top: the frozen RTL routed around the routed slice
==================================================

This is the first top of the frozen RTL (with the gates of 624a2fe) built by ``make top-final``
around the views of the routed slice (run ``slice, e7177b4``), with 8 threads and the flow of
acf5398: the gate copies of ``top_clock_gate_copies.rst`` in the tree stage, the cells' 320 ps
slew limit on the whole design in the top's SDC (bbac70f), and a single detailed-route pass
(``TOP_DRT_ITERATIONS`` 0). The run is ``top, acf5398`` in ``runs.rst``.

Two starts failed before it. The first was stopped with the slice's first sign-off run, whose
process group it shared. The second stopped in the tree stage's legalization (DPL-0036 on
``wire19902`` and ``wire19922``): with the slew limit now on the slice pins, slew repair put
wire buffers on nets that cross a slice, beyond the legalizer's reach. ``flow/block_edges.tcl``
moves such cells just past the slice's nearest edge before each legalization of the tree stage
and of the top's global route (``flow/global_route_top.tcl``). It moved 3 cells after the tree,
257 hold buffers after the tree's hold repair and 2 in the first round of global route.

Stages
------

================================== ============ ============ ============ ============
figure                             placed       tree         global route routed
================================== ============ ============ ============ ============
setup WNS, SS (ps)                 +0.4         -112.4       -223.7       -120.5
setup TNS (ns)                     0            -2.4         -5.3         -12.3
hold WNS, FF (ps)                  +14.2        -15.5        +2.2         -15.1
cells                              68,037       83,038       85,712       85,712
utilization                        71.2%        71.7%        71.8%        71.8%
stage time (min)                   --           26.0         72.2         36.9
================================== ============ ============ ============ ============

The placed column has ideal clocks, the routed one extracted parasitics after fill. The tree
stage made 170 gate copies and 819 delay buffers, with group means within 38.0 ps at SS and
36.9 ps at FF, every port register within -19.0 to +28.8 ps of the mean arrival at SS, and the
slices 3.7 to 16.8 ps late at SS against the top's registers (-21.7 to -9.5 ps at FF). Its hold
repair added 10,986 buffers. Global route had no overflow at its first pass (M2 37%, M3 19%,
M4 35%, M5 11%, M6 26%, M7 0.5%) and 2,674 cells came in its two rounds of repair.

The detailed route's single pass took 33.4 minutes with a peak of 17.2 GB and left 42,019
violations, mostly on M2 to M4 (end-of-line keep-out 12,872, shorts 9,658, spacing 7,881).
The wire is 2.47 m.

Worst paths
-----------

At global route the worst setup path was an AHB input (``ahb_htrans[1]`` to
``u_ahb/req_addr[2]``, fabric_clk): four HB4 hold cells that the tree stage's hold repair put
on the input net and two long wires of about 280 and 360 ps. After the route the worst path
runs from slice 1's ``pay_valid`` (650.8 ps inside the slice's view at SS) through the payload
merge to ``g_pay_merge[0].u_merge/out_data[82]``, -120.5 ps: this is the enable path that
624a2fe added, which had not been timed in a layout before. The slice's clock pin is driven by
its ICGx1 clock stop with 187 ps of slew. The worst hold paths are DMA bus inputs
(``dma_in[407]`` to ``u_dma/stage_west[407]``, -15.1 ps).
