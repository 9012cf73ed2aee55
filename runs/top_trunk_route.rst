Top: routed with the clock trunks, the AHB-Lite mouth and the DMA pins off the straps
=====================================================================================

This is the top of the current RTL built by ``make top-final`` at 9bbed8a from its floorplan,
around the views of the routed slice ``slice, 9eae53a``, with 8 threads. Its flow has the four
changes that the earlier route (``top, f9e8302``, ``top_current_route.rst``) called for and that
the branch trial ``top, 93ee0bc`` judged at global route (``top_clock_trunks.rst``): clock trunks
from both ports with spine repeaters every 70 um, the AHB-Lite pins at the clock channel's mouth,
the DMA bus pins off the M6 straps, and the setup false path from ``scan_in`` in functional mode.
The run is ``top, 9bbed8a`` in ``runs.rst``.

The slice was not rebuilt. Its tree stage reads ``flow/clock_procedures.tcl``, which changed in
2fa9a33 without a change of behaviour, so ``make`` would have rerun the slice from its tree. We
ran that stage at 8 threads on a copy of the placed slice instead: its reports (summary, paths,
hold, clocks, electrical, the restitched chains) came out identical to those of the kept
database, and the two databases differ in the orientation of one buffer
(``u_return/u_reorder_buffer/gen_bank[1].u_bank/wire4933``, FS against S), which the legalizer
chose differently. The kept slice stands for the new code, and its tree stage's stamp was set to
the new file's hash with its old date.

Stages
------

================================== ============ ============ ============ ============ ============
figure                             placed       tree         global route routed       ECO, final
================================== ============ ============ ============ ============ ============
setup WNS, SS (ps)                 +4.4         -18.1        -18.8        -62.8        +0.4
setup TNS (ns)                     0            -0.1         -0.0         --           0.0
hold WNS, FF (ps)                  +9.7         -22.9        -3.6         -4.6         -4.6
cells                              66,635       80,273       81,782       81,782       81,782
utilization                        71.0%        71.5%        71.6%        71.6%        71.6%
stage time (min)                   --           25.3         61.5         186.4        1.2
================================== ============ ============ ============ ============ ============

The placed and tree columns equal those of ``top, 93ee0bc``, which ran the same stages with 4
threads and the DMA pins on the straps. Global route had no overflow (M2 32%, M3 18%, M4 32%, M5
11%, M6 25%, M7 0.3%); its two repair rounds ended at +2.0 / -6.5 ps and -18.8 / -3.6 ps. The
ECO stage swapped 893 cells to SLVT (3.3% of the instances after it). The grid stage found all
1,088 DMA bus pins clear of the M6 straps.

The detailed route was held for five minutes at its start while a slice trial ended, and then
shared the machine for about 100 minutes with another slice's tree and global route and with
bench runs, so its 186 minutes (peak 17.8 GB) are not comparable with the 147 of
``top, f9e8302``. Its violations by pass:

==== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass 0       1       2       3       4       5       6       7       8       9
==== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
left 40,103  9,219   7,435   1,614   573     317     182     74      58      52
==== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

None of the 52 markers left is at a DMA bus pin. 17 lie at the clock channel's mouth on the south
edge (x 260 to 280 um), on M5 to M7 between ``fabric_clk``, ``fabric_rst_n``, AHB-Lite pins and
``scan_out[172]``, which now share that mouth. 32 lie in the tag pool south of the spine (x 260
to 340, y 180 to 220 um), on M2 to M4 between signal nets, the tag pool's clock-gate nets and the
rails. Three are at the east edge.

What the paths show
-------------------

* Setup. The extracted route read -62.8 ps before the swaps, and +0.4 ps after them, with the
  chains' last flops out to ``scan_out`` (slice 2's ``scan_out[117]``) and ``cpl_data`` inputs
  the closest.
* Hold. One endpoint misses at FF: ``dma_in[503]`` into ``u_dma/stage_west[503]`` (-4.6 ps); the
  next is at +0.4 ps. The slice 5 inputs that missed by 40 ps in ``top, f9e8302`` now meet.
* Clock. The stage report reads a worst clock-tree pin slew of 192.7 ps at SS (181 pins over
  60 ps); it read 189 ps at the branch trial's global route.

Sign-off and own scripts
------------------------

``signoff run signoff/trf_top.toml -j 8 --record`` ran whole on this top in 74 minutes
(``top_signoff_excerpt.txt``). Every timing item of ``slack`` passes in both modes and at every
corner: setup +1.0 ps at SS, output setup +4.6 ps, hold +3.5 ps at FF on ``dma_in[503]``, so
sign-off's extraction reads that input 8 ps better than the ECO stage's. ``crossings`` failed
on the scan inputs, which the functional setup false path makes asynchronous; with an entry for
them it passes alone. Open: 268 slew pins at SS on the scan chains' long nets, ``core_clk`` port
skew 68.9 ps against 62.5, one clock pin at 162.3 ps at TT, 52 routing markers, 6 DRC markers
and 15 shorts, the last three at the mouth and in the tag pool as above.

Own scripts on the routed netlists with ``slice, 9eae53a``: scan shift through all 333 chains,
the functional scan proof, layout targets (channels 11.970 um, SLVT 3.3%), four-state and power
(idle 9.5%, partial load 37.7% of 226.7 mW) pass, and IR of the top passes (VDD 1.17%, VSS
1.11% at 249.5 mW). Flat timing fails by 1.9 ps of hold in shift mode at FF on the same
``dma_in[503]`` endpoint and passes in functional mode (setup +3.3 ps, hold +1.7 ps at FF).

Next
----

* The AHB-Lite pins by hand at the mouth, two tracks apart with room round the clock pins
  (branch ``top-mouth``, checked through the grid stage).
* The repair with new cells on extracted parasitics of branch ``slice-eco`` for the top's scan
  nets and the DMA input's hold.
* The tag pool's density.
