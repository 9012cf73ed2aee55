Top: a copy of each clock gate per region of its registers
==========================================================

The tree stage of this record is on branch ``top-s8`` (ba43f61) and not in the main flow.

Each top clock gate stands beside its enable logic, and the tree that the builder puts under it
spans as far as the gate's registers do. The active gate's registers and the gates behind it
reach from x = 96 to 783 um along the spine, so a gated register came up to 560 ps after the
ungated ones at SS, and the levelled tree of ``top_clock_corners.rst`` held everything back to
about 1,085 ps. The slice had met the same problem with its word gates and copies each gate once
for every further group of its flops.

Gate copies
-----------

The top's tree stage now does the same before the tree is built. The registers under a gate are
halved along their longer side until each group spans at most ``TOP_CTS_GATE_SPAN`` (half
perimeter). Every further group gets a copy of the gate with the gate's own clock, enable and
test enable, placed at the register nearest the group's middle. Gates behind another gate are
copied first, so that their copies are grouped with the registers of the gate above. The slice
gates are left alone. The builder's delay buffers are then taken out and the groups are levelled
at both corners as in top-s7.

We took a span of 60 um, the slice's leaf span. The top's registers lie in the spine, which is
about 90 um high, so the span decides how far a gate's tree runs along it. A group of 60 um is
served by one BUFx12 leaf on M5 within the 60 ps clock slew limit, which leaves a copy with the
gate and one to three levels of tree below it, close to the last levels of the ungated tree. On
the test bed this gave 170 copies (41 of the active gate), and of the 220 trees below gates and
copies, 113 have one or two levels. A span of 120 um gave 71 copies and is compared below.

Test bed
--------

The runs used the placed top of the main RTL of 8e4b086 with its slice views, copied into a
build folder of their own, and ran only the top's tree stage with the top's environment and
4 threads. A slice detailed route ran beside them. Main's tree stage
ran from ``git show main:flow/cts_top.tcl`` with ``TOP_CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_R``
as the baseline. Group arrivals and port-register offsets after repair were read from each
stage database in a session of its own, with the stage's clock wire setting and placement
parasitics, by the procedures of the stage.

Arrivals before levelling
-------------------------

The groups as the builder left them, with its delay buffers taken out, SS and FF loaded together
(gate means over all copies; the first column is the record of top-s7 on the placed top of
15805b9):

========================================== ========= ========= =========== ========= =========
group                                      top-s7,   registers copies      SS (ps)   FF (ps)
                                           SS (ps)
========================================== ========= ========= =========== ========= =========
port tree (ungated)                        515.9     1,550     --          522.8     345.3
``u_desc_steer/u_count_gate``              431.2     32        0           513.6     341.5
``u_active_gate`` (own registers)          866.1     299       41          547.6     359.3
``g_pay_merge[0]`` data gate               1,078.2   531       10          637.9     406.9
``u_tag_pool/u_map_gate``                  948.1     512       2           653.8     411.6
``u_pay_port/u_queue/g_entry[1]``          1,067.5   532       7           671.7     440.3
``u_pay_port/u_port_gate``                 --        532       6           687.7     452.9
========================================== ========= ========= =========== ========= =========

Over every copy with more than one register, the group means lay between 467 and 729 ps at SS
and 306 and 475 ps at FF. The latest are the registers behind two gates in series (the active
gate and a queue or port gate), whose copies each add a gate and a short tree. The levelling
therefore still holds the ungated tree back, by about 220 ps to 741 ps at SS instead of about
570 ps.

The slice branch now sets the insertion. The clock pin of an east slice, whose column lies
farthest from the clock port, arrives at 483 ps at SS behind five branch buffers and the slice
gate, which drives the pin with 188 ps of slew. With the view's insertion delay its registers
come about 180 ps after the levelled top registers, so the stage put a chain of eight buffers
ahead of the whole register tree, and the nearer slices got chains ahead of their gates (six on
``g_slice[2]``).

