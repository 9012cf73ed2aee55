Top: a levelled clock tree and the repairs around it
====================================================

The tree stage of this record is on branch ``top-s6`` (4ad6dd9) and not in the main flow, whose
top tree is still the one of the routed top of 69920cd.

The top of a4521e2 was built again from synthesis through its clock tree, with the stand-in
slice views written from the slice's clock-tree database of the frozen RTL (placement
parasitics) and 4 threads. The run answers six misses of the routed top of 69920cd
(``top_detail_route.rst``). Figures are at SS in functional mode and hold at FF, both corners
loaded together, on parasitics estimated in the stage's own session. A database read into a
new session showed no wire on the clock nets at this stage (a BUFx12 input as its only load),
so the arrivals below come from the stage logs.

Clock tree
----------

The worst setup path of the routed top launched at ``u_cpl_steer/lookup_tag[0]``, clocked at
1,070 ps, and was captured 132 ps earlier under the active gate. The 21 delay buffers in front
of its register are not the slice balance of ``flow/cts_top.tcl``, which put 17 buffers in
front of the slice gates and none on the register tree. They are the tree builder's own. The
builder takes every clock gate for a macro, builds the gates' trees apart, and then holds the
register tree back to them with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 15 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1554 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 142 delay buffers

Its estimate of the gated trees was off. The ungated registers ended behind 21 buffers
(``delaybuf_121`` to ``delaybuf_141``), 132 ps after the capturing register under the active
gate, which had 8.

The stage now takes the builder's delay buffers out again (149 in this run) and levels the
tree itself from the timer's arrivals. Each register belongs to the nearest gate above it or
to the port. The deepest groups come first: a group's own registers are delayed at the one
pin where the builder's register tree starts, and each gate below it at its clock pin, with
BUFx4 chains, until every member meets the latest one. Three rounds take up what one estimate
leaves. A last pass delays each leaf whose registers come more than 15 ps before the mean. The
slices are then set against the top's registers as before. The top's own gates now stand
together at the centre of the spine before the tree is built.

In an attempt with the gates still beside their registers, the groups arrived between 353 and
1,123 ps before the levelling. The latest were the payload merge's registers, behind the active
gate and a second gate, since each gate feeds a tree that spans the die. Moving the gates to the
centre did not make that group earlier, and every other group and the slices are now held back
to it.

================================== ===================== =====================
figure                             69920cd, tree stage   this run, tree stage
================================== ===================== =====================
top register groups at SS          --                    1,131 to 1,159 ps
top registers at SS                --                    1,123 to 1,242 ps
top register groups at FF          --                    645 to 739 ps
report_clock_latency, both corners 524 to 1,145 ps       608 to 1,321 ps
mean insertion, SS / FF            935.5 / 589.3 ps      1,150.0 / 701.1 ps
tree builder's delay buffers       142                   0 (149 taken out)
stage's delay buffers              17                    502
slice registers against the top    -5.0 to +25.1 ps      -11.9 to +1.7 ps
same at FF                         -24.7 to +22.4 ps     -40.0 to -7.4 ps
setup before repair                -112.5 ps, 135 ends   -176.4 ps, 157 ends
setup after repair                 -88.1 ps              -117.1 ps
hold before repair, FF             -185.5 ps, 5,443 ends -158.8 ps, 15,313 ends
hold after repair, FF              +6.6 ps               -59.5 ps
hold buffers (RSZ-0032)            4,880                 2,824
clock pins over 60 ps at SS        --                    325 (worst 345.7 ps)
cells                              73,285                79,143
stage time                         15.1 min              34.5 min
================================== ===================== =====================

At SS the groups now lie within 28 ps of each other, and the 20 worst setup paths after repair
all run from ``scan_in`` ports into slices (-100 to -117 ps), as at the global route of 69920cd.
The path of ``u_cpl_steer/lookup_tag[0]`` is not among them. The levels hold at SS only: at FF
the BUFx4 chains are relatively faster than the gated trees, so the group means spread over
94 ps and hold repair found 15,313 endpoints (with the higher margin below). It stopped at
-60.9 ps with the setup margin, on scan hops between groups
(``u_dma/dma_out[399]`` to ``g_pay_merge[1].u_merge/_3100_/SI``). The tree is therefore
balanced at SS but later and worse at FF than before. Levelling both corners, and a shallower
tree below the gates, are the next steps.

Port skew
---------

The payload queue's port registers stood 108.6 ps from the mean arrival in the routed top.
In the tree stage every group mean lies within 20 ps of the mean at SS, and the leaf pass brings
each leaf to within 15 ps from below, but nothing pulls a late leaf back, and the latest register
is 92 ps after the mean. On the global route below we read the clock arrival of every register
that starts or ends a path at a port (2,536) against the mean arrival, as the sign-off check
does but with a script of our own. The worst is again a read pointer of the payload queue
(``u_pay_port/u_queue/read_ptr[1]``), 111.3 ps after the mean of 1,208.7 ps at SS and 89.5 ps
at FF, and 57 port registers are over 62.5 ps at SS. The miss stands.

Clock gate copies
-----------------

