# Enceladus-TRF

Enceladus-TRF is the tag-recycling read fetcher of a 400G multi-tenant RDMA NIC, built in ASAP7
for 800 MHz. It turns send descriptors into PCIe memory reads drawn from a pool of 256 tags, puts
the completions back in order for each queue pair and hands the payload on at line rate,
realigned to the descriptor's first byte. The top level `trf_top` holds six hardened fetch slices
`trf_slice` (128 QPs each, seven SRAM macros each) in two rows around a central spine that also
carries the NIC's 544-bit receive DMA bus.

![routed top level, run `top, acf5398` (scripts/layout_png.py on its final DEF)](runs/trf_top_routed.png)

![routed and filled slice, run `slice, 80b7ea6` (scripts/layout_png.py on its final DEF)](runs/trf_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. Full-size RTL at both levels, the testbench, the protocol
models, constraints by mode and the flow to GDS are in place, and the RTL is frozen at 80b7ea6
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), with one change since for a report's reason: the
top's registers that carry no data at partial load stop (624a2fe, from the power script's
partial-load ratio). The frozen slice has been routed with the current flow, with the tree
stage's scan fix (run `slice, e7177b4`, [runs/slice_frozen_route.rst](runs/slice_frozen_route.rst)):
its whole sign-off run passes 22 checks in content, among them equivalence, the gate-level
bench, power and IR, and is open on slack (-115.5 ps at SS), slew, and the routing, DRC and
LVS checks, since the detailed route leaves 3,601 markers after six passes. The markers gather
where the tree builder's buffers below the word gates crowd the cells
([runs/slice_route_markers.rst](runs/slice_route_markers.rst)). The top of the frozen RTL has been built
around that slice for the first time (run `top, acf5398`,
[runs/top_frozen_route.rst](runs/top_frozen_route.rst)): its tree meets the port-register window,
its global route has no overflow, and after one detailed-route pass it misses setup by 120.5 ps
on the payload merge's new enable path and hold by 15.1 ps.

Figures name their runs in [runs/runs.rst](runs/runs.rst). The routed slice is the run
`slice, e7177b4` (routed row, flow of 1fe1198) unless a row names another. The routed top is `top, acf5398`, placed and routed around the
routed slice's views; figures of the earlier trial top name `top, 69920cd`. Bench
figures are from the sign-off runs of fea0497, merged as 80b7ea6, and agree with the CI run of
bbac70f. Timing is at SS in functional mode with 5% OCV and 40 ps of setup uncertainty, hold at
FF; nothing below is signed off.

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
| slice utilization | 54% | 54.9% placed, 62.6% routed (`slice, e7177b4`); outline of the frozen RTL 251.262 x 157.680 um | met at placement |
| top channels and margins | at most 12 um | channels 11.970 um, margins 11.952 um (routed `top, acf5398`) | met |
| scan chains in a slice | at most 500 flops | 50 chains of 425 to 437 after the tree's restitch; shift passes through all 50 of the routed slice and the top's 333 (`top, acf5398`) | met |
| SLVT share | at most 35% | 2.1% slice routed (`slice, e7177b4`), 2.7% top routed (`top, acf5398`) | met |
| idle power, share of full load | at most 15% | 10.2% (routed `slice, e7177b4` and `top, acf5398`; 20.3 of 198.4 mW) | met |
| partial-load power, share of full load | at most 40% | 37.7% (same netlists; 74.8 of 198.4 mW); 42.3% on the trial netlists before 624a2fe | met |
| static IR drop, top (sign-off `ir`, bumps at 50 um) | 1.6% | VDD 1.09%, VSS 1.18% (routed `top, acf5398`) | met |
| static IR drop, slice (sign-off `ir`) | 0.8% | VDD 0.44%, VSS 0.51% at 36.4 mW (routed `slice, e7177b4`) | met |
| four-state run, control outputs known after reset | none unknown | fails on the synthesized and routed top with 624a2fe (`pay_valid`, `rreq_valid`), see Open | missed |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | top 29 of 30 and 16 of 20, slice 26 of 30 and 20 of 20 (fea0497) | met |
| coverage of lines and branches (sign-off `coverage`) | 90% | top 99.90% / 99.65%, slice 99.87% / 99.85% (fea0497) | met |
| protocol models | no error | both pass, five broken variants fail | met |
| slice global route, M2 to M6 | no overflow | 0 overflow, -12.0 ps at SS, hold +8.9 ps (`slice, e7177b4`) | met at global route |
| slice routed, extracted, SS / hold at FF | 0 | -115.5 ps, TNS -5.1 ns / -1.4 ps (`slice, e7177b4`); the ECO stage's repair, not in the chain, reached -10.1 ps / +10.0 ps before its detailed route on this database | missed |
| slice detailed route | no marker | 3,601 router markers after six passes (`slice, e7177b4`; 3,110 in `slice, 80b7ea6`) | missed |
| top global route, M2 to M7 | no overflow | 0 overflow, -223.7 ps at SS, hold +2.2 ps (`top, acf5398`) | met at global route |
| top routed, extracted, SS / hold at FF | 0 | -120.5 ps, TNS -12.3 ns / -15.1 ps (`top, acf5398`; -192.8 / -29.1 ps in `top, 69920cd`) | missed |
| top detailed route | no marker | 42,019 router violations after its single pass (`top, acf5398`; 18,626 after two in `top, 69920cd`) | missed |

## Sign-off runs

`signoff run signoff/trf_slice.toml` ran whole on the routed frozen slice with the chain fix
(run `slice, e7177b4`), in both modes, with 4 cores in 64 minutes. Its verdict is SIGNOFF FAIL:

| check | result |
|---|---|
| lock, placement, size, structure, design, grid, crossings, parasitics, corners, bench, coverage, macros, exceptions, constrained, sdc, clocks, mutants | pass |
| equiv, rtl, gatesim, power, ir | pass in content; each failed only on its stale pending row, now removed (IR VDD 0.44%, VSS 0.51%) |
| slack | open: setup -115.5 ps at SS func (242 of 46,377 endpoints), hold -1.4 ps at FF (3 scan hops) |
| electrical | open: 1,433 pins over the slew limit at SS, 383 at TT, 500 at FF |
| routing | open: 3,508 markers of the router's checker |
| drc | open: M4 bends and spacing, M5 and M6 spacing, V3 width, V4 and V5 spacing in the 84 of 416 windows drawn, mostly near (65, 13) um |
| lvs | open: 285 shorts |
| record | the run was without `--record`; the second run below has it |

A second whole run with `--record` (main at 224fcd5, with those rows removed, 65 minutes) gives
**SIGNOFF OPEN** for `trf_slice`: 22 checks pass, and routing, drc, lvs, slack and electrical are
open under their rows in [signoff/pending](signoff/pending), with the same figures. Its figures
are in [runs/signoff.csv](runs/signoff.csv) and its summary lines in
[runs/slice_signoff_excerpt.txt](runs/slice_signoff_excerpt.txt).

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
| gatesim | fail: every run fails with seed 2 in the first nanosecond on the slice realigner's assertion in slice 3, on the synthesized and the routed netlist; the trial top of 69920cd passed; not yet traced |
| crossings, constrained | fail: the slice view has no clock arc to `scan_out` (written from the functional SDC, in which `scan_en` gates it), so the top's 300 `scan_out` ports fed by slices are unconstrained and taken as crossings |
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
| four-state (`make fourstate`) | fail on the synthesized and the routed top: `pay_valid` unknown from 24 cycles after reset release and `rreq_valid` from 166; `scan_out` stays known now; not yet traced |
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
* The top's bench fails at gate level: with seed 2 every run stops in the first nanosecond on
  the slice realigner's assertion in slice 3, on the synthesized and the routed top of the
  frozen RTL with 624a2fe; seed 1 and all-ones pass, and the trial top of 69920cd passed all 20.
  The four-state run of the same netlists finds `pay_valid` unknown from 24 cycles after reset
  release and `rreq_valid` from 166. Neither has been traced yet; state left without reset or
  behind one of 624a2fe's clock gates is the first suspect, so the power figures of that change
  (idle 10.2%, partial 37.7%, both met) stand only once it is cleared.
* The slice view has no clock arc to `scan_out`, since it is written from the functional SDC in
  which `scan_en` gates that output. The top's 300 `scan_out` ports fed by slices are therefore
  unconstrained and taken as crossings (`constrained`, `crossings`). A view that keeps the shift
  path is the next change to `flow/abstract.tcl`.
* Detailed routing does not converge in the passes that fit a session: the frozen slice left
  3,601 markers after six passes (112 minutes, 39.7 GB). They gather in five spots where the
  tree builder's three BUFx12 below every word gate and gate copy (8,946 of the slice's 10,102
  clock buffers, for 2 to 7 flops a gate) raised the density from about 0.55 to 0.87, and 35%
  of them are on clock nets ([runs/slice_route_markers.rst](runs/slice_route_markers.rst)).
  Lighter trees below the gates are the next change to the slice's tree stage; a trial is on
  a branch and has not reached a detailed route.
* The routed slice misses setup by 115.5 ps on wire: small cells drive up to 50 fF with about
  190 ps of slew on the worst path, from the QP list's `drain_capture` through the slot
  allocation to the drain, and 1,433 pins exceed the slew limit at SS. The ECO stage
  (`flow/eco.tcl`) repairs that on the extracted parasitics: on this route it reached -10.1 ps
  (2 endpoints) and hold +10.0 ps with 229 slew buffers and 815 threshold-voltage swaps. Since
  5a76b01 a cell that only changed flavour in place keeps its wires, so 655 nets lose theirs
  (3,066 before). Its detailed route has not been run, and the stage is not in the chain.
* The gate-copy procedures of the slice's tree stage are repeated in the top's
  (`duplicates` lists the pair); they move to one file with the next change of the slice's tree
  stage, since any edit there starts the slice again from its tree.
* The routed top (`top, acf5398`) misses setup by 120.5 ps on the enable path that 624a2fe
  added: each slice's `pay_valid` leaves the slice 650 ps after the clock at SS and fans out to
  the payload merge's multiplexers. Its hold misses (-15.1 ps) are DMA bus inputs. At global
  route the worst path was an AHB input that the tree stage's hold repair had padded with four
  HB4 cells and that ran two wires of about 300 ps. The tree with a gate copy per region
  ([runs/top_clock_gate_copies.rst](runs/top_clock_gate_copies.rst)) keeps every port register
  within 28.8 ps of the mean arrival at the tree stage, but its hold repair adds about 11,000
  buffers, and each slice's clock stop (ICGx1) drives the slice's clock pin with 187 ps of slew.
  The detailed route ran one pass (42,019 violations), so the top's layout is not clean.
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
| `make slice-final`, `make top-final` | clock tree, global and detailed routing, fill, GDS and the views (LEF, Liberty at SS, TT and FF, one corner a session) of one level; both levels of the frozen RTL have been built by them (the top's detailed route stops after one pass) |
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
reuses a `build/` folder that is kept elsewhere.