Results
-------

Figures are at the end of the tree stage, after setup, slew and hold repair (setup at SS, hold
at FF, placement parasitics). Groups of a single register are left out of the spreads. The
top-s7 column is taken from its record and ran on another placed top.

=================================== ================== ================== ================== ==================
figure                              main's tree        top-s7 (record,    gate copies, 60 um gate copies, 120 um
                                                       15805b9)
=================================== ================== ================== ================== ==================
gate copies                         0                  0                  170                71
group means at SS                   999.5 to 1,095.9   --                 889.9 to 921.8     919.3 to 958.1
group means at FF                   634.9 to 680.6     --                 561.2 to 598.5     566.6 to 601.9
group spread, SS / FF               96.4 / 45.7 ps     33.0 / 37.7 ps     31.9 / 37.3 ps     38.8 / 35.3 ps
port registers from the mean, SS    -36.5 to +127.9 ps -18.5 to +36.9 ps  -18.7 to +28.7 ps  -20.6 to +26.1 ps
port registers from the mean, FF    -23.3 to +83.9 ps  -13.6 to +45.6 ps  -17.8 to +34.5 ps  -24.4 to +35.5 ps
port registers over 62.5 ps, SS     166 of 2,464       0 of 2,464         0 of 2,464         0 of 2,464
slices against the top, SS          -3.0 to +9.8 ps    -1.0 to +15.5 ps   +1.9 to +13.0 ps   -9.0 to +6.1 ps
slices against the top, FF          -50.4 to -17.4 ps  -16.9 to -5.6 ps   -17.2 to -5.1 ps   -18.5 to +1.3 ps
mean insertion, SS / FF             1,038.3 / 659.4 ps 1,090.7 / 697.7 ps 911.3 / 585.7 ps   942.9 / 587.1 ps
tree builder's delay buffers        149 kept           149 taken out      263 taken out      187 taken out
stage's delay buffers               36                 689                815                795
setup before repair, SS             -162.8 ps, 980     -159.7 ps, 558     -1,563.8 ps, 404   -908.5 ps, 441
setup after repair, SS              -115.0 ps          -115.5 ps          -134.9 ps          -154.0 ps
hold before repair, FF              -205.7 ps, 15,269  -148.5 ps, 15,094  -113.9 ps, 13,933  -108.0 ps, 14,488
hold after repair, FF               -58.4 ps           -44.5 ps           -16.7 ps           -16.7 ps
hold buffers (RSZ-0032)             7,647              3,069              10,955             6,139
clock pins over 60 ps at SS         352 (worst 345.6)  365 (worst 345.6)  179 (worst 345.6)  154 (worst 345.6)
clock cells                         2,346              --                 3,367              3,198
cells                               80,132             80,612             79,679             79,492
stage time                          34.2 min           33.9 min           27.8 min           27.2 min
=================================== ================== ================== ================== ==================

With the copies, hold after repair is 42 ps better than with main's tree and every port register
is within the sign-off window, where main's tree left 166 outside it (the latest 127.9 ps after
the mean). Main's tree keeps the builder's delay buffers, which hold the ungated registers at
1,088 ps (mean) against 1,000 to 1,096 ps for the gated groups at SS. The copies also halve the
clock pins over the slew limit and take 6 minutes less.

With a span of 120 um the gated groups came later before levelling (copy means up to 845 ps at
SS against 729 ps), and the mean insertion ended 32 ps higher. Hold came to the same -16.7 ps on
the same scan hop with 6,139 hold buffers instead of 10,955, and 154 clock pins are over the
slew limit. Setup is 19 ps worse than at 60 um, again on scan inputs of the north slices. The
flow keeps 60 um, which gives the earlier groups, the lower insertion and the better setup, while
120 um would save hold buffers.

