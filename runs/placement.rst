Placement of both levels
========================

The last runs took the RTL of commit cf23d1e with the package's six slices, 50
chains a slice and 32 core chains at the top. Both levels went through
synthesis, floorplan, grid, global placement, stitching and placement repair,
and were timed at SS in functional mode with ideal clocks, 5% OCV and 40 ps of
setup uncertainty.

======================= ================== ====================
figure                  slice              top
======================= ================== ====================
cells after synthesis   77,958             48,406 (and 6 slices)
cells placed            83,387             67,043
flops                   21,427             11,229
outline                 251.2 x 157.7 um   801.6 x 439.4 um
utilization             54.4%              71.2%
scan chains             50, at most 429    32 + 1, at most 350
SLVT share              2.7%               0.0%
global place overflow   0.0995             0.0996
worst setup slack       -336.8 ps          +8.1 ps
total negative slack    -509.7 ns          0
worst hold slack        +8.9 ps            +9.4 ps
======================= ================== ====================

The six slices and the top hold 6 x 83,387 + 67,043 = 567,365 placed cells, 2.5
times the 225,000 of the plan.

Slice
-----

All 3,179 violating endpoints lie in the return path, none on a port:

=================== ========= ===========
unit                endpoints worst (ps)
=================== ========= ===========
``u_cpl_write``     1,851     -275
``u_drain``         690       -336
``u_realign``       540       -334
``u_qp_list``       62        -337
``u_reorder_buffer`` 36       -288
=================== ========= ===========

The worst paths all pass the slot link read of ``u_slot_alloc`` within the same
cycle as the drain's decision::

   0      u_return/u_drain/next_valid$_SDFF_PP0_/CLK
   155    u_return/u_drain        (next slot select)
   432    u_return/u_slot_alloc   (slot link array read, 256 entries)
   919    u_return/u_drain        (release and head update)
   1,208  u_return/u_qp_list      (row head)
   1,508  u_return/u_qp_list/drain_head[4]/D      slack -336.8 ps

The same read feeds ``u_realign/beat_bytes`` (-334 ps) and, from the completion
side, ``u_cpl_write/fill_slot`` to ``u_cpl_write/error_due`` through the link
array (-275 ps). The reorder buffer's address (-288 ps) comes from the drain's
slot select. Placement repair can not close these; the link read needs its own
pipeline stage in the RTL.

The previous RTL (6e6104d) placed with -249.6 ps and -258 ns through the same
units, starting at ``u_qp_list/drain_index``.

Top
---

The top meets setup after repair. Its worst path is the completion steering's
tag lookup::

   0      u_cpl_steer/lookup_tag[0]$_DFF_P_/CLK
   239    u_tag_pool              (tag-to-slice map)
   927    u_cpl_steer
   1,162  u_cpl_steer/slice_valid[5]/D             slack +8.1 ps

Two faults of the stitching were found and mended on the way. The scan ports had
been placed before the chains existed (``top_first_placement.rst``). The second
stage of a synchroniser was found only through an inverter from the first
stage's output, which missed ``trf_sync2``, whose stages have a reset gate
between them, and one chain ended on ``u_regs/u_req_sync/meta``. The stitcher
now pairs the stages by the wrappers' names, and in this run every ``meta`` flop
shifts into its own second stage.

Settings
--------

Between the runs on 44b251b and 6e6104d the slice RTL did not change, and its
worst slack went from -490.5 ps to -249.6 ps (total from -1,150 ns to -258 ns)
with two flow changes: a placement density of 0.72 in place of 0.62, which the
placer had been raising itself, and a second ``repair_design`` after timing
repair, which also cleared the 18 slews of up to 9 ps over the limit that timing
repair had left in the slice. The top still ends with two pins 5 ps over the
320 ps limit, in ``g_column[2].u_io``.

Checks
------

``ci-place`` passed on this slice: no unconstrained endpoint, no name in the SDC
that matches nothing, seven memories fixed inside the core and apart, every
supply pin on its net and both grids whole. On the first placed slice it was
seen to fail, as it should, with an SDC that left outputs unconstrained and with
one that named a port that does not exist. ``check_floorplan`` passed (54.4% within 2 points, 50 chains of at most
429 flops from scan_in to scan_out), and failed with eight faults on
``tests/cases/floorplan_bad.tcl``.

``signoff run --early`` gave SIGNOFF PARTIAL on the globally placed slice (lock,
placement, exceptions, constrained and sdc passed) and on the top's synthesized
netlist (lock, exceptions, constrained and sdc passed).

Not run: the clock tree, routing, hold repair, the FF and TT corners and the
shift mode for slack. The slice's views for the top come from the placed slice
with ideal clocks, so the top's figures are estimates until the slice has its
tree.
