Top: a clock tree levelled at both corners
==========================================

The top's clock gates stand beside their registers, and each gate drives a tree of its own
that spans the die. The payload merge's registers sit behind the active gate and a second gate,
so two such trees lie in series. On the placed top of the current RTL the tree builder's groups
arrived as follows before any balancing (tree stage, placement parasitics, both corners loaded
together):

========================================== ========= ========== ==========
group                                      registers SS (ps)    FF (ps)
========================================== ========= ========== ==========
port tree (ungated)                        1,550     515.9      335.6
``u_desc_steer/u_count_gate``              32        431.2      281.6
``u_tag_pool/u_map_gate``                  512       948.1      596.7
``u_active_gate`` (own registers)          299       866.1      563.2
``u_pay_port/u_queue/g_entry[1]``          532       1,067.5    679.4
``g_pay_merge[0]`` data gate               531       1,078.2    693.4
========================================== ========= ========== ==========

The builder treats each gate as a macro and holds the ungated tree back to the gated trees with
delay buffers of its own (149 in these runs). We take those out again and level the groups from
the timer's arrivals, as the previous tree did, but each delay chain now matches the delay
wanted at SS and at FF together.

Delay chains
------------

A chain of BUFx4 RVT buffers slows down 2.2 times from FF to SS, while the tree's LVT buffers and
M5 wires slow down about 1.6 times, since the wires do not slow at all. Chains of BUFx4 alone
therefore met at SS and spread the groups over 94 ps at FF. We measured the delay per stage of
a few buffers in a chain of ten at 2 fF:

===================== ========== ========== ========
cell                  SS (ps)    FF (ps)    SS / FF
===================== ========== ========== ========
BUFx4 RVT             38.9       17.9       2.17
BUFx12 RVT            35.4       16.6       2.13
BUFx4 LVT             29.1       15.1       1.93
BUFx12 LVT (tree)     26.7       14.2       1.88
BUFx12 SLVT           22.4       13.3       1.68
BUFx24 SLVT           23.7       14.3       1.66
===================== ========== ========== ========

Each chain is now a mix of BUFx4 RVT and BUFx12 SLVT, whose counts are chosen so that the larger
of the two misses (at SS and at FF) is smallest. Within a group all members meet the latest one
at SS. At FF the target lies midway between the latest arrival that the slowest mix can reach
and the earliest one that the fastest mix can reach. Where those bounds cross, the log gives
the gap (``FF arrivals 21.3 ps apart at best`` at the port tree in the first round). The same
chains delay early leaves and the slice gates, and the top's register tree where a slice is
late.

Port registers are those reached from a data input and those that drive a data output. One
that comes more than 40 ps after the mean arrival at SS moves up past the buffer that drives its
clock pin, and one that comes more than 40 ps before it gets a chain of its own.

Results
-------

The stage ran on the placed top of 15805b9 (with the power gates of 624a2fe, six slices and
their views from the same build), with 4 threads and both corners loaded. After the levelling,
before any repair, the top's groups stood as follows:

================================== ===================== =====================
figure                             levelled, BUFx4 only  levelled, mixed chains
================================== ===================== =====================
placed top                         a4521e2               15805b9
group means at SS                  1,131 to 1,159 ps     1,076.8 to 1,098.0 ps
group means at FF                  645 to 739 ps         683.9 to 711.8 ps
port tree registers, SS            1,122.7 to 1,221.6 ps 1,070.2 to 1,157.8 ps
slices against the top, SS         -11.9 to +1.7 ps      -0.9 to +10.1 ps
slices against the top, FF         -40.0 to -7.4 ps      -17.2 to -5.4 ps
tree builder's delay buffers       149 taken out         149 taken out
setup before repair, SS            -176.4 ps, 157 ends   -159.7 ps, 558 ends
hold before repair, FF             -158.8 ps, 15,313     -148.5 ps, 15,094
================================== ===================== =====================

Groups of a single register are left out of the spreads. The first column is the record of
the BUFx4 levelling on the older placed top. On the placed top of that run, read here with
the tree part of this stage alone, the mixed chains brought the groups to 1,095.8 to 1,118.6 ps
at SS and 695.9 to 722.9 ps at FF, so the FF spread fell from 94 ps to 27 ps on the same
placement.

The port registers were found from the timer's fan-out of every data input and fan-in of every
data output (2,464 registers). After the leaf pass only one of them was more than 40 ps after
the mean at SS, and it was moved up one buffer.

The stage then repaired setup, slews and hold as before (repairs unchanged from 15805b9). Its
report, against the figures of the flow's tree in 69920cd:

================================== ===================== =====================
figure (stage report)              69920cd, tree stage   this run, tree stage
================================== ===================== =====================
group spread, SS / FF              --                    33.0 / 37.7 ps
port registers from the mean, SS   --                    -18.5 to +36.9 ps
port registers from the mean, FF   --                    -13.6 to +45.6 ps
port registers over 62.5 ps, SS    --                    0 of 2,464
slices against the top, SS         -5.0 to +25.1 ps      -1.0 to +15.5 ps
slices against the top, FF         -24.7 to +22.4 ps     -16.9 to -5.6 ps
mean insertion, SS / FF            935.5 / 589.3 ps      1,090.7 / 697.7 ps
stage's delay buffers              17                    689
setup after repair, SS             -88.1 ps              -115.5 ps
hold after repair, FF              +6.6 ps               -44.5 ps
hold buffers (RSZ-0032)            4,880                 3,069
clock pins over 60 ps at SS        --                    365 (worst 345.6 ps)
cells                              73,285                80,612
stage time                         15.1 min              33.9 min
================================== ===================== =====================

The repairs widen the group spread from 21 and 28 ps to 33 and 38 ps. Port registers stay
inside the sign-off window at the tree stage. Setup stops at ``g_slice[4].u_slice/scan_in[28]``,
a scan input port into a slice, as in the BUFx4 levelling, and is 27 ps worse than in 69920cd.
Hold repair started from -148.5 ps (``u_desc_steer/port_data[86]``, a descriptor port register)
and stopped at -42.3 ps on a scan hop from ``u_tag_pool/back_valid[3]`` into ``u_reset/io_n[1]``:

.. code-block:: text

   [INFO RSZ-0046] Found 15094 endpoints with hold violations.
       final |       0 |    3069 |            0 |    +0.5% | -42.268 | -5828.098 | u_reset/io_n[1]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage counts 12,572 new instances across its hold repair, against the 3,069 hold buffers
that the resizer reports, and the difference has not been traced. The FF spread is no longer
the cause of the hold misses, since it is now within 38 ps. Where the remaining hold paths run
and why setup is worse (the higher insertion adds on-chip variation on paths that share little
of the tree) has not been analysed.

What was not done
-----------------

The levelling still holds the ungated tree back by about 570 ps at SS, from 515.9 ps to the
gated groups near 1,085 ps, and the mean insertion rises with it. The slices do not need that
delay. It comes from the gated trees, which start at a leaf of the register tree and each span
the die. Shorter gated trees, for example a copy of each top gate for every region that its
registers occupy (as the slice does for its word gates), are the next step and were not tried.

The stage's repairs ran only once, on the test bed above, beside a slice detailed route of
36 GB. Two earlier starts were stopped by us (the port registers were read on stale arrivals,
and then the leaf pass updated the timer once per register), and one was stopped for memory.
No global route, detailed route, extraction or sign-off run was made, so port skew is measured
only at the tree stage, and the 40 ps window has not been checked against the drift of a route.
The flow's own main tree was not run on the same placed top, so the comparison with it uses the
figures of 69920cd.
