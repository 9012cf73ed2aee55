ECO stages with new cells
=========================

The routed slice of 9eae53a misses hold by 1.8 ps at FF and has 1,206 pins over the 320 ps slew
limit at SS in sign-off, and the routed top of 9bbed8a has 268 slew pins, a port skew of 68.9 ps
against 62.5 and one clock pin at 162.3 ps against 60 at TT. Global route's estimates showed
none of these. The flavour swaps of the ECO stage (``9_eco``) change no wire, so two stages
follow them at both levels: ``flow/eco_cells.tcl`` (``10_eco_cells``) repairs on the routed
extraction and plans the route, and ``flow/eco_route.tcl`` (``10_eco_route``) routes.

The cell stage, in order: at the top only, a leaf buffer at the middle of the line to each clock
pin over 100 ps at SS, and the port-register pass (below); ``repair_design`` with ``test_mode``
and ``scan_en`` free; a split of every net still over the limit on the extracted parasitics
(its loads bisected by place into groups of at most 12, a BUFx4f at each group's centre), or,
for a net with a single load (a port included), BUFx4f buffers evenly along the line from its
driver; ``repair_design`` again; hold repair at 6 ps with case analysis; legalisation of the new
and resized cells alone; and the wires taken off every changed net, the nets of cells within
1 um in the same row, and the nets of the detailed route's markers.

Port registers at the top. The tree stage puts each register on a data port's path within 40 ps
of the mean arrival on placement estimates. On the routed parasitics of ``top, 9bbed8a``, read
in OpenROAD with both corners loaded, the mean arrival at SS is 844.90 ps and
``u_cpl_steer/port_data[95]`` is 68.90 ps late, which is sign-off's figure (0.068896 ns) to the
0.01 ps. Those registers sit behind the completion steering's port gate copy, whose clock comes
through a chain of eleven delay buffers of the tree stage. The pass moves a late register's
clock up past the nearest delay buffer above it (``bypass_buffer``) and gives an early one a
chain, up to three passes, to 45 ps (``TOP_ECO_PORT_WINDOW_PS``).

Runs
----

=========================================== ================================== =================================
step                                        slice (main build, 8 threads)      top (copy of ``top, 9bbed8a``,
                                                                               4 threads, trial)
=========================================== ================================== =================================
start, routed extraction                    setup +12.7, hold +1.3 ps,         setup +0.4, hold -4.6 ps, 268
                                            1,386 slew pins                    slew pins
clock pins over 100 ps at SS                --                                 1 (168.3 ps), one leaf buffer
port registers                              --                                 2 delay buffers out; -41.9 to
                                                                               +44.3 ps of the mean (from +68.9)
``repair_design``                           380 slew pins left                 157 buffers in 187 nets, 103 left
splits / single-load chains                 35 nets, 162 buffers / 1 net, 1    22 nets, 44 buffers / 27 nets,
                                                                               27 buffers; 3 DMA repeater nets
                                                                               refused (dont_touch)
slew pins left, resizer's estimate          6                                  29
hold repair                                 +6.0 ps, setup +12.7 ps            -4.6 ps unchanged (``dma_in[503]``,
                                                                               its nets are dont_touch)
new / changed cells                         352 / 358                          235 / 240
nets without wires                          3,014 (2,662 wires), 3,212 at      1,269 (1,032 wires), 1,270 at the
                                            the route                          route
stage time                                  18.4 min                           3.0 min
=========================================== ================================== =================================

The slew pins that the estimate leaves are drivers of split nets: the extraction still holds the
long wire that the split cut, so their figure is known only after the route.

Incremental route. The slice's route of the 3,212 nets without wires stopped three times on
DRT-1231 (a pin without an access point) on cells that the repair did not move, the same three
pins as in the trial on the branch: ``u_return/u_slot_alloc/gen_word[3].side_word[13]`` (D),
then the SE pins of ``u_return/u_cpl_write/gen_tag[159].state_word[3]`` and
``u_issue/u_buffer/head_base[34]``. Each restart took the wires of the nets of the cells within
1 um (61, 45 and 43 nets). The third attempt ran its ten passes in 53 minutes at a peak of 39.7
GB: 54,895, 18,119, 16,042, 13,597, 13,280, 13,106, 13,043, 13,035, 13,017 and 13,016
violations, against 138 after the slice's first route. The last count had 6,500 shorts, 4,647
end-of-line keep-outs and 723 metal spacings, on M2 to M4 in the hot spots of the first route
(x 60 to 90, y 10 to 20 um and x 110 to 150, y 80 to 100 um) and along the new cells' nets.
That route was not kept.

The slice's ECO route therefore takes every signal wire and starts from the guides that the cell
stage leaves (``SLICE_ECO_ROUTE_ALL``; all 92,238 nets had guides), as the slice's first route
did from the global route's.

Full route from the guides (slice, fc90f85, 8 threads, 115 minutes, peak 38.9 GB). It restarted
nowhere, and its ten passes left 65,076, 19,131, 14,216, 1,329, 273, 128, 68, 40, 14 and 9
violations, against 64,235 to 138 in the slice's first route. The route is the cleanest the slice
has had, but the finish stage's extraction read setup -1,552.6 ps (TNS -176.9 ns), hold -10.6 ps
and 1,510 slew pins at SS. The worst path runs through ``u_return/u_slot_alloc/load_slew8412``,
a hold cell (HB1xp67) that ``repair_design`` had inserted as a load buffer, driving 124.9 fF at
2.42 ns of slew, and the worst slew pins (up to 3.05 ns) are the loads of it and of the
``wire84xx`` buffers beside it. The cell stage had read the nets that it made as ideal, since
the SPEF does not hold them (``EST-0027``, wire load models, of which the kit has none), and
``repair_cells`` frees the hold cells for every repair. This routed slice was not kept.

The cell stage now gives every net a placement estimate before its repairs and reads the SPEF
again over it, so that new and changed nets have estimates and the rest the extraction, and it
bars the hold cells until its hold repair. Run so on a copy of the slice's ``9_eco`` (4 threads):
``repair_design`` left 296 slew pins, 11 nets were split by 114 buffers, none was left by the
estimate, hold went to +6.0 ps with setup +12.7 ps, with 314 new cells and 2,898 nets to route
again; no hold cell was inserted before the hold repair. It has not been routed yet. The slice's final stage is ``9_eco`` again (its
database, views and sign-off stay those of ``slice, 9eae53a``) until that stage has been routed
through.

