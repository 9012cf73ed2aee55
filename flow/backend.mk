# Enceladus-TRF flow settings after placement, included by the top-level Makefile

# clock tree
CTS_BUFFER := BUFx12_ASAP7_75t_L
CTS_WIRE_LAYER := M5
CTS_CLOCK_NET := core_clk

# timing repair after the tree and after global routing
# Setup repair works on the worst path alone and stops after this many moves
# (about a second each on the slice), so a miss that the RTL causes is left to
# the RTL. Repairing every violating endpoint had not finished a pass after 15
# minutes. Hold repair may use the kit's delay cells.
SETUP_REPAIR_ITERATIONS := 300
HOLD_MARGIN_PS := 10
HOLD_CELLS := $(foreach n,1 2 3 4,HB$(n)xp67_ASAP7_75t_*)
HOLD_BUFFER_PCT := 15

# routing
# Low layers keep more room for pin access; the upper layers take the long
# wires (global route of the slice: overflow 90,139 at a flat 0.25 and 14,342
# with these and the density screen, before its iterations).
GRT_ADJUSTMENT := 0.15
GRT_LAYER_ADJUSTMENTS := M2 0.25 M3 0.15 M4 0.1 M5 0.05 M6 0.0
DRT_ITERATIONS := 20
FILL_CELLS := $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_R)

# stream
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
