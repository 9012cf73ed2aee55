Top power at partial load
=========================

The power script measured partial load at 42.3% of full load on the routed trial netlists (routed
top of 69920cd, routed slice of 1b8f5da, TT, standard cells, DMA bus flops left out), against the
block specification's 40% (Targets). The top alone drew 39.0 mW at a quarter of line rate on two
slices and 56.6 mW at full load, while the six slices drew 30.0 and 106.5 mW. We split the top's
figure by unit to see what runs at partial load without carrying data.

Where the top's power goes
--------------------------

``scripts/power_units.tcl`` loads the routed top with its SPEF, reads one of the power script's
SAIFs and sums ``sta::instance_power`` by unit, the way the power script does (clocks removed, so
every pin takes the bench's activity). Each flop is computed a second time with every pin but
``CLK`` held still, which gives its clock pins' share. A clock tree cell counts for the unit of its
register sinks, or for the trunk behind the nearest gate when the sinks lie in several units. It
was run on the SAIFs of the last power run with the environment of the power script's top step::

   DESIGN=trf_top CORNER=TT THREADS=1 DB=.../trf_top/final.odb SPEF=.../trf_top/final.spef \
     SDC=flow/sdc/trf_top.func.sdc SAIF=.../partial.top.saif RESULT=units.txt \
     openroad -no_init -exit scripts/power_units.tcl

The sums match the power script's top figures (38.967, 56.603 and 15.679 mW). At partial load
(mW):

============================= ========== ========== ========= ====== ======= ======= =====
unit                          clock tree clock pins registers logic  partial full    idle
============================= ========== ========== ========= ====== ======= ======= =====
``u_dma`` without its flops   0.65       0          0         8.07   8.72    8.70    8.72
payload merge stages          0.45       0.47       0.42      5.97   7.31    6.04    0.02
``u_pay_port``                0.93       0.89       0.86      1.33   4.01    5.14    0.02
``u_cpl_steer``               0.77       0.77       0.49      1.95   3.98    11.63   0.04
DMA repeaters at the ports    0          0          0         3.87   3.87    3.87    3.87
top-level buffers             0          0.01       0         2.33   2.33    9.87    0.17
``u_tag_pool``                0.77       1.10       0.12      0.28   2.27    2.44    0.06
trunk, free running           1.31       0          0         0      1.31    1.31    1.31
trunk, behind the active gate 1.10       0          0         0      1.10    1.16    0
``u_rreq_port``               0.24       0.25       0.13      0.21   0.83    0.95    0.01
request merge stages          0.09       0.14       0.11      0.27   0.60    1.25    0
other units                   1.27       0.60       0.06      0.70   2.62    4.24    1.46
total                         7.57       4.21       2.21      24.98  38.97   56.60   15.68
============================= ========== ========== ========= ====== ======= ======= =====

About 13 mW is the DMA bus, which is full in all three runs: its repeaters, the 1,088 inverters
that drive the bus from the flops' ``QN`` (3.5 mW, counted since they are not flops) and its clock
branch. Of the rest, three groups clock or toggle at partial load without carrying data:

* The payload merge's first stage claims a slot for a busy slice in every cycle, whether or not the
  slice has a beat. Its data register then took the stale output of the slice, and swapped between
  the two busy slices' old beats. The unregistered last stage carried that down the spine to the
  port: 4.4 mW of wire buffers and landing logic in the second stage, where a full-load cycle
  carries a real beat.
* The payload port's queue opened the gate of its write entry for every claimed slot, although
  beats pass straight into the free port register (1.3 mW).
* The tag pool's slice map (768 flops), its free and returned bitmaps (512) and the request port's
  data registers (195) sat on the control clock, which runs in every cycle while a slice is busy,
  with their share of its tree (3.7 mW together). They change only around a request or a tag
  return, once in about 32 cycles at partial load.

Change
------

Three commits change the top's RTL (6840fce, c4fe3cc, 8e4b086):

* A registered merge stage loads its data register only when the landing holds a beat. The gate
  still opens on the reservation, so the enable stays a flop beside the gate.
* A queue entry's gate also needs the port register to be full or the queue not empty in the push
  cycle, known a cycle ahead from the port's next valid and the queue's next count.
* Three new gates: the slice map opens while the request queue holds a request, the bitmaps also
  from a slice's ``tagfree_valid`` until the returned bitmap is clear, and the request port's data
  while the queue or its buffer holds a request. Each enable is a flop beside its gate.

RTL assertions check that every load of a gated register finds its gate open and that the returned
bitmap is clear whenever no return is registered.

Estimate
--------

No routed netlist of the new RTL exists, so the figures below are estimates. We ran the bench on
the RTL of a4521e2 (the frozen RTL) and of 8e4b086 with the power script's windows and counted the
toggles of the changed registers and gated clocks in its SAIFs. Each group's routed power is scaled
by the ratio of the RTL's toggles to the routed run's toggles of the same registers: clock tree and
clock pins with the clock toggles, data registers and the logic and spine behind them with the data
toggles. For the control-clock flops the tree share is the active branch's tree power per flop.

==================================== ======= ======= ======= ======= ======= =======
group (mW)                           partial                 full
------------------------------------ ----------------------- -----------------------
\                                    routed  a4521e2 8e4b086 routed  a4521e2 8e4b086
==================================== ======= ======= ======= ======= ======= =======
payload queue entry, clock           0.97    1.03    0.26    1.03    1.03    1.03
payload queue entry, data            0.37    0.24    0.09    0.40    0.40    0.39
payload first stage, data            0.41    0.26    0.12    0.32    0.31    0.31
payload second stage, logic, spine   4.39    2.80    1.25    3.64    3.63    3.62
payload port logic                   1.33    0.85    0.38    1.99    1.98    1.98
request merge and port, data, logic  0.31    0.33    0.02    0.46    0.46    0.06
slice map (768 flops), clock         1.62    1.71    0.10    1.71    1.71    0.24
bitmaps (512 flops), clock           1.08    1.14    0.19    1.14    1.14    0.45
request port data (195), clock       0.41    0.43    0.05    0.43    0.43    0.12
sum                                  10.89   8.79    2.45    11.13   11.11   8.20
==================================== ======= ======= ======= ======= ======= =======

The RTL toggle counts behind the scaling, over the 1,280 partial-load and 2,500 full-load cycles:

=================================== ========= ========= ========= =========
count                               partial             full
----------------------------------- ------------------- -------------------
\                                   a4521e2   8e4b086   a4521e2   8e4b086
=================================== ========= ========= ========= =========
payload first stage data bits       195,247   87,131    428,097   423,697
payload queue entry clock edges     2,561     640       5,001     4,963
request merge data bits             40,915    2,282     156,236   21,818
slice map clock edges               2,561     148       5,001     714
bitmaps clock edges                 2,561     426       5,001     1,971
request port data clock edges       2,561     296       5,001     1,322
=================================== ========= ========= ========= =========

The routed run's first stage toggled more (306,463 bits at partial load) than the frozen RTL,
because the payload offers changed after 69920cd. The new cells (784 hold multiplexers, their
select buffers, three gates and their enable flops) are put at 0.3 mW at both loads, an estimate
from the first stage's landing logic. With the slices as measured:

================================ =========== =========== =========== ===========
figure                           routed      a4521e2     8e4b086     limit
================================ =========== =========== =========== ===========
top, partial load                38.97 mW    36.9 mW     30.8 mW
top, full load                   56.60 mW    56.6 mW     54.0 mW
partial load / full load         42.3%       41.0%       37.9%       40%
idle / full load                 10.4%       10.4%       10.6%       15%
================================ =========== =========== =========== ===========

Only the first column is measured. Partial load stays under 40% while the top's partial-load power
is below 34.2 mW with the other figures as estimated.

Checks
------

All ten bench runs print the same lines on a4521e2 and on 8e4b086 apart from Verilator's run
times, so ports and timing of every beat are unchanged, and no assertion fires. The FIGURE lines
are the same before and after:

================================== ==========
figure                             both
================================== ==========
``payload_mbps``                   406,487
``two_slice_payload_mbps``         389,284
``partial_payload_mbps``           102,400
``latency_cycles``                 17
================================== ==========

Synthesis of the top goes from 47,539 to 49,380 cells (6,410 to 6,587 um\ :sup:`2`), 1,201 of the
new cells in the payload merge's first stage.

Not checked: a routed power run of the new RTL, and timing of the new paths. The hold select of the
payload's first stage comes from the slices' ``pay_valid`` flops across the channel and fans out to
532 multiplexers. The bitmaps' enable flop at the west end takes the ``tagfree_valid`` of every
slice, the east column's included. The queue entries' enable flops take ``pay_ready``.

Still running at partial load in every cycle: the first stage's data register and the payload port
register (about 1.9 mW with their trees), whose gates open on every claimed slot, and the
completion port's data register (1.5 mW with its tree), which is gated only by tags in use.
