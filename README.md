# Enceladus-TRF

Enceladus-TRF is the tag-recycling read fetcher of a 400G multi-tenant RDMA NIC, built in ASAP7
for 800 MHz. It turns send descriptors into PCIe memory reads drawn from a pool of 256 tags, puts
the completions back in order for each queue pair and hands the payload on at line rate,
realigned to the descriptor's first byte. The top level `trf_top` holds six hardened fetch slices
`trf_slice` (128 QPs each, seven SRAM macros each) in two rows around a central spine that also
carries the NIC's 544-bit receive DMA bus.

![routed top level, run `top, 9bbed8a` (scripts/layout_png.py on its final DEF)](runs/trf_top_routed.png)

![routed and filled slice, run `slice, 9eae53a` (scripts/layout_png.py on its final DEF)](runs/trf_slice_routed.png)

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

The frozen slice has been routed again with word gates that drive their flops (run
`slice, fb57bc8`, [runs/slice_gate_trees.rst](runs/slice_gate_trees.rst)): ten detailed-route
passes leave 138 violations, against 3,601 after six in `slice, e7177b4`, and the ECO stage's
flavour swaps take setup from -69.3 to +12.7 ps without touching a wire (`slice, 9eae53a`). Its
whole sign-off run is below. The top of the current RTL has been rebuilt from its floorplan
around that slice's views with clock trunks from both ports, spine repeaters every 70 um, the
AHB-Lite pins at the clock channel's mouth, the DMA bus pins off the M6 straps and a setup false
path from `scan_in` in functional mode (run `top, 9bbed8a`,
[runs/top_trunk_route.rst](runs/top_trunk_route.rst)): ten detailed-route passes leave 52
violations (101 in `top, f9e8302`, none now at the DMA pins), the ECO stage takes setup from
-62.8 to +0.4 ps, and hold misses by 4.6 ps at FF on one DMA bus input (-40.0 ps before). Its
whole sign-off run is below.

Since then the top has been rebuilt from its floorplan at fc90f85 with the AHB-Lite pins placed
by hand at the clock channel's mouth and the DMA pins clear of the straps by the wide-metal
spacing, against views of the routed slice ahead of its cell ECO. Global route met +1.4 ps and
hold +2.7 ps with no overflow, and the ten-pass detailed route left 227 markers, every one in the
tag pool south of the spine; the flavour swaps took the extracted setup from -77.8 to -22.3 ps
(hold +4.5 ps), and the cell stage to +2.8 ps and hold +6.1 ps by its estimate, with 3 slew pins
left of 298 (`top, fc90f85`). Both levels' flows end in ECO stages with new cells (slew, hold, and
at the top clock-pin slew and port-register arrival on the routed parasitics). An ECO route that
holds every net it does not route as fixed special wires took 22 minutes at four threads for the
first pass over a copy's open nets, against 36.8 at eight for the incremental route, but on this
top its first round left 1,450 markers, 1,443 of them in the tag pool, where the nets that it
took out cannot be put back between held neighbours, and both of its runs ended in a double free
after the router; the flow's ECO route is again a route of the whole level from its guides, which
has not run on this top ([runs/eco_cells.rst](runs/eco_cells.rst)). The slice's final database
is still `9_eco`: its first full ECO run broke setup, and the route of its fixed cell stage from the guides (about two
hours, 39 GB) needs the machine to itself.

Figures name their runs in [runs/runs.rst](runs/runs.rst). The routed slice is the run
`slice, 9eae53a` (the route of fb57bc8 with the ECO stage) unless a row names another. The routed
top is `top, 9bbed8a`, placed and routed around the views of `slice, 9eae53a`; figures of
earlier tops name `top, f9e8302` (the same RTL with the flow before the trunks), `top, acf5398`
(the frozen RTL around `slice, e7177b4`) or `top, 69920cd`.
Bench figures are from the sign-off runs of fea0497, merged as 80b7ea6, and agree with the CI
runs of bbac70f and e25da05 and with the whole sign-off run of `top, f9e8302`. Timing is at SS in
functional mode with 5% OCV and 40 ps of setup uncertainty, hold at FF; nothing below is signed
off.

