Runs
====

Runs of both levels, at SS in functional mode, 5% OCV and 40 ps of setup uncertainty. Placed
rows have ideal clocks, and their hold is the ideal-clock figure before any hold repair; later
rows have the tree's propagated clocks and hold at FF. Overflow is the global placer's at its
last iteration, or the global router's. DRC counts the detailed router's markers. Area is the
core outline and its utilization (cells, taps and memories or slices over the core).

=================== ============ ========== ========== ======== ======== ====== ==========================
run                 stage        WNS (ps)   TNS (ns)   hold     overflow DRC    area
=================== ============ ========== ========== ======== ======== ====== ==========================
slice, first RTL    placed       -420       -2,387     +9.3     --       --     305.3 x 192.2 um, 51.6%
slice, timing mode  global place --         --         --       0.63     --     stopped in the placer
top, on the above   placed       -717       -40.3      +13.8    0.10     --     1,281.1 x 508.5 um, 75%
slice, issue fixed  placed       -443       -1,384     +8.9     --       --     283.5 x 179.3 um, 53.5%
top, 77k slice      placed       -1,167     -610       +11.9    --       --     1,063.1 x 439.4 um, 71.2%
slice, 44b251b      placed       -491       -1,150     +8.9     0.10     --     251.2 x 157.7 um, 54.6%
top, 44b251b        placed       -233       -2.3       +10.7    0.10     --     1,064.6 x 439.4 um, 71.0%
slice, 6e6104d      placed       -250       -258       +8.9     0.10     --     251.2 x 157.7 um, 54.4%
top, 6e6104d        placed       +4.6       0          +9.5     0.10     --     801.5 x 439.4 um, 71.2%
slice, cf23d1e      placed       -337       -510       +8.9     0.10     --     251.2 x 157.7 um, 54.4%
top, cf23d1e        placed       +8.1       0          +9.4     0.10     --     801.6 x 439.4 um, 71.2%
slice, b1ee8dd      placed       +0.5       0          +8.9     0.10     --     251.2 x 157.7 um, 54.4%
slice, b1ee8dd      clock tree   -35.9      -0.0       -2.9     --       --     251.2 x 157.7 um, 60.3%
top, 69f144b        placed       +2.8       0          +12.3    0.10     --     801.6 x 439.4 um, 71.2%
top, DMA placed     placed       +2.4       0          +9.9     0.10     --     801.6 x 439.4 um, 71.0%
top, DMA placed     clock tree   -12.9      -0.0       -108.3   --       --     801.6 x 439.4 um, 71.3%
top, DMA placed     global route --         --         --       164,458  --     stopped, M3 over the south row
top, DMA repeated   placed       +11.4      0          +9.6     0.10     --     801.6 x 439.4 um, 71.1%
top, DMA repeated   clock tree   -17.0      -0.0       -84.7    --       --     801.6 x 439.4 um, 71.3%
slice, 1b8f5da      placed       +2.8       0          +8.9     0.18     --     250.9 x 157.7 um, 54.3%
slice, 1b8f5da      clock tree   +2.7       0          +8.7     --       --     250.9 x 157.7 um, 58.1%
slice, 1b8f5da      global route --         --         --       90,139   --     not converged, stopped
slice, screen       placed       +2.1       0          +8.8     0.10     --     250.9 x 157.7 um, 54.4%
slice, screen       clock tree   -4.6       -0.0       +6.6     --       --     250.9 x 157.7 um, 58.4%
slice, screen       global route -342.0     -13.3      -69.0    0        --     250.9 x 157.7 um, 59.0%
slice, screen       global route -213.3     -9.0       -109.9   0        --     250.9 x 157.7 um, 59.0%
slice, clock M4-M6  global route -180.5     -5.1       -12.3    0        --     250.9 x 157.7 um, 58.8%
slice, two rounds   global route -157.6     -1.2       -0.6     0        --     250.9 x 157.7 um, 59.0%
slice, two rounds   routed       -219.7     -16.3      +0.3     --       18,494 250.9 x 157.7 um, 59.0%
slice, gate copies  placed       +4.4       0          +8.9     0.10     --     250.9 x 157.7 um, 54.7%
slice, gate copies  clock tree   -11.0      -0.1       +5.5     --       --     250.9 x 157.7 um, 62.4%
slice, gate copies  global route +7.4       0.0        +10.0    0        --     250.9 x 157.7 um, 62.5%
top, d0258b5        placed       +5.0       0          +14.5    0.10     --     801.3 x 439.4 um, 71.1%
top, 69920cd        clock tree   -88.1      -5.8       +6.6     --       --     801.3 x 439.4 um, 71.4%
top, 69920cd        global route -147.3     -19.0      -17.4    0        --     801.3 x 439.4 um, 71.5%
top, 69920cd        routed       -192.8     -26.7      -29.1    --       18,626 801.3 x 439.4 um, 71.5%
slice, 80b7ea6      placed       -16.2      -0.4       +9.1     0.10     --     251.3 x 157.7 um, 54.9%
slice, 80b7ea6      clock tree   -34.4      -0.2       +7.9     --       --     251.3 x 157.7 um, 62.4%
slice, 80b7ea6      global route +0.7       0.0        +9.7     0        --     251.3 x 157.7 um, 62.6%
slice, 80b7ea6      routed       -120.9     -5.4       -6.0     --       3,110  251.3 x 157.7 um, 62.6%
slice, e7177b4      global route -12.0      -0.0       +8.9     0        --     251.3 x 157.7 um, 62.6%
slice, e7177b4      routed       -115.5     -5.1       -1.4     --       3,601  251.3 x 157.7 um, 62.6%
slice, gate trees   clock tree   -16.8      -0.1       +9.2     --       --     251.3 x 157.7 um, 57.8%
slice, gate trees   global route +0.7       0.0        +10.0    0        --     251.3 x 157.7 um, 58.0%
slice, gate span 40 clock tree   -12.9      -0.1       +8.5     --       --     251.3 x 157.7 um, 58.5%
slice, gate span 40 global route +4.7       0.0        +4.9     0        --     251.3 x 157.7 um, 58.6%
top, acf5398        placed       +0.4       0          +14.2    --       --     801.6 x 439.4 um, 71.2%
top, acf5398        clock tree   -112.4     -2.4       -15.5    --       --     801.6 x 439.4 um, 71.7%
top, acf5398        global route -223.7     -5.3       +2.2     0        --     801.6 x 439.4 um, 71.8%
top, acf5398        routed       -120.5     -12.3      -15.1    --       42,019 801.6 x 439.4 um, 71.8%
slice, fb57bc8      clock tree   -12.9      -0.1       +8.5     --       --     251.3 x 157.7 um, 58.5%
slice, fb57bc8      global route +0.5       0.0        +10.1    0        --     251.3 x 157.7 um, 58.6%
slice, fb57bc8      routed       -69.3      -3.1       +1.3     --       138    251.3 x 157.7 um, 58.6%
slice, 9eae53a      ECO          +12.7      0.0        +1.3     --       138    251.3 x 157.7 um, 58.6%
slice, dc45496      ECO cells    +12.7      0.0        +6.0     --       --     251.3 x 157.7 um, 58.7%
slice, dc45496      ECO route    --         --         --       --       13,016 incremental, not kept
slice, fc90f85      ECO route    -1,552.6   -176.9     -10.6    --       9      251.3 x 157.7 um, 58.7%, not kept
top, f9e8302        placed       +3.3       0          +14.2    0.10     --     801.6 x 439.4 um, 71.1%
top, f9e8302        clock tree   -65.9      -1.4       -14.2    --       --     801.6 x 439.4 um, 71.5%
top, f9e8302        global route -104.1     -1.3       +3.8     0        --     801.6 x 439.4 um, 71.6%
top, f9e8302        routed       -168.1     --         -40.0    --       101    801.6 x 439.4 um, 71.6%
top, f9e8302        ECO          -83.1      -0.3       -40.0    --       101    801.6 x 439.4 um, 71.6%
top, 93ee0bc        placed       +4.4       0          +9.7     0.10     --     801.6 x 439.4 um, 71.0%
top, 93ee0bc        clock tree   -18.1      -0.1       -22.9    --       --     801.6 x 439.4 um, 71.5%
top, 93ee0bc        global route -0.3       -0.0       +1.0     0        --     801.6 x 439.4 um, 71.6%
top, 9bbed8a        placed       +4.4       0          +9.7     0.10     --     801.6 x 439.4 um, 71.0%
top, 9bbed8a        clock tree   -18.1      -0.1       -22.9    --       --     801.6 x 439.4 um, 71.5%
top, 9bbed8a        global route -18.8      -0.0       -3.6     0        --     801.6 x 439.4 um, 71.6%
top, 9bbed8a        routed       -62.8      --         -4.6     --       52     801.6 x 439.4 um, 71.6%
top, 9bbed8a        ECO          +0.4       0.0        -4.6     --       52     801.6 x 439.4 um, 71.6%
top, fc90f85        placed       +9.1       0          +9.3     0.10     --     801.6 x 439.4 um, 71.0%
top, fc90f85        clock tree   -14.7      -0.1       -13.0    --       --     801.6 x 439.4 um, 71.5%
top, fc90f85        global route +1.4       0          +2.7     0        --     801.6 x 439.4 um, 71.6%
top, fc90f85        routed       -77.8      --         +4.5     --       227    801.6 x 439.4 um, 71.6%
top, fc90f85        ECO          -22.3      -0.0       +4.5     --       227    801.6 x 439.4 um, 71.6%
top, fc90f85        ECO cells    +2.8       --         +6.1     --       --     801.6 x 439.4 um, 71.6%
top, fc90f85        ECO route    --         --         --       --       1,450  crashed after round 1
slice, 8cff25a      ECO route    --         --         --       --       --     stopped for memory
top, fc90f85        ECO route    -68.7      -0.2       +5.5     --       359    801.6 x 439.4 um, 71.6%
top, fc90f85        ECO again    +5.3       0          +5.5     --       359    801.6 x 439.4 um, 71.6%
top, screen trial   placed       +11.8      0          +10.0    0.10     --     801.6 x 439.4 um, 71.0%
top, padding trial  placed       +9.1       0          +9.3     0.10     --     801.6 x 439.4 um, 71.0%
top, routability    placed       +9.8       0          +9.3     0.10     --     801.6 x 439.4 um, 71.0%
top, density 0.45   placed       +3.5       0          +9.9     0.10     --     801.6 x 439.4 um, 71.0%
top, density 0.45   clock tree   -9.9       -0.1       -83.5    --       --     801.6 x 439.4 um, 71.5%
top, inflation      placed       +4.4       0          +9.2     0.10     --     801.6 x 439.4 um, 71.0%
top, main tree      clock tree   -115.0     -17.9      -58.4    --       --     801.6 x 439.4 um, 71.3%
top, gate copies    clock tree   -134.9     -8.8       -16.7    --       --     801.6 x 439.4 um, 71.3%
slice, drain v1     clock tree   -18.3      -0.4       +9.1     --       --     258.3 x 162.0 um
slice, drain v1     global route -4.4       -0.0       +10.0    0        --     258.3 x 162.0 um
slice, drain v1     routed       --         --         --       --       55,984 killed in its second pass (memory)
slice, 0272a92      placed       +2.3       0          +9.0     0.10     --     256.7 x 162.0 um, 53.8%
slice, 0272a92      clock tree   -29.0      -0.3       +3.9     --       --     256.7 x 162.0 um, 57.1%
slice, 0272a92      global route +0.5       0.0        +1.5     0        --     256.7 x 162.0 um, 57.3%
slice, 0272a92      routed       -97.0      --         +3.6     --       1,429  256.7 x 162.0 um, 57.3%
slice, 0272a92      ECO          -25.6      -0.1       -0.7     --       1,429  256.7 x 162.0 um, 57.3%
top, a248831        placed       +6.6       0          +10.9    0.10     --     818.0 x 448.0 um, 71.5%
top, a248831        clock tree   -41.4      -1.1       -67.6    --       --     818.0 x 448.0 um, 72.0%
top, a248831        global route -18.2      -0.0       -16.2    0        --     818.0 x 448.0 um, 72.0%
slice, 5fcd663      placed       +2.3       0          +9.0     0.10     --     256.7 x 162.0 um, 53.8%
slice, 5fcd663      clock tree   -29.0      -0.3       +3.9     --       --     256.7 x 162.0 um, 57.1%
slice, 5fcd663      global route +10.6      0.0        +2.3     0        --     256.7 x 162.0 um, 57.5%
slice, 5fcd663      routed       --         --         --       --       1,012  stopped in pass 11 (count after pass 10)
slice, d3c0906      placed       +1.7       0          +8.9     0.10     --     259.0 x 162.0 um, 54.0%
slice, d3c0906      clock tree   -10.5      -0.0       +0.5     --       --     259.0 x 162.0 um, 57.4%
slice, d3c0906      global route +30.7      0.0        +7.3     0        --     259.0 x 162.0 um, 57.9%
slice, d3c0906      routed       -54.6      --         +0.7     --       133    259.0 x 162.0 um, 57.9%
slice, d3c0906      ECO          +5.2       0.0        0.0      --       133    259.0 x 162.0 um, 57.9%
top, 8ed631b        placed       +19.3      0          +9.4     0.10     --     825.0 x 448.0 um, 71.5%
top, 8ed631b        clock tree   -8.3       -0.0       -19.1    --       --     825.0 x 448.0 um, 72.0%
top, 8ed631b        global route -53.1      -0.1       -104.2   0        --     825.0 x 448.0 um, 72.1%
top, d03ae00        clock tree   -9.0       -0.0       -17.4    --       --     825.0 x 448.0 um, 72.0%
slice, f127c97      placed       +4.1       0          +9.0     0.10     --     259.0 x 162.0 um, 53.9%
slice, f127c97      clock tree   -23.6      -0.0       +8.8     --       --     259.0 x 162.0 um, 57.3%
slice, f127c97      global route +25.2      0.0        +10.1    0        --     259.0 x 162.0 um, 57.8%
slice, f127c97      routed       --         --         --       --       16     259.0 x 162.0 um, 57.8%
slice, b0d0d19      placed       +2.6       0          +9.2     0.10     --     262.6 x 164.2 um, 53.9%
slice, b0d0d19      clock tree   -18.5      -0.1       +4.7     --       --     262.6 x 164.2 um, 56.8%
slice, b0d0d19      global route -0.5       -0.0       +10.0    0        --     262.6 x 164.2 um, 57.0%
slice, b0d0d19      routed       --         --         --       --       4      262.6 x 164.2 um, 57.0%
slice, 0fa7128      placed       +4.3       0          +8.9     0.10     --     262.7 x 166.3 um, 53.2%
slice, 0fa7128      clock tree   +6.1       0.0        +7.4     --       --     262.7 x 166.3 um, 56.4%
slice, 0fa7128      global route +9.7       0.0        +10.1    0        --     262.7 x 166.3 um, 56.7%
slice, 1daa8b6      placed       -112.3     -2.8       +8.9     --       --     outline not kept, 53.2%
slice, 1daa8b6      clock tree   -35.6      -2.6       +8.7     --       --     outline not kept, 56.3%
slice, 971baf8      placed       +2.3       0          +9.1     0.10     --     262.9 x 166.3 um, 53.2%
slice, 971baf8      clock tree   -7.5       -0.0       +6.9     --       --     262.9 x 166.3 um, 56.4%
slice, 971baf8      global route +21.8      0.0        +3.9     0        --     262.9 x 166.3 um, 56.7%
slice, 50691ca      placed       +2.3       0          +9.1     0.10     --     262.9 x 166.3 um, 53.2%
slice, 50691ca      clock tree   -7.5       -0.0       +6.9     --       --     262.9 x 166.3 um, 56.4%
slice, 50691ca      global route +2.9       0.0        +8.9     0        --     262.9 x 166.3 um, 56.7%
slice, 50691ca      routed       -71.6      --         +1.9     --       1      262.9 x 166.3 um, 56.7%
slice, 50691ca      ECO          -61.7      -0.6       +1.9     --       1      262.9 x 166.3 um, 56.7%
slice, wide flops   placed       -6.7       -0.0       +9.0     0.10     --     256.7 x 162.0 um, 53.8%
slice, wide flops   clock tree   -11.2      -0.1       +9.6     --       --     256.7 x 162.0 um, 57.1%
=================== ============ ========== ========== ======== ======== ====== ==========================

