# Enceladus-TRF

Enceladus-TRF is the tag-recycling read fetcher of a 400G multi-tenant RDMA NIC, built in ASAP7
for 800 MHz. It turns send descriptors into PCIe memory reads drawn from a pool of 256 tags, puts
the completions back in order for each queue pair and hands the payload on at line rate,
realigned to the descriptor's first byte. The top level `trf_top` holds six hardened fetch slices
`trf_slice` (128 QPs each, seven SRAM macros each) in two rows around a central spine that also
carries the NIC's 544-bit receive DMA bus.

![routed top level, run `top, fc90f85` (scripts/layout_png.py on its final DEF)](runs/trf_top_routed.png)

![routed and filled slice, run `slice, d3c0906` (scripts/layout_png.py on its final DEF)](runs/trf_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. Full-size RTL at both levels, the testbench, the protocol
models, constraints by mode and the flow to GDS are in place, and the RTL is frozen at 80b7ea6
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Changes since then, each for a report's reason:
the top's registers that carry no data at partial load stop (624a2fe, power script), the payload
merge's dry age resets in a form that four-state simulation resolves (0b250c1, four-state run),
an empty landing is held by the merge's clock gate instead of a load enable on 520 flops
(27d4bd9, top slack), and the slice assertions wait for a reset of four cycles, as the top's
did (5e61f0c and d57a9d7, gate-level bench; simulation only, the slice netlist is unchanged).

Three repairs followed, merged at 0272a92, each with a bench case that fails without it
([runs/rtl_repairs.rst](runs/rtl_repairs.rst)):

* The drain keeps every beat written into the head slot of a QP that it has not entered (and the
  slot after it, where the head needs it) in a 512-bit register (two at 0272a92, four since 6770f0c), so a QP entered during
  a line-rate burst starts without waiting for a cycle free of buffer writes. Its first payload
  beat now leaves 14 cycles after the head beat for any length of burst, against 17 plus 8 for
  every further read.
* The DRR scheduler works in rounds, so the shares follow `QUANTUM` also while the reorder slots
  set the pace (1 : 2.00 : 3.00 for quanta of 512, 1,024 and 1,536, against 1 : 1.62 : 2.06), and
  a QP with free slots of its own `SLOT_MIN` may still issue while the pool is short.
* With eight slices the payload merge passes slices 6 and 7 over in their buffer-write cycle, as
  it does the others (409,600 Mb/s on that pair, against 293,325). The six-slice netlist is
  logically unchanged.

Two more repairs close the cases that the first left open: a misaligned head that no register
holds (d3c0906), and further QPs entered during the same burst (6770f0c). The drain now keeps
parked heads in four 512-bit beat registers. While no other QP is ready and the output queue is
empty, its first reads on an entered QP may take a beat's write cycle as long as one register holds
no held beat, and the beat waits in that register for a later cycle without a beat write. Three
QPs whose heads must be read from the buffer are therefore entered in one burst, and a fourth
waits for the burst's end. The latency run's cases of three QPs entered one after another in one
burst, in every order, and of a kept head whose next slot two later heads pushed out of the
registers take at most 16 cycles, against 66, 72 and 120 (one, two and eight reads for the last
QP) and 53 before 6770f0c ([runs/rtl_repairs.rst](runs/rtl_repairs.rst)). The two repairs add about 2,400 and 5,200
cells to the slice, 538 flops of them with the second.

With the first three repairs the slice grew to 71,191 logic cells and was laid out again (run
`slice, 0272a92`, outline 256.716 x 162.000 um). Its ten-pass detailed route (126 minutes at 12
threads, peak 42.1 GB) left 1,429 violations, against 138 for the frozen slice, in two clusters:
the slot reservation at the slice's south-west corner and the slot allocation at its centre. The
flavour swaps take extracted setup from -97.0 to -25.6 ps, on eleven paths into the enables of
the parked-beat registers' clock gates, and hold to -0.7 ps at FF on one endpoint. Its whole
sign-off run said SIGNOFF FAIL with five checks open ([runs/rtl_repairs.rst](runs/rtl_repairs.rst)).
That slice's databases, and the top's, were lost with the machine that built them.

The slice was built again from its RTL at 5fcd663 (run `slice, 5fcd663`), with setup, slew
and load margins at global route and twenty detailed-route passes in place of ten. Its placement
and tree equal those of `slice, 0272a92`, and its global route meets +10.6 ps with hold +2.3 ps
at FF and no overflow. The two marker clusters come from the tree stage, whose gate copies, clock
buffers and hold cells take the two units from about 60% to 80 to 90% cell area
([runs/slice_cluster_density.rst](runs/slice_cluster_density.rst)). Its detailed route, at 12
threads, beside the bench and mutant runs for its first five passes, had left 1,012 violations
after ten passes in 5 hours (1,415 in the ten-pass route of 0272a92), and its eleventh pass was
stopped with the session, so it has no database.

The slice with the fourth repair was built from its synthesis at d3c0906 (run `slice, d3c0906`,
12 threads, outline 259.038 x 162.000 um for about 2,400 more cells) and is the last finished
layout of the slice; it does not carry the fifth repair. It was placed at +1.7 ps, clocked at -10.5 ps and routed globally at +30.7 ps with hold
+7.3 ps at FF and no overflow. Its twenty-pass detailed route took 6 hours 39 minutes at 12
threads (peak 43.1 GB) and left 133 violations, against 1,429 after the ten passes of
`slice, 0272a92`: 114 in the slot reservation and 19 in the slot allocation, whose densest 5 um
bins hold 83 to 99% cell area after the tree stage. Extracted, the route reads -54.6 ps at SS,
and the ECO stage's 350 flavour swaps take it to +5.2 ps with hold met at FF. Its whole sign-off
run is below: every timing item passes, and slew, the router's markers, the deck's spacings and
the shorts of the two clusters stay open ([runs/rtl_repairs.rst](runs/rtl_repairs.rst)).

The top around the views of that slice (run `top, 8ed631b`, die 824.958 x 448.000 um) needed two
flow repairs: the DMA bus's output buffers now stand clear of the tap columns, which follow the
die's width (c08d4b3; the placement had stopped on 136 overlaps), and a late port register moves
up its clock tree only while the net above drives fewer than 24 pins (8ed631b; unbounded, the
moves had piled 229 register pins on one buffer at 639 ps of slew, and the tree stage ended at
-94.9 ps with hold -226.1 ps). It was placed at +19.3 ps and clocked at -8.3 ps with hold -19.1
ps at FF. Its global route ends at -53.1 ps with hold -104.2 ps at FF and no overflow: the west
DMA stage's registers are clocked late, through a leaf whose input net the moved port registers
load to 24 pins over 147 um, and their input nets are kept from the resizer, so hold repair cannot
pad them ([runs/runs.rst](runs/runs.rst)). Its detailed route has not been started. At d03ae00
a moved register must also keep the net above within 60 um, the span of one leaf: the tree
stage on the same placement then moves none of the 85 late port registers and ends at -9.0 ps
with hold -17.4 ps at FF and every port register within its window (run `top, d03ae00`). That
tree has not been routed, since the top will be built again around the slice below.

Since the tree stage fills the two clusters, the slice now keeps part of each free in global
placement with density screens (f127c97), as it already did for its centre. Built again from its
synthesis with them (run `slice, f127c97`), the reservation's densest bins hold 65 to 82% cell
area at global route and the slot allocation's 77 to 84% (85 to 92% and 82 to 99% in
`slice, d3c0906`), and global route meets +25.2 ps with hold +10.1 ps at FF and no overflow
([runs/slice_cluster_density.rst](runs/slice_cluster_density.rst)). Its twenty-pass detailed
route (149 minutes at 8 threads, peak 41.2 GB) left 16 violations, all in the slot allocation
(x 157 to 195, y 80 to 128 um), against 133 for `slice, d3c0906`, and none in the reservation.
It was neither extracted nor taken further, because the fifth repair changed the RTL.

