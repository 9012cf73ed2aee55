Top: the current RTL routed around the routed slice
===================================================

This is the top of the current RTL (the frozen RTL with 624a2fe, 0b250c1 and 27d4bd9) built by
``make top-final`` around the views of the routed slice ``slice, 9eae53a``, with 8 threads. Its
placement and tree stage ran on the flow of f9e8302; global route and everything after it ran at
e322fb8, whose flow files for those stages are the same. The run is ``top, f9e8302`` in
``runs.rst``. It is the first top with ten detailed-route passes (``TOP_DRT_ITERATIONS`` 9) and
with the ECO stage of flavour swaps.

Stages
------

================================== ============ ============ ============ ============ ============
figure                             placed       tree         global route routed       ECO, final
================================== ============ ============ ============ ============ ============
setup WNS, SS (ps)                 +3.3         -65.9        -104.1       -168.1       -83.1
setup TNS (ns)                     0            -1.4         -1.3         --           -0.3
hold WNS, FF (ps)                  +14.2        -14.2        +3.8         -40.0        -40.0
cells                              66,648       80,089       81,993       81,993       81,993
utilization                        71.1%        71.5%        71.6%        71.6%        71.6%
stage time (min)                   --           22.0         45.5         147.0        1.2
================================== ============ ============ ============ ============ ============

The placed column has ideal clocks, the routed and final ones parasitics extracted in a session
of their own. Global route had no overflow (M2 34%, M3 18%, M4 32%, M5 11%, M6 24%, M7 0.1%) and
added 1,904 cells in its two rounds of repair, 1,765 of them hold buffers. The ECO stage swapped
520 cells to SLVT (3.3% of the instances after it) and left every wire as routed.

The detailed route took 147 minutes with a peak of 17.2 GB. By pass its violations fell as below,
against 42,019 after the single pass of ``top, acf5398``.

==== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass 0       1       2       3       4       5       6       7       8       9
==== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
left 37,293  7,824   6,399   952     283     154     132     106     101     101
min  36      49      29      17      6       2.5     0.8     0.7     0.8     0.7
==== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Of the 101 markers left, 97 are on M6 at the die's west and east edges: the DMA bus pins were
placed two tracks apart without regard to the top's M6 power straps, and four of them short to
VSS (``dma_out[503]`` at 801.35, 249.31 um). The other four are on M3 and M5.

What the paths show
-------------------

* Setup. Before the ECO stage the worst paths were the scan inputs into the north slices and the
  chains' last flops out to ``scan_out``, both in functional mode with the 500 ps port budget over
  wires of about 450 um from the south edge. Global route spent its setup repair on ``scan_in``
  paths at -104 ps. After the swaps the worst path is slice 0's ``scan_out[17]`` (-83.1 ps), whose
  output buffer drives 31.8 fF, then ``pay_ready`` (-26.0 ps) and ``scan_in[16]`` (-20.1 ps).
* Hold. The worst are ``u_desc_steer`` column 2 into slice 5's ``desc_data`` (-40.0 ps at FF). The
  slice branch's spine nets to the east column took 143 and 94 ps at FF once routed, a wire delay
  that the tree stage's placement estimate had balanced against cells, which scale differently
  between the corners.
* Slew. The stage report counts 284 pins over 320 ps at SS, the worst on AHB-Lite nets
  (``u_ahb/wire18489/A``, 654 ps): the AHB-Lite pins were spread over two channel mouths 257 um
  apart, and no row lies under a slice to hold a repeater between them.

The branch ``top-trunk`` answers these: a setup false path from ``scan_in`` in functional mode
with its proof script, clock trunks from both ports with spine repeaters every 70 um, the AHB-Lite
pins at the clock channel's mouth, and the DMA pins off the M6 straps
(``top_clock_trunks.rst``).

Sign-off
--------

``signoff run signoff/trf_top.toml -j 8 --record`` ran whole on this top in 83 minutes, with a CI
replica and the project's own scripts beside it. The verdict is SIGNOFF OPEN: 21 checks pass
(among them gatesim, 20 of 20 runs, crossings, constrained, and ir with VDD 0.98% and VSS 1.28%
at 294.4 mW against 1.6%), and eight are open. Its summary lines are in
``top_signoff_excerpt.txt``.

=========== ======================================================================================
check       result
=========== ======================================================================================
slack       register paths meet setup; output setup -112.9 ps at SS func on 42 of 1,505 port
            endpoints (``scan_out``); hold -40.0 ps at FF on 207 endpoints, -5.2 ps at TT
electrical  283 pins over the 320 ps slew limit at SS, 137 at TT, 129 at FF
clocks      port skew 46.5 ps passes; ``u_reset/middle_n`` at 60.1 ps of clock-pin slew at TT
routing     the router's 101 markers
drc         52 markers in the 713 of 3,564 windows drawn: 50 on M6 at the DMA pins, 2 M4.S.1
lvs         4 shorts, VSS to ``dma_in[503]``, ``dma_out[39]``, ``dma_out[421]``, ``dma_out[503]``
levels      the slice's whole run says OPEN
goals       406,487 and 389,284 Mb/s against 409,600
=========== ======================================================================================

Flat timing of this top with the routed slice of 9eae53a read func SS setup -93.8 ps on
``scan_in`` paths into the chain heads of the north slices, which the slice views do not show to
sign-off and which the functional constraints now leave out of setup, and func FF hold -36.8 ps
on the same slice 5 inputs as sign-off. It passes in shift mode. The
four-state run passes on the routed netlists of both levels, so the dry-age fault of
``top_fourstate_reset.rst`` is gone from the layout too.