The slice rows of 1b8f5da are described in ``slice_route_congestion.rst``. Their clock trees
have the chains dealt again by clock leaf, and their hold column is after hold repair. The
first global-route row gives the router's overflow before its iterations at a density of 0.62
and a flat adjustment of 0.25; the run at 0.72 went through four rounds of 30 iterations
without converging. The row ``slice, screen`` has the density screen and the layered
adjustments: its global route has no overflow. In its first global-route row the repairs ran
ahead of the router's incremental round; in the second the round was opened first, which left
setup at -213 ps and hold at -110 ps. There the launching register of the worst path is clocked
at 586 ps against a mean insertion of 404 ps at the tree's estimate, so the routed clock nets,
not the logic, are the next thing to read.

The clock-tree row was timed with propagated clocks after setup and hold repair at SS and FF
together (hold at FF). Its global route was stopped in the overflow iterations after about 45
minutes and has no figures.

The top's rows from 69f144b on were placed around slice views written from the slice's first
clock-tree database. The global-route row is a trial with three congestion iterations; its
overflow is the router's total.

The rows ``slice, clock M4-M6`` and ``slice, two rounds`` route the clock nets on M4 to M6;
the second has two rounds of repair at global route (``slice_routing.rst``). Its routed row is
timed on extracted parasitics after fill, and its DRC column counts the router's markers after
four passes.