The slice with the fifth repair was built from its synthesis with the screens (run
`slice, b0d0d19`, outline 262.602 x 164.160 um for 538 more flops and about 5,200 more cells).
It was placed at +2.6 ps, clocked at -18.5 ps and routed globally at -0.5 ps with hold +10.0 ps
at FF and no overflow ([runs/runs.rst](runs/runs.rst)). Its twenty-pass detailed route took 115.5
minutes at 14 threads (peak 43.5 GB) and left 4 violations (four metal spacings on M3 and M4, three at x 178.5, y 134 to 135 um and one at x 248.7, y 39.9 um), against 16 for
`slice, f127c97` and 133 for `slice, d3c0906`. It has not been extracted, and its ECO stage,
views and sign-off run have not been run.

No finished layout of either level carries all five repairs. The last finished slice is
`slice, d3c0906` (four repairs), and the last finished top is `top, fc90f85`, placed and routed
around `slice, 9eae53a` of the RTL before the repairs, so the top's databases carry neither the
DRR repair nor the head-slot repairs. The figures below are of those runs unless a row names
another.

The top of 0272a92 was rebuilt from its floorplan around that slice's views (run
`top, a248831`, die 818.028 x 448.000 um), with the tag pool's cells spread after global placement
so that they no longer carry the die's densest pins ([runs/top_tag_pool.rst](runs/top_tag_pool.rst)).
It was placed at +6.6 ps and routed globally at -18.2 ps with hold -16.2 ps at FF and no
overflow. Its detailed route was cut off in a later pass (10,033 violations at 30% of that
pass, after 29,994 in its first) when the machine that ran it was shut down, and its
databases were lost with that machine. The top figures and the top's sign-off run below are
still those of the RTL before the repairs.