| target (block specification) | limit | measured | state |
|---|---|---|---|
| payload at full load, `bench_payload_mbps` | at least 409,600 Mb/s | 406,487 (fea0497) | missed, 0.8% short |
| line rate on two slices, `bench_two_slice_payload_mbps` | at least 409,600 Mb/s | 389,284 (fea0497) | missed, 5.0% short |
| head-slot completion to payload port | 18 cycles | 17 (`bench_latency_cycles`); 12 in the misaligned-entry case and 14 with a parked QP (fea0497); 25 for a QP not yet entered whose two reads return back to back (a bench case outside the frozen RTL's bench, see Open) | missed in one case |
| quarter of line rate on two slices | (activity for power) | 102,400 Mb/s | measured |
| bench run time | 40 s | 33.1 s (top), 36.3 s (slice) on a quiet machine (fea0497); 40 to 48 s in the CI replicas of 7fcb7bc and 400c37b, and 40.7 s (top) and 41.3 s (slice) in that of afc0617 (merged top RTL of 624a2fe), where the flow runs beside it | met only when the machine is quiet |
| slice placed WNS, SS func (trial target) | -62 ps | +2.1 ps, TNS 0 (`slice, screen`) | met at placement |
| top placed WNS, SS func (trial target) | -62 ps | +11.4 ps, TNS 0 (`top, DMA repeated`) | met at placement |
| slice cells after synthesis (sign-off `size`) | 78,000 logic cells | 65,844 (80b7ea6, synthesis of 798ac55) | met |
| top cells after synthesis (sign-off `size`) | 51,000 logic cells | 37,537 at the frozen RTL, 39,132 with the gates of 624a2fe (49,374 in all; placed at +3.4 ps with ideal clocks, 70.8%) | met |
| placed instances, whole fetcher (estimate) | about 225,000 | 565,565 (6 x 83,087 + 67,043) | 2.5 times the estimate |
| slice utilization | 54% | 54.9% placed, 58.6% routed (`slice, 9eae53a`); outline of the frozen RTL 251.262 x 157.680 um | met at placement |
| top channels and margins | at most 12 um | channels 11.970 um, margins 11.952 um (routed `top, 9bbed8a`) | met |
| scan chains in a slice | at most 500 flops | 50 chains of 425 to 437 after the tree's restitch; shift passes through all 50 of the routed slice and the top's 333 (`top, 9bbed8a`) | met |
| SLVT share | at most 35% | 3.7% slice routed (`slice, 9eae53a`), 3.3% top routed (`top, 9bbed8a`) | met |
| idle power, share of full load | at most 15% | 9.5% (routed `slice, 9eae53a` and `top, 9bbed8a`; 21.6 of 226.7 mW); 8.8% with `top, f9e8302` | met |
| partial-load power, share of full load | at most 40% | 37.7% (same netlists; 85.5 of 226.7 mW); 37.1% with `top, f9e8302`, 42.3% on the trial netlists before 624a2fe | met |
| static IR drop, top (sign-off `ir`, bumps at 50 um) | 1.6% | VDD 1.08%, VSS 1.21% at 297.1 mW (routed `top, 9bbed8a`) | met |
| static IR drop, slice (sign-off `ir`) | 0.8% | VDD 0.44%, VSS 0.56% at 39.7 mW (routed `slice, 9eae53a`) | met |
| four-state run, control outputs known after reset | none unknown | passes on the routed netlists of `top, 9bbed8a` and `slice, 9eae53a` (4 descriptors, 6 reads, 1,120 payload bytes) | met |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | top 29 of 30 and 16 of 20, slice 26 of 30 and 20 of 20 (fea0497) | met |
| coverage of lines and branches (sign-off `coverage`) | 90% | top 99.90% / 99.65%, slice 99.87% / 99.85% (fea0497) | met |
| protocol models | no error | both pass, five broken variants fail | met |
| slice global route, M2 to M6 | no overflow | 0 overflow, +0.5 ps at SS, hold +10.1 ps (`slice, fb57bc8`) | met at global route |
| slice routed, extracted, SS / hold at FF | 0 | -69.3 ps, TNS -3.1 ns / +1.3 ps after the route (`slice, fb57bc8`); +12.7 ps / +1.3 ps after the ECO stage's flavour swaps (`slice, 9eae53a`); in sign-off setup is met at every corner and mode and hold misses by 1.8 ps at FF (3 input endpoints) | setup met, hold missed |
| slice detailed route | no marker | 138 router violations after ten passes (`slice, fb57bc8`; 3,601 after six in `slice, e7177b4`); 9 after a route from the guides with the ECO cells (`slice, fc90f85`, not kept: its cells broke setup) | missed |
| top global route, M2 to M7 | no overflow | 0 overflow, +1.4 ps at SS, hold +2.7 ps (`top, fc90f85`); -18.8 / -3.6 ps in `top, 9bbed8a`, -104.1 / +3.8 ps in `top, f9e8302` | met at global route |
| top routed, extracted, SS / hold at FF | 0 | -62.8 ps after the route, +0.4 ps, TNS 0 after the ECO stage / -4.6 ps on one DMA bus input (`top, 9bbed8a`; -83.1 / -40.0 ps in `top, f9e8302`); -77.8 ps after the route and -22.3 ps / +4.5 ps after the flavour swaps in `top, fc90f85`, not yet through its ECO route | setup met, hold missed |
| top detailed route | no marker | 52 router violations after ten passes, 17 at the clock channel's mouth and 32 in the tag pool (`top, 9bbed8a`; 101 in `top, f9e8302`); 227 in `top, fc90f85`, all in the tag pool, none at the mouth | missed |

## Sign-off runs

`signoff run signoff/trf_slice.toml -j 6 --record` ran whole on the routed slice with the
word-gate tree and the ECO stage (run `slice, 9eae53a`), in both modes, in 50 minutes, with a
CI replica and the top's tree stage beside it. Its verdict is **SIGNOFF OPEN** for `trf_slice`:
22 checks pass, and five are open under their rows in [signoff/pending](signoff/pending):

| check | result |
|---|---|
| lock, placement, size, structure, grid, design, crossings, equiv, parasitics, corners, rtl, coverage, bench, macros, power, exceptions, constrained, clocks, sdc, gatesim, ir, mutants | pass (IR VDD 0.44%, VSS 0.56% at 39.7 mW) |
| slack | open: setup met at every corner and mode (+12.7 ps at SS); hold -1.8 ps at FF in both modes on 3 of 47,510 endpoints (`rreq_tag[4]` into the request FIFO) |
| electrical | open: 1,206 pins over the 320 ps slew limit at SS, 379 at TT, 517 at FF |
| routing | open: 132 markers of the router's checker (end-of-line keep-outs on M2 to M5, metal and cut spacings, 2 cut shorts) |
| drc | open: 4 M4.S.2 and 2 M5.S.2 spacings in the 84 of 416 windows drawn |
| lvs | open: 30 shorts |

Its figures are in [runs/signoff.csv](runs/signoff.csv) and its summary lines in
[runs/slice_signoff_excerpt.txt](runs/slice_signoff_excerpt.txt). The whole run of the earlier
slice (`slice, e7177b4`) had the same verdict with setup -115.5 ps, 1,433 slew pins, 3,508
routing markers and 285 shorts.

`signoff run signoff/trf_top.toml -j 8 --record` ran whole on the routed top of the current RTL
(run `top, 9bbed8a`), in both modes, in 74 minutes, with the project's own scripts beside it.
Its verdict is **SIGNOFF FAIL** for `trf_top`: 20 checks pass, two fail on the configuration and
pending rows that the run read, and seven are open under their rows in
[signoff/pending](signoff/pending):

| check | result |
|---|---|
| lock, size, structure, placement, equiv, design, grid, bench, parasitics, corners, macros, coverage, power, rtl, gatesim, ir, exceptions, constrained, sdc, mutants | pass (IR VDD 1.08%, VSS 1.21% against 1.6% at 297.1 mW, with the bumps as sources; gatesim 20 of 20 runs) |
| slack | every timing item passes: setup +1.0 ps at SS func (`cpl_data[236]` into `u_cpl_steer`), output setup +4.6 ps (`scan_out[117]`), hold +3.5 ps at FF (`dma_in[503]`); the check failed only because its pending row was still there, and that row is gone |
| crossings | failed in the run: the setup false path from `scan_in` in functional mode makes the scan inputs asynchronous, and the run read no entry for them; with the entry now in `signoff/trf_top.toml`, `signoff run --only crossings` passes (8 of 8) |
| electrical | open: 268 pins over the 320 ps slew limit at SS, 102 at TT, 94 at FF, worst 554.9 ps on `g_slice[1].u_slice/scan_in[0]`, on the scan chains' long nets |
| clocks | open: `core_clk` port skew 68.9 ps against 62.5 (16 of 2,441 port registers); 1 of 11,260 clock pins over 60 ps at TT (162.3 ps) |
| routing | open: 52 markers, 22 shorts, at the clock channel's mouth and in the tag pool |
| drc | open: 6 markers in the 713 of 3,564 windows drawn (4 M4.S.1, 2 M5.S.2) |
| lvs | open: 15 shorts among the AHB-Lite, clock and scan pins packed at the clock channel's mouth |
| levels, goals | open: the slice's whole run says OPEN; the throughput goals miss (406,487 and 389,284 Mb/s against 409,600) |

Its figures are in [runs/signoff.csv](runs/signoff.csv) and its summary lines in
[runs/top_signoff_excerpt.txt](runs/top_signoff_excerpt.txt). The run of the earlier route
(`top, f9e8302`) was OPEN with output setup -112.9 ps, hold -40.0 ps, 283 slew pins, 101
routing markers, 52 DRC markers and 4 shorts.

Every miss of both levels has its row in [signoff/pending](signoff/pending), with the project's own
scripts that missed.

The project's own scripts on the routed netlists of `slice, 9eae53a` and `top, 9bbed8a`, each
with its damaged case failing as it should:

| script | result |
|---|---|
| scan shift (`make scan-shift NETLIST_STAGE=final`) | pass: all 50 slice chains (21,382 flops) and all 333 top chains (139,552 flops) shift |
| functional scan false path (`make scan-func-proof`) | pass: 333 scan inputs reach 333 endpoints, every one an SI pin whose SE is 0 |
| layout targets (`make check-layout-slice`, `check-layout-top`) | pass: slice 58.6% (54.9% placed), channels 11.970 um, margins 11.952 and 12.000 um, SLVT 3.7% and 3.3%; clock-pin slew measured at every corner and mode (slice 81.8 ps, top 192.7 ps at SS on a leaf buffer's input; the SDC sets no clock-path limit); the slice's figures are from its run with `top, f9e8302` |
| power ratios (`make power NETLIST_STAGE=final`) | pass: idle 9.5% and partial load 37.7% of 226.7 mW at full load (limits 15% and 40%; DMA bus flops, 2.2 mW, and macros left out) |
| four-state (`make fourstate FOURSTATE_STAGE=final`) | pass on the routed netlists (4 descriptors, 6 reads answered, 1,120 payload bytes) |
| flat timing (`make flat-timing`) | fail: shift FF hold -1.9 ps on `dma_in[503]` into `u_dma/stage_west[503]`; func SS setup +3.3 ps and hold +17.7 ps, func FF hold +1.7 ps, shift SS hold +8.6 ps pass |
| IR (`make ir-top`, `make ir-slice`) | top pass: VDD 1.17%, VSS 1.11% of 0.70 V at 249.5 mW (limit 1.6%); slice pass: VDD 0.53%, VSS 0.66% at 31.4 mW (limit 0.8%) |

## Open

* The two throughput goals are missed at the frozen RTL (406,487 and 389,284 Mb/s against
  409,600). The completion port carries a beat in every cycle of the measured window, so every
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
  merge and drain changes, so both goals stay open in signoff/pending with the frozen RTL's
  figures.
* Latency: a bench case written from the specification, for a QP that the drain has not entered
  and whose two reads return back to back (16 beats in 16 cycles), measures 25 cycles on the
  frozen RTL (24 in the east slices) against 18. Branch `rtl-s6` keeps the last two beats written
  into a parked QP's head slots in two 512-bit registers and measures 16 cycles; the frozen bench
  does not contain the case.
* The routed top (`top, 9bbed8a`) meets setup and hold in sign-off (the ECO stage's report reads
  hold -4.6 ps on `dma_in[503]`), but 268 pins are over the slew limit at SS on the scan chains'
  long nets between the south edge and the north slices, 16 port registers are 68.9 ps late
  against 62.5, one clock pin reads 162.3 ps at TT, and the pin placer's packing at the clock
  channel's mouth left 17 router markers and the 15 LVS shorts there, with 32 more markers in the
  tag pool south of the spine and 3 M6 spacings between `dma_out` pins and the straps. The top
  has been rebuilt from its floorplan at fc90f85 with the AHB-Lite pins and `fabric_rst_n` placed
  by hand on every second M5/M7 track at the mouth, 0.5 um clear of both clock pins, and the DMA
  pins 0.072 um clear of the straps: global route meets +1.4 ps and hold +2.7 ps with no
  overflow (`top, fc90f85`), and its detailed route leaves no marker at the mouth but 227 in the
  tag pool (x 260 to 360, y 180 to 200 um). The tag pool's markers have no fix of their own yet;
  the placement there is not the densest of the die, so the cause is its wiring demand, which has
  not been traced. Its ECO stages, views and sign-off have not run through.
* The top's ECO stages now follow the flavour swaps (`runs/eco_cells.rst`). On a copy of the
  routed `top, 9bbed8a` the cell stage gave the clock pin a leaf buffer, took two delay buffers
  out above the completion steering's port gate (port registers -41.9 to +44.3 ps of the mean
  arrival on the routed parasitics, which give sign-off's 68.9 ps to 0.01 ps before the change),
  and took the slew pins from 268 to 29 by the resizer's estimate; hold on `dma_in[503]` stays,
  as the DMA bus nets are dont_touch. Its incremental route took 36.8 minutes for the first of ten
  passes (16,761 violations) and was stopped in the second: the router's first pass routes every
  net afresh. The ECO route now holds every other net as special wires and routes the open nets
  alone (the same copy: 198 violations after ten passes, 22 minutes for the first at four threads).
  On `top, fc90f85` the cell stage left 3 slew pins of 298 by estimate, hold +6.1 ps and port
  registers within 44.6 ps of the mean, but the held route's first round left 1,450 markers, all
  but 7 in the tag pool, and ended in a double free after the router, as the trial had. The flow
  now routes the whole level from its guides in the ECO route, which has not run on the top
  (about 3.5 hours, going by its first route).
* The slice's detailed route leaves 138 violations after ten passes (56 shorts, 44 end-of-line
  keep-outs, metal and cut spacings), which sign-off reads as 30 shorts in `lvs` and as open
  `routing` and `drc`. A second route of the whole slice from its guides, with the ECO cells
  below, left 9 violations after ten passes in 115 minutes (peak 38.9 GB), so a route from the
  guides is the way to the slice's markers. The held-net route of the fixed cell stage grew past
  28 GB at 10% of its first pass beside the top's route and was stopped; it has not run alone.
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
* The slice needs about 78,000 cells and 21,400 flops against the plan's 26,000 and 15,800, so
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
| `make test` | the CI test (`.ci/run`): sign-off checks of the sources (lock, design, bench, coverage, mutants) at both levels, the slice through placement with its constraint, macro and supply checks, `signoff run --early` at both levels, and the floorplan and scan check with its damaged case; about 37 minutes on 15 cores |
| `make slice`, `make top` | synthesis to placement of one level (`THREADS=8` by default) |
| `make model` | both Murphi models and their failing variants |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlists |
| `make slice-final`, `make top-final` | clock tree, global route, detailed route of ten passes, extraction, the ECO stage's flavour swaps, the ECO stages with new cells (`10_eco_cells`, `10_eco_route`, a route of the whole level from its guides; the slice's final stage is `9_eco` for now), fill, GDS and the views (LEF, Liberty at SS, TT and FF, one corner a session, with `scan_en` free) of one level; the top is placed, clocked and routed against the slice's views of `9_eco` (`build/trf_slice/impl`) and its ECO stages read the final ones; the slice has been built by them at 9eae53a, the top at e322fb8 (run `top, f9e8302`) and again from fc90f85 through its ECO cell stage |
| `make flat-timing`, `make flat-timing-bad` | the top's routed netlist with each slice copy's netlist and SPEF, at SS and FF in both modes (about eight minutes and 10 GB a pair) |
| `make signoff` | both levels to GDS and views, `signoff run` on each level, then every own check above with its damaged case on the routed design (not run through in one go yet; its stages have run level by level) |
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