The top rows of d0258b5 and 69920cd have the south pins at the channel mouths and the slices on
the pin grid (``top_route.rst``). Their global route has no overflow; its worst setup paths all
start at ports, whose registers sit apart from the mean clock arrival.

The rows ``top, main tree`` and ``top, gate copies`` are tree stages on the placed top of the
main RTL of 8e4b086, with main's tree and with a copy of each top clock gate per region of its
registers. Their worst setup paths are scan inputs into the north slices.

The rows ``top, acf5398`` are the top of the frozen RTL around the routed slice of
``slice, e7177b4`` (``top_frozen_route.rst``). Its routed row's DRC column counts the router's
violations after its single pass.

The rows ``slice, gate trees`` and ``slice, gate span 40`` are tree stages and global routes on
the placement of ``slice, 80b7ea6``, in which the word gates drive their flops without the tree
builder's buffers (``slice_gate_trees.rst``, branch ``slice-s8``, since merged). No detailed route was run on them.

The rows ``top, f9e8302`` are the top of the current RTL (with 0b250c1 and 27d4bd9) placed around
the views of ``slice, 9eae53a``, and its tree stage (ICGx5 slice gates at 46 ps, 9,611 hold
buffers, port registers -16.5 to +30.6 ps from the mean arrival). Its global route and later
stages ran at e322fb8 with the same flow files, with ten detailed-route passes, and its final
database, views and whole sign-off run carry the ECO row (``top_current_route.rst``). The routed
row is timed on the route's extracted parasitics, and its TNS was not reported.