The top's incremental route was tried on the copy: its first pass over the 1,270 nets took 36.8
minutes at a peak of 17.8 GB and ended with 16,761 violations, and its second pass was at 11,205
at 30% when it was stopped to free the memory for the slice's route. Whether it converges is not
known. Both levels' ECO routes are now the held-net route below (``ECO_ROUTE_ALL = 0``).

Route with the other nets held
------------------------------

The router's first pass routes every net in reach of its guides afresh, whether or not it has
wires, so an incremental route costs as much as a first one. Run with ``detailed_route
-single_step_dr`` and the first step in the router's incremental rip-up mode (``step_dr``, mode
3) on the same copy, it reached 1,627 violations at 10% of the first pass after 7.8 minutes at
four threads, the count of the plain run, and was stopped.

``flow/eco_route.tcl`` therefore holds every signal net that has wires while the router runs: the
wire's segments and vias are copied into special wires of the net, the wire is detached and the
net's guides are kept aside (the router stops on a special net's guides, ``DRT-0218``). The router
keeps special wires as fixed shapes of their net and routes only the nets without wires. After
it, the special wires go, the guides come back and each wire is attached again, checked by its
entry count. The nets named in the route's markers then lose their wires and are routed in the
next round with everything else held, up to three rounds (``ECO_ROUTE_ROUNDS``).

