# Enceladus-TRF

Enceladus-TRF is the tag-recycling read fetcher of a 400G multi-tenant RDMA NIC, built in ASAP7
for 800 MHz. It turns send descriptors into PCIe memory reads drawn from a pool of 256 tags, puts
the completions back in order for each queue pair and hands the payload on at line rate,
realigned to the descriptor's first byte. The top level `trf_top` holds six hardened fetch slices
`trf_slice` (128 QPs each, seven SRAM macros each) in two rows around a central spine that also
carries the NIC's 544-bit receive DMA bus.

![placed top level](runs/trf_top_place.png)

![routed and filled slice](runs/trf_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. Full-size RTL at both levels, the testbench, the protocol
models, constraints by mode and the flow through placement are in place, and the RTL is frozen
at 80b7ea6 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Both levels have been taken through
detailed routing, fill, extraction and stream once, and both have had the sign-off command run
on them, but not on one consistent design: the routed slice is of the RTL of 1b8f5da, and the
routed top was built around stand-in views of an earlier slice, so the two do not fit (see
[runs/top_detail_route.rst](runs/top_detail_route.rst)). Neither detailed route converged
(18,494 and 18,626 router markers). The next full run builds both levels from the frozen RTL.

Figures name their runs in [runs/runs.rst](runs/runs.rst). The routed slice is the run
`slice, two rounds` ([runs/slice_routing.rst](runs/slice_routing.rst)): RTL of 1b8f5da, flow of
cf6be9e with the fill change of 009afb3. The routed top is `top, 69920cd`
([runs/top_route.rst](runs/top_route.rst), [runs/top_detail_route.rst](runs/top_detail_route.rst)),
placed and routed around views of the slice's first clock tree. Bench figures are from the
sign-off runs of fea0497, merged as 80b7ea6. Timing is at SS in functional mode with 5% OCV and
40 ps of setup uncertainty, hold at FF; nothing below is signed off.

| target (block specification) | limit | measured | state |
|---|---|---|---|
| payload at full load, `bench_payload_mbps` | at least 409,600 Mb/s | 406,487 (fea0497) | missed, 0.8% short |
| line rate on two slices, `bench_two_slice_payload_mbps` | at least 409,600 Mb/s | 389,284 (fea0497) | missed, 5.0% short |
| head-slot completion to payload port | 18 cycles | 17 (`bench_latency_cycles`); 12 in the misaligned-entry case and 14 with a parked QP (fea0497) | met in the bench's cases |
| quarter of line rate on two slices | (activity for power) | 102,400 Mb/s | measured |
| bench run time | 40 s | 33.1 s (top), 36.3 s (slice) on a quiet machine (fea0497); 40 to 48 s in the CI replicas of 7fcb7bc and 400c37b, where the flow runs beside it | met only when the machine is quiet |
| slice placed WNS, SS func (trial target) | -62 ps | +2.1 ps, TNS 0 (`slice, screen`) | met at placement |
| top placed WNS, SS func (trial target) | -62 ps | +11.4 ps, TNS 0 (`top, DMA repeated`) | met at placement |
| slice cells after synthesis (sign-off `size`) | 78,000 logic cells | 65,844 (80b7ea6, synthesis of 798ac55) | met |
| top cells after synthesis (sign-off `size`) | 51,000 logic cells | 37,537 (80b7ea6, synthesis of 798ac55) | met |
| placed instances, whole fetcher (estimate) | about 225,000 | 565,565 (6 x 83,087 + 67,043) | 2.5 times the estimate |
| slice utilization | 54% | 54.4% placed, 59.0% routed (`slice, two rounds`); outline of the frozen RTL 251.262 x 157.680 um | met at placement |
| top channels and margins | at most 12 um | channels 11.880 um, margins 11.952 um (routed `top, 69920cd`) | met |
| scan chains in a slice | at most 500 flops | 50 chains of 425 to 437 after the tree's restitch; shift passes through all 50 of the routed slice and the top's 333 | met |
| SLVT share | at most 35% | 2.9% slice routed, 1.4% top routed | met |
| idle power, share of full load | at most 15% | 10.4% (routed top of 69920cd with the routed slice of 1b8f5da; 16.9 of 163.1 mW) | met on the trial design |
| partial-load power, share of full load | at most 40% | 42.3% (same netlists; 69.0 of 163.1 mW, of which the top 39.0) | missed |
| static IR drop, top (sign-off `ir`, bumps at 50 um) | 1.6% | VDD 0.84%, VSS 1.13% (routed `top, 69920cd`) | met on the trial top |
| static IR drop, slice (sign-off `ir`) | 0.8% | VDD 0.74%, VSS 0.53% (routed `slice, two rounds`) | met |
| four-state run, control outputs known after reset | none unknown | pass on the synthesized netlists; fails on the routed ones (`scan_out`), see Open | missed |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | top 29 of 30 and 16 of 20, slice 26 of 30 and 20 of 20 (fea0497) | met |
| coverage of lines and branches (sign-off `coverage`) | 90% | top 99.90% / 99.65%, slice 99.87% / 99.85% (fea0497) | met |
| protocol models | no error | both pass, five broken variants fail | met |
| slice global route, M2 to M6 | no overflow | 0 overflow (`slice, two rounds`) | met at global route |
| slice routed, extracted, SS / hold at FF | 0 | -219.7 ps, TNS -16.3 ns / +0.3 ps (`slice, two rounds`) | setup missed |
| slice detailed route | no marker | 18,494 router markers after four passes (`slice, two rounds`) | missed |
| top global route, M2 to M7 | no overflow | 0 overflow (`top, 69920cd`) | met at global route |
| top routed, extracted, SS / hold at FF | 0 | -192.8 ps, TNS -26.7 ns / -29.1 ps (`top, 69920cd`) | missed |
| top detailed route | no marker | 18,626 router markers after two passes (`top, 69920cd`) | missed |

## Sign-off runs

`signoff run signoff/trf_slice.toml --record` ran whole on the routed slice (run `slice, two
rounds`, in a worktree of cf6be9e with 009afb3, RTL of 1b8f5da), in both modes. The verdict is
SIGNOFF FAIL, with 20 checks passed:

| check | result |
|---|---|
| lock, design, size, structure, placement, grid, macros, crossings, equiv, bench, coverage, mutants, gatesim, parasitics, corners, constrained, exceptions, sdc, power (33.9 mW at the workload), ir | pass |
| antenna, rebuilt, frozen, levels, goals, faults, record | not applicable (record: figures written, not compared) |
| slack | fail: setup -219.7 ps at SS func, 455 of 44,958 endpoints; hold passes |
| electrical | fail: 3,097 pins over the slew limit at SS, 2 over capacitance |
| clocks | fail: 302 clock pins over the 60 ps slew limit at TT |
| drc | fail: rule violations of the unfinished route (M4 spacing and bends among others) |
| routing | fail: the router's checker finds the route's markers (cut shorts on V2 to V4, M4 spacing) |
| lvs | fail: 715 shorts left by the route |
| rtl | fail: 454 flops without an RTL register of the same name once they were scan flops; fixed in synthesis since, see [runs/slice_rtl_check.rst](runs/slice_rtl_check.rst) |

`signoff run signoff/trf_top.toml` ran on the routed top (run `top, 69920cd`, in its worktree at
5c3fc67) in both modes. The whole run was stopped for memory in its `drc` check, which had
reached 36.6 GB while other jobs shared the machine, so `drc` and `lvs` have no result. The other
checks ran in that run and in a second run with `--only`, and the IR check once more after the
bumps were given as its sources (f2831b5):

| check | result |
|---|---|
| lock, size, structure, design, placement, grid, equiv, macros, parasitics, corners, crossings, power, bench, coverage, mutants, exceptions, constrained, sdc, rtl, gatesim | pass |
| ir | fail over the top's 35 M8 pin shapes (7.2%); with the bumps as sources VDD 0.84%, VSS 1.13%: pass |
| slack | fail: setup -192.8 ps at SS func, hold -29.1 ps at FF, scan_out output setup -157.2 ps |
| electrical | fail: 576 pins over the slew limit at SS |
| clocks | fail: payload queue port registers 108.6 ps from the mean arrival, 19 clock pins over 60 ps at TT |
| routing | fail: the 18,626 markers of the two-pass route, and shorts between west-edge pins |
| drc, lvs | not run to the end (memory) |
| levels | fail: the slice has no passing whole run |
| goals | fail: the throughput goals (RTL of that worktree: 406,490 and 297,210 Mb/s; 406,487 and 389,284 at the freeze) |

Every miss of both levels has its row in [signoff/pending](signoff/pending), with the project's own
scripts that missed (four-state, flat timing). Neither run's `runs/signoff.csv` is committed,
since neither is of the frozen RTL.

The project's own scripts on the routed netlists (the slice of 1b8f5da and the top of 69920cd):

| script | result |
|---|---|
| scan shift (`make scan-shift`) | pass: all 50 slice chains and all 333 top chains shift, with the chain report written after the tree's restitch |
| layout targets (`make check-layout-slice`, `check-layout-top`) | pass: utilization, channels, margins, SLVT; clock-pin slew measured at every corner and mode (slice 290.1 ps, top 432.2 ps at SS; the SDC sets no clock-path limit) |
| four-state (`make fourstate`) | fail: `scan_out` unknown after reset, since the restitched chains end on flops without reset; each chain's output is now gated by `scan_en` (4f4d553), not run again yet |
| flat timing (`make flat-timing`) | runs in all four mode and corner pairs and fails: -1,175.8 ps setup and -914.6 ps hold at SS func, 1,462 drivers without parasitics; the top was balanced for other slice views than the routed slice's |
| power ratios (`make power`) | idle 10.4%, partial 42.3% of 163.1 mW at full load (DMA bus flops, 2.2 mW, and macros left out); the partial ratio misses 40%. The first run stopped on the DMA flop count, since the bus repeaters carry the flops' names; the top's power step was run again on the same activity after the fix (89fee1b) |
| IR (`make ir-top`) | runs with the shared bump pattern; not run with the routed workload's power |

## Open

* The two throughput goals are missed (406,487 and 389,284 Mb/s against 409,600). In the
  two-slice run about 94 of the 124 idle port cycles come from the drain's change of QP, which
  leaves the reorder buffer idle for three cycles (leave, row read, capture). A third row
  register in the QP list that fetches the next QP's row early would remove them. In the full
  load run 15 to 17 of 2,500 port cycles go to slices with no beat ready, and closing that needs
  a slice output of its queued beats, an interface change.
* Latency: the bench's cases meet 18 cycles. A QP that the drain has not entered and whose two
  reads arrive back to back should take about 25 cycles by the drain's mechanism (not measured
  in the bench); whether the QP's own second read counts as contention is not decided.