The rows ``top, 93ee0bc`` are the top rebuilt from its floorplan on branch ``top-trunk`` (since
merged) with clock trunks from both ports, the AHB-Lite pins at the clock channel's mouth and
the setup false path from ``scan_in`` in functional mode, judged at global route
(``top_clock_trunks.rst``). No detailed route was run on it.

The rows ``top, 9bbed8a`` are the same top rebuilt from its floorplan with the merged flow of
``top-trunk`` and the DMA pins off the M6 straps, around the views of ``slice, 9eae53a``, routed
in ten passes (``top_trunk_route.rst``). Its placement and tree columns equal those of
``top, 93ee0bc``.

The rows ``slice, dc45496`` and ``slice, fc90f85`` are the ECO stages with new cells on the route
of ``slice, 9eae53a`` (``eco_cells.rst``): the cell stage's row is its own estimate on the route's
extraction, the incremental route stalled, and the route from the guides was timed by the finish
stage's extraction, where hold cells that the cell stage had taken for load buffers on nets it
read as ideal broke setup. Neither route was kept.

The rows ``top, fc90f85`` are the top rebuilt from its floorplan at fc90f85 (started there; the
commits after it change no file that those stages read) with the AHB-Lite pins and
``fabric_rst_n`` placed by hand on every second M5/M7 track at the clock channel's mouth, the DMA
bus pins 0.072 um clear of the M6 straps, and the views of the slice written from ``9_eco``
(identical to those of ``slice, 9eae53a``), at 8 threads. Its tree has 900 delay buffers and
9,596 hold buffers, port registers -16.5 to +28.8 ps from the mean arrival at SS and slice clock
pins -2.6 to +6.4 ps from their target; global route took 56.2 minutes with 1,123 more hold
buffers. Its detailed route ran in ten passes at 8 threads (its ECO stages at 5ebfd01) and left 227
markers, all in the tag pool south of the spine; the ECO row is the flavour swaps on the route's
extraction, the ECO-cells row the cell stage's own estimate on it (12 threads), and the ECO-route
row the held-net route's first round, whose markers lie in the same spot and which ended in a
double free after the router, so its database was lost (``eco_cells.rst``).
The row ``slice, 8cff25a`` is the slice's held-net ECO route, stopped in its first pass when its
memory grew past 28 GB beside the top's route.

