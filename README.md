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
models, constraints by mode and the flow through placement are in place. The slice has been
taken through its clock tree, global and detailed routing (stopped after four passes with
18,494 router markers), fill, extraction and stream, and has a first whole run of the sign-off
command (see below). The top routes globally without overflow but has no detailed route. RTL is
not frozen.

Figures name their runs in [runs/runs.rst](runs/runs.rst). The routed slice is the run
`slice, two rounds` ([runs/slice_routing.rst](runs/slice_routing.rst)): RTL of 1b8f5da, flow of
cf6be9e with the fill change of 009afb3. The top's figures are from `top, 69920cd`
([runs/top_route.rst](runs/top_route.rst)), placed around views of the slice's first clock
tree. Bench figures are from the sign-off bench of b44c616 (merged as 98f7c6f), whose RTL is
newer than the routed slice's. Timing is at SS in functional mode with 5% OCV and 40 ps of
setup uncertainty, hold at FF; nothing below is signed off.

| target (block specification) | limit | measured | state |
|---|---|---|---|
| payload at full load, `bench_payload_mbps` | at least 409,600 Mb/s | 406,815 (98f7c6f) | missed, 0.7% short |
| line rate on two slices, `bench_two_slice_payload_mbps` | at least 409,600 Mb/s | 373,719 (98f7c6f) | missed, 8.8% short |
| head-slot completion to payload port | 18 cycles | 17 (`bench_latency_cycles`, 98f7c6f); 19 to 20 in one case found by a probe, see Open | missed in one case |
| quarter of line rate on two slices | (activity for power) | 102,400 Mb/s (98f7c6f) | measured |
| slice placed WNS, SS func (trial target) | -62 ps | +2.1 ps, TNS 0 (`slice, screen`) | met at placement |
| slice WNS after the clock tree, SS / hold at FF | 0 | -4.6 ps / +6.6 ps, 1,556 hold cells (`slice, screen`) | missed by 4.6 ps, not routed |
| top placed WNS, SS func (trial target) | -62 ps | +11.4 ps, TNS 0 (`top, DMA repeated`) | met at placement |
| slice cells after synthesis (sign-off `size`) | 78,000 logic cells | 77,735 (b1ee8dd), 77,090 (1b8f5da) | met |
| top cells after synthesis (sign-off `size`) | 51,000 logic cells | 48,406 | met |
| placed instances, whole fetcher (estimate) | about 225,000 | 565,565 (6 x 83,087 + 67,043) | 2.5 times the estimate |
| slice utilization | 54% | 54.4% placed, 58.4% after the clock tree (`slice, screen`) | met at placement |
| scan chains in a slice | at most 500 flops | 50 chains, longest 429; shift passes through all 50 and the top's 333 | met |
| SLVT share | at most 35% | 2.1% slice after the tree, 0.0% top placed | met before routing |
| idle power, share of full load | at most 15% | 20.9% (placed netlists of cf23d1e, estimate) | missed |
| partial-load power, share of full load | at most 40% | 51.8% (placed netlists of cf23d1e, estimate) | missed |
| four-state run, control outputs known after reset | none unknown | pass on the synthesized netlists | met |
| mutants, top and slice (sign-off `mutants`) | 85% and 70% | top 29 of 30 and 15 of 20, slice 26 of 30 and 20 of 20 (sign-off run of b44c616, merged as 98f7c6f) | met |
| coverage of lines and branches (sign-off `coverage`) | 90% | top 99.90% / 99.65%, slice 99.87% / 99.85% (b44c616) | met |
| protocol models | no error | both pass, five broken variants fail | met |
| slice global route, M2 to M6 | no overflow | 0 overflow (`slice, two rounds`) | met at global route |
| slice WNS at global route, SS / hold at FF | 0 | -157.6 ps / -0.6 ps (`slice, two rounds`) | missed |
| slice routed, extracted, SS / hold at FF | 0 | -219.7 ps, TNS -16.3 ns / +0.3 ps (`slice, two rounds`, routed) | setup missed |
| slice detailed route | no marker | 18,494 router markers after four passes (`slice, two rounds`) | missed |
| top global route, M2 to M7 | no overflow | 0 overflow, -147.3 ps / -17.4 ps (`top, 69920cd`) | met at global route, timing missed |
| routing, DRC, LVS, power, IR of the routed levels | see the specification | slice: first sign-off run, see signoff/pending; top: not detail-routed | open |

## Sign-off runs

`signoff run signoff/trf_slice.toml --record` ran whole on the routed slice (run `slice, two
rounds`, in a worktree of cf6be9e with 009afb3, RTL of 1b8f5da), in both modes. Results at the
verdict is SIGNOFF FAIL, with 20 checks passed:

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
| rtl | fail: registers and one output not matched against the RTL, cause not found |

Each miss has its row in [signoff/pending](signoff/pending). The top has not been run, since
it has no routed database. The run wrote `runs/signoff.csv` in its worktree; it is not committed,
since its bench figures are of the RTL before 98f7c6f. The project's own scripts
(flat timing, scan shift, four-state, power, IR, layout targets) have not run on a routed
design: the top is not routed, and they need both levels.

