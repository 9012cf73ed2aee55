Slice: first placement
======================

The first complete slice RTL synthesized to 183,198 standard cells and 22,130
flops (a scratch package with 50 chains, ceil(22,130 / 450), stood in for
``SLICE_SCAN_CHAINS``). It was placed for wire length, stitched, repaired and
legalized at SS in functional mode with ideal clocks.

====================== ============== ===========
figure                 before repair  after repair
====================== ============== ===========
worst setup slack      -1,319 ps      -420 ps
total negative slack   -5,454 ns      -2,387 ns
violating endpoints    9,536          9,528
utilization            50.5%          51.6%
====================== ============== ===========

The worst path before repair ran through four units in one cycle, 35 cells
deep::

   u_return/u_qp_list/drain_index  (SDFHx1 clock to QN)        81 ps
   u_return/u_slot_alloc ...       (slot link read)           1,475 ps
   u_return/u_drain ...            (release decision)         2,124 ps
   u_return/u_realign/first_data[476]/D                       2,592 ps
   slack (VIOLATED)                                          -1,411 ps

This is RTL depth, which placement repair can not recover; it was reported to
the RTL owners.

Three flow faults were found by the project's own checks on this run:

* The placed utilization was 51.6%, not 54%. Placement repair grew the cell area
  by 4.5% over the netlist after scan replacement, not the 10% allowed for, so
  ``SLICE_GROWTH`` went from 1.10 to 1.05.
* ``check_floorplan`` found supply pins on M1 and M2, where pdngen had made pins
  of the rails that meet the die edge. The slice grid now removes every supply pin
  shape that is not on M6.
* The chain trace of ``check_floorplan`` followed a port register's buffer to
  its functional port. It now takes the next scan input that a net reaches, and
  an output port only where there is none.

Not run: clock tree, routing, and every corner but SS.