Setup before repair was -1,564 ps at the enable of an active-gate copy. The copies share their
gate's enable, so that net now runs to 42 gates along the spine, and the setup repair buffered
it first (12 buffers) and came to -143 ps after eight moves. Hold repair used 3,300 more buffers
than with main's tree, since it went on to -10 ps against its 30 ps margin, where main's tree
stopped it at -59 ps.

Worst paths
-----------

Setup misses in both runs on the scan inputs of the north slices (``g_slice[0]``, ``[2]`` and
``[4]``). The port's input buffer drives an unbuffered net of 68 fF to the slice pin, which
reaches it with about 1.0 ns of slew after 326 to 343 ps of wire. The slice view sets no slew
limit on its input pins, so slew repair passes over these nets. The worst paths, against the
mean arrival at which the port budget counts:

=================================== ================== ==================
part of the path (ps)               main's tree        gate copies, 60 um
=================================== ================== ==================
port                                ``scan_in[129]``   ``scan_in[131]``
reference register after the port   1,096.4            961.3
slice pin before the reference      489.3              469.3
input buffer                        59.7 (BUFx6f)      105.4 (BUFx2)
wire to the slice pin               325.7              342.6
slice view's setup term             114.7              131.7
slack                               -115.0             -134.9
=================================== ================== ==================

The clock gives the copies 20 ps and the slice view's setup term 17 ps more, but their port net is
57 ps slower (a BUFx2 input buffer and 17 ps more wire), so they end 20 ps worse. The input buffers
are sized by setup repair, not by the tree. After these, main's tree misses by 106.5 to 110.8 ps
from ``u_cpl_steer/port_hdr[0]`` into ``u_cpl_steer/dropped[*]`` through the tag pool's lookup.
That register is launched at 1,158 ps behind the builder's delay buffers and captured at 1,018 ps
under the count gate, the same fault as in the routed top of 69920cd. With the copies the 20 worst
setup paths are all such scan inputs, from -103.9 to -134.9 ps. At 120 um the worst is
``scan_in[28]`` into ``g_slice[0]`` (-154.0 ps). There the slice pin stands 494 ps before the
reference register, 25 ps more than at 60 um, and the slices sit up to 9 ps before the top's
registers instead of after them. These paths thus move with where the mean arrival falls, by 20 to
25 ps between trees, and with the size of each port's input buffer.

Hold with main's tree misses on the slices' configuration read data into
``g_column[0].u_io/rdata_q[*]`` (-58.4 ps). The slice launches from a pin clocked at 342 ps at FF,
and the capturing register sits behind 26 of the builder's delay buffers at 739 ps, since the slice
balance holds at SS only (slices 17 to 50 ps early at FF). With the copies the worst hold path is a
scan hop from ``u_cpl_steer/g_level[1].hold[506]`` to the scan input of ``u_cpl_steer/port_hdr[6]``
(-16.7 ps). The launch comes through an active-gate copy and a hold gate copy at 529 ps at FF, and
the capture through the port tree's chain at 641 ps. The group means are within 37 ps at FF, so
this is the spread inside two groups. The launch is 55 ps before the mean arrival at FF and the
capture 55 ps after it. The next are a fabric-clock scan input into ``u_ahb/req_addr[1]`` (-13.2
ps) and the descriptor data inputs into ``u_desc_steer/port_data[*]`` (-2.8 to -4.8 ps).

What was not done
-----------------

No global route, detailed route, extraction or sign-off run was made with the copies. Port skew
and hold are therefore known only at the tree stage, and whether 42 copies on one enable net and
170 more gates route cleanly is not known. The scan-input nets of the north slices need a slew
limit at the slice pins (or buffers by hand) before setup can be judged, and that is outside the
tree. The slice branch now sets the insertion (about 910 ps at SS), so a faster branch, for
example a stronger slice gate, would lower the whole tree. It was not tried. The difference
between the hold buffers that the resizer reports and the cells that the stage counts across
hold repair (about 4,900 with main's tree and 4,800 at 120 um, none at 60 um) has not been
traced.
