RTL freeze
==========

The RTL is frozen at commit 80b7ea6. Its last changes came from these runs and reports:

* The 18-cycle bound on a completion that fills its QP's head slot (block specification, Known
  risks) was missed by a misaligned descriptor whose first read is a single window, in a QP that
  the drain had not entered. The bench case written for it (8ee90ea) measured 21 cycles. The drain
  now enters such a QP while nothing else is ready (37435dd), and the case measures 12 cycles.
* The two-slice run printed ``FIGURE two_slice_payload_mbps 373719`` against 409,600. The payload
  merge now decides every slice's offer for a slot at once (29c2772), and the drain keeps its QP
  for up to 64 slots (5941308). The figure is 389,284, still short.
* The sign-off ``rtl`` check failed on the placed slice, because 454 flops had no register of the
  same name. Synthesis now keeps the RTL's register names (798ac55, ``slice_rtl_check.rst``).
  That changes the netlist, not the RTL.

From here an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

Slice area and outline
----------------------

Synthesis and floorplan of the frozen RTL (``make build/trf_slice/2_floorplan.odb``):

============================================= ====================
figure                                        value
============================================= ====================
cells after synthesis (sign-off ``size``)     65,844 logic cells, 78,113 in all
registers                                     21,382
standard-cell area after the scan swap        13,919 um2
memory area (seven macros)                    6,691 um2
core area at 54% with 5% placement growth     39,483 um2
outline (1.6 to 1)                            251.262 x 157.680 um
============================================= ====================

The top synthesizes to 37,537 logic cells, 47,533 in all (sign-off ``size``; the slices are not counted).

The routed databases of both levels that the records describe so far are older than the
freeze. The next full run starts from the frozen RTL. Its slice was placed with the flow of
400c37b (row ``slice, 80b7ea6``): -16.2 ps at SS (TNS -0.4 ns), hold +9.1 ps with ideal clocks,
84,088 cells, 54.9%, global-placement overflow 0.10. Its clock tree was started and stopped
unfinished.

Changes after freeze
--------------------

=========== ================================================ ==========================================
commit      change                                           reason
=========== ================================================ ==========================================
624a2fe     the top's merge stages keep their data on an     power script: partial load 42.3% of full
            empty slot, the payload queue is clocked only    load against 40% (``top_partial_power.rst``)
            when a beat can enter, and the tag pool's map,
            its bitmaps and the request port's data get
            clock gates (top 39,132 logic cells)
0b250c1     a slice's dry age in the payload offers is       four-state run: ``pay_valid`` unknown 24
            cleared while the slice is not dry, not held     cycles after reset release
                                                             (``top_fourstate_reset.rst``)
27d4bd9     the payload merge keeps an empty landing by its  top slack: -120.5 ps at SS on 389
            data register's clock gate, not by a load        endpoints, the slices' ``pay_valid``
            enable on its 520 data flops                     into that enable (``top, acf5398``)
5e61f0c,    the slice assertions wait for a reset of four    gate-level bench: every top run failed on
d57a9d7,    cycles, like the top's, through one              the realigner's assertion before reset
12edf00     simulation-only module; the netlists are         had reached the slice
            unchanged
=========== ================================================ ==========================================

The slice RTL is unchanged since the freeze.
