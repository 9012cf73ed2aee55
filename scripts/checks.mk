# Layout targets and static IR drop of both levels, included by the top-level Makefile.
# They read the databases of STAGE (final by default; 6_cts or 5_place for an early look).
STAGE ?= final
OUT ?= $(BUILD)/checks
SLICE_VIEWS ?= $(SLICE)
POWER_OUT ?= $(BUILD)/power/main
SLICE_FEED_DB ?= $(TOP)/$(STAGE).odb

# block specification, Targets
CHANNEL_MAX := 12
SLVT_MAX := 35
BUMP_PITCH := 50

# We take the bump pad as 16 um, under half of the 35 um between a VDD bump and
# its nearest VSS bump. The power run is at TT, so the drop is a share of 0.70 V.
BUMP_SIZE := 16
IR_SUPPLY := 0.70
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/trf_$(1).limits.toml)

.PHONY: check-layout-slice check-layout-top check-layout-slice-bad check-layout-top-bad \
  ir-slice ir-top ir-slice-bad ir-top-bad

SLICE_CHECKS := $(OUT)/trf_slice_$(STAGE)
TOP_CHECKS := $(OUT)/trf_top_$(STAGE)

SLICE_VIEW_ENV = DESIGN=trf_slice DB=$(SLICE)/$(STAGE).odb SPEF=$(wildcard $(SLICE)/$(STAGE).spef) \
  BLOCK_LEFS="$(MACRO_LEFS)" BLOCK_LIBS="$(MACRO_LIBS)"
TOP_VIEW_ENV = DESIGN=trf_top DB=$(TOP)/$(STAGE).odb SPEF=$(wildcard $(TOP)/$(STAGE).spef) \
  BLOCK_LEFS=$(SLICE_VIEWS)/trf_slice.lef

# layout targets at every corner and mode
LAYOUT = MODES="func shift" CLOCK_TREE=$(if $(filter 2_% 3_% 4_% 5_%,$(STAGE)),0,1) CHANNEL_MAX=$(CHANNEL_MAX) \
  SLVT_MAX=$(SLVT_MAX) $(OPENROAD) scripts/check_layout.tcl
SLICE_LAYOUT = $(SLICE_VIEW_ENV) PLACED_SUMMARY=$(SLICE)/reports/place_summary.txt LEVEL=slice SDC_PATTERN=flow/sdc/trf_slice.%s.sdc $(LAYOUT)
TOP_LAYOUT = $(TOP_VIEW_ENV) LEVEL=top SDC_PATTERN=flow/sdc/trf_top.%s.sdc \
  BLOCK_LIBS=$(SLICE_VIEWS)/trf_slice_SS.lib TT_BLOCK_LIBS=$(SLICE_VIEWS)/trf_slice_TT.lib \
  FF_BLOCK_LIBS=$(SLICE_VIEWS)/trf_slice_FF.lib $(LAYOUT)

check-layout-slice: $(SLICE)/$(STAGE).odb
	@mkdir -p $(SLICE_CHECKS)
	@if OUT_DIR=$(SLICE_CHECKS) $(SLICE_LAYOUT) > $(SLICE_CHECKS)/layout.log 2>&1; then \
	  grep "^CHECK-LAYOUT" $(SLICE_CHECKS)/layout.log; \
	else \
	  grep "^CHECK-LAYOUT" $(SLICE_CHECKS)/layout.log || tail -20 $(SLICE_CHECKS)/layout.log; exit 1; \
	fi

check-layout-top: $(TOP)/$(STAGE).odb
	@mkdir -p $(TOP_CHECKS)
	@if OUT_DIR=$(TOP_CHECKS) $(TOP_LAYOUT) > $(TOP_CHECKS)/layout.log 2>&1; then \
	  grep "^CHECK-LAYOUT" $(TOP_CHECKS)/layout.log; \
	else \
	  grep "^CHECK-LAYOUT" $(TOP_CHECKS)/layout.log || tail -20 $(TOP_CHECKS)/layout.log; exit 1; \
	fi

# Each damaged case must fail its own items; these targets pass only if they do.
check-layout-slice-bad: $(SLICE)/$(STAGE).odb
	@mkdir -p $(SLICE_CHECKS)_bad
	@if OUT_DIR=$(SLICE_CHECKS)_bad CASE=tests/cases/layout_slice_slvt_clock.tcl $(SLICE_LAYOUT) \
	  > $(SLICE_CHECKS)_bad/layout.log 2>&1; then \
	  echo "check_layout passed a slice with half its cells in SLVT and a clock slew limit it misses"; exit 1; \
	fi
	@grep "^CHECK-LAYOUT SLVT .*: FAIL$$" $(SLICE_CHECKS)_bad/layout.log
	@grep "^CHECK-LAYOUT clock slew .*: FAIL$$" $(SLICE_CHECKS)_bad/layout.log
	@echo "check_layout failed the damaged slice as it should"

