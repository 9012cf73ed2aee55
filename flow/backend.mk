# Enceladus-TRF flow settings after placement, and the top's placement, included
# by the top-level Makefile

# top placement
# The tag pool's cells are spread after global placement, in x about their
# centre and in y from their south rows (instance prefix, scale in x and in y).
TOP_PLACE_SPREAD := u_tag_pool/ 1.2 1.5

# top power grid
# The top's M6 power straps (um): width, spacing between the VSS and VDD strap of
# a pair, pitch and offset of the pair from the core. The floorplan keeps the DMA
# bus pins, which are on M6 at the die edges, off them.
TOP_M6_STRAPS := 0.288 0.096 5.4 0.513

# clock tree
CTS_BUFFER := BUFx12_ASAP7_75t_L
CTS_WIRE_LAYER := M5
CTS_CLOCK_NET := core_clk
# The top's levels and its slice branch are balanced with chains of two delay
# buffers, each given with its delay per stage in ps at SS and FF (a chain of ten
# at 2 fF). From FF to SS the first slows by 2.2 times and the second by 1.7,
# and the top's tree by about 1.6 since its wires do not slow. Slices come to
# within TOP_CTS_BALANCE_PS of their early arrival, and port registers to within
# TOP_CTS_PORT_WINDOW_PS of the mean arrival at SS.
TOP_CTS_DELAY_CELLS := BUFx4_ASAP7_75t_R 38.9 17.9 BUFx12_ASAP7_75t_SL 22.4 13.3
TOP_CTS_BALANCE_PS := 10
TOP_CTS_PORT_WINDOW_PS := 40
# A late port register moves up onto the net above its leaf buffer only while
# that net drives fewer than TOP_CTS_RAISE_SINKS pins: unbounded, the moved pins
# loaded the upper nets, made their registers late in turn, and one buffer of
# the top around the slice of d3c0906 ended with 229 register pins at 639 ps of
# slew at SS.
TOP_CTS_RAISE_SINKS := 24
# Each top clock gate is copied for every further group of its registers that
# spans more than this (um). A group of that size is served by one leaf buffer
# of the tree within the clock slew limit, as the slice's leaf span showed. A
# late port register also moves up only onto a net that spans at most this with
# it: bound by pins alone, registers moved onto a net of 24 pins over 147 um, and
# the leaf below took 117 ps, so hold at FF missed by 104 ps at global route on
# the west DMA stage, whose inputs are dont_touch and cannot be padded.
TOP_CTS_GATE_SPAN := 60
# Buffer spacing on the trunks from the clock ports to the tree roots (um)
TOP_CTS_TRUNK_STEP := 70
# Leaf nets are split where their flops span more than CTS_LEAF_SPAN (um) or
# lie on both sides of a memory, and word gates are copied where they span more
# than CTS_GATE_SPAN or lie on both sides. A word gate with at most
# CTS_GATE_SINKS flops drives them without the tree builder's buffers, sized for
# a slew of CTS_GATE_SLEW_PS at SS on placement estimates with its wires on
# CTS_GATE_WIRE_LAYER, where the router takes many of them. The slice's tree is
# balanced with the top's delay chains, and a group of flops within
# CTS_BALANCE_PS of the mean arrival of the gates' own flops is left.
CTS_LEAF_SPAN := 60
CTS_GATE_SPAN := 40
CTS_GATE_SINKS := 32
CTS_GATE_SLEW_PS := 50
CTS_GATE_WIRE_LAYER := M3
CTS_DELAY_CELLS := $(TOP_CTS_DELAY_CELLS)
CTS_BALANCE_PS := 15
# Clock-pin slew limit of the sign-off checks for ASAP7 (at typical); the
# stage reports count the tree's pins over it at the slow corner.
CLOCK_SLEW_LIMIT_PS := 60

# timing repair after the tree and after global routing
# Setup repair works on the worst path alone and stops after this many moves
# (about a second each on the slice), so a miss that the RTL causes is left to
# the RTL. Repairing every violating endpoint had not finished a pass after 15
# minutes. Hold repair may use the kit's delay cells.
SETUP_REPAIR_ITERATIONS := 300
HOLD_MARGIN_PS := 10
HOLD_CELLS := $(foreach n,1 2 3 4,HB$(n)xp67_ASAP7_75t_*)
HOLD_BUFFER_PCT := 15
# The routed top lost about 40 ps of hold from its tree (+6.6 ps) to its detailed
# route (-29.1 ps), so its hold repair aims higher than the slice's.
TOP_HOLD_MARGIN_PS := 30

