Slice: the frozen RTL routed
============================

The frozen RTL's slice (80b7ea6, placed as in the row ``slice, 80b7ea6``) was taken through its
clock tree, global route, detailed route, fill, extraction, stream and timing views with the
stage scripts of 66c6d16 and 8 threads (the tree with 6), by ``make slice-final``. Timing is at
SS in functional mode and hold at FF, both corners loaded, on the stage's own parasitics.

Clock tree and global route
---------------------------

The tree stage added 1,477 word-gate copies and split 37 leaf nets (38 buffers). It ended at
-34.4 ps with hold at +7.9 ps, 62.4% utilization, in 5.8 minutes. Global route, with its two
rounds of repair, took 23.4 minutes and ended at +0.7 ps and +9.7 ps, with no overflow after
seven extra iterations of the router:

======== ========== ========
layer    resources  usage
======== ========== ========
M2       778,597    56.1%
M3       1,242,472  52.6%
M4       986,482    50.1%
M5       1,121,090  19.7%
M6       947,362    36.0%
======== ========== ========

Its wire came to 1.456 m, against 1.52 m in the detailed route of the slice of 1b8f5da
(``slice_routing.rst``), whose markers had stayed behind the completion-data pins and in two
crowded spots of the slot allocation.

Detailed route
--------------

With timing met and no overflow, the detailed route ran six passes (``DRT_ITERATIONS`` 5) in
128.6 minutes, with a peak of 39.9 GB:

=========== ============ ================
pass        violations   slice of 1b8f5da
=========== ============ ================
0           76,080       91,512
1           29,575       48,434
2           24,273       44,336
3           6,883        18,494
4           4,315        --
5           3,110        --
=========== ============ ================

The 3,110 markers left are end-of-line keep-out (1,332), shorts (801, of them 242 on M2 and 233
on M4), spacing and cut spacing on M2 to M5. The wire is 1.283 m. A first pass with glibc's
arena count held at two (``MALLOC_ARENA_MAX=2``, 4 threads) needed the same memory at a tenth of
the pass (11.8 GB against 12.5 GB), so the router's memory is its own data and the route runs
alone.

Routed, filled and extracted
----------------------------

========================== =================
figure                     routed and filled
========================== =================
setup WNS, SS              -120.9 ps
setup TNS                  -5.4 ns
hold WNS, FF               -6.0 ps
utilization                62.6%
SLVT share                 2.1%
clock pins over 60 ps, SS  84
router markers             3,110
========================== =================

The worst path runs from ``u_return/u_qp_list/drain_capture`` through the slot allocation to
``u_return/u_drain/head_side[11]``. Its loss against global route is wire: a BUFx3 drives
53.6 fF at 203 ps of slew, a NAND2x2 44.2 fF at 197 ps, and the next cells add 140 and 167 ps.

Sign-off on this slice, and a fault in the tree stage
-----------------------------------------------------

The whole sign-off run on this slice failed ``equiv``: 8 registers
(``u_return.u_realign.first_data[10 + 64k]``) and the bank 1 memory input ``wd_in[74]`` had next
states other than synthesis gave. The same check on the databases of each stage passed on the
placed slice and failed from the tree on. A trace of each input pin to its driving cell, through
buffers, found two pins that had changed driver in the tree stage: ``u_realign/_14960_/B`` and
the memory's ``wd_in[74]`` went from ``u_cpl_write/data[202]`` to ``u_cpl_write/data[221]``.
Chain 4 ended on ``data[202]``, whose output reached its ``scan_out`` gate through a repair
buffer that also fed the realigner and the memory. When the tree stage dealt the chains again by
clock leaf, it moved that buffer's input to the chain's new last flop, and its functional loads
went with it.

``flow/scan_reorder.tcl`` now passes a buffer whose output has other loads and moves the pin
below it (e7177b4). The tree stage run again with it passes ``equiv`` (47 s). Its global route
ended at -12.0 ps with hold at +8.9 ps and no overflow (21.4 minutes); its detailed route was
started and stopped unfinished. The other results of the first run stand for the route and the
flow, not for sign-off: setup -120.9 ps (246 endpoints), hold -6.0 ps (9 endpoints), 1,365 pins
over the slew limit at SS, 716 shorts in the layout, and ``power`` and ``ir`` stopped because
the disk had filled.