The rows ``top, fc90f85`` ``ECO route`` and ``ECO again`` are the route of that top's whole level
from its guides after the cell stage (at 64b4280, 12 threads, ten passes: 31,593, 8,470, 7,451,
1,859, 917, 709, 608, 558, 489 and 357 violations, 170.9 minutes, peak 19.6 GB), timed on its own
extraction (setup -68.7 ps, 75 slew pins at SS), and the flavour swaps run again on that
extraction (bb3274b, 53 swaps), which the top's final database, views and sign-off run carry.
Its 359 markers all lie in the tag pool (x 260 to 330, y 190 to 210 um).

The rows ``top, screen trial`` to ``top, inflation`` are placement trials on the floorplan and
grid of ``top, fc90f85`` with one change each, in a scratch build at 3 threads
(``top_tag_pool.rst``); only the density-0.45 placement went through the tree stage. None of the
changes is in the flow.

The rows ``slice, fb57bc8`` are the frozen slice with the merged tree stage of ``slice, gate span
40``, routed in ten passes, and ``slice, 9eae53a`` is the flavour-swap ECO stage on that route, which
the final database, views and sign-off run of the slice carry (``slice_gate_trees.rst``).

The rows ``slice, drain v1`` and ``slice, 0272a92`` are the slice with the repairs of head-slot
latency, DRR shares and the eight-slice merge, at 8 threads (the route at 12): ``drain v1`` is the
RTL of 0272a92 with the first version of the drain's repair (82eef17), whose detailed route reached 55,984 violations after its first pass
and was killed by the kernel's out-of-memory killer at 42.9 GB in its second, beside the bench
builds of the repair work; 0272a92 is the merged RTL. Its detailed route ran in ten passes at
12 threads with the machine to itself (126 minutes, peak 42.1 GB), and its routed and ECO rows
are extracted; the ECO row is the flavour-swap stage, the slice's final database
(``rtl_repairs.rst``).

