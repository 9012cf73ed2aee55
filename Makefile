# Enceladus-TRF build
THREADS ?= 8
BUILD ?= build

include flow/config.mk
include flow/backend.mk

NUM_SLICES := $(shell sed -n 's/.*localparam int NUM_SLICES = \([0-9]*\);.*/\1/p' $(PKG))
SLICE_SCAN_CHAINS := $(shell sed -n 's/.*localparam int SLICE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(PKG))
TOP_CORE_SCAN_CHAINS := $(shell sed -n 's/.*localparam int TOP_CORE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(PKG))
TOP_FABRIC_SCAN_CHAINS := $(shell sed -n 's/.*localparam int TOP_FABRIC_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(PKG))

SLICE := $(BUILD)/trf_slice
TOP := $(BUILD)/trf_top
FLOW_DIR := flow

export THREADS FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS SS_LIBS FF_LIBS TT_LIBS DFF_LIB DONT_USE SYNTH_DONT_USE \
  CLOCK_PERIOD_PS PLACE_DENSITY GPL_TIMING_DRIVEN NUM_SLICES SLICE_UTILIZATION SLICE_ASPECT SLICE_LOGIC_CHANNEL SLICE_HALO \
  SLICE_GROWTH SLICE_UTILIZATION_TOLERANCE SLICE_SCAN_MAX SLICE_LAYERS TOP_LAYERS TOP_CHANNEL TOP_MARGIN TOP_SPINE TOP_M6_STRAPS \
  MACROS CTS_BUFFER CTS_WIRE_LAYER CTS_CLOCK_NET CTS_LEAF_SPAN CLOCK_SLEW_LIMIT_PS HOLD_CELLS SETUP_REPAIR_ITERATIONS \
  HOLD_MARGIN_PS HOLD_BUFFER_PCT GRT_SETUP_MARGIN_PS GRT_SLEW_MARGIN_PCT GRT_ADJUSTMENT GRT_LAYER_ADJUSTMENTS GRT_REPAIR_ROUNDS DRT_ITERATIONS \
  ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_NEIGHBOUR_UM ECO_REROUTE_MARKERS ECO_SPLIT_LOADS ECO_SPLIT_BUFFER ECO_ROUTE_ATTEMPTS ECO_ROUTE_ROUNDS ECO_CLOCK_PIN_SLEW_PS ECO_PORT_WINDOW_PS ECO_ROUTE_ALL ROUTED_STAGE FILL_CELLS TOP_CTS_DELAY_CELLS TOP_CTS_BALANCE_PS TOP_CTS_PORT_WINDOW_PS TOP_CTS_RAISE_SINKS TOP_CTS_TRUNK_STEP CTS_GATE_SPAN CTS_GATE_SINKS \
  CTS_GATE_SLEW_PS CTS_GATE_WIRE_LAYER CTS_DELAY_CELLS CTS_BALANCE_PS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
run = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# A checkout is laid anew while build/ is kept, so a stage follows the content of its
# sources, not their dates: it depends on a stamp that changes only with their hashes,
# and with the values of the settings that it reads (a third, optional argument).
STAMPS := $(BUILD)/stamps
stamp = $(STAMPS)/$(1).sha

define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha1sum $(2); echo '$(foreach setting,$(3),$(setting)=$($(setting)))'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# flow settings after placement, by the stage that reads them (every stage's
# report reads the clock slew limit)
CTS_SETTINGS := CTS_BUFFER CTS_WIRE_LAYER CTS_CLOCK_NET CTS_LEAF_SPAN SETUP_REPAIR_ITERATIONS HOLD_MARGIN_PS HOLD_CELLS \
  HOLD_BUFFER_PCT CLOCK_SLEW_LIMIT_PS
GRT_SETTINGS := CTS_WIRE_LAYER SETUP_REPAIR_ITERATIONS HOLD_MARGIN_PS HOLD_CELLS HOLD_BUFFER_PCT \
  GRT_SETUP_MARGIN_PS GRT_SLEW_MARGIN_PCT GRT_ADJUSTMENT GRT_LAYER_ADJUSTMENTS GRT_REPAIR_ROUNDS CLOCK_SLEW_LIMIT_PS
DRT_SETTINGS := DRT_ITERATIONS CLOCK_SLEW_LIMIT_PS
ECO_SETTINGS := ECO_SETUP_MARGIN_PS CLOCK_SLEW_LIMIT_PS
FINISH_SETTINGS := ROUTED_STAGE FILL_CELLS CLOCK_SLEW_LIMIT_PS

FORCE:

.PHONY: all slice top slice-final top-final dma-report model bench bench-eight test test-top test-slice test-flow ci-place check-floorplan check-floorplan-bad \
  synth-counts early images fourstate fourstate-bad FORCE

all: top

model:
	$(MAKE) -C model

bench:

# slice
$(SLICE)/%: export DESIGN := trf_slice
$(SLICE)/%: export OUT_DIR := $(SLICE)
$(SLICE)/%: export SDC := flow/sdc/trf_slice.func.sdc
$(SLICE)/%: export BLOCK_LEFS := $(MACRO_LEFS)
$(SLICE)/%: export BLOCK_LIBS := $(MACRO_LIBS)
$(SLICE)/%: export SCAN_DOMAINS := {core_clk 0 $(SLICE_SCAN_CHAINS)}
$(SLICE)/%: export SCAN_MAX := $(SLICE_SCAN_MAX)
$(SLICE)/%: export PLACE_DENSITY := $(SLICE_PLACE_DENSITY)
$(SLICE)/%: export PLACE_SCREEN := $(SLICE_PLACE_SCREEN)
$(SLICE)/%: export PLACE_CHANNEL_SCREEN := $(SLICE_CHANNEL_SCREEN)

$(eval $(call stamp_rule,slice_synth,$(SLICE_RTL) flow/synth.tcl flow/abc.script flow/config.mk))
$(eval $(call stamp_rule,slice_floorplan,flow/floorplan_slice.tcl flow/scan_swap.tcl flow/setup.tcl \
  flow/sdc/trf_slice.func.sdc flow/config.mk))
$(eval $(call stamp_rule,slice_pdn,flow/pdn_slice.tcl))
$(eval $(call stamp_rule,slice_global_place,flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call stamp_rule,slice_place,flow/place.tcl))
$(eval $(call stamp_rule,slice_ci,flow/ci_checks.tcl))
$(eval $(call stamp_rule,slice_abstract,flow/abstract.tcl))

$(SLICE)/1_synth.v: $(call stamp,slice_synth)
	@mkdir -p $(SLICE)
	$(call run,RTL_FILES="$(SLICE_RTL)" BLACKBOXES="" BLACKBOX_FILES="" ABC_SCRIPT=flow/abc.script MACRO_LIBS="$(MACRO_LIBS)" \
	  yosys -c flow/synth.tcl,$(SLICE)/1_synth.log)

# The floorplan follows the netlist's content, so a synthesis that writes the same netlist
# again (after an edit that only simulation reads) starts nothing after it.
$(eval $(call stamp_rule,slice_netlist,$(SLICE)/1_synth.v))
$(call stamp,slice_netlist): $(SLICE)/1_synth.v

$(SLICE)/2_floorplan.odb: $(call stamp,slice_netlist) $(call stamp,slice_floorplan)
	$(call run,$(OPENROAD) flow/floorplan_slice.tcl,$(SLICE)/2_floorplan.log)

$(SLICE)/3_pdn.odb: $(SLICE)/2_floorplan.odb $(call stamp,slice_pdn)
	$(call run,$(OPENROAD) flow/pdn_slice.tcl,$(SLICE)/3_pdn.log)

$(SLICE)/4_global_place.odb: $(SLICE)/3_pdn.odb $(call stamp,slice_global_place)
	$(call run,$(OPENROAD) flow/global_place.tcl,$(SLICE)/4_global_place.log)

$(SLICE)/5_place.odb: $(SLICE)/4_global_place.odb $(call stamp,slice_place)
	$(call run,$(OPENROAD) flow/place.tcl,$(SLICE)/5_place.log)

slice: $(SLICE)/5_place.odb

$(SLICE)/ci_place.ok: $(SLICE)/4_global_place.odb $(call stamp,slice_ci)
	$(call run,$(OPENROAD) flow/ci_checks.tcl,$(SLICE)/ci_place.log)
	@grep "CI-PLACE" $(SLICE)/ci_place.log
	@touch $@

ci-place: $(SLICE)/ci_place.ok

# slice clock tree, routing and hand-off views
$(SLICE)/%: export ROUTING_LAYERS := $(SLICE_LAYERS)
$(SLICE)/%: export CLOCK_ROUTING_LAYERS := $(SLICE_CLOCK_LAYERS)

$(eval $(call stamp_rule,slice_cts,flow/cts.tcl flow/clock_procedures.tcl flow/scan_reorder.tcl flow/corners.tcl \
  flow/stage_report.tcl,$(CTS_SETTINGS) CTS_GATE_SPAN CTS_GATE_SINKS CTS_GATE_SLEW_PS CTS_GATE_WIRE_LAYER CTS_DELAY_CELLS \
  CTS_BALANCE_PS))
$(eval $(call stamp_rule,slice_global_route,flow/global_route.tcl flow/corners.tcl flow/stage_report.tcl,$(GRT_SETTINGS) SLICE_CLOCK_LAYERS))
$(eval $(call stamp_rule,slice_detail_route,flow/detail_route.tcl flow/stage_report.tcl,$(DRT_SETTINGS) SLICE_CLOCK_LAYERS))
$(eval $(call stamp_rule,slice_extract,flow/extract.tcl flow/corners.tcl))
$(eval $(call stamp_rule,slice_eco,flow/eco.tcl flow/corners.tcl flow/stage_report.tcl,$(ECO_SETTINGS) SLICE_CLOCK_LAYERS))
$(eval $(call stamp_rule,slice_eco_cells,flow/eco_cells.tcl flow/eco_common.tcl flow/clock_procedures.tcl flow/port_registers.tcl flow/corners.tcl flow/stage_report.tcl,ECO_CLOCK_PIN_SLEW_PS ECO_PORT_WINDOW_PS CTS_DELAY_CELLS CTS_BUFFER CTS_WIRE_LAYER ECO_HOLD_MARGIN_PS \
  ECO_NEIGHBOUR_UM ECO_REROUTE_MARKERS ECO_SPLIT_LOADS ECO_SPLIT_BUFFER HOLD_CELLS GRT_ADJUSTMENT GRT_LAYER_ADJUSTMENTS CLOCK_SLEW_LIMIT_PS SLICE_CLOCK_LAYERS))
$(eval $(call stamp_rule,slice_eco_route,flow/eco_route.tcl flow/eco_common.tcl flow/stage_report.tcl,$(DRT_SETTINGS) SLICE_CLOCK_LAYERS ECO_NEIGHBOUR_UM \
  ECO_ROUTE_ATTEMPTS ECO_ROUTE_ROUNDS SLICE_ECO_ROUTE_ALL))
$(eval $(call stamp_rule,slice_finish,flow/finish.tcl flow/stage_report.tcl,$(FINISH_SETTINGS) SLICE_ROUTED_STAGE))
$(eval $(call stamp_rule,slice_gds,flow/gds.py,CELL_GDS))

$(SLICE)/6_cts.odb: $(SLICE)/5_place.odb $(call stamp,slice_cts)
	$(call run,$(OPENROAD) flow/cts.tcl,$(SLICE)/6_cts.log)

$(SLICE)/7_global_route.odb: $(SLICE)/6_cts.odb $(call stamp,slice_global_route)
	$(call run,$(OPENROAD) flow/global_route.tcl,$(SLICE)/7_global_route.log)

$(SLICE)/8_detail_route.odb: $(SLICE)/7_global_route.odb $(call stamp,slice_detail_route)
	$(call run,$(OPENROAD) flow/detail_route.tcl,$(SLICE)/8_detail_route.log)

$(SLICE)/8_detail_route.spef: $(SLICE)/8_detail_route.odb $(call stamp,slice_extract)
	$(call run,$(OPENROAD) flow/extract.tcl,$(SLICE)/8_extract.log)

$(SLICE)/9_eco.odb: $(SLICE)/8_detail_route.odb $(SLICE)/8_detail_route.spef $(call stamp,slice_eco)
	$(call run,$(OPENROAD) flow/eco.tcl,$(SLICE)/9_eco.log)

$(SLICE)/10_eco_cells.odb: $(SLICE)/9_eco.odb $(SLICE)/8_detail_route.spef $(call stamp,slice_eco_cells)
	$(call run,$(OPENROAD) flow/eco_cells.tcl,$(SLICE)/10_eco_cells.log)

$(SLICE)/%: export ECO_ROUTE_ALL := $(SLICE_ECO_ROUTE_ALL)
$(SLICE)/10_eco_route.odb: $(SLICE)/10_eco_cells.odb $(call stamp,slice_eco_route)
	$(call run,LOG_FILE=$(SLICE)/10_eco_route.log $(OPENROAD) flow/eco_route.tcl,$(SLICE)/10_eco_route.log)

# One run writes the database, DEF, netlist and SPEF, so they are one grouped
# target; the SDC copy keeps its source's date and is left out of the group.
$(SLICE)/%: export ROUTED_STAGE := $(SLICE_ROUTED_STAGE)
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/$(SLICE_ROUTED_STAGE).odb $(call stamp,slice_finish)
	$(call run,$(OPENROAD) flow/finish.tcl,$(SLICE)/finish.log)

$(SLICE)/final.sdc: $(SLICE)/final.odb

$(SLICE)/final.gds: $(SLICE)/final.def $(call stamp,slice_gds)
	$(call run,klayout -zz -r flow/gds.py -rd def_file=$(SLICE)/final.def -rd out=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)",$(SLICE)/gds.log)

# views for the top, from the routed slice, one corner a session
$(SLICE)/trf_slice_%.lib: $(SLICE)/final.odb $(SLICE)/final.spef $(call stamp,slice_abstract)
	$(call run,CORNER=$* $(OPENROAD) flow/abstract.tcl,$(SLICE)/abstract_$*.log)

$(SLICE)/trf_slice.lef: $(SLICE)/trf_slice_SS.lib

# Views of the routed slice ahead of its cell ECO (9_eco, with the route's
# extraction), one corner a session. The top is placed, clocked and routed
# against them, so that the slice's cell ECO and its route do not send the top
# back to its floorplan. The top's ECO stages, its views and sign-off read the
# final views, and its ECO stage stops if the final abstract differs from this one.
SLICE_IMPL := $(SLICE)/impl
$(SLICE_IMPL)/trf_slice_%.lib: $(SLICE)/9_eco.odb $(SLICE)/8_detail_route.spef $(call stamp,slice_abstract)
	@mkdir -p $(SLICE_IMPL)
	$(call run,CORNER=$* ABSTRACT_DB=$(SLICE)/9_eco.odb ABSTRACT_SPEF=$(SLICE)/8_detail_route.spef ABSTRACT_OUT=$(SLICE_IMPL) \
	  $(OPENROAD) flow/abstract.tcl,$(SLICE_IMPL)/abstract_$*.log)

$(SLICE_IMPL)/trf_slice.lef: $(SLICE_IMPL)/trf_slice_SS.lib

slice-final: $(SLICE)/final.gds $(SLICE)/trf_slice.lef $(foreach corner,SS TT FF,$(SLICE)/trf_slice_$(corner).lib)

# floorplan and scan targets on the placed slice
FLOORPLAN_CHECK = DB=$(SLICE)/5_place.odb MACRO_LEFS="$(MACRO_LEFS)" $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(SLICE)/5_place.odb
	$(FLOORPLAN_CHECK)

# The damaged case must fail the check; this target passes only if it does.
check-floorplan-bad: $(SLICE)/5_place.odb
	@if CASE=tests/cases/floorplan_bad.tcl $(FLOORPLAN_CHECK) > $(SLICE)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged slice"; exit 1; \
	else \
	  grep "CHECK-FLOORPLAN FAIL" $(SLICE)/check_floorplan_bad.log; echo "check_floorplan failed the damaged slice as it should"; \
	fi

# top, with the slice as a hardened block
TOP_CHAINS_FIRST := $(shell echo $$(( $(NUM_SLICES) * $(SLICE_SCAN_CHAINS) )))
TOP_FABRIC_FIRST := $(shell echo $$(( $(TOP_CHAINS_FIRST) + $(TOP_CORE_SCAN_CHAINS) )))

$(TOP)/%: export DESIGN := trf_top
$(TOP)/%: export OUT_DIR := $(TOP)
$(TOP)/%: export SDC := flow/sdc/trf_top.func.sdc
$(TOP)/%: export BLOCK_LEFS := $(SLICE_IMPL)/trf_slice.lef
$(TOP)/%: export BLOCK_LIBS := $(SLICE_IMPL)/trf_slice_SS.lib
$(TOP)/%: export SCAN_DOMAINS := {core_clk $(TOP_CHAINS_FIRST) $(TOP_CORE_SCAN_CHAINS)} \
  {fabric_clk $(TOP_FABRIC_FIRST) $(TOP_FABRIC_SCAN_CHAINS)}
$(TOP)/%: export SCAN_BLOCKS := trf_slice $(SLICE_SCAN_CHAINS)
$(TOP)/%: export SCAN_MAX := $(SLICE_SCAN_MAX)
$(TOP)/%: export PLACE_SCREEN :=
$(TOP)/%: export PLACE_CHANNEL_SCREEN :=

$(eval $(call stamp_rule,top_synth,$(TOP_RTL) $(SLICE_RTL) flow/synth.tcl flow/abc.script flow/config.mk))
$(eval $(call stamp_rule,top_floorplan,flow/floorplan_top.tcl flow/scan_swap.tcl flow/setup.tcl \
  flow/sdc/trf_top.func.sdc flow/config.mk,TOP_M6_STRAPS))
$(eval $(call stamp_rule,top_pdn,flow/pdn_top.tcl,TOP_M6_STRAPS))
$(eval $(call stamp_rule,top_global_place,flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl flow/place_spread.tcl,TOP_PLACE_SPREAD))
$(eval $(call stamp_rule,top_place,flow/place_top.tcl flow/block_edges.tcl flow/place.tcl))

$(TOP)/1_synth.v: $(call stamp,top_synth)
	@mkdir -p $(TOP)
	$(call run,RTL_FILES="$(TOP_RTL)" BLACKBOXES=trf_slice BLACKBOX_FILES="$(SLICE_RTL)" ABC_SCRIPT=flow/abc.script MACRO_LIBS="$(MACRO_LIBS)" \
	  yosys -c flow/synth.tcl,$(TOP)/1_synth.log)

$(eval $(call stamp_rule,top_netlist,$(TOP)/1_synth.v))
$(call stamp,top_netlist): $(TOP)/1_synth.v

$(TOP)/2_floorplan.odb: $(call stamp,top_netlist) $(SLICE_IMPL)/trf_slice.lef $(SLICE_IMPL)/trf_slice_SS.lib $(call stamp,top_floorplan)
	$(call run,$(OPENROAD) flow/floorplan_top.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(call stamp,top_pdn)
	$(call run,$(OPENROAD) flow/pdn_top.tcl,$(TOP)/3_pdn.log)

$(TOP)/%: export PLACE_SPREAD := $(TOP_PLACE_SPREAD)
$(TOP)/4_global_place.odb: $(TOP)/3_pdn.odb $(call stamp,top_global_place)
	$(call run,$(OPENROAD) flow/global_place.tcl,$(TOP)/4_global_place.log)
	$(call run,$(OPENROAD) flow/place_spread.tcl,$(TOP)/4_spread.log) || { rm -f $@; exit 1; }
	mv $(TOP)/4_spread.odb $@

$(TOP)/5_place.odb: $(TOP)/4_global_place.odb $(call stamp,top_place)
	$(call run,$(OPENROAD) flow/place_top.tcl,$(TOP)/5_place.log)

top: $(TOP)/5_place.odb

# DMA bus cells, slack and run slews of the placed top
$(TOP)/reports/dma_bus.txt: $(TOP)/5_place.odb flow/dma_report.tcl
	$(call run,DMA_DB=$< $(OPENROAD) flow/dma_report.tcl,$(TOP)/dma_report.log)

dma-report: $(TOP)/reports/dma_bus.txt

# top clock tree, routing and stream; the slices' fast view serves the hold repair
$(TOP)/%: export ROUTING_LAYERS := $(TOP_LAYERS)
$(TOP)/%: export CLOCK_ROUTING_LAYERS := $(TOP_CLOCK_LAYERS)
$(TOP)/%: export FF_BLOCK_LIBS := $(SLICE_IMPL)/trf_slice_FF.lib
$(TOP)/%: export HOLD_MARGIN_PS := $(TOP_HOLD_MARGIN_PS)
$(TOP)/%: export DRT_ITERATIONS := $(TOP_DRT_ITERATIONS)
$(TOP)/%: export TOP_CTS_GATE_SPAN := $(TOP_CTS_GATE_SPAN)

$(eval $(call stamp_rule,top_cts,flow/cts_top.tcl flow/port_registers.tcl flow/clock_procedures.tcl flow/block_edges.tcl flow/corners.tcl flow/stage_report.tcl, \
  $(CTS_SETTINGS) TOP_CTS_DELAY_CELLS TOP_CTS_BALANCE_PS TOP_CTS_PORT_WINDOW_PS TOP_CTS_RAISE_SINKS TOP_CTS_TRUNK_STEP TOP_CTS_GATE_SPAN TOP_HOLD_MARGIN_PS \
  CTS_GATE_SLEW_PS))
$(eval $(call stamp_rule,top_global_route,flow/global_route_top.tcl flow/block_edges.tcl flow/global_route.tcl flow/corners.tcl flow/stage_report.tcl,$(GRT_SETTINGS) TOP_CLOCK_LAYERS TOP_HOLD_MARGIN_PS))
$(eval $(call stamp_rule,top_detail_route,flow/detail_route.tcl flow/stage_report.tcl,$(DRT_SETTINGS) TOP_CLOCK_LAYERS TOP_DRT_ITERATIONS))
$(eval $(call stamp_rule,top_extract,flow/extract.tcl flow/corners.tcl))
$(eval $(call stamp_rule,top_eco,flow/eco.tcl flow/corners.tcl flow/stage_report.tcl,$(ECO_SETTINGS) TOP_CLOCK_LAYERS))
$(eval $(call stamp_rule,top_finish,flow/finish.tcl flow/stage_report.tcl,$(FINISH_SETTINGS) TOP_ROUTED_STAGE))
$(eval $(call stamp_rule,top_gds,flow/gds.py,CELL_GDS))

$(TOP)/6_cts.odb: $(TOP)/5_place.odb $(SLICE_IMPL)/trf_slice_FF.lib $(call stamp,top_cts)
	$(call run,$(OPENROAD) flow/cts_top.tcl,$(TOP)/6_cts.log)

$(TOP)/7_global_route.odb: $(TOP)/6_cts.odb $(call stamp,top_global_route)
	$(call run,$(OPENROAD) flow/global_route_top.tcl,$(TOP)/7_global_route.log)

$(TOP)/8_detail_route.odb: $(TOP)/7_global_route.odb $(call stamp,top_detail_route)
	$(call run,$(OPENROAD) flow/detail_route.tcl,$(TOP)/8_detail_route.log)

$(TOP)/8_detail_route.spef: $(TOP)/8_detail_route.odb $(call stamp,top_extract)
	$(call run,$(OPENROAD) flow/extract.tcl,$(TOP)/8_extract.log)

$(TOP)/9_eco.odb: $(TOP)/8_detail_route.odb $(TOP)/8_detail_route.spef $(call stamp,top_eco)
	$(call run,$(OPENROAD) flow/eco.tcl,$(TOP)/9_eco.log)

$(TOP)/%: export ECO_CLOCK_PIN_SLEW_PS := $(TOP_ECO_CLOCK_PIN_SLEW_PS)
$(TOP)/%: export ECO_PORT_WINDOW_PS := $(TOP_ECO_PORT_WINDOW_PS)
$(TOP)/%: export ROUTED_STAGE := $(TOP_ROUTED_STAGE)
$(TOP)/%: export ECO_ROUTE_ALL := $(TOP_ECO_ROUTE_ALL)
TOP_FINAL_VIEWS := $(TOP)/10_eco_cells.odb $(TOP)/10_eco_route.odb $(TOP)/11_eco.odb $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef
$(TOP_FINAL_VIEWS): export BLOCK_LIBS := $(SLICE)/trf_slice_SS.lib
$(TOP_FINAL_VIEWS): export FF_BLOCK_LIBS := $(SLICE)/trf_slice_FF.lib
$(eval $(call stamp_rule,top_eco_cells,flow/eco_cells.tcl flow/eco_common.tcl flow/clock_procedures.tcl flow/port_registers.tcl flow/corners.tcl flow/stage_report.tcl,TOP_ECO_CLOCK_PIN_SLEW_PS TOP_ECO_PORT_WINDOW_PS CTS_DELAY_CELLS CTS_BUFFER CTS_WIRE_LAYER ECO_HOLD_MARGIN_PS \
  ECO_NEIGHBOUR_UM ECO_REROUTE_MARKERS ECO_SPLIT_LOADS ECO_SPLIT_BUFFER HOLD_CELLS GRT_ADJUSTMENT GRT_LAYER_ADJUSTMENTS CLOCK_SLEW_LIMIT_PS \
  TOP_CLOCK_LAYERS))
$(eval $(call stamp_rule,top_eco_route,flow/eco_route.tcl flow/eco_common.tcl flow/stage_report.tcl,$(DRT_SETTINGS) TOP_CLOCK_LAYERS TOP_DRT_ITERATIONS \
  ECO_NEIGHBOUR_UM ECO_ROUTE_ATTEMPTS ECO_ROUTE_ROUNDS TOP_ECO_ROUTE_ALL))

$(TOP)/10_eco_cells.odb: $(TOP)/9_eco.odb $(TOP)/8_detail_route.spef $(SLICE)/trf_slice_SS.lib $(SLICE)/trf_slice_FF.lib \
  $(SLICE)/trf_slice.lef $(call stamp,top_eco_cells)
	@cmp -s $(SLICE_IMPL)/trf_slice.lef $(SLICE)/trf_slice.lef || { echo "the slice's final abstract differs from the one \
	  that the top was placed against ($(SLICE_IMPL)/trf_slice.lef): rebuild the top from its floorplan"; exit 1; }
	$(call run,$(OPENROAD) flow/eco_cells.tcl,$(TOP)/10_eco_cells.log)

$(TOP)/10_eco_route.odb: $(TOP)/10_eco_cells.odb $(call stamp,top_eco_route)
	$(call run,LOG_FILE=$(TOP)/10_eco_route.log $(OPENROAD) flow/eco_route.tcl,$(TOP)/10_eco_route.log)

# the flavour swaps again, on the ECO route's own extraction
$(TOP)/10_eco_route.spef: $(TOP)/10_eco_route.odb $(call stamp,top_extract)
	$(call run,EXTRACT_STAGE=10_eco_route $(OPENROAD) flow/extract.tcl,$(TOP)/10_extract.log)

$(TOP)/11_eco.odb: $(TOP)/10_eco_route.odb $(TOP)/10_eco_route.spef $(call stamp,top_eco)
	$(call run,ECO_IN=10_eco_route ECO_OUT=11_eco ECO_NAME=eco_final $(OPENROAD) flow/eco.tcl,$(TOP)/11_eco.log)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/$(TOP_ROUTED_STAGE).odb $(call stamp,top_finish)
	$(call run,$(OPENROAD) flow/finish.tcl,$(TOP)/finish.log)

$(TOP)/final.sdc: $(TOP)/final.odb

# The slices' stream comes last, so that the cells it shares with the top keep
# their first definition.
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds $(call stamp,top_gds)
	$(call run,klayout -zz -r flow/gds.py -rd def_file=$(TOP)/final.def -rd out=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE)/trf_slice.lef" -rd gds="$(CELL_GDS) $(SLICE)/final.gds",$(TOP)/gds.log)

# the top's views for chip integration, with the slices' view at the same corner
$(eval $(call stamp_rule,top_abstract,flow/abstract.tcl))

$(TOP)/trf_top_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/trf_slice_%.lib $(call stamp,top_abstract)
	$(call run,CORNER=$* BLOCK_LIBS=$(SLICE)/trf_slice_$*.lib $(OPENROAD) flow/abstract.tcl,$(TOP)/abstract_$*.log)

$(TOP)/trf_top.lef: $(TOP)/trf_top_SS.lib

top-final: $(TOP)/final.gds $(TOP)/trf_top.lef $(foreach corner,SS TT FF,$(TOP)/trf_top_$(corner).lib)

# cell counts of both levels
runs/synth_counts.rst: $(SLICE)/1_synth.v $(TOP)/1_synth.v scripts/synth_counts.py
	python3 scripts/synth_counts.py --slice $(SLICE)/reports/synth_stat.json \
	  --top $(TOP)/reports/synth_stat.json --slices $(NUM_SLICES) --chains $(SLICE_SCAN_CHAINS) --out $@

synth-counts: runs/synth_counts.rst

# constraints and taps before routing, by the sign-off command
early: $(SLICE)/4_global_place.odb $(TOP)/1_synth.v
	signoff run signoff/trf_slice.toml --early $(SLICE)/4_global_place.odb
	signoff run signoff/trf_top.toml --early $(TOP)/1_synth.v

# layout pictures for the run records
runs/trf_slice_place.png: $(SLICE)/5_place.odb scripts/layout_png.py
	klayout -zz -r scripts/layout_png.py -rd def_file=$(SLICE)/5_place.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd out=$@

runs/trf_top_place.png: $(TOP)/5_place.odb scripts/layout_png.py
	klayout -zz -r scripts/layout_png.py -rd def_file=$(TOP)/5_place.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE_IMPL)/trf_slice.lef)" -rd out=$@

runs/trf_slice_routed.png: $(SLICE)/final.def scripts/layout_png.py
	klayout -zz -r scripts/layout_png.py -rd def_file=$(SLICE)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd out=$@

runs/trf_top_routed.png: $(TOP)/final.def scripts/layout_png.py
	klayout -zz -r scripts/layout_png.py -rd def_file=$(TOP)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE)/trf_slice.lef)" -rd out=$@