Trial on the copy of ``top, 9bbed8a`` (cell stage as above, 4 threads): 83,036 nets held as
1,607,773 special shapes, pin access 5.8 minutes, and ten passes over the 1,270 open nets in 64
minutes at a peak of 13.0 GB, with 3,946, 1,288, 1,077, 614, 480, 385, 311, 253, 207 and 198
violations, against 16,761 after the first pass of the incremental route. Many of the 198 lie
among the mouth pins of 9bbed8a, which the floorplan of fc90f85 places by hand. The run then
ended with a double free after the router's last pass, before any held net came back. The
marker rounds and the release were run on the copy with the router replaced by a no-op (three
rounds: 198 markers on 134 signal nets, 1,347 nets routed in each later round), and passed there;
the script at that point released the held nets through the special-wire handles that it had
kept, and now destroys the special wires that each net has. The route of the top below crashed
in the same way with that change, so the cause lies elsewhere and is not known. The flow
therefore routes the whole level from its guides again (``ECO_ROUTE_ALL = 1``, one round), and
the held route stays in the script behind ``ECO_ROUTE_ALL = 0``.

Top of fc90f85 in the main build
--------------------------------

The top rebuilt at fc90f85 (``top, fc90f85``, global route +1.4 ps, hold +2.7 ps, no overflow)
was routed in detail at 8 threads in 212 minutes, beside the ECO-route trials, the slice's cell
stage and a CI replica for most of it, in ten passes: 39,146, 8,830, 7,735, 2,068, 949, 530, 406, 339, 272 and 227 (208 minutes in the router, peak 17.6
GB). Every one of the 227 markers lies in the tag pool south of the spine, x 260 to 360 and y 180
to 200 um (153 of them in x 300 to 320), on M2 to M5: end-of-line keep-outs, shorts and metal
spacings. The first route of ``top, 9bbed8a`` left 52, 32 of them in the same place. At global
route the placement there is not the densest (the densest 10 um bins, up to 94% at x 270 to 280,
y 190 to 200 um, lie west of it), so the cause is the wiring demand of the tag pool's logic there,
and it has not been traced further.

The flavour swaps took the extracted setup from -77.8 to -22.3 ps (647 swaps), hold +4.5 ps at
FF. The cell stage (12 threads) then gave ``u_reset/core_pipe_n`` (325.9 ps at SS) a leaf buffer,
took four delay buffers out and delayed 31 registers in its port pass (port registers -44.6 to
+44.2 ps of the mean at SS), took the slew pins from 298 to 3 by estimate (two DMA repeater nets
refused as dont_touch), and ended at setup +2.8 ps and hold +6.1 ps, with 278 new cells and 1,260
nets to route again (980 wires removed, 123 of them the nets of the route's markers).

Its ECO route held 82,700 nets as 1,601,244 special shapes and routed 1,258 open nets. The first
round's passes left 4,698, 2,320, 2,167, 1,806, 1,739, 1,681, 1,608, 1,568, 1,523 and 1,450
violations (about 5 minutes a pass after the second, 55 minutes in all at 12 threads); 1,443 of
the 1,450 (from the router's report of its last pass) lie in the tag pool's window above, and 7
elsewhere. With their neighbours held, the 123 nets taken out of that spot cannot be put back, so
holding suits the rest of the die but not the hot spot. The run then ended in the same double
free, so the round's database was lost and no later round ran. The tag pool needs its own fix
(placement, or a route of the whole window with its neighbours freed), which has not been tried.

The slice's held route (``slice, 8cff25a``, started on the cell stage's database of this session,
which repeats the trial's 314 new cells and 2,898 nets to the cell) held 89,164 nets as 2,353,053
special shapes and had 3,036 nets to route. Beside the top's detailed route its memory grew by
about 2 GB each 30 seconds in the first pass, to 28.3 GB at 10% of it at four threads; it was
stopped twice by a memory guard and once by hand, so it needs the machine to itself, as the
slice's first route did (39.7 GB).

Views for the top
-----------------

So that the slice's ECO route does not send the top back to its floorplan, the top is placed,
clocked and routed against views written from ``9_eco`` with the route's extraction
(``build/trf_slice/impl``, one corner a session), and its ECO stages, its views, its stream and
sign-off read the final ones. Written from 9eae53a's route, the SS view and the abstract LEF are
byte for byte those of the final database of ``slice, 9eae53a``. The top's cell stage stops if the
final abstract LEF differs from the one that the top was placed against.