The rows ``top, a248831`` are the top of 0272a92 around the views of ``slice, 0272a92`` (die
818.0 x 448.0 um), with the tag pool's spread after global placement (``top_tag_pool.rst``), at
14 threads; global route took 87.2 minutes. Its detailed route (first pass 29,994 violations) was
cut off in a later pass when the machine that ran it was shut down.

The rows ``slice, 5fcd663`` are the slice of 0272a92 built again on a new machine with the global
route's margins (8 threads; the route at 12). Its placement and tree equal those of
``slice, 0272a92``. The rows ``slice, wide flops`` are a trial on the same floorplan with the
gated flops on a wider master during global placement, not in the flow
(``slice_cluster_density.rst``).

The rows ``slice, d3c0906`` are the slice with the hold-register repair (``rtl_repairs.rst``),
built from its synthesis at 12 threads; the outline follows the larger cell area. Global route
took 40.4 minutes and added 1,520 cells, 348 of them for hold. The detailed route (12 threads,
beside a CI replica during its first pass, peak 41.8 GB) counted 69,473, 22,694, 26,893, 7,061,
4,373, 3,426, 3,084, 2,714, 2,307, 1,884, 1,184, 900, 649, 520, 475, 409, 356, 356, 218 and 133
violations after its twenty passes (74,923 to 1,012 after ten for ``slice, 5fcd663``); it took
6 hours 39 minutes, its first pass 52 minutes and its second 46, the last eight 11 to 25 minutes
each. Of the 133 markers, 114 lie in the slot reservation (x 0 to 40, y 0 to 20 um) and 19 in the
slot allocation (x 140 to 190, y 80 to 140 um): 54 end-of-line keep-outs, 37 metal spacings,
16 end-of-line spacings, 15 shorts, 7 cut spacings, 3 rechecks and a cut short. Its routed and ECO
rows are extracted; the ECO row is the flavour-swap stage (350 swaps in eight rounds), the slice's
final database.

The rows ``top, 8ed631b`` are the top of d3c0906 around the views of ``slice, d3c0906`` (die
824.958 x 448.000 um) at 10 threads, with two flow repairs found on the way. At c08d4b3 the DMA
bus's output buffers move west past the tap columns, which follow the die's width: on the wider
die 136 of them had stood on taps and the placement stopped in its checks. At 8ed631b a late port
register moves up its clock tree only while the net above drives fewer than 24 pins: without the
bound, the three port passes moved 85, 86 and 216 registers, one buffer of the register tree
ended with 229 clock pins at 639 ps of slew at SS, the DMA stage's registers were clocked 1,240 ps
after the port, and the tree stage ended at -94.9 ps with hold -226.1 ps at FF and 9,998 hold
buffers. With the bound the first pass moves 11 registers and holds 74, the port registers lie
within -19.2 to +77.8 ps of the mean arrival at SS (-43.8 to +201.1 before), and the stage ends at
-8.3 ps with hold -19.1 ps, 9,930 hold buffers and 173 clock pins over the flow's 60 ps target
(466 before). Global route (135.3 minutes, two repair rounds, 1,748 cells added, no overflow) ends
at -53.1 ps on a slice's ``scan_out`` and hold -104.2 ps at FF from ``dma_in`` into the west DMA
stage (``u_dma/stage_west[475]`` and its neighbours), whose nets the flow keeps from the resizer.
Those registers hang on ``clkbuf_leaf_59_core_clk_regs`` (16 pins, compact), which takes 117 ps at
FF because its input net ``clknet_4_5_0_core_clk_regs`` spans 147 um and carries 24 pins, the
bound, after the port pass moved registers onto it; the stage's clock pin thus comes 183 ps after the
clock arrival that the input delay is taken from, at FF. The bound on pins does not bound the length of the net that a register
joins; the tree stage has not been run again for it.
The row ``top, d03ae00`` is the tree stage run again on the placement of ``top, 8ed631b`` (10
threads, 39.8 minutes), where a register also stays put if the net above would span more than
``TOP_CTS_GATE_SPAN`` (60 um) with it. Its port pass moves none of the late registers and holds
85, and the stage ends at -9.0 ps with hold -17.4 ps at FF, 9,866 hold buffers and 162 clock pins
over 60 ps. The port registers lie within -19.0 to +50.9 ps of the mean at SS, with none outside
the window (75 with the pin bound alone). A scratch trial on branch ``raise-span`` had given the
same figures. The global route of this tree was stopped 3 minutes in, to give the machine to the
route of the slice with the density screens (``slice_cluster_density.rst``), whose new views
will rebuild the top from its floorplan. Its hold on the DMA stage's inputs at global route is
therefore still not known.