* The partial-load ratio misses: 42.3% against 40% on the routed trial netlists, where the top
  itself draws 39.0 mW at a quarter of line rate against 56.6 mW at full load (the idle ratio,
  10.4%, passes). The top's share at partial load is what to read next: its spine pipelines and
  clock trunk run whenever two slices are busy.
* Detailed routing does not converge in the passes that fit a session: the slice needs about
  40 GB and 30 to 40 minutes a pass, the top 19 GB and 31 to 40 minutes. The slice's markers
  cluster behind the completion-data pins, beside memory pin edges and in the slot allocation's
  channel. The ECO stage (`flow/eco.tcl`) repaired the routed slice on extracted parasitics
  (592 slew violations, 513 buffers, 1,671 cells changed, 3,844 nets to route again) but its
  detailed route has not run for memory, so it is not in the chain.
* The routed slice misses setup by 219.7 ps and has 302 clock pins over 60 ps at TT: the slot
  allocation's word gates drive flops up to 170 um apart, on both sides of a memory, and their
  leaf nets ran on M2 and M3 round the banks. Since 7fcb7bc the tree stage copies each word gate
  for each group of its flops on one side of a memory within 60 um, the pins are spread evenly
  along the south edge and half of each reorder-buffer channel is kept free in global placement.
  At global route of the 1b8f5da netlist ([runs/slice_clock_slew_and_hot_spots.rst](runs/slice_clock_slew_and_hot_spots.rst))
  that gave +7.4 ps at SS, +10.0 ps of hold, no register clock pin over 60 ps (601 before) and
  M3 and M4 usage of 52% and 49% (58% before), for 97,640 cells and 62.5% utilization. The
  leaf buffers' inputs and two memory clock pins are still over 60 ps at SS (worst 115 ps), and
  no detailed route has been run on it. The slice's pins moved, so the top needs a new run.
