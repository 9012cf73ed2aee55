Top: global-route overflow, floorplan grid and the route
========================================================

The top of commit 69920cd was floorplanned again and taken from its power grid through
placement, clock tree and global route. The slice was not rebuilt: its abstract LEF and timing
views are the stand-ins written from the slice's clock-tree database
(``top_dma_bus_and_clock_tree.rst``). The stages ran with 4 threads, from the stage scripts with
the Makefile's environment. Figures are at SS in functional mode, hold at FF, both corners
loaded together, on estimated parasitics.

Global-route overflow
---------------------

The trial global route of the last record overflowed 164,458, almost all on M3, vertical and
over the south row of slices. We judged it with global routes of a few minutes each, without
congestion iterations and with the stage's layers and adjustments. The congestion report
gives every overflowing area over a slice a capacity of 0 on all layers, M7 too:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:s_scan_out\[103\] net:u_ahb/net10114 net:u_regs/net10164 ...
       comment: capacity:0 usage:1 overflow:1

The slice abstract obstructs M1 to M6 over its whole outline, and the router then also takes
M7 away over the outline. A copy of the LEF with the obstructions on M1 to M5 only gave M6
and M7 back over the slices and the overflow fell from 174,023 to 3,513. The slice routes on
M6, so its abstract keeps M6, and the top's signals do not cross a slice.

The nets that did cross came from the south edge. ``place_pins`` spread the AHB-Lite, scan,
reset and clock pins along the whole south edge, the port buffers and much of the AHB slave
stood in the 12 um margin under the south row, and every net from there to the spine ran
straight north over a slice. The floorplan now puts the south pins at the mouths of the
channels and side margins, as the plan has it, and cuts away the rows of the margins beside
the slices, so that only the mouths and channels hold cells there. A placement blockage alone
was not enough, since the global placer put 482 cells under it and legalization then failed
on 721 of them. Scan stitching, in global placement, then moves each scan port along the south
edge next to the end of its chain, so in the placed top 657 of the 667 scan ports stood under
the south row again. Their nets run along the margin, which has no cells now, to a channel.
The 95 other south pins stayed at the mouths.

========================================== ============= ======== =====
run (no congestion iterations)             overflow      on M3    M7 use
========================================== ============= ======== =====
old floorplan, tree database               174,023       162,064  1.2%
same, slice abstract without M6            3,513         37       3.5%
same, pins at the mouths, port cells moved 33,813        26,822   1.3%
new floorplan, placed database             6,163         276      1.4%
========================================== ============= ======== =====

The maps (``trf_top_congestion_before.png``, ``trf_top_congestion_after.png``) show what is
left: the spine around the tag pool (x = 320 to 360 um) and a few reset and AHB nets between
the two south channels, which the router takes round the slice in its iterations. The stage's
own global route of the new tree database reached zero overflow after 17 congestion
iterations (18.5 minutes of routing):

.. code-block:: text

   Total         19442830       4518909           23.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2732114 um
   [INFO GRT-0303] Global routing runtime = 00:18:30

Its repairs started from -50.9 ps of setup on 561 endpoints and 1,744 hold misses. The kernel
stopped the first two starts of the stage out of memory, while another run on the machine held
37 to 40 GB of the 47; the third finished in 57 minutes. The incremental route after the repairs
left no overflow either. Setup came out at -147.3 ps and TNS -19.0 ns, and every one of the
worst paths starts at a port (``cpl_data[318]``, ``scan_in[19]``, ``desc_data[39]``): hold
repair pads the ports' shared input nets for registers that sit late against the mean arrival,
which costs setup at the registers that sit early.

Floorplan grid, IR and hold
---------------------------

``place_macro`` moves a block until its pins lie on the top's tracks, so the slices landed
0.096 um off the planned positions: channels of 11.880 and 12.024 um and a west margin of
12.096 um. The columns now start on multiples of 0.144 um, the common pitch of M3 and M5 on
which the slice pins sit, with channels of 11.880 um and side margins of 11.952 um, the widest
on that grid within 12 um. ``make check-layout-top STAGE=5_place`` passes.

The VSS drop of 18.6% was one rail: the spine's first row lay 0.04 um above the grid's 2 um
keep-out round the slices, where pdngen set no via from the rail up to the M5 straps, and
the 261 pins on it were fed along the rail alone. The rows now keep 2.27 um from the slices.
The VDD drop peaked in the middle of the spine, where the top's own cells draw most; with the
M8 and M9 straps every 12.5 um in place of 25 um the check passes on the placed grid (power
from the full-load run of the main build, with its activity on the matching cells):

.. code-block:: text

   IR trf_top VDD: worst drop 6.74 mV, 0.962% of 0.70 V (limit 1.6%) at 98.6 mW, u_dma.dma_out_buffer_204410 at 800.7, 210.3 um: PASS
   IR trf_top VSS: worst drop 7.03 mV, 1.005% of 0.70 V (limit 1.6%) at 98.6 mW, input3221 at 2.7, 226.3 um: PASS

The FF hold miss of -84.7 ps was a port path, ``scan_in[317]`` to the SI pin of
``u_reset/running_n``, a register 151 ps after the mean arrival at FF. The tree stage barred
the kit's delay cells, so hold repair strung BUFx2 and stopped at 7,872 of them. With the delay
cells allowed, as in the slice, FF hold is +6.6 ps with 5,314 hold cells. Setup got worse:
hold repair put two HB4 cells ahead of ``desc_data[75]``, whose input feeds registers clocked
about 100 ps apart, and the path to the earlier one misses by 88 ps.

Stages
------

================== ======== ========= ======== ======== ======== ====== ========
stage              cells    WNS SS    TNS SS   hold FF  overflow DRC    run time
================== ======== ========= ======== ======== ======== ====== ========
placed, before     64,940   +11.4     0        +9.6     --       --     --
clock tree, before 74,962   -17.0     -0.0     -84.7    164,458  --     22 min
placed             65,668   +5.0      0        +14.5    6,163    --     10 min
clock tree         73,285   -88.1     -5.8     +6.6     --       --     15 min
global route       75,115   -147.3    -19.0    -17.4    0        --     57 min
================== ======== ========= ======== ======== ======== ====== ========

The placed hold figure is with ideal clocks, and its overflow is the router's before its
iterations. The run times of the placed row are the power grid, global placement and placement
together. The global-route row is after its repairs, on the router's parasitics, with 1,619
hold cells and 211 other repair cells added there.

Detailed routing of the global-route database started, and the kernel stopped it out of
memory as its first iteration began (the other run then held 40 GB). It was not started again,
so there is no DRC count, fill or stream of this run.

Not run or not checked: detailed routing, DRC, fill and the stream; extraction; the top's
views and flat timing; the port-register skew of the tree (``u_reset/running_n`` and the
``desc_data`` registers sit 50 to 150 ps off the mean arrival), which now sets the worst setup
paths; the scan ports' move back under the south row by scan stitching; the slew of 1,036 ps
at the slice scan inputs, whose nets run from the south edge through a channel and along the
spine (the slice view gives its pins no limit); IR with the routed database's own power run.
