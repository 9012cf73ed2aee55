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

The design is **not signed off**. This is the trial netlist: full-size RTL at both levels, the
testbench, the protocol models, constraints by mode and the flow through placement. Clock trees,
routing, GDS and the sign-off runs of the whole flow are not built yet.

Figures are from commit cf23d1e's RTL and flow (the runs `slice, cf23d1e` and `top, cf23d1e`
in [runs/runs.rst](runs/runs.rst), recorded in [runs/placement.rst](runs/placement.rst)) and from
the bench run of the same RTL in CI (`make test`). Placement is timed at SS in functional mode with
ideal clocks, 5% OCV and 40 ps of setup uncertainty; nothing below is signed off.

| target (block specification) | limit | measured | state |
|---|---|---|---|
| payload at full load, `bench_payload_mbps` | at least 409,600 Mb/s | 404,193 | missed, 1.3% short |
| line rate on two slices, `bench_two_slice_payload_mbps` | at least 409,600 Mb/s | 295,567 | missed |
| head-slot completion to payload port | 18 cycles | 17 (`bench_latency_cycles`) | met |
| quarter of line rate on two slices | (activity for power) | 102,240 Mb/s | measured |
| slice placed WNS, SS func (trial target) | -62 ps | -336.8 ps, TNS -509.7 ns | missed |
| top placed WNS, SS func (trial target) | -62 ps | +8.1 ps, TNS 0 | met at placement |
| slice cells after synthesis (sign-off `size`) | 78,000 logic cells | 77,958 standard cells | met, no margin |
| top cells after synthesis (sign-off `size`) | 51,000 logic cells | 48,406 | met |
| placed instances, whole fetcher (estimate) | about 225,000 | 567,365 (6 x 83,387 + 67,043) | 2.5 times the estimate |
| slice utilization | 54% | 54.4% (251.2 x 157.7 um) | met |
| scan chains in a slice | at most 500 flops | 50 chains, longest 429 | met |
| SLVT share | at most 35% | 2.7% slice, 0.0% top | met at placement |
| mutants, top (sign-off `mutants`) | 85% and 70% | 27 of 30, 15 of 20 | met |
| mutants, slice | 85% and 70% | 22 of 30, 16 of 20 | missed, in signoff/pending |
| protocol models | no error | both pass, five broken variants fail | met |
| routing layers, channels, IR drop, idle and partial power, hold, DRC, LVS | see the specification | not built yet | open |

## Open

* The two throughput goals are missed. A slice sustains about 0.36 beats a cycle (295,567 of
  409,600 Mb/s over two slices) against the 0.5 that two slices at line rate need. The drain
  loses cycles to completion writes on the single-port reorder buffer and to its two-beat
  output queue.
* The slice misses the placed timing target by 275 ps. Every failing path reads the 256-entry
  slot link array in the same cycle as the drain's decision (runs/placement.rst); that read needs
  its own pipeline stage.
* The slice needs about 78,000 cells and 21,400 flops against the plan's 26,000 and 15,800, so
  the fetcher places about 567,000 instances, not 225,000, and `NUM_SLICES` is 6.
* Eight slice mutants survive the bench (signoff/pending).
* Clock trees, routing, GDS, hand-off views, the power and IR runs and the full sign-off runs are
  not built yet. `make fourstate` failed on the first netlists (fixed in the AHB slave since) and
  has not been rerun on the current ones.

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

Stages rebuild when the content of their sources changes, not their dates, so a fresh checkout
reuses a `build/` folder that is kept elsewhere.