The rows ``slice, f127c97`` are the slice of d3c0906 with density screens over the slot
reservation and the north end of the slot allocation (``slice_cluster_density.rst``), built
from its synthesis in a second build folder, so that the routed ``slice, d3c0906`` stays whole
until this one is routed: 4 threads through the tree stage, 12 for global route (39.4 minutes,
1,610 cells added, 355 for hold, no overflow) and a detailed route of twenty passes, which was
stopped in the session that began it. Run again from the same synthesis on another machine (6
threads through global route, with the same figures, and 8 for the detailed route: 149 minutes,
peak 41.2 GB), its passes left 66,911, 19,570, 24,163, 3,501, 1,547, 890, 689, 566, 410, 375,
158, 104, 57, 31, 30, 23, 21, 21, 16 and 16 violations (9 metal spacings, 2 shorts, 1
end-of-line spacing and 4 end-of-line keep-outs, on M3 and M4), all in the slot
allocation at x 157 to 195, y 80 to 128 um, none in the reservation. It was not extracted,
because the fifth head-slot repair changed the RTL; its timing column is therefore empty.

The rows ``slice, b0d0d19`` are the slice of the fifth head-slot repair with the same screens
(``rtl_repairs.rst``), built from its synthesis: 6 threads through global
route (22.0 minutes, 740 cells added, 129 for hold, no overflow), and 14 for the detailed route.
The detailed route took 115.5 minutes (peak 43.5 GB) and left 4 violations (four metal spacings on M3 and M4, three at x 178.5, y 134 to 135 um and one at x 248.7, y 39.9 um);
its passes left 68,059, 23,276, 15,593, 1,928, 665, 434, 295, 211, 143, 131, 115, 47, 45, 45, 9, 9, 6, 6, 6 and 4. It has not been extracted, so its timing column is empty.
Its databases were lost with the machine that built them. Built again from the same synthesis
at 6 threads, it gave the same placement, tree and global route figures, and its second
detailed route was stopped in its first pass, because the drain's repair of the fourth QP entered
in one burst (0fa7128) changed the RTL.

The rows ``slice, 0fa7128`` are the slice of that repair, with the same screens, built from its
synthesis (``rtl_repairs.rst``): outline 262.710 x 166.320 um for 81 more logic cells, 6 threads
through global route (47.0 minutes, 912 cells added, 119 for hold, no overflow), and 14 for the
detailed route. The tree stage leaves 37 clock pins over the flow's 60 ps target at SS (128 in
``slice, b0d0d19``), with the worst clock slew 145.6 ps against the 320 ps limit, and global route
58 (223), 118.5 ps. The 50 scan chains hold 449 to 476 flops at stitching and 468 to 482 after
the tree's restitch. Its detailed route at 14 threads left 71,435, 25,343 and 16,926 violations
after its first three passes (57, 45 and 33 minutes, the first two beside a CI replica, peak
43.4 GB), against 68,059, 23,276 and 15,593 for ``slice, b0d0d19``. Its later passes took 3 to 25
minutes and left 2,284, 996, 602, 423, 274, 198, 173, 76, 39, 17, 17, 7, 7, 2, 2 and 2; the
twentieth pass had not ended when the machine that ran it stopped, and the run's databases were
lost with it, so the route has no row and the slice was not extracted.