Before the repairs, the top was rebuilt from its floorplan at fc90f85 around the views of
that slice, with clock trunks from both ports, spine repeaters every 70 um, the AHB-Lite pins
placed by hand at the clock channel's mouth, the DMA bus pins clear of the M6 straps and a setup
false path from `scan_in` in functional mode (run `top, fc90f85`). Global route met +1.4 ps and
hold +2.7 ps with no overflow. The ten-pass detailed route left 227 markers, none at the mouth
(17 there in `top, 9bbed8a`), all in the tag pool; the flavour swaps took extracted setup from
-77.8 to -22.3 ps, and the cell stage (clock-pin leaf buffer, port registers, slew and hold
repair with new cells) to +2.8 ps, hold +6.1 ps and 3 slew pins of 298 by its estimate
([runs/eco_cells.rst](runs/eco_cells.rst)). The ECO route, a route of the whole level from its
guides (ten passes, 170.9 minutes at 12 threads, peak 19.6 GB), left 359 markers, again all in
the tag pool, and its new wires took extracted setup to -68.7 ps with 75 slew pins, so the
flavour swaps now run again on its extraction (`11_eco`, 53 swaps): setup +5.3 ps, hold +5.5 ps
at FF. That was the top's final database. The tag pool's markers lie where its cells carry 16.6 to
17.6 signal pins per um2, the densest bins of the die; of five placement trials against it, only
a lower density target took it under 12, and it spread the port registers and clock pins out of
the tree stage's windows ([runs/top_tag_pool.rst](runs/top_tag_pool.rst)).

Figures name their runs in [runs/runs.rst](runs/runs.rst). The routed slice is `slice, d3c0906`,
the RTL with four of the five repairs, and rows of the fifth name `slice, b0d0d19`; slice rows that name `slice, 0272a92` are of the first three
repairs; other layout rows are of the RTL before the repairs, and
there the routed slice is `slice, 9eae53a` (the route of fb57bc8 with the ECO stage) unless a
row names another. The routed
top is `top, fc90f85`, placed and routed around the views of `slice, 9eae53a`, through its ECO
route and the swaps after it; figures of earlier tops name `top, 9bbed8a` (the same RTL before
the hand-placed mouth pins and the ECO stages with new cells), `top, f9e8302` (the flow before the
trunks), `top, acf5398` (the frozen RTL around `slice, e7177b4`) or `top, 69920cd`.
Bench figures are from the CI replica of 0272a92 where a row names that commit, and otherwise
from the sign-off runs of fea0497, merged as 80b7ea6, which agree with the CI runs of bbac70f and
e25da05 and with the whole sign-off runs of `top, f9e8302` and `top, fc90f85`. Timing is at SS in
functional mode with 5% OCV and 40 ps of setup uncertainty, hold at FF; nothing below is signed
off.