* The routed top misses setup by 192.8 ps (the completion steering's tag lookup through the tag
  pool, launched behind 21 delay buffers that hold the top's registers back to the slices' early
  arrival) and hold by 29.1 ps, and its payload queue's port registers sit 108.6 ps off the mean
  clock arrival. 69 nets of clock gates cloned by setup repair have a flat name with the
  hierarchy divider and lose their parasitics where the SPEF is read.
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
| `make slice-final`, `make top-final` | clock tree, global and detailed routing, fill, GDS and the views (LEF, Liberty at SS, TT and FF, one corner a session) of one level; each level has been run through them by stage scripts, not yet as one `make` |
| `make flat-timing`, `make flat-timing-bad` | the top's routed netlist with each slice copy's netlist and SPEF, at SS and FF in both modes (about eight minutes and 10 GB a pair) |
| `make signoff` | both levels to GDS and views, `signoff run` on each level, then every own check above with its damaged case on the routed design (not run through in one go yet) |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of both levels, and the damaged netlists that must fail |
| `make power`, `make power-bad` | idle, partial and full-load standard-cell power and the two ratios, from gate-level activity |
| `make check-layout-slice`, `make check-layout-top` and their `-bad` twins | utilization, channels and margins, SLVT share and clock-pin slew of a level's `STAGE` (final by default) |
| `make ir-slice`, `make ir-top` and their `-bad` twins | static IR drop of each rail from bumps at a 50 um pitch, with a PNG map |
| `make dma-report` | the DMA bus's cells, slack and run slew on the placed top |
| `make bump-sources` | writes `signoff/trf_top.bumps.toml`, the top's bumps as feed points of the sign-off IR check, from the top's grid |

Stages rebuild when the content of their sources changes, not their dates, so a fresh checkout
reuses a `build/` folder that is kept elsewhere.