# routing
# Clock nets route on M4 and up, where the tree's wire estimate (M5) holds:
# at global route with clock nets on M2 to M6, the slice's tree ran up to
# M2 and M3 and round the memories, and a leaf arrived 169 ps late at FF.
SLICE_CLOCK_LAYERS := M4-M6
TOP_CLOCK_LAYERS := M4-M7
# Low layers keep more room for pin access; the upper layers take the long
# wires (global route of the slice: overflow 90,139 at a flat 0.25 and 14,342
# with these and the density screen, before its iterations).
GRT_ADJUSTMENT := 0.15
GRT_LAYER_ADJUSTMENTS := M2 0.25 M3 0.15 M4 0.1 M5 0.05 M6 0.0
# Two rounds of repair at global route (slice: -29.7 ps at the end of the first
# round's repair, -180.5 ps once its nets were rerouted).
GRT_REPAIR_ROUNDS := 2
# The detailed route's extraction reads worse than the global route's estimate
# at both levels: setup +0.5 to -69.3 ps (slice, fb57bc8) and +0.5 to -97.0 ps
# (slice, 0272a92), +1.4 to -77.8 ps (top, fc90f85), and the routed slice of
# 0272a92 had 1,207 pins over the 320 ps slew limit at SS (worst 473 ps) that
# the estimate had repaired. Repair at global route keeps margins for that.
GRT_SETUP_MARGIN_PS := 30
GRT_SLEW_MARGIN_PCT := 20
# The slice's route of e7177b4 took six passes of 25, 28, 23, 17, 8 and 6
# minutes with 36 to 40 GB (76,379 to 3,601 violations), so later passes are
# cheap. The ten passes of the slice of 0272a92 still took 12 to 14% of the
# violations off in each of the last four (2,005, 1,864, 1,643 and 1,415, all in
# two spots), so the slice's route runs twenty.
DRT_ITERATIONS := 19
# The top's first pass took 33 minutes with 15 GB and left 42,019 violations
# (run top, acf5398); as in the slice, later passes are shorter, so the top's
# route also stops after ten.
TOP_DRT_ITERATIONS := 9
# Setup repair by flavour swaps on the extracted routed database (9_eco),
# which needs no new route, up to a margin for sign-off's own extraction.
ECO_SETUP_MARGIN_PS := 5
ROUTED_STAGE := 9_eco
# The slice's slew and hold misses need new cells (routed slice of 9eae53a:
# 1,206 pins over the slew limit at SS, hold -1.8 ps at FF, none of them seen at
# global route), so its ECO goes on with a cell repair and a detailed route of
# the nets that it touches. The hold margin is what flat timing took from a
# block's own hold in the kit's sign-off notes.
# The slice's final stage stays 9_eco until its ECO route has run through:
# that route needs the machine to itself (its first route peaked at 39.7 GB,
# and the held-net route grew past 28 GB at 10% of its first pass, at four
# threads, beside the top's route of 17 GB).
SLICE_ROUTED_STAGE := 9_eco
ECO_HOLD_MARGIN_PS := 6
ECO_NEIGHBOUR_UM := 1.0
ECO_REROUTE_MARKERS := 1
ECO_SPLIT_LOADS := 12
ECO_SPLIT_BUFFER := BUFx4f_ASAP7_75t_R
ECO_ROUTE_ATTEMPTS := 4
# Rounds of the ECO route: each later one routes the nets named in the last
# round's markers again, with every other net held, so only one while holding
# ends in a crash.
ECO_ROUTE_ROUNDS := 1
# The top's ECO goes on the same way: its scan nets from the south edge to the
# north slices read up to 554.9 ps of slew at SS on the routed top of 9bbed8a,
# and its DMA input hold -4.6 ps. The top's stage also corrects clock pins
# over ECO_CLOCK_PIN_SLEW_PS at SS (one register read 162.3 ps at TT against
# 60) and port registers outside ECO_PORT_WINDOW_PS of the mean arrival at SS
# (the routed parasitics put 16 of them 68.9 ps late, against sign-off's 62.5);
# the window leaves room for the new wires. The slice's stage leaves both.
# The ECO route routes the whole top again from its guides, which changes every
# net's parasitics: on the top of fc90f85 it took extracted setup from the cell
# stage's +2.8 ps estimate to -68.7 ps, so the flavour swaps run again on its
# extraction (11_eco), which took it to +5.3 ps with 53 swaps in a trial.
TOP_ROUTED_STAGE := 11_eco
ECO_CLOCK_PIN_SLEW_PS :=
ECO_PORT_WINDOW_PS :=
TOP_ECO_CLOCK_PIN_SLEW_PS := 100
TOP_ECO_PORT_WINDOW_PS := 45
# Both levels' ECO routes take every signal wire and route the whole level
# from its guides again (the slice's took 115 minutes and 39 GB and left 9
# violations). The held-net route of eco_route.tcl (ECO_ROUTE_ALL = 0, or any
# round after the first) took 22 minutes at four threads for the first pass
# over the top's open nets, against 36.8 at eight for an incremental route,
# but both of its runs on the top ended in a double free after the router, and
# its first round left 1,450 markers in the tag pool (runs/eco_cells.rst).
SLICE_ECO_ROUTE_ALL := 1
TOP_ECO_ROUTE_ALL := 1
# Fill of every threshold voltage, since the filler placer matches each gap's implant.
FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# stream
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