| target (block specification) | limit | measured | state |
|---|---|---|---|
| payload at full load (all six slices, four QPs a slice, 512- to 4,096-byte descriptors, host latency 200 ns), `bench_payload_mbps` | at least 409,600 Mb/s | 406,487 (0272a92, as at fea0497) | missed, 0.8% short |
| line rate on two slices (slices 2 and 5, eight QPs a slice, 512- to 4,096-byte descriptors, host latency 200 ns), `bench_two_slice_payload_mbps` | at least 409,600 Mb/s | 390,431 (0272a92; 389,284 at fea0497); at 0272a92 the 15 pairs of slices give 388,956 to 392,724 at 200 ns, 384,369 to 389,612 at 300 ns and 373,719 to 382,239 at 400 ns | missed on every pair, 4.1 to 5.0% short at 200 ns |
| head-slot completion to payload port | 18 cycles | 16 (`bench_latency_cycles`, `signoff run --only bench` of the top at e21c111): three QPs with kept misaligned heads entered one after another in one burst, in every order, with one, two or eight reads for the last, at most 16 (66, 72 and 120 before 6770f0c), a kept head whose next slot two later heads pushed out of the beat registers 15 (53 before), single reads at line rate 16, a kept misaligned head answered by a burst 15, bursts of two and of eight reads on a QP that the drain has not entered 14, kept slot and parked QP 14, misaligned entry 11; 17 in the eight-slice build's latency run. A fourth QP whose head must be read from the buffer during the same burst waits for the burst's end; no bench case has one (Open) | met for the bench's cases; missed for a fourth such QP in one burst |
| quarter of line rate on two slices | (activity for power) | 102,400 Mb/s | measured |
| bench run time | 40 s | 63 s for the eleven runs in `signoff run --only bench` of the top at e21c111, beside a detailed route (the latency run 19 s of it, with the cases of QPs entered in one burst); about 69 s in the CI replica of 0272a92 with the slice flow beside them; 33.1 s (top) and 36.3 s (slice) for the ten runs of fea0497 on a quiet machine | missed |
| slice placed WNS, SS func (trial target) | -62 ps | +2.1 ps, TNS 0 (`slice, screen`) | met at placement |
| top placed WNS, SS func (trial target) | -62 ps | +11.4 ps, TNS 0 (`top, DMA repeated`) | met at placement |
| slice cells after synthesis (sign-off `size`) | 78,000 logic cells | 77,395 (`signoff run --only size` at e21c111, with the fifth repair; 92,223 in all, 23,773 registers); 72,916 in the sign-off run of `slice, d3c0906`, 71,191 at 0272a92, 65,844 at 80b7ea6 | met, 605 cells to spare |
| top cells after synthesis (sign-off `size`) | 51,000 logic cells | 37,537 at the frozen RTL, 39,132 with the gates of 624a2fe (49,374 in all; placed at +3.4 ps with ideal clocks, 70.8%) | met |
| placed instances, whole fetcher (estimate) | about 225,000 | 565,565 (6 x 83,087 + 67,043) | 2.5 times the estimate |
| slice utilization | 54% | 53.9% placed, 57.0% at global route (`slice, b0d0d19`, outline 262.602 x 164.160 um); 54.0% placed and 57.9% routed in `slice, d3c0906` (259.038 x 162.000 um); 54.9% and 58.6% in `slice, 9eae53a` of the frozen RTL | met at placement |
| top channels and margins | at most 12 um | channels 11.970 um, margins 11.952 um (routed `top, fc90f85`) | met |
| scan chains in a slice | at most 500 flops | 50 chains of 458 to 487 after the tree's restitch in `slice, b0d0d19` (476 a chain at stitching); 425 to 437 in `slice, d3c0906`; shift passes through all 50 of the routed `slice, d3c0906` and the top's 333 (`top, fc90f85`), and has not been run on `slice, b0d0d19` | met |
| SLVT share | at most 35% | 2.9% slice routed (`slice, d3c0906`; 3.9% in `slice, 0272a92`), 3.0% top routed (`top, fc90f85`) | met |
| idle power, share of full load | at most 15% | 9.4% (routed `slice, 9eae53a` and `top, fc90f85`; 21.3 of 226.4 mW); 9.5% with `top, 9bbed8a` | met |
| partial-load power, share of full load | at most 40% | 37.7% (same netlists; 85.3 of 226.4 mW); 37.1% with `top, f9e8302`, 42.3% on the trial netlists before 624a2fe | met |
| static IR drop, top (sign-off `ir`, bumps at 50 um) | 1.6% | pass at 296.8 mW (routed `top, fc90f85`); VDD 1.08%, VSS 1.21% at 297.1 mW in `top, 9bbed8a`; the own script: VDD 1.12%, VSS 1.08% at 249.2 mW | met |
| static IR drop, slice (sign-off `ir`) | 0.8% | VDD 0.53%, VSS 0.44% at 42.3 mW (routed `slice, d3c0906`); 0.66% and 0.41% at 41.4 mW in `slice, 0272a92` | met |
| four-state run, control outputs known after reset | none unknown | passes on the routed netlists of `top, fc90f85` and `slice, 9eae53a` | met |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | top 29 of 30 and 15 of 20, slice 27 of 30 and 19 of 20 (CI replica of ea03f56, with the fifth repair; two survivors are new, see Open); top 30 of 30 and 15 of 20, slice 27 of 30 and 20 of 20 at 33297c6 and in the sign-off run of `slice, d3c0906` | met |
| coverage of lines and branches (sign-off `coverage`) | 90% | top 99.91% / 99.67%, slice 99.88% / 99.85% (CI replica of 0272a92; slice 99.88% / 99.86% in the sign-off run of `slice, d3c0906`) | met |
| protocol models | no error | both pass, five broken variants fail | met |
| slice global route, M2 to M6 | no overflow | 0 overflow, -0.5 ps at SS (TNS -0.0 ns), hold +10.0 ps (`slice, b0d0d19`, the fifth repair with the cluster screens); +25.2 / +10.1 ps in `slice, f127c97` (the screens on the RTL of d3c0906); +30.7 / +7.3 ps in `slice, d3c0906`; +0.5 / +1.5 ps in `slice, 0272a92`, +0.5 / +10.1 ps in `slice, fb57bc8` | met (overflow); setup missed by 0.5 ps |
| slice routed, extracted, SS / hold at FF | 0 | -54.6 ps / +0.7 ps after the route, +5.2 ps (TNS 0) / +0.0 ps after the ECO stage's 350 flavour swaps (`slice, d3c0906`); in its sign-off run setup +5.2 ps at SS, hold +0.04 ps at FF and +13.4 ps at SS, both modes; -25.6 / -0.7 ps in `slice, 0272a92` | met |
| slice detailed route | no marker | 4 router violations after twenty passes (`slice, b0d0d19`, all five repairs, not yet extracted or signed off; four metal spacings); 16 in `slice, f127c97`; 133 router violations after twenty passes (`slice, d3c0906`), 114 in the slot reservation and 19 in the slot allocation; 130 markers of the sign-off checker, 8 deck markers in 89 of 442 windows, 8 shorts; 1,429 after ten passes in `slice, 0272a92`, 138 in `slice, fb57bc8` of the frozen RTL | missed |
| top global route, M2 to M7 | no overflow | 0 overflow, -53.1 ps at SS, hold -104.2 ps at FF on the west DMA stage's inputs (`top, 8ed631b`, around `slice, d3c0906`); -18.2 / -16.2 ps in `top, a248831`; +1.4 / +2.7 ps in `top, fc90f85` of the RTL before the repairs | met at global route (overflow); timing missed |
| top routed, extracted, SS / hold at FF | 0 | -77.8 ps after the detailed route, -22.3 ps after the flavour swaps; -68.7 ps after the ECO route and +5.3 ps / +5.5 ps after the swaps on its extraction (`top, fc90f85`); in sign-off output setup -12.9 ps on a slice's `scan_out` and hold -10.0 ps at SS on `scan_in[320]`, hold met at FF; +0.4 / -4.6 ps in `top, 9bbed8a` | missed in sign-off |
| top detailed route | no marker | 359 router violations after the ECO route's ten passes, all in the tag pool, none at the clock channel's mouth (`top, fc90f85`; 227 after its first route); 52 in `top, 9bbed8a` (17 at the mouth, 32 in the tag pool) | missed |