images: runs/trf_slice_place.png runs/trf_top_place.png runs/trf_slice_routed.png runs/trf_top_routed.png

# four-state Icarus run of the synthesized netlists
FOURSTATE_STAGE ?= 1_synth
FOURSTATE = PKG=$(PKG) SLICE_NETLIST=$(SLICE)/$(FOURSTATE_STAGE).v TOP_NETLIST=$(TOP)/$(FOURSTATE_STAGE).v scripts/fourstate.sh

fourstate: $(SLICE)/$(FOURSTATE_STAGE).v $(TOP)/$(FOURSTATE_STAGE).v
	$(FOURSTATE)

# The damaged case must fail the check; this target passes only if it does.
fourstate-bad: $(SLICE)/$(FOURSTATE_STAGE).v $(TOP)/$(FOURSTATE_STAGE).v
	@if $(FOURSTATE) --case tests/cases/fourstate_desc_steer_reset.sed \
	  > $(BUILD)/fourstate_bad.log 2>&1; then \
	  echo "fourstate passed a damaged top"; exit 1; \
	else \
	  grep "netlist: unknown desc_ready" $(BUILD)/fourstate_bad.log && echo "fourstate failed the damaged top as it should"; \
	fi

# The CI test: sign-off checks of the sources at both levels, the slice through
# placement with its own checks, and the early constraint checks of both levels.
SIGNOFF_CI := lock,design,bench,coverage,mutants