A new build of the RTL of ``slice, 0fa7128`` from its synthesis gave the same placement (+4.3 ps,
53.2%) and was stopped in its global route, because the drain's next repair was ready. The rows
``slice, 1daa8b6`` and ``slice, 971baf8`` are the slice of that repair, for QPs left with a held
beat (``rtl_repairs.rst``), built from its synthesis with the same screens at 6 threads. In 1daa8b6 the kept write of the reorder buffer read the beat registers' new lookup of
the filling QP, which comes from the tag table macro, and the placement ended at -112.3 ps with
its worst paths from ``u_tag_table/u_table/u_macro`` into ``gen_bank[1].u_bank`` ``wd_in``; the
tree stage left -35.6 ps, and the run was stopped in its global route. 971baf8 takes the lookup out
of the kept write. Its outline is 262.872 x 166.320 um, and it placed at +2.3 ps. The tree stage
left 23 clock pins over the flow's 60 ps target at SS, with the worst clock slew 139.1 ps, and
global route (51.5 minutes, 1,054 cells added, 265 for hold) ended at +21.8 ps with hold +3.9 ps at
FF, no overflow, 69 clock pins over the target and the worst clock slew 113.8 ps. The 50 scan
chains hold 449 to 476 flops at stitching and 457 to 491 after the tree's restitch. Its detailed
route at 14 threads started at 22:55 beside bench builds of two threads, and its first two passes left
70,401 and 22,900 violations (71,435 and 25,343 in ``slice, 0fa7128``); the route was still running when these records were
written, and it stops with the session, so it has no routed row.

The rows ``slice, 50691ca`` are the RTL of 971baf8 (the RTL is unchanged up to 50691ca) with the
same screens, built again from its synthesis, because the databases of ``slice, 971baf8`` were
lost with its session: 6 threads through global route, 14 for the detailed route. Placement and
tree equal those of ``slice, 971baf8`` (95,771 cells placed; 1,196 hold buffers in the tree
stage, 23 clock pins over the 60 ps target, worst clock slew 139.1 ps). Global route did not,
for a reason not found (same scripts, settings and thread count): it took 39 minutes, its two repair rounds ended at -115.7 ps with hold -10.7 ps and then at
+2.9 ps with hold +8.9 ps at FF, with no overflow (M2 55.9%, M3 51.4%, M4 49.3%, M5 22.1%, M6
31.3%), 1,202 cells added (352 for hold), 93 clock pins over the target, the worst clock slew
112.4 ps and 3.6% SLVT. A first build of the same commit in an earlier session gave the same
figures at every stage through global route, and its detailed route was stopped in its second
pass with the machine.

The detailed route of ``slice, 50691ca`` ran alone on the machine at 14 threads: 2 hours 40
minutes, peak 46.7 GB. Its passes left 71,194, 23,586, 16,323, 2,459, 866, 556, 442, 243, 190,
111, 67, 32, 29, 29, 9, 3, 1, 1, 1 and 1 violations; the last is an M3 spacing between VSS and
net2224 at x 200.153, y 99.900 um. Extracted, it read -71.6 ps at SS with hold +1.9 ps at FF; the
ECO stage's flavour swaps (170 in seven rounds, 3.7% SLVT) took setup to -61.7 ps (TNS -0.6 ns),
on paths from the QP list's macro (``u_qp_list/u_memory/u_macro/rd_out``) into the drain's
``head_side`` and ``next_side`` registers, and found no further swap. Its views at SS, TT and FF
were written, one corner a session, from the ECO stage and from the final database. Its whole
sign-off run (``slice_signoff_excerpt.txt``) failed on that setup path (21 endpoints), on the
clock port skew at SS (64.3 ps against 62.5 ps) and one clock pin's slew at TT (90.7 ps), and left
213 slew pins at SS open in the slot allocation and the one router marker; it found no deck
marker in the windows it drew and no short. The ECO stages with new cells were not run on it.

Records: ``slice_cluster_density.rst``, ``rtl_repairs.rst``, ``eco_cells.rst`` (the ECO stages with new cells at both levels), ``top_trunk_route.rst``, ``top_current_route.rst``, ``top_clock_trunks.rst``, ``slice_gate_trees.rst``, ``top_clock_levels.rst``, ``top_clock_corners.rst`` and ``top_clock_gate_copies.rst`` (three
trials of the top's tree, not in the main flow), ``slice_frozen_route.rst`` (the rows ``slice, 80b7ea6``; the routed row has the chain fault
found there), ``slice_clock_slew_and_hot_spots.rst`` (the rows ``slice, gate copies``), ``slice_routing.rst`` (with ``slice_signoff_excerpt.txt``, the sign-off run of the routed slice), ``top_route.rst``, ``slice_route_congestion.rst``, ``top_dma_bus_and_clock_tree.rst``,
``slice_clock_tree.rst``, ``slice_return_path_pipelining.rst``, ``slice_timing_driven_placement.rst``, ``slice_first_placement.rst``,
``top_first_placement.rst``, ``top_test_mode_net.rst`` and ``placement.rst``.
Cell counts are in ``synth_counts.rst``.