## Sign-off runs

The sign-off command ran whole on the routed slice with all four repairs (run `slice, d3c0906`)
as `signoff run signoff/trf_slice.toml -j 4 --record` at 1de6abb, in both modes, in 137 minutes
beside the top's flow. It says **SIGNOFF FAIL** for `trf_slice`: 22 checks pass, four are open
under their rows in [signoff/pending](signoff/pending), and `slack`, all of whose items passed,
failed only on the pending row left from `slice, 0272a92`, which is now gone.

| check | result |
|---|---|
| lock, placement, size, structure, grid, design, equiv, crossings, parasitics, corners, bench, power, rtl, coverage, exceptions, constrained, clocks, sdc, macros, ir, gatesim, mutants | pass (IR VDD 0.53%, VSS 0.44% at 42.3 mW; gatesim 22 of 22; mutants 27 of 30 and 20 of 20; `rtl` 6 of 6 in this loaded run) |
| slack | every item passes: setup +5.2 ps at SS func, hold +13.4 ps at SS and +0.04 ps at FF in both modes; the check failed on its stale pending row only |
| electrical | open: 332 pins over the 320 ps slew limit at SS, 100 at TT, 133 at FF (the slot allocation's word-gate enables) |
| routing | open: 130 markers of the router's checker, in the slot reservation and the slot allocation |
| drc | open: 8 markers in the 89 of 442 windows drawn (4 M4.S.1, 4 M4.S.2), in the slot reservation |
| lvs | open: 8 shorts, in the same two units |

Its figures are in [runs/signoff.csv](runs/signoff.csv) and its summary lines in
[runs/slice_signoff_excerpt.txt](runs/slice_signoff_excerpt.txt). The slice of 0272a92 had five
open in its run at a248831: slack -25.6 ps on 11 endpoints and hold -0.7 ps, 1,207 slew pins,
1,392 routing markers, 60 deck markers and 115 shorts.

Before the repairs, `signoff run signoff/trf_top.toml -j 6 --record` ran whole on the routed top (run
`top, fc90f85`, through its ECO route and the swaps after it) at 5fc52ad, in both modes, in
116 minutes, beside the own scripts. The run that `make -j3 signoff` started was killed by the
kernel's out-of-memory killer 41 minutes in, when a second loop of own checks had been started beside the two sign-off
runs; this is the same command run again by hand. Its verdict is **SIGNOFF FAIL** for `trf_top`:
21 checks pass, `slack` fails (the run read no pending row for it), `clocks` fails only on a
pending row that its passing items made stale, and six are open under their rows in
[signoff/pending](signoff/pending):

| check | result |
|---|---|
| lock, size, structure, placement, equiv, crossings, design, grid, parasitics, corners, macros, bench, power, coverage, rtl, gatesim, ir, exceptions, constrained, sdc, mutants | pass (IR within the limit at the workload's power with the bumps as sources; gatesim 20 of 20 runs) |
| slack | failed, with no pending row for it: output setup -12.9 ps at SS func from `g_slice[2].u_slice/scan_out[14]` to `scan_out[114]` (8 of 1,505 output endpoints), hold -10.0 ps at SS and -0.7 ps at TT in both modes on `scan_in[320]` into `u_dma/dma_out[4]` (met at FF); the row is now in signoff/pending |
| clocks | every item passes (the cell stage's port-register pass and leaf buffer closed the port skew and the clock pin of `top, 9bbed8a`); the check failed only because its pending row was still there, and that row is gone |
| electrical | open: 75 pins over the 320 ps slew limit at SS, 45 at TT, 40 at FF (268, 102 and 94 in `top, 9bbed8a`) |
| routing | open: the router's markers, all in the tag pool |
| drc | open: 22 markers in the 713 of 3,564 windows drawn (14 M4.S.2, 4 M4.S.1, 2 M4.AUX.3, 2 V4 spacings); the ones it names lie in the tag pool at x 312 to 321, y 193 to 195 um, but for an M4.S.1 at (356.62, 153.77) um |
| lvs | open: 39 shorts, in the tag pool and the completion steering beside it, none at the clock channel's mouth |
| levels, goals | open: the slice's whole run is not PASS; the throughput goals miss (406,487 and 389,284 Mb/s against 409,600) |

Its figures are in [runs/signoff.csv](runs/signoff.csv) and its summary lines in
[runs/top_signoff_excerpt.txt](runs/top_signoff_excerpt.txt). The whole run of `top, 9bbed8a`
failed on its stale slack row and the scan inputs' crossing entry, with 268 slew pins, the port
skew (68.9 ps against 62.5), 52 routing markers, 6 DRC markers and 15 shorts.

Every miss of both levels but the slice's load-bound `rtl` (above) has its row in
[signoff/pending](signoff/pending), with the project's own
scripts that missed.

The project's own scripts on the routed netlists of `slice, 9eae53a` and `top, fc90f85`, each
with its damaged case failing as it should. Scan shift to power ran in the own-check job of
`make -j3 signoff` at 5fc52ad; the layout checks ran at the same commit in a second loop beside
it, and the IR checks after the power script, to end within the session (the IR runs of that
loop started before the power script had written the workload power and failed for it; they
were run again):

| script | result |
|---|---|
| scan shift (`make scan-shift NETLIST_STAGE=final`) | pass: all 50 slice chains (21,382 flops) and all 333 top chains (139,552 flops) shift |
| functional scan false path (`make scan-func-proof`) | pass: 333 scan inputs reach 333 endpoints, every one an SI pin whose SE is 0 |
| layout targets (`make check-layout-slice`, `check-layout-top`) | pass: slice 58.6% (54.9% placed), channels 11.970 um, margins 11.952 and 12.000 um, spine 100 um, SLVT 3.7% and 3.0%; clock-pin slew at every corner and mode (slice 81.8 ps, top 239.5 ps at SS on a leaf buffer's input; the SDC sets no clock-path limit) |
| power ratios (`make power NETLIST_STAGE=final`) | pass: idle 9.4% and partial load 37.7% of 226.4 mW at full load (limits 15% and 40%; DMA bus flops, 2.2 mW, and macros left out) |
| four-state (`make fourstate FOURSTATE_STAGE=final`) | pass on the routed netlists (the RTL half does not run) |
| flat timing (`make flat-timing`) | fail: shift SS hold -20.6 ps on `scan_in[320]` into `u_dma/dma_out[4]`, shift FF hold -5.4 ps on `dma_in[503]` into `u_dma/stage_west[503]`; func SS setup +7.2 ps and hold +2.3 ps, func FF hold +1.0 ps pass |
| IR (`make ir-top`, `make ir-slice`) | top pass: VDD 1.12%, VSS 1.08% of 0.70 V at 249.2 mW (limit 1.6%); slice pass: VDD 0.53%, VSS 0.66% at 31.4 mW (limit 0.8%) |

## Open

* The two throughput goals are missed (406,487 and 390,431 Mb/s at 0272a92, 406,487 and 389,284
  at the frozen RTL, against 409,600). The completion port carries a beat in every cycle of the measured window, so every
  idle payload cycle is lost for good. Branch `rtl-s6` (not merged) has three changes: the drain
  reads the next QP's row and head slot ahead, each slice announces every beat it has queued on a
  new output `pay_announce` so that the payload merge opens windows only for announced beats, and
  the drain's last operation on a QP is also its leave, which it now decides from registered
  state (88187be). At the bench's seed it reaches 409,600 at full load and 407,962 on two slices.
  Over seeds 1 to 10 full load is met at six and two slices miss at every seed by 0.1 to 1.5%.
  Its slice has 76,871 logic cells (78,000 allowed) and a mutant score of 25 of 30 against 26,
  with one new bench case. Placed, it meets +0.8 ps with ideal clocks, but through the tree and
  global route (row `slice, 274f328`) the read ahead's 256-way slot link read missed by 326 to
  433 ps on global-route parasitics and the second repair round's reroute stopped with
  congestion, so the read ahead needs its own pipeline stage by the slot array before the branch
  can be routed. These were the third and fourth attempts at the goals after the frozen RTL's
  merge and drain changes, so both goals stay open in signoff/pending with the figures of
  0272a92.
* Two mutants in the fifth repair's logic survive the bench in the CI replica of ea03f56 and have
  no bench case yet: the reorder buffer's port write without its `!read_valid` term
  (`trf_reorder_buffer.sv` 22, slice draw), and register 2 of the drain's beat registers counted
  as a load candidate while it holds a held beat (`trf_drain.sv` 613, in one slice of the top's
  draw). In the first, a read that takes a beat's cycle also writes that beat over the slot it
  reads; the SRAM model returns the old data on such a cycle, and no case of the bench reads that
  slot again before it is written anew. The second needs all four registers loaded with register 2
  held and the oldest candidate when a beat must be parked, which no case reaches. Neither has been
  proved equivalent.
* Mutants that survive the bench, with both scores above their limits (the sign-off mutants check at
  33297c6): in the top's draw, five in control logic, three in the QP list's row flags
  (`trf_qp_list.sv` lines 187, 344 and 346), the register unit's `MIN_REFUSED` select
  (`trf_regs.sv` 175) and the scheduler's settle count after a leave (`trf_drr_scheduler.sv` 382),
  those in slice units each in one slice copy; in the slice's draw, bit 5 of the descriptor
  buffer's head position (`trf_desc_buffer.sv` 317), the issue front's quota flag
  (`trf_issue_control.sv` 217) and a clock gate's test pin. None of them gets a bench case, for the
  reasons in [runs/slice_mutants.rst](runs/slice_mutants.rst). Two of the QP list's (344 and 346)
  change no output, as a proof on the module shows, the `MIN_REFUSED` select differs only after a
  core reset far shorter than the specified 256 cycles, and the drain's capture flag (187) and the
  settle count change only timing that the specification leaves free. Entry 31 of the descriptor
  buffer is never written under the push window, the quota flag differs at none of the bench's
  grants and never in a way that the specification forbids, and the test pin shows only in
  shift. The registers run's quota cut of the served QP now catches the slice's
  `trf_drr_scheduler.sv` 419 mutant. One mutant of the top's draw, in `trf_regs.sv` 127, hangs the
  idle run and counts as caught.
* The descriptor buffer has 32 entries, but with the push window's margin a push always lands
  with two entries free, so at most 31 are ever held and entry 31 is never written (the bench saw
  at most 30; [runs/slice_mutants.rst](runs/slice_mutants.rst)). No bench case measures the
  buffer's capacity against the 32 descriptors of the block architecture.
* The head-slot repairs serve the first output beat of each QP only. The beats behind it in a
  burst are read from the buffer once the burst has ended. No held beat can be written before the
  burst ends, so at most four reads take a beat's write cycle in one burst: three QPs whose heads
  must be read from the buffer are entered during one burst, and a fourth waits for its end. In a
  scratch case outside the repository, with three such QPs served first, the fourth took 52, 60
  and 108 cycles for one, two and eight reads. More registers would move this bound but not remove
  it, because every such read leaves a beat that can only be written after the burst. No bench case
  has a fourth such QP, so `bench_latency_cycles` does not show it
  ([runs/rtl_repairs.rst](runs/rtl_repairs.rst), What was not checked).
* With eight slices the limits run's payload-fairness window misses its bound at some seeds (6 of
  seeds 1 to 15 before the merge repair, 4 after, seed 1 among them). `make bench-eight` runs only
  the pairs and the latency run, so this is not in CI.
* No finished slice carries the fifth repair. `slice, b0d0d19` is routed (4 router violations after twenty
  passes) but not extracted, and has no ECO stage, views or sign-off run. The last finished slice,
  `slice, d3c0906`, leaves 133 router violations (130 in sign-off's checker), 8 deck markers in
  the windows drawn, 8 shorts and 332 slew pins at SS; timing passes. Its violations sit in the
  slot reservation and the slot allocation, whose densest 5 um bins the tree stage's gate copies,
  clock buffers and hold cells fill to 83 to 99%
  ([runs/slice_cluster_density.rst](runs/slice_cluster_density.rst)). The density screens of
  f127c97 took the route of the same RTL to 16 violations, all in the slot allocation
  (`slice, f127c97`). The ECO stages with new cells (slew repair) have not been run on a routed
  slice of the repairs.
* The top around that slice (`top, 8ed631b`) has been built only to its global route, and its
  detailed route, ECO stages, sign-off run and own scripts have not been run on it. Its global
  route misses hold by 104.2 ps at FF on the west DMA stage's inputs: the port pass's bound counts
  the pins of the net that a late register joins but not its length, and one such net, 147 um
  long with 24 pins, slows the leaf of those registers to 117 ps. With the span bound of d03ae00
  the tree stage moves none of them (`top, d03ae00`), but no global route of that tree has been
  run, so the DMA stage's hold at global route is not known. The top has to be built again from
  its floorplan around the views of the slice with the fifth repair once that slice is routed. The top's figures and
  sign-off run above are those of `top, fc90f85`, the RTL before the repairs.
* The routed top before the repairs (`top, fc90f85`) leaves 359 router markers and 39 shorts, all in the tag pool
  south of the spine's middle, where its cells carry 16.6 to 17.6 signal pins per um2 at only 41
  to 81% cell area, because the global placer packs a cluster to its target density and no
  further ([runs/top_tag_pool.rst](runs/top_tag_pool.rst)). A screen moved the cluster whole;
  padding per instance and the routability mode changed nothing; wider masters took it to 15.2;
  a target density of 0.45 took it under 12 but spread the port registers (197 outside the tree
  stage's window, hold -83.5 ps at the tree) and the clock pins. None of these has been routed.
  The flow now scales the pool's placed cells by 1.2 in x and 1.5 in y into the spine's free north
  half, which halves its own pin density but leaves one bin of 18.2 pins per um2 where it crosses
  the spine's middle row of other logic; its route is that of `top, a248831`.
* The top's ECO stages (`runs/eco_cells.rst`): the cell stage closes the port skew and the clock
  pin on the routed parasitics (sign-off `clocks` now passes) and took the slew pins from 298 to 3
  by estimate, but its ECO route is a route of the whole level from its guides (170.9 minutes at
  12 threads), whose new wires left 75 slew pins, setup -68.7 ps (the swaps after it: +5.3 ps),
  and in sign-off an output setup miss of 12.9 ps on a slice's `scan_out` and a hold miss of 10.0
  ps at SS on `scan_in[320]`. The held-net route, which would route only the changed nets, ended
  in a double free after the router in both of its runs, and that is not understood.
* The slice's detailed route leaves 138 violations after ten passes (56 shorts, 44 end-of-line
  keep-outs, metal and cut spacings), which sign-off reads as 30 shorts in `lvs` and as open
  `routing` and `drc`. A second route of the whole slice from its guides, with the ECO cells
  below, left 9 violations after ten passes in 115 minutes (peak 38.9 GB), so a route from the
  guides is the way to the slice's markers. The held-net route of the fixed cell stage grew past
  28 GB at 10% of its first pass beside the top's route and was stopped, and the route from the
  guides of the fixed cell stage reached 22 GB at 10% of its first pass at three threads beside
  the top's ECO route and was stopped too; neither has run alone.
* The slice meets setup in sign-off after the ECO stage's 909 flavour swaps, but misses hold by
  1.8 ps at FF on three input endpoints (`rreq_tag` into the request FIFO's `gnt_tag`), and 1,206
  pins exceed the 320 ps slew limit at SS (worst 443 ps at a slot-allocation gate copy's enable).
  The ECO stages with new cells (`runs/eco_cells.rst`) repaired them by the resizer's estimate
  (slew pins 1,386 to 6, hold +6.0 ps), but the resizer read the nets that it made as ideal and
  took hold cells for load buffers: once routed, one HB1xp67 drove 124.9 fF at 2.42 ns and setup
  fell to -1,552.6 ps with 1,510 slew pins. That route was not kept. The cell stage now gives new
  nets placement estimates under the extraction and bars hold cells until its hold repair, and
  the slice's final stage stays `9_eco` until that has been routed through (about 20 minutes of
  cell repair and 115 of route, with the machine to itself).
* The slice view is written with `scan_en` free (5e61f0c), so it keeps the clock arc to
  `scan_out` and the checks on `scan_en`; with it the top's `crossings` and `constrained` pass.
* The slice abstract blocks M1 to M6 over the slice, and the global router then gives M7 no
  capacity there either, so the top's signals go round the slices, not over them on M7.
* The slice needs about 84,500 cells and 22,700 flops against the plan's 26,000 and 15,800, so
  the fetcher places about 566,000 instances, not 225,000, and `NUM_SLICES` is 6.
* The power script's gate-level build takes about 32 minutes and 7.5 GB; the RTL half of the
  four-state run does not run, because Icarus cannot parse three slice units.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers and package, `slice/`, `top/` |
| `models/` | a behavioural model of `fakeram7_128x64`, which the kit ships without one |
| `tb/` | the self-checking testbench `trf_tb` with its host and reference models |
| `model/` | the two Murphi models (`make model`, outside CI) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the SDC files by level and mode |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state simulation) |
| `signoff/` | sign-off configuration of `trf_slice` and `trf_top`, with the locked limits |
| `runs/` | the run table, run records, cell counts and layout pictures |
| `doc/` | specification, interfaces, review table, protocol models |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), rumur for `make model`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Building

| command | what it does |
|---|---|
| `make test` | the CI test (`.ci/run`): sign-off checks of the sources (lock, design, bench, coverage, mutants) at both levels, the slice through placement with its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan and scan check with its damaged case, and `make bench-eight`; about 33 minutes on 15 cores (CI replica of 0272a92) |
| `make bench-eight` | the bench built with `NUM_SLICES` = 8 (a copy of the package in the build folder): three pairs of slices with a slice of the east column at the two-slice figure of six slices, 389,284 Mb/s, and the latency run on all eight slices; about 7 minutes at 3 threads, 2.2 GB |
| `make slice`, `make top` | synthesis to placement of one level (`THREADS=8` by default) |
| `make model` | both Murphi models and their failing variants |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlists |
| `make slice-final`, `make top-final` | clock tree, global route, detailed route of ten passes, extraction, the ECO stage's flavour swaps, the ECO stages with new cells (`10_eco_cells`, `10_eco_route`, a route of the whole level from its guides, and at the top the flavour swaps again on its extraction, `11_eco`; the slice's final stage is `9_eco` for now), fill, GDS and the views (LEF, Liberty at SS, TT and FF, one corner a session, with `scan_en` free) of one level; the top is placed, clocked and routed against the slice's views of `9_eco` (`build/trf_slice/impl`) and its ECO stages read the final ones; the slice has been built by them at 9eae53a, the top from fc90f85 to its final stage at bb3274b (run `top, fc90f85`) |
| `make flat-timing`, `make flat-timing-bad` | the top's routed netlist with each slice copy's netlist and SPEF, at SS and FF in both modes (about eight minutes and 10 GB a pair) |
| `make signoff` (`make -j3 signoff` runs its three jobs side by side) | both levels to GDS and views, `signoff run` on each level (`SIGNOFF_FLAGS` for options), and every own check above with its damaged case on the routed design; it ran at 5fc52ad with the levels built, but not through in one go: its top run was killed for memory and run again by hand, and its own-check job was stopped after `power-bad` with the layout and IR checks run beside it (Sign-off runs) |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of both levels, and the damaged netlists that must fail |
| `make scan-func-proof`, `make scan-func-proof-bad` | proof of the functional mode's setup false path from `scan_in` on the routed netlists read flat: every endpoint of every scan input is an SI pin whose SE is 0, and a chain head held in shift must fail |
| `make power`, `make power-bad` | idle, partial and full-load standard-cell power and the two ratios, from gate-level activity |
| `make check-layout-slice`, `make check-layout-top` and their `-bad` twins | utilization, channels and margins, SLVT share and clock-pin slew of a level's `STAGE` (final by default) |
| `make ir-slice`, `make ir-top` and their `-bad` twins | static IR drop of each rail from bumps at a 50 um pitch, with a PNG map |
| `make images` | the placed and routed pictures of both levels in `runs/` |
| `make dma-report` | the DMA bus's cells, slack and run slew on the placed top |
| `make bump-sources` | writes `signoff/trf_top.bumps.toml`, the top's bumps as feed points of the sign-off IR check, from the top's grid |

Stages rebuild when the content of their sources changes, not their dates, so a fresh checkout
reuses a `build/` folder that is kept elsewhere. The floorplans follow the content of the
synthesized netlists, so a synthesis that writes the same netlist starts nothing after it.