The 69 nets that the SPEF reader did not find belong to three copies of descriptor-steering
gates. Setup repair made none of them: the placed database has no copy, and the tree builder
makes them before it builds the trees:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clonenet_1_u_desc_steer/hold_clk\[0\]" has 87 sinks.

The builder names a copy after the gate's path with a bare divider, while every other flat
name escapes it, as the routed top's SPEF shows:

.. code-block:: text

   *71432 clonenet_1_u_desc_steer/port_clk
   *71653 clknet_0_u_desc_steer\/port_clk

The stage now escapes the divider in each copy's instance and net names right after the tree
is built (``clone_1_u_desc_steer\/u_port_gate\/u_icg`` in this run's log). The top's setup
repairs also run with ``-skip_gate_cloning``. No SPEF of the top has been written. A short SPEF
with the copy's output net, in the SPEF writer's spelling and with a bare divider, was read into
this run's tree database without a warning, and annotated the net, while a net that does not
exist gave STA-1650 as before.

Slew
----

The worst slew of the routed top was 1.0 ns at the D pin of ``u_reset/running_n``. Its net ran
257 um from its last buffer (``wire17660``, in the east channel mouth) to the flop in the middle
one. The net is neither dont_touch nor held by case analysis, and it is no ideal net:
repair_design does repair such nets, and run again on this run's placed database it found 278
slew violations and left 75. They come back because each repair is legalized afterwards. The
rows beside the slices are cut away, so a buffer that the resizer puts there or over a slice
goes to the nearest row, and the last legalization of the placement moved a cell 126 um:

.. code-block:: text

   [INFO RSZ-0038] Inserted 332 buffers in 345 nets.
   max displacement          125.9 u

The top's clock-tree stage and each round of its global route now repair slews once more after
legalizing. At the tree stage that pass found 175 violations and left 89 after the final
legalization (worst 585 ps, on the ``scan_en`` net of the AHB slave), against 79 (worst 795 ps)
in 69920cd. Another pass alone does not converge: the repair buffers have to be kept where rows
are.

West and east pins
------------------

The routed top had shorts between west-edge pins because ``place_pins`` put the completion and
request pins on every M4 track and on the M6 tracks between the DMA bus pins, which stand two
M6 tracks apart. The floorplan now places the bus pins of both edges on M4 only, two tracks
(0.096 um) apart and centred on the spine, so that M6 there carries only the DMA bus and each
pin keeps a free track on either side:

====== ============ ============================ ===========
edge   pins on M4   span                         smallest gap
====== ============ ============================ ===========
west   643          188.8 to 250.5 um (61.6 um)  0.096 um
east   664          187.8 to 251.5 um (63.6 um)  0.096 um
====== ============ ============================ ===========

The slices' pin grid is unchanged. Whether the router reaches every pin is known only after a
detailed route.

Hold margins
------------

Hold at FF was -17.4 ps at global route and -29.1 ps after routing, in the payload port's queue.
In the global route of 69920cd the last repair had left 6.3 ps, so the rerouting that follows it
lost about 24 ps and the detailed route another 12. The top's hold repair now aims at 30 ps (the
slice keeps 10) and keeps 50 ps of setup slack wherever it adds a buffer, since setup fell 45 ps
from global route to the routed top and the hold cell on ``u_cpl_steer/lookup_tag[0]`` had cost
that path 127 ps. With the FF spread above, the setup margin left hold at -60.9 ps in the tree
stage.

Global route
------------

The global-route stage was stopped for memory after six congestion iterations (below). The tree
database was then routed in a session of its own, with the stage's layers and adjustments but
without its repairs. The router reached zero overflow after seven iterations and 3 min 17 s:

.. code-block:: text

   Total         19447786       4009432           20.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2410573 um

============================ ================================ =================================
figure                       69920cd, global route, in repair this run, global route, no repair
============================ ================================ =================================
overflow                     0 (17 iterations)                0 (7 iterations)
wire length                  2.73 m                           2.41 m
setup, SS                    -216.6 ps (before setup repair)  -255.6 ps
hold, FF                     -50.9 ps (before hold repair)    -98.1 ps
pins over the slew limit     276 (before its first repair)    967
port registers from the mean 108.6 ps (routed, sign-off)      111.3 ps (57 of 2,536 over)
============================ ================================ =================================

The worst setup endpoints are again ``scan_in`` ports into slices
(``g_slice[0].u_slice/scan_in[25]``). Setup and hold are both worse than in 69920cd before its
repairs, so the levelled tree does not yet pay at global route: its latency and its spread at
FF cost more than the skew it removed at SS. The floorplan and the repair settings stand apart
from the tree and can be taken without it.

What was not done
-----------------

The slice's detailed route ran alongside with up to 40.7 GB. Twice the machine ran out of memory
during the clock-tree stage, and once during the global-route stage, and each time the kernel
stopped the stage as the largest process beside the route:

.. code-block:: text

   Out of memory: Killed process 12358 (openroad.bin) total-vm:3014620kB, anon-rss:2573732kB
   Out of memory: Killed process 24234 (openroad.bin) total-vm:4917624kB, anon-rss:4310764kB

The third attempt at the tree completed. The global-route stage with its repairs has not run, so
setup, hold and slews after its repairs and the pin access at the west and east edges are not
measured. No detailed route, extraction or sign-off run was made.