## Open

* The two throughput goals are missed (406,815 and 373,719 Mb/s against 409,600). The payload
  merge now hands a slice's window to another slice when its owner's reorder buffer is being
  written or it sent nothing, and the drain keeps a third output beat in the realigner's first
  stage while the output queue is full. The counters of those runs point at the drain's change
  of QP, which costs cycles, as what is left.
* A probe outside the bench found the 18-cycle latency exceeded: a misaligned descriptor whose
  first read is a single window (its start 480 bytes above a 512-byte boundary), in a QP that
  the drain has not entered yet, sends its first beat 19 cycles and its last 20 cycles after
  the second read's first window, in every slice. It is not in the bench yet, since a failing
  run there also stops the mutant check; the bench's latency run measures 17.
* The idle and partial power ratios fail on the placed netlists of cf23d1e, where about
  11.8 mW of the top's 14.7 mW at idle was in 8,142 repeaters on the DMA bus. The bus stages
  are now placed at a third and two thirds of the spine and the bus has 1,632 repeaters beyond
  its port buffers and run drivers (3,536 before, review B2); the power has not been measured
  again, since that needs a routed netlist.
* The routed slice misses setup by 219.7 ps at SS on extracted parasitics (TNS -16.3 ns) and
  its detailed route was stopped after four passes with 18,494 markers. Global routing now
  keeps clock nets on M4 to M6 (a tree net had run round a memory on M2 and M3 and put a leaf
  169 ps late), and repairs in two incremental rounds, but nets that the router reroutes at the
  end of a round still detour: the worst path's net ``u_return/u_drain/wire8778`` adds 255 ps.
  The detailed router needs about 40 GB and 30 to 35 minutes a pass on this slice. The ECO
  stage (``flow/eco.tcl``) is written but not in the chain or run. The routed slice is of the
  RTL before 98f7c6f.
* The top routes globally without overflow (run `top, 69920cd`, [runs/top_route.rst](runs/top_route.rst))
  but misses -147.3 ps at SS and -17.4 ps of hold at FF there. Its worst setup paths all start
  at ports, whose registers sit 50 to 150 ps off the mean clock arrival, and hold repair pads
  inputs that feed registers clocked far apart. Its detailed route was stopped out of memory
  (the slice's detailed route held up to 40 GB of the machine's 47), so the top has no routed
  database, GDS, SPEF or views. The scan stitching moves 657 of the 667 scan ports back under
  the south row, and the slice scan inputs see about 1 ns of slew, which the slice's timing
  view does not limit.
* The slice abstract blocks M1 to M6 over the slice, and the global router then gives M7 no
  capacity there either, so the top's signals go round the slices, not over them on M7.
* The utilization target is judged on the placed slice, for which the outline is sized; the
  clock tree and hold repair add about four points.
* The top's IR drop on its placed grid now passes (VDD 0.96%, VSS 1.01% against 1.6%, from bumps
  at a 50 um pitch, with the power run of the placed netlists); the slice's drop on its first
  tree is 0.53% (limit 0.8%). Neither has been measured on a routed database.
* The slice needs about 78,000 cells and 21,400 flops against the plan's 26,000 and 15,800, so
  the fetcher places about 566,000 instances, not 225,000, and `NUM_SLICES` is 6.
* The bench's runs take 38 to 51 s together (43 to 51 s on a loaded machine) against the
  specification's 40 s. About 45% of the simulation time goes to the gated clocks' triggers;
  the reset run alone (each reset in each cycle of a register transfer) takes about 9 s.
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
| `make test` | the CI test (`.ci/run`): sign-off checks of the sources (lock, design, bench, coverage, mutants) at both levels, the slice through placement with its constraint, macro and supply checks, `signoff run --early` at both levels, and the floorplan and scan check with its damaged case; about 37 minutes on 15 cores |
| `make slice`, `make top` | synthesis to placement of one level (`THREADS=8` by default) |
| `make model` | both Murphi models and their failing variants |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlists |
| `make slice-final`, `make top-final` | clock tree, global and detailed routing, fill, GDS and views of one level (the slice's run through detailed routing by stage scripts; the top's not past global routing) |
| `make flat-timing`, `make flat-timing-bad` | the top's routed netlist with each slice copy's netlist and SPEF, at SS and FF in both modes (not run yet: no routed top) |
| `make signoff` | both levels to GDS and views, `signoff run` on each level, then every own check above with its damaged case on the routed design (not run through yet) |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of both levels, and the damaged netlists that must fail |
| `make power`, `make power-bad` | idle, partial and full-load standard-cell power and the two ratios, from gate-level activity |
| `make check-layout-slice`, `make check-layout-top` and their `-bad` twins | utilization, channels and margins, SLVT share and clock-pin slew of a level's `STAGE` (final by default) |
| `make ir-slice`, `make ir-top` and their `-bad` twins | static IR drop of each rail from bumps at a 50 um pitch, with a PNG map |
| `make dma-report` | the DMA bus's cells, slack and run slew on the placed top |

Stages rebuild when the content of their sources changes, not their dates, so a fresh checkout
reuses a `build/` folder that is kept elsewhere.