Repair on the routed slice
--------------------------

The ECO stage (``flow/eco.tcl``, 4 threads) ran on this routed slice before the fault was
found. On the extracted parasitics it fixed 206 slew violations with 215 buffers, which alone
took setup from -120.9 to -79.7 ps; setup repair then swapped the threshold voltage of 953
cells and resized 20, ending at -33.5 ps with 6 endpoints (TNS -48 ps), and hold repair added
87 buffers for +10.0 ps. In all 1,257 cells were new or changed and 3,066 nets lost their wires.
Its incremental global route took a few minutes this time. Its detailed route worked through
the whole slice again (23 GB at a tenth of its first pass) and was stopped there, since the
netlist carried the chain fault.

The layout picture ``trf_slice_routed.png`` is of this route (``scripts/layout_png.py`` on its
final DEF). It replaces the picture of the slice of 1b8f5da.

Route of the chain fix
----------------------

The detailed route of the tree and global route of e7177b4 ran in the next session, alone on
the machine with 8 threads (flow of 1fe1198; the detailed-route, finish and stream scripts are
unchanged since 66c6d16). The route took 112.3 minutes with a peak of 39.7 GB:

=========== ============ ========== ================
pass        violations   time       first route
=========== ============ ========== ================
0           76,379       24.6 min   76,080
1           29,741       28.4 min   29,575
2           24,943       23.1 min   24,273
3           7,523        16.6 min   6,883
4           4,699        8.0 min    4,315
5           3,601        6.2 min    3,110
=========== ============ ========== ================

========================== ================= =================
figure                     first route       chain fix
========================== ================= =================
setup WNS, SS              -120.9 ps         -115.5 ps
setup TNS                  -5.4 ns           -5.1 ns
hold WNS, FF               -6.0 ps           -1.4 ps
cells                      98,410            98,415
router markers             3,110             3,601
========================== ================= =================

The worst path is the same as in the first route (``drain_capture`` to ``head_side[8]``),
where a BUFx3 drives 50 fF at 191 ps of slew. The stream of this route was not written by the
first ``make slice-final``: the finish stage's DEF was listed as an output without a recipe, so
make kept the date it had read before the stage ran and took the old stream as current. The
finish outputs are now one grouped target (1fe1198), and the stream was written again before
the sign-off run.

The whole sign-off run on this slice (4 cores, 64 minutes) passed 17 checks and, in content,
``equiv``, ``rtl``, ``gatesim``, ``power`` and ``ir`` too, which failed only on their stale
pending rows (``nothing fails under the pending row``); those rows are removed. IR drop is VDD
0.44% and VSS 0.51% against 0.8%, at 36.4 mW. Open are ``slack`` (above; hold -1.4 ps on 3
scan hops), ``electrical`` (1,433 pins over 320 ps at SS, worst 454.6 ps in the slot
allocation), ``routing`` (3,508 markers of the router's checker), ``drc`` (M4 bends and
spacing, M5 and M6 spacing, V3 width, V4 and V5 spacing, mostly near (65, 13) um) and ``lvs``
(285 shorts, many between a supply and a word gate's clock net). The clock check passes. The
project's layout check (``make check-layout-slice``) passes and reads a worst clock-pin slew of
72.0 ps at TT, at a leaf buffer's input; how the sign-off check counts that pin was not read.
``runs/trf_slice_routed.png`` is of this route.

The ECO stage's repairs ran on this route too (4 threads, a copy of the database, stopped
before its detailed route). On the extracted parasitics slew repair added 229 buffers on 223
nets, setup repair swapped the flavour of 815 cells and resized 20 more, ending at -10.1 ps
with 2 endpoints, and hold repair added 74 buffers for +10.0 ps. Of the 1,119 new or changed
cells, 786 only changed flavour in place and keep their wires since 5a76b01, so 655 nets would
lose theirs, against 3,066 in the first trial. Whether the router then works only round those
nets has not been measured.
