# Enceladus-TRF

Enceladus-TRF is the tag-recycling read fetcher of a 400G multi-tenant RDMA NIC, built in ASAP7
for 800 MHz. It turns send descriptors into PCIe memory reads drawn from a pool of 256 tags, puts
the completions back in order for each queue pair and hands the payload on at line rate,
realigned to the descriptor's first byte. The top level `trf_top` holds six hardened fetch slices
`trf_slice` (128 QPs each, seven SRAM macros each) in two rows around a central spine that also
carries the NIC's 544-bit receive DMA bus.

![routed top level, run `top, acf5398` (scripts/layout_png.py on its final DEF)](runs/trf_top_routed.png)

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
whole sign-off run is below. The top of the frozen RTL routed around the earlier slice (run
`top, acf5398`, [runs/top_frozen_route.rst](runs/top_frozen_route.rst)) is the last routed top;
a top from the current RTL and the new slice views has been placed (+3.3 ps, 71.1%) and its
later stages have not run yet.

Figures name their runs in [runs/runs.rst](runs/runs.rst). The routed slice is the run
`slice, 9eae53a` (the route of fb57bc8 with the ECO stage) unless a row names another. The routed
top is `top, acf5398`, placed and routed around the views of `slice, e7177b4`; figures of the
earlier trial top name `top, 69920cd`. Bench figures are from the sign-off runs of fea0497,
merged as 80b7ea6, and agree with the CI runs of bbac70f and e25da05. Timing is at SS in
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
| top channels and margins | at most 12 um | channels 11.970 um, margins 11.952 um (routed `top, acf5398`) | met |
| scan chains in a slice | at most 500 flops | 50 chains of 425 to 437 after the tree's restitch; shift passes through all 50 of the routed slice and the top's 333 (`top, acf5398`) | met |
| SLVT share | at most 35% | 3.7% slice routed (`slice, 9eae53a`), 2.7% top routed (`top, acf5398`) | met |
| idle power, share of full load | at most 15% | 10.2% (routed `slice, e7177b4` and `top, acf5398`; 20.3 of 198.4 mW) | met |
| partial-load power, share of full load | at most 40% | 37.7% (same netlists; 74.8 of 198.4 mW); 42.3% on the trial netlists before 624a2fe | met |
| static IR drop, top (sign-off `ir`, bumps at 50 um) | 1.6% | VDD 1.09%, VSS 1.18% (routed `top, acf5398`) | met |
| static IR drop, slice (sign-off `ir`) | 0.8% | VDD 0.44%, VSS 0.56% at 39.7 mW (routed `slice, 9eae53a`) | met |
| four-state run, control outputs known after reset | none unknown | passes on the synthesized netlists of d57a9d7 (4 descriptors, 6 reads, 1,120 payload bytes); fails on the routed top of acf5398, which has the RTL before 0b250c1 | met on the synthesized netlists |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | top 29 of 30 and 16 of 20, slice 26 of 30 and 20 of 20 (fea0497) | met |
| coverage of lines and branches (sign-off `coverage`) | 90% | top 99.90% / 99.65%, slice 99.87% / 99.85% (fea0497) | met |
| protocol models | no error | both pass, five broken variants fail | met |
| slice global route, M2 to M6 | no overflow | 0 overflow, +0.5 ps at SS, hold +10.1 ps (`slice, fb57bc8`) | met at global route |
| slice routed, extracted, SS / hold at FF | 0 | -69.3 ps, TNS -3.1 ns / +1.3 ps after the route (`slice, fb57bc8`); +12.7 ps / +1.3 ps after the ECO stage's flavour swaps (`slice, 9eae53a`); in sign-off setup is met at every corner and mode and hold misses by 1.8 ps at FF (3 input endpoints) | setup met, hold missed |
| slice detailed route | no marker | 138 router violations after ten passes (`slice, fb57bc8`; 3,601 after six in `slice, e7177b4`) | missed |
| top global route, M2 to M7 | no overflow | 0 overflow, -223.7 ps at SS, hold +2.2 ps (`top, acf5398`) | met at global route |
| top routed, extracted, SS / hold at FF | 0 | -120.5 ps, TNS -12.3 ns / -15.1 ps (`top, acf5398`; -192.8 / -29.1 ps in `top, 69920cd`) | missed |
| top detailed route | no marker | 42,019 router violations after its single pass (`top, acf5398`; 18,626 after two in `top, 69920cd`) | missed |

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

`signoff run signoff/trf_top.toml` ran on the routed top of the frozen RTL (run `top, acf5398`)
in both modes with `--only`, leaving out `drc` (it needs more than 36 GB and the machine to
itself) and the source checks that CI runs on every landing (bench, coverage, mutants). Being
partial, the run is no sign-off:

