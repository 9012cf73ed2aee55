# Enceladus-TRF flow settings, included by the top-level Makefile

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := R L SL

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner; the SEQ files are not compressed in the kit
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS := $(call cell_libs,SS)
FF_LIBS := $(call cell_libs,FF)
TT_LIBS := $(call cell_libs,TT)
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# slice memories; the kit ships one typical view of each
MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# RTL
PKG ?= rtl/common/trf_pkg.sv
RTL_COMMON := $(PKG) $(filter-out rtl/common/trf_pkg.sv,$(wildcard rtl/common/*.sv))
SLICE_RTL := $(RTL_COMMON) $(filter-out rtl/slice/trf_slice.sv,$(wildcard rtl/slice/*.sv)) \
  rtl/slice/trf_slice.sv
TOP_RTL := $(RTL_COMMON) $(wildcard rtl/top/*.sv)

# Synthesis maps flops to RVT and logic to RVT and LVT; SLVT is left to the
# resizer's Vt swap on critical paths, which keeps it far below 35% of the cells.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
CLOCK_PERIOD_PS := 1250

# slice floorplan
SLICE_UTILIZATION := 54
SLICE_ASPECT := 1.6
SLICE_LOGIC_CHANNEL := 20
SLICE_HALO := 2
SLICE_SCAN_MAX := 500
SLICE_UTILIZATION_TOLERANCE := 2

# Taps, port buffers and placement repair add to the synthesized area; the outline
# is sized for the placed slice with this growth, taken from the last placed run.
SLICE_GROWTH := 1.05

# top floorplan
TOP_CHANNEL := 12
TOP_MARGIN := 12
TOP_SPINE := 100

# routing layers
SLICE_LAYERS := M2-M6
TOP_LAYERS := M2-M7

# placement
# The slice's cells spread over the whole free area; at 0.72 they packed into
# 78% of it and global routing overflowed in the clusters.
SLICE_PLACE_DENSITY := 0.62
# Density screens (west, east, south and north as shares of the core, and the
# share kept free of cells in global placement): the centre of the slice, then
# the slot reservation at the south-west corner and the north end of the slot
# allocation. The tree stage adds gate copies, their buffers and the port paths'
# hold cells among the flops of those two units, which took their densest 5 um
# bins to 82 to 99% of cell area, and the route left its markers there.
SLICE_PLACE_SCREEN := 0.35 0.75 0.25 0.8 0.25 0.0 0.2 0.0 0.16 0.3 0.55 0.8 0.8 0.95 0.25
# Share of each reorder-buffer channel kept free of cells in global placement.
SLICE_CHANNEL_SCREEN := 0.5
# The placer's own floor for this density is about 0.69 of the free area.
PLACE_DENSITY := 0.72
# The placer's timing mode rebuffers every driver in each timing iteration; on
# the 180,000-cell slice one iteration had not ended after 34 minutes, so the
# slice is placed for wire length and timing is repaired right after.
GPL_TIMING_DRIVEN := 0
