Top: first detailed route, fill, stream and views
=================================================

The global-route database of run ``top, 69920cd`` (``top_route.rst``) was taken through the
detailed route, fill, extraction, stream and timing views, with the stage scripts of 0dc0f24
and 8 threads. The slices in it are the stand-in views of that run, written from the slice's
clock-tree database, so this top is a trial of the top's own stages and of the project's
scripts on a routed top. It does not fit the routed slice: that slice's abstract is 0.3 um
narrower and its pins stand elsewhere (5,698 lines of the two LEFs differ), so the stream
below holds the routed slice's layout at pins that the top's wires do not meet.

Detailed route
--------------

The first attempt, with the slice's pass count of the time, would have run up to 13 passes
and was stopped in its first pass. The route then ran two passes (``DRT_ITERATIONS=1``):

=========== ============ ========== ==========
pass        violations   time       peak memory
=========== ============ ========== ==========
0           55,345       31 min     18.8 GB
1           18,626       40 min     19.1 GB
=========== ============ ========== ==========

Most markers are end-of-line keep-out, shorts and spacing on M2 to M4, the same kinds as in
the slice (``slice_routing.rst``). M7 carries 31,602 um of the 2.61 m of wire.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1204     64    764     25   1261     23    167      7    125      0      5
   eolKeepOut           0   3555      0   1388      0   2641      0    601      0    185      0     15

Fill, extraction and timing
---------------------------

``flow/finish.tcl`` filled the rows and extracted the top (2.6 minutes). Timing on the extracted
parasitics, both corners loaded, with the stand-in slice views:

========================== ================ ===============
figure                     global route     routed, filled
========================== ================ ===============
setup WNS, SS              -147.3 ps        -192.8 ps
setup TNS                  -19.0 ns         -26.7 ns
hold WNS, FF               -17.4 ps         -29.1 ps
cells                      75,115           75,115
========================== ================ ===============

The worst setup path runs from the completion steering's tag lookup register
(``u_cpl_steer/lookup_tag[0]``) through the tag pool's slice map to
``u_cpl_steer/slice_valid[1]``. Its launching register is clocked at 1,070 ps at SS, behind 21
delay buffers that hold the top's registers back to the slices' early arrival, and a
127 ps hold cell (``hold23554``, HB4xp67) sits on its first net. The worst hold path is inside
the payload port's queue.

The stream (``flow/gds.py``) wrote 401 MB with 278 cells and every signal via. The three timing
views and the abstract LEF of the top were written one corner a session
(``flow/abstract.tcl``, about a minute each). Reading the SPEF there, 69 nets were not found
(STA-1650), all of them nets of clock gates that setup repair cloned at the top
(``clone_1_u_desc_steer/u_port_gate/u_icg``): the clone's flat name holds the hierarchy
divider, so its parasitics are dropped where the SPEF is read.

Sign-off and own scripts on the routed levels
---------------------------------------------

The sign-off command ran on this top in its worktree (5c3fc67). The whole run was stopped by
the machine's memory in its ``drc`` check, whose process had reached 36.6 GB beside the slice's
ECO and other jobs; ``drc`` and ``lvs`` have no result. The checks that it had not reached ran
in a second run with ``--only``. The IR check first fed the top over its 35 M8 pin shapes and
read 7.2%; with the bumps of the specification as its sources (``signoff/trf_top.bumps.toml``,
144 VDD and 128 VSS bumps at a 50 um pitch, a feed point on every M9 strap under a 16 um pad)
it read VDD 0.84% and VSS 1.13% against 1.6%.

.. code-block:: text

   FAIL  slack        23 of 30 items passed
         fail setup/func/SS: -0.19277 ns (at least 0), u_cpl_steer/lookup_tag[0]$_DFF_P_/QN to u_cpl_steer/slice_valid[1]$_SDFF_PN0_/D
         fail hold/func/FF: -0.029104 ns (at least 0), u_pay_port/u_queue/entry[2520]$_DFF_P_/QN to u_pay_port/u_queue/entry[922]$_DFF_P_/SI
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.10859 ns (at most 0.0625), u_pay_port/u_queue/read_ptr[2]$_SDFFE_PN0P_/CLK at 1.088, mean 0.979
   FAIL  routing      4 of 39 items passed
         fail rules/Cut_Short/V4: 23 ...: cpl_data[467] and dma_in[320] at 0.156 226.140 um
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      20 of 20 items passed

The project's scripts ran on this top with the routed slice of 1b8f5da (netlist, SPEF and chain
report). Scan shift passed through all 333 of the top's chains and all 50 of the slice's, once
the slice's chain report was that of its clock-tree stage: against the stitching report its
chains, restitched by clock leaf in that stage, were 1 to 5 flops off in length and 45 of 50
failed. The layout check passed (channels 11.880 um, margins 11.952 um, SLVT 1.4%) and read a
worst clock-pin slew of 432.2 ps at SS on a spine buffer of the slices' branch. The four-state
run failed on ``scan_out``, unknown from the second cycle after reset, because the restitched
chains end on flops without reset; each chain's output is now gated by ``scan_en``. Flat timing
ran in both modes at SS and FF and failed with -1,175.8 ps of setup and -914.6 ps of hold at SS,
with 1,462 drivers left without parasitics. Its worst path ends at ``scan_out[229]``, which the
gate now takes out of functional timing, and it launches from a slice whose clock arrives about
1.3 ns after the edge, since the top was balanced for other slice views.

The power script ran on the same netlists with their extracted parasitics. Its first run stopped
because its partial window (2,500 cycles) ran past the bench's partial measurement, now 1,280
cycles; its second stopped in the top's power step, because the DMA flop pattern also matched
the bus's repeaters (1,632 cells against 1,088). With both fixed, the top's power step was run
again on the second run's activity files:

=================== ========== ========== ==========
level (mW, TT)      idle       partial    full load
=================== ========== ========== ==========
top                 15.68      38.97      56.60
six slices          1.26       30.03      106.55
standard cells      16.94      69.00      163.15
=================== ========== ========== ==========

Idle is 10.4% of full load (limit 15%) and partial load 42.3% (limit 40%). The DMA bus flops
(2.17 mW) and the macros are left out, and 97% or more of each level's pins had activity.

What was not done
-----------------

The route stopped after two passes, so the top is not clean. Timing of the routed top against
the routed slice's views has not been read, since the two do not fit. The next top run starts
from the slice's own routed views.