test: test-top test-slice test-flow bench-eight

test-top test-slice: test-%:
	signoff run signoff/trf_$*.toml -j 4 --only $(SIGNOFF_CI) --out $(BUILD)/ci/trf_$*

test-flow: ci-place early check-floorplan check-floorplan-bad

# The bench against a build of eight slices, from a copy of the package with NUM_SLICES = 8
# in the build folder. The two-slice run takes pairs with a slice of the east column, each QP
# kept at two 4 KB descriptors with reads to request and the host answering 150 cycles after
# each request, and every pair must reach the two-slice figure of six slices (389,284 Mb/s).
# The latency run follows on all eight slices.
EIGHT := $(BUILD)/bench_eight
EIGHT_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
EIGHT_PAIRS := c0 41 24
EIGHT_PAIR_ARGS := +test=two_slice +latency_ns=187.5 +jitter=0 +split=0 +oldest=100 +qps=2 +len_min=4096 +len_max=4096 \
  +align=4096 +qp_backlog=8192 +window=16000 +min_mbps=389284
EIGHT_MODELS := $(EIGHT)/models/fakeram_256x128.v $(EIGHT)/models/fakeram7_256x32.v $(EIGHT)/models/fakeram7_128x64.sv \
  $(EIGHT)/models/cells_extra.v