check-layout-top-bad: $(TOP)/$(STAGE).odb
	@mkdir -p $(TOP_CHECKS)_bad
	@if OUT_DIR=$(TOP_CHECKS)_bad CASE=tests/cases/layout_top_wide_channel.tcl $(TOP_LAYOUT) \
	  > $(TOP_CHECKS)_bad/layout.log 2>&1; then \
	  echo "check_layout passed a top with one slice moved 4 um east"; exit 1; \
	fi
	@grep "^CHECK-LAYOUT channels .*: FAIL$$" $(TOP_CHECKS)_bad/layout.log
	@grep "^CHECK-LAYOUT columns: .*: FAIL$$" $(TOP_CHECKS)_bad/layout.log
	@echo "check_layout failed the damaged top as it should"

# Static IR drop of each rail from the bumps, with the power run's full-load
# activity (make power on the same stage first), or a given IR_TOTAL_MW for the
# level's own cells and IR_SLICE_MW for each slice in the top.
IR = CORNER=TT SDC=flow/sdc/$(1).func.sdc POWER_DIR=$(POWER_OUT) SUPPLY=$(IR_SUPPLY) LIMIT_PCT=$(call ir_limit,$(subst trf_,,$(1))) \
  BUMP_PITCH=$(BUMP_PITCH) BUMP_SIZE=$(BUMP_SIZE) TOTAL_MW=$(IR_TOTAL_MW) SLICE_MW=$(IR_SLICE_MW) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) scripts/ir_drop.tcl
SLICE_IR = $(SLICE_VIEW_ENV) LEVEL=slice FEED_DB=$(SLICE_FEED_DB) $(call IR,trf_slice)
TOP_IR = $(TOP_VIEW_ENV) LEVEL=top BLOCK_LIBS=$(SLICE_VIEWS)/trf_slice_TT.lib $(call IR,trf_top)

ir-slice: $(SLICE)/$(STAGE).odb
	@mkdir -p $(SLICE_CHECKS)/ir
	@if OUT_DIR=$(SLICE_CHECKS)/ir $(SLICE_IR) > $(SLICE_CHECKS)/ir/ir.log 2>&1; then \
	  grep "^IR " $(SLICE_CHECKS)/ir/ir.log; \
	else \
	  grep "^IR " $(SLICE_CHECKS)/ir/ir.log || tail -20 $(SLICE_CHECKS)/ir/ir.log; exit 1; \
	fi

ir-top: $(TOP)/$(STAGE).odb
	@mkdir -p $(TOP_CHECKS)/ir
	@if OUT_DIR=$(TOP_CHECKS)/ir $(TOP_IR) > $(TOP_CHECKS)/ir/ir.log 2>&1; then \
	  grep "^IR " $(TOP_CHECKS)/ir/ir.log; \
	else \
	  grep "^IR " $(TOP_CHECKS)/ir/ir.log || tail -20 $(TOP_CHECKS)/ir/ir.log; exit 1; \
	fi

ir-slice-bad: $(SLICE)/$(STAGE).odb
	@mkdir -p $(SLICE_CHECKS)_bad/ir
	@if OUT_DIR=$(SLICE_CHECKS)_bad/ir CASE=tests/cases/ir_slice_missing_vias.tcl $(SLICE_IR) \
	  > $(SLICE_CHECKS)_bad/ir/ir.log 2>&1; then \
	  echo "ir_drop passed a slice whose south-west cells have no vias up to the straps"; exit 1; \
	fi
	@grep "^IR trf_slice VDD: .*: FAIL$$" $(SLICE_CHECKS)_bad/ir/ir.log
	@echo "ir_drop failed the damaged slice as it should"

ir-top-bad: $(TOP)/$(STAGE).odb
	@mkdir -p $(TOP_CHECKS)_bad/ir
	@if OUT_DIR=$(TOP_CHECKS)_bad/ir CASE=tests/cases/ir_top_missing_vias.tcl $(TOP_IR) \
	  > $(TOP_CHECKS)_bad/ir/ir.log 2>&1; then \
	  echo "ir_drop passed a top whose west M7 straps have no vias up to M8"; exit 1; \
	fi
	@grep "^IR trf_top VDD: .*: FAIL$$" $(TOP_CHECKS)_bad/ir/ir.log
	@echo "ir_drop failed the damaged top as it should"

# The top's bumps as feed points of the sign-off IR check; the output is committed
# and is written again when the top's floorplan or grid changes.
.PHONY: bump-sources

bump-sources: $(TOP)/3_pdn.odb scripts/bump_sources.tcl scripts/bumps.tcl
	DB=$(TOP)/3_pdn.odb OUT=signoff/trf_top.bumps.toml BUMP_PITCH=$(BUMP_PITCH) BUMP_SIZE=$(BUMP_SIZE) \
	  $(OPENROAD) scripts/bump_sources.tcl
