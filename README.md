# Enceladus-TRF

Enceladus-TRF is the tag-recycling read fetcher of a 400G multi-tenant RDMA NIC, built in ASAP7
for 800 MHz. It turns send descriptors into PCIe memory reads drawn from a pool of 256 tags, puts
the completions back in order for each queue pair and hands the payload on at line rate,
realigned to the descriptor's first byte. The top level `trf_top` holds six hardened fetch slices
`trf_slice` (128 QPs each, seven SRAM macros each) in two rows around a central spine that also
carries the NIC's 544-bit receive DMA bus.

![placed top level](runs/trf_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. Full-size RTL at both levels, the testbench, the protocol
models, constraints by mode and the flow through placement are in place, and the slice has had
its first clock tree. The stage scripts for routing, fill, GDS and the hand-off views exist but
have not produced a routed database yet, and the sign-off runs of the whole flow have not run.

Figures name their runs in [runs/runs.rst](runs/runs.rst). The slice's placement is the run
`slice, b1ee8dd` ([runs/slice_return_path_pipelining.rst](runs/slice_return_path_pipelining.rst)),
its clock tree `slice, b1ee8dd, clock tree` ([runs/slice_clock_tree.rst](runs/slice_clock_tree.rst)),
and the top's placement `top, cf23d1e` ([runs/placement.rst](runs/placement.rst)). Bench figures
are from the bench run of commit 1b8f5da. Placement is timed at SS in functional mode with ideal
clocks, 5% OCV and 40 ps of setup uncertainty; nothing below is signed off.

| target (block specification) | limit | measured | state |
|---|---|---|---|
| payload at full load, `bench_payload_mbps` | at least 409,600 Mb/s | 406,487 (1b8f5da) | missed, 0.8% short |
| line rate on two slices, `bench_two_slice_payload_mbps` | at least 409,600 Mb/s | 297,206 (1b8f5da) | missed |
| head-slot completion to payload port | 18 cycles | 17 (`bench_latency_cycles`) | met |
| quarter of line rate on two slices | (activity for power) | 102,400 Mb/s (1b8f5da) | measured |
| slice placed WNS, SS func (trial target) | -62 ps | +0.5 ps, TNS 0 (b1ee8dd) | met at placement |
| slice WNS after the clock tree, SS / hold at FF | 0 | -35.9 ps / -2.9 ps (b1ee8dd) | missed, not routed |
| top placed WNS, SS func (trial target) | -62 ps | +8.1 ps, TNS 0 (cf23d1e) | met at placement |
| slice cells after synthesis (sign-off `size`) | 78,000 logic cells | 77,735 (b1ee8dd), 77,090 (1b8f5da) | met |
| top cells after synthesis (sign-off `size`) | 51,000 logic cells | 48,406 | met |
| placed instances, whole fetcher (estimate) | about 225,000 | 565,565 (6 x 83,087 + 67,043) | 2.5 times the estimate |
| slice utilization | 54% | 54.4% placed, 60.3% after the clock tree | met at placement |
| scan chains in a slice | at most 500 flops | 50 chains, longest 429; shift passes through all 50 and the top's 333 | met |
| SLVT share | at most 35% | 0.6% slice, 0.0% top | met at placement |
| idle power, share of full load | at most 15% | 20.9% (placed netlists of cf23d1e, estimate) | missed |
| partial-load power, share of full load | at most 40% | 51.8% (placed netlists of cf23d1e, estimate) | missed |
| four-state run, control outputs known after reset | none unknown | pass on the synthesized netlists | met |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | slice 26 of 30 and 18 of 20 (CI replica of 47e16ba); top 27 of 30 and 13 of 20 in a run on the bench of 11:40, not rerun on 47e16ba before landing | slice met; top open |
| protocol models | no error | both pass, five broken variants fail | met |
| routing layers, channels, IR drop, hold, DRC, LVS | see the specification | not routed yet | open |

## Open

* The two throughput goals are missed. At full load about 0.6% of the payload merge's windows
  go to slices with no beat ready, because a slice counts as busy for the merge while it has
  any work. On two slices the slots run out first: about 180 of each slice's 256 slots hold
  data that waits to drain, because the drain stops with two beats queued at the output and
  the merge offers each busy slice exactly half of the cycles. The fix is on the drain and
  output queue side or in the merge (`trf_slot_merge`), which should hand a slice the windows
  that the other leaves unused.
* The idle and partial power ratios fail on the placed netlists. About 11.8 mW of the top's
  14.7 mW at idle is in 8,142 repeaters on the DMA bus, which the placement repair inserts; the
  bus must be driven with as few repeaters as its timing allows (review B2).
* The slice's clock tree holds 5,814 buffers under 1,481 word-level clock gates, and hold
  repair adds 7,500 to 11,600 cells, almost all on scan hops between gated branches. The first
  global route at 60% utilization did not converge. Routing, GDS, views, SPEF and the sign-off
  runs of both levels are open, and so are flat timing on routed views and the IR maps.
* The slice needs about 78,000 cells and 21,400 flops against the plan's 26,000 and 15,800, so
  the fetcher places about 566,000 instances, not 225,000, and `NUM_SLICES` is 6.
* The power script's gate-level build takes 20 to 31 minutes and 7.2 GB; the RTL half of the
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
| `make test` | the CI test (`.ci/run`): sign-off checks of the sources (lock, design, bench, mutants) at both levels, the slice through placement with its constraint, macro and supply checks, `signoff run --early` at both levels, and the floorplan and scan check with its damaged case; about 35 minutes on 15 cores |
| `make slice`, `make top` | synthesis to placement of one level (`THREADS=8` by default) |
| `make model` | both Murphi models and their failing variants |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlists |
| `make slice-final`, `make top-final` | clock tree, routing, fill, GDS and views of one level (not yet run through) |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of both levels, and the damaged netlists that must fail |
| `make power`, `make power-bad` | idle, partial and full-load standard-cell power and the two ratios, from gate-level activity |

Stages rebuild when the content of their sources changes, not their dates, so a fresh checkout
reuses a `build/` folder that is kept elsewhere.