$(eval $(call stamp_rule,bench_eight,design.json $(EIGHT_SOURCES) $(PKG) models/fakeram7_128x64.sv scripts/scan_shift.sh))

$(EIGHT)/obj/bench: $(call stamp,bench_eight)
	@mkdir -p $(EIGHT)
	sed 's/localparam int NUM_SLICES = [0-9]*;/localparam int NUM_SLICES = 8;/' $(PKG) > $(EIGHT)/trf_pkg.sv
	grep -q 'localparam int NUM_SLICES = 8;' $(EIGHT)/trf_pkg.sv
	$(call run,scripts/scan_shift.sh --models $(EIGHT)/models,$(EIGHT)/models.log)
	$(call run,verilator --binary -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups $(THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(EIGHT)/obj --top-module trf_tb -o bench $(EIGHT_MODELS) \
	  $(patsubst rtl/common/trf_pkg.sv,$(EIGHT)/trf_pkg.sv,$(EIGHT_SOURCES)),$(EIGHT)/build.log)

bench-eight: $(EIGHT)/obj/bench
	@status=0; \
	for pair in $(EIGHT_PAIRS); do \
	  $(EIGHT)/obj/bench +slices=$$pair $(EIGHT_PAIR_ARGS) > $(EIGHT)/two_slice_$$pair.log 2>&1; \
	  echo "slices 0x$$pair: $$(grep '^FIGURE two_slice_payload_mbps ' $(EIGHT)/two_slice_$$pair.log)"; \
	  grep -q '^BENCH PASS' $(EIGHT)/two_slice_$$pair.log || { grep '^BENCH FAIL' $(EIGHT)/two_slice_$$pair.log; status=1; }; \
	done; \
	$(EIGHT)/obj/bench +test=latency > $(EIGHT)/latency.log 2>&1; \
	echo "latency: $$(grep '^FIGURE latency_cycles ' $(EIGHT)/latency.log)"; \
	grep -q '^BENCH PASS' $(EIGHT)/latency.log || { grep '^BENCH FAIL' $(EIGHT)/latency.log; status=1; }; \
	exit $$status

# The drain's known head-slot miss (bench run latency_bound), on all eight slices. It fails
# while the miss stands, so it is in neither make test nor the sign-off runs.
.PHONY: latency-bound
latency-bound: $(EIGHT)/obj/bench
	@$(EIGHT)/obj/bench +test=latency_bound > $(EIGHT)/latency_bound.log 2>&1; \
	echo "latency_bound: $$(grep '^FIGURE latency_cycles ' $(EIGHT)/latency_bound.log)"; \
	grep -q '^BENCH PASS' $(EIGHT)/latency_bound.log || { grep '^BENCH FAIL' $(EIGHT)/latency_bound.log; exit 1; }

# Scan shift, power ratios and their damaged cases, on the netlists of NETLIST_STAGE
NETLIST_STAGE ?= 5_place
SLICE_STAGE_NETLIST := $(SLICE)/$(NETLIST_STAGE).v
TOP_STAGE_NETLIST := $(TOP)/$(NETLIST_STAGE).v

.PHONY: scan-shift scan-shift-bad power power-bad

# The routed stage writes its own netlist; the placed one is written here.
$(BUILD)/%/5_place.v: $(BUILD)/%/5_place.odb scripts/scan_shift.tcl
	DB=$< NETLIST=$@ $(OPENROAD) scripts/scan_shift.tcl

# The slice's chains are restitched by clock leaf in the tree stage, which writes
# their report again; the top's chains stay as stitched.
SLICE_CHAINS := $(SLICE)/reports/$(if $(filter 5_place,$(NETLIST_STAGE)),scan_chains.txt,scan_chains_cts.txt)
SCAN_SHIFT = CHAIN_REPORT=$(SLICE_CHAINS) SLICE_CHAIN_REPORT=$(SLICE_CHAINS) scripts/scan_shift.sh

scan-shift: $(SLICE_STAGE_NETLIST) $(TOP_STAGE_NETLIST)
	NETLIST=$(SLICE_STAGE_NETLIST) $(SCAN_SHIFT) trf_slice
	NETLIST=$(TOP_STAGE_NETLIST) SLICE_NETLIST=$(SLICE_STAGE_NETLIST) CHAIN_REPORT=$(TOP)/reports/scan_chains.txt \
	  SLICE_CHAIN_REPORT=$(SLICE_CHAINS) scripts/scan_shift.sh trf_top

# Each damaged netlist must fail the shift on its chains; this target passes only if both do.
scan-shift-bad: $(SLICE_STAGE_NETLIST) $(TOP_STAGE_NETLIST)
	@mkdir -p $(BUILD)/scan_shift
	@if NETLIST=$(SLICE_STAGE_NETLIST) $(SCAN_SHIFT) trf_slice --case tests/cases/scan_shift_cut_chain.sed \
	  > $(BUILD)/scan_shift/cut_chain.log 2>&1; then \
	  echo "scan_shift passed a slice with a cut chain"; exit 1; \
	fi
	@grep "^SCAN-SHIFT chain " $(BUILD)/scan_shift/cut_chain.log
	@if NETLIST=$(TOP_STAGE_NETLIST) SLICE_NETLIST=$(SLICE_STAGE_NETLIST) CHAIN_REPORT=$(TOP)/reports/scan_chains.txt \
	  SLICE_CHAIN_REPORT=$(SLICE_CHAINS) scripts/scan_shift.sh trf_top \
	  --case tests/cases/scan_shift_swapped_ports.sed > $(BUILD)/scan_shift/swapped_ports.log 2>&1; then \
	  echo "scan_shift passed a top with two chains swapped"; exit 1; \
	fi
	@grep "^SCAN-SHIFT chain " $(BUILD)/scan_shift/swapped_ports.log
	@echo "scan_shift failed both damaged netlists as it should"

POWER = SLICE_NETLIST=$(SLICE_STAGE_NETLIST) TOP_NETLIST=$(TOP_STAGE_NETLIST) SLICE_DB=$(SLICE)/$(NETLIST_STAGE).odb \
  TOP_DB=$(TOP)/$(NETLIST_STAGE).odb SLICE_SPEF=$(wildcard $(SLICE)/$(NETLIST_STAGE).spef) \
  TOP_SPEF=$(wildcard $(TOP)/$(NETLIST_STAGE).spef) SLICE_LEF=$(SLICE)/trf_slice.lef SLICE_LIB=$(SLICE)/trf_slice_TT.lib \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" scripts/power.sh

power: $(SLICE_STAGE_NETLIST) $(TOP_STAGE_NETLIST) $(SLICE)/trf_slice.lef $(SLICE)/trf_slice_TT.lib
	$(POWER)

# A top whose slice clocks never stop must fail the idle ratio; this target passes only if it does.
power-bad: $(SLICE_STAGE_NETLIST) $(TOP_STAGE_NETLIST) $(SLICE)/trf_slice.lef $(SLICE)/trf_slice_TT.lib
	@mkdir -p $(BUILD)/power
	@if $(POWER) --case tests/cases/power_slice_clocks_on.sed > $(BUILD)/power/slice_clocks_on.log 2>&1; then \
	  echo "power passed a top whose slice clocks never stop"; exit 1; \
	fi
	@grep "^POWER idle/full" $(BUILD)/power/slice_clocks_on.log
	@echo "power failed the top whose slice clocks never stop as it should"

# layout targets and IR drop of both levels
include scripts/checks.mk

# Flat timing of both levels: the top's routed netlist with each slice copy's own
# netlist and SPEF, at SS and FF in both modes
FLAT_OUT := $(BUILD)/flat_timing
FLAT = TOP_NETLIST=$(TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v TOP_SPEF=$(TOP)/final.spef \
  SLICE_SPEF=$(SLICE)/final.spef NUM_SLICES=$(NUM_SLICES) OUT=$(FLAT_OUT) sta -no_init -exit scripts/flat_timing.tcl
flat_libs = $(if $(filter SS,$(1)),$(SS_LIBS),$(FF_LIBS)) $(MACRO_LIBS)

.PHONY: flat-timing flat-timing-bad signoff signoff-own-checks signoff-level-trf_slice signoff-level-trf_top

flat-timing: $(TOP)/final.odb $(SLICE)/final.odb
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  libs="$(call flat_libs,SS)"; [ $$corner = FF ] && libs="$(call flat_libs,FF)"; \
	  MODE=$$mode CORNER=$$corner LIBS="$$libs" $(FLAT) > $(FLAT_OUT)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep "^FLAT-TIMING" $(FLAT_OUT)/flat_$${mode}_$${corner}.log || { tail -5 $(FLAT_OUT)/flat_$${mode}_$${corner}.log; status=1; }; \
	done; done; exit $$status

# A top read without one slice copy's parasitics must fail; this target passes only if it does.
flat-timing-bad: $(TOP)/final.odb $(SLICE)/final.odb
	@mkdir -p $(FLAT_OUT)
	@if MODE=func CORNER=FF LIBS="$(call flat_libs,FF)" CASE=tests/cases/flat_timing_slice_without_spef.tcl $(FLAT) \
	  > $(FLAT_OUT)/bad.log 2>&1; then \
	  echo "flat timing passed a top with a slice copy's parasitics missing"; exit 1; \
	fi
	@grep "^FLAT-TIMING FAIL func FF: parasitics missing" $(FLAT_OUT)/bad.log
	@echo "flat timing failed the top without a slice copy's parasitics as it should"

# The functional mode's setup false path from the scan inputs holds only if each
# of them reaches SI pins alone, with SE at 0 there.
SCAN_FUNC = LIBS="$(SS_LIBS) $(MACRO_LIBS)" TOP_NETLIST=$(TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v \
  OUT=$(BUILD)/scan_func sta -no_init -exit scripts/scan_func_proof.tcl

.PHONY: scan-func-proof scan-func-proof-bad

scan-func-proof: $(TOP)/final.odb $(SLICE)/final.odb
	@mkdir -p $(BUILD)/scan_func
	@$(SCAN_FUNC) > $(BUILD)/scan_func/proof.log 2>&1 || { grep "^SCAN-FUNC" $(BUILD)/scan_func/proof.log; exit 1; }
	@grep "^SCAN-FUNC" $(BUILD)/scan_func/proof.log

# A chain head whose shift enable is high in this mode must fail; this target passes only if it does.
scan-func-proof-bad: $(TOP)/final.odb $(SLICE)/final.odb
	@mkdir -p $(BUILD)/scan_func
	@if CASE=tests/cases/scan_func_enable_high.tcl $(SCAN_FUNC) > $(BUILD)/scan_func/bad.log 2>&1; then \
	  echo "scan-func-proof passed a chain head that shifts in functional mode"; exit 1; \
	fi
	@grep "^SCAN-FUNC FAIL" $(BUILD)/scan_func/bad.log
	@echo "scan-func-proof failed the chain head that shifts as it should"

# Sign-off from a clean checkout: both levels to GDS with their views, the sign-off
# command on each level in both modes, then the project's own scripts on the routed
# design, each with its damaged case. Every step runs; the target fails if any did.
# The two sign-off runs and the own scripts are three jobs, so that `make -j3 signoff`
# runs them side by side; the own scripts run one after another within their job, as
# a script and its damaged case share their folder. SIGNOFF_FLAGS passes options to
# the command (for example -j 4 --record).
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift scan-shift-bad scan-func-proof scan-func-proof-bad fourstate fourstate-bad flat-timing flat-timing-bad power power-bad \
  check-layout-slice check-layout-slice-bad check-layout-top check-layout-top-bad ir-slice ir-slice-bad ir-top ir-top-bad
SIGNOFF_JOBS := trf_slice trf_top own_checks

$(addprefix signoff-level-,trf_slice trf_top): signoff-level-%: slice-final top-final
	@rm -f $(SIGNOFF_OUT)_$*.status
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)_$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)_$*.status; tail -1 $(SIGNOFF_OUT)_$*.log

signoff-own-checks: slice-final top-final
	@rm -f $(SIGNOFF_OUT)_own_checks.status
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check NETLIST_STAGE=final STAGE=final FOURSTATE_STAGE=final || { echo "MISS $$check"; status=1; }; \
	done; echo $$status > $(SIGNOFF_OUT)_own_checks.status

signoff: signoff-level-trf_slice signoff-level-trf_top signoff-own-checks
	@status=0; \
	for job in $(SIGNOFF_JOBS); do \
	  result=$$(cat $(SIGNOFF_OUT)_$$job.status 2>/dev/null || echo "no status"); \
	  if [ "$$result" = 0 ]; then echo "signoff $$job: exit 0"; else echo "MISS signoff $$job: $$result"; status=1; fi; \
	done; exit $$status