| check | result |
|---|---|
| lock, size, equiv, structure, placement, design, grid, parasitics, corners, macros, rtl, power, ir, exceptions, sdc | pass (IR VDD 1.09%, VSS 1.18% against 1.6%, with the bumps as sources) |
| clocks | open: port skew passes; 2 clock pins over 60 ps at TT (worst 289 ps at `u_reset/running_n`, a register on the clock port's long net) |
| slack | open: setup -120.5 ps at SS func (389 endpoints, the slices' `pay_valid` into the payload merge), hold -9.3 ps at FF (7 DMA inputs) |
| electrical | open: 327 pins over the slew limit at SS, worst 672 ps at an output buffer |
| lvs | open: 2,261 shorts of the single detailed-route pass |
| routing | open: 42,019 violations after one pass |
| gatesim | failed in that run: every run stopped in the first nanosecond on a slice realigner assertion checked before reset had reached the slice; with the assertions' reset wait (5e61f0c) a later `--only gatesim` run passes all 20 runs on the same netlists |
| crossings, constrained | failed in that run: the slice view had no clock arc to `scan_out`, so the top's 300 `scan_out` ports fed by slices were unconstrained and taken as crossings; with views written with `scan_en` free (5e61f0c, views of `slice, fb57bc8`) a later `--only crossings,constrained` run passes both |
| levels, goals | see below |
| drc, bench, coverage, mutants | not run in this run; bench, coverage and mutants pass in CI (bbac70f and 1dee7ad) |

The verdict of that partial run is SIGNOFF FAIL (15 checks passed). `levels` is open because
the slice's whole run says OPEN, and `goals` measured nothing in it since the bench was left
out; on the bench figures of CI the throughput goals miss (Open).

Every miss of both levels has its row in [signoff/pending](signoff/pending), with the project's own
scripts that missed.

The project's own scripts on the routed netlists of `slice, e7177b4` and `top, acf5398`:

| script | result |
|---|---|
| scan shift (`make scan-shift NETLIST_STAGE=final`) | pass: all 50 slice chains and all 333 top chains (139,552 flops) shift |
| layout targets (`make check-layout-slice`, `check-layout-top`) | pass: slice 62.6% (54.9% placed), channels 11.970 um, margins 11.952 and 12.000 um, SLVT 2.1% and 2.7%; clock-pin slew measured at every corner and mode (slice 83.4 ps, top 357.4 ps at SS on the clock port's long net; the SDC sets no clock-path limit) |
| power ratios (`make power NETLIST_STAGE=final`) | pass: idle 10.2% and partial load 37.7% of 198.4 mW at full load (limits 15% and 40%; DMA bus flops, 2.2 mW, and macros left out) |
| four-state (`make fourstate`) | pass on the synthesized netlists of the current RTL (4 descriptors, 6 reads answered, 1,120 payload bytes); the damaged case fails as it should; it failed on the routed top of acf5398, whose RTL is from before 0b250c1 ([runs/top_fourstate_reset.rst](runs/top_fourstate_reset.rst)) |
| flat timing (`make flat-timing`) | fail: func SS setup -152.2 ps and hold -27.0 ps, func FF setup +138.3 ps and hold -5.9 ps, every loaded driver annotated; shift mode passes at SS and FF (hold +3.2 and +1.1 ps). Until 74dd208 the script counted port budgets from the ideal edge, not the mean clock arrival, which gave the -867.4 ps of hold of its first run on this pair and part of the trial pair's figures |
| IR (`make ir-top`, `make ir-slice`) | pass: top VDD 1.16%, VSS 1.10% of 0.70 V at 221.1 mW (limit 1.6%); slice VDD 0.51%, VSS 0.58% at 27.3 mW (limit 0.8%), with the routed workload's power |

## Open

* The two throughput goals are missed (406,487 and 389,284 Mb/s against 409,600). In the
  two-slice run all 124 idle port cycles were slots offered to a slice with no beat ready: 89
  two cycles after the drain changed QP, 33 after a cycle in which that slice's reorder buffer
  was written. A trial outside the frozen RTL (a third row register in the QP list that reads
  the next QP's row and head slot ahead, so a change of QP idles one cycle) reached 394,608 Mb/s
  on two slices over ten seeds (389,169 before), with the slice at 70,730 cells; it is not
  merged. In the full-load run the idle cycles go to slices whose drain has no filled slot, and
  closing that needs a slice output of its queued beats, an interface change.
* Latency: a bench case written from the specification, for a QP that the drain has not entered
  and whose two reads return back to back (16 beats in 16 cycles), measures 25 cycles on the
  frozen RTL (24 in the east slices) against 18. The QP's own second read is not contention in
  the specification's sense: its beats are the QP's own later payload, and no other QP, slice or
  port competes. The case and a fix (the last two beats written into a parked QP's head slots
  kept in two 512-bit registers, 13 cycles) exist outside the frozen RTL; with the throughput
  change above the slice comes to 75,282 cells (78,000 allowed), its mutants pass (26 of 30 and
  19 of 20 with a further bench case), and the pipeline model with the new registers has not
  finished within its time limit (12.7 million states). Neither change is merged yet, since the
  slice is built from the frozen RTL, and the frozen bench does not contain the case.
* The top's gate-level bench had failed every run in its first nanosecond: a slice realigner
  assertion fired while the slice still held its random start, before any reset had reached
  it. The slice assertions now wait for a reset of four cycles, like the top's (5e61f0c,
  d57a9d7), and sign-off's `gatesim` passes all 20 runs on the synthesized and routed netlists
  of `top, acf5398`. The four-state run's unknown `pay_valid` and `rreq_valid` came from two
  bits of the payload merge's dry age, whose synthesized reset logic a four-state simulator
  cannot resolve ([runs/top_fourstate_reset.rst](runs/top_fourstate_reset.rst)); with 0b250c1
  the synthesized top passes, and the routed top has not been rebuilt from it.
* The slice view is now written with `scan_en` free (5e61f0c), so it keeps the clock arc to
  `scan_out` and the checks on `scan_en`. With it, sign-off's `crossings` and `constrained` pass
  on the routed top of acf5398.
* The slice's detailed route leaves 138 violations after ten passes (56 shorts, 44 end-of-line
  keep-outs, metal and cut spacings), which sign-off reads as 30 shorts in `lvs` and as open
  `routing` and `drc`. The last five passes took about two minutes each, so more passes are the
  next step; a route of 25 passes was started and killed for memory (38.7 GB) when a CI replica
  ran beside it. The detailed route needs about 39 GB and the machine nearly to itself.
* The slice meets setup in sign-off after the ECO stage's 909 flavour swaps, but misses hold by
  1.8 ps at FF on three input endpoints (`rreq_tag` into the request FIFO's `gnt_tag`), and 1,206
  pins exceed the 320 ps slew limit at SS (worst 443 ps at a slot-allocation gate copy's enable).
  Both need new cells, and so a detailed route of the changed nets. The old ECO stage's route of
  its changes failed because `extract_parasitics` had rewritten the database's wires before it
  (91,886 nets); extraction now runs in a session of its own, and a repair with new cells on a
  routed database has not been tried since.
* The routed top (`top, acf5398`) misses setup by 120.5 ps on the enable path that 624a2fe
  added: each slice's `pay_valid` leaves the slice 650 ps after the clock at SS and fans out to
  the load enables of the payload merge's 520 data flops. 27d4bd9 moves that enable into the
  merge's clock gate, and 09a0ac4 sizes each slice's clock stop for 50 ps at the slice's clock
  pin (ICGx5, 46 ps on the placed top of acf5398, against the ICGx1's 187 ps); neither has reached a routed
  top yet. The top's hold misses (-15.1 ps) are DMA bus inputs, its tree's hold repair adds about
  11,000 buffers, and the register on the clock root's long net (289 ps at TT) hangs on a wire
  buffer that the tree builder's clock-net repair inserted between the port's delay chain and
  the tree's root. The top's detailed route now stops after ten passes (one before), and the top
  of the current RTL stopped in placement twice on cells over a slice before f9e8302.
* The top's `drc` check needs more than 36 GB and must run with the machine to itself.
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
| `make slice-final`, `make top-final` | clock tree, global route, detailed route of ten passes, extraction, the ECO stage's flavour swaps, fill, GDS and the views (LEF, Liberty at SS, TT and FF, one corner a session, with `scan_en` free) of one level; the slice has been built by them at 9eae53a, the top with one detailed-route pass and no ECO stage at acf5398 |
| `make flat-timing`, `make flat-timing-bad` | the top's routed netlist with each slice copy's netlist and SPEF, at SS and FF in both modes (about eight minutes and 10 GB a pair) |
| `make signoff` | both levels to GDS and views, `signoff run` on each level, then every own check above with its damaged case on the routed design (not run through in one go yet) |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of both levels, and the damaged netlists that must fail |
| `make power`, `make power-bad` | idle, partial and full-load standard-cell power and the two ratios, from gate-level activity |
| `make check-layout-slice`, `make check-layout-top` and their `-bad` twins | utilization, channels and margins, SLVT share and clock-pin slew of a level's `STAGE` (final by default) |
| `make ir-slice`, `make ir-top` and their `-bad` twins | static IR drop of each rail from bumps at a 50 um pitch, with a PNG map |
| `make images` | the placed and routed pictures of both levels in `runs/` |
| `make dma-report` | the DMA bus's cells, slack and run slew on the placed top |
| `make bump-sources` | writes `signoff/trf_top.bumps.toml`, the top's bumps as feed points of the sign-off IR check, from the top's grid |

Stages rebuild when the content of their sources changes, not their dates, so a fresh checkout
reuses a `build/` folder that is kept elsewhere. The floorplans follow the content of the
synthesized netlists, so a synthesis that writes the same netlist starts nothing after it.
