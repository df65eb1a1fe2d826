# ============================================================================
# Makefile : synthesis, layout and views of Platypus-DMU
# ============================================================================

LEVEL    ?= dmu_tile
THREADS  ?= 4

include flow/rtl_files.mk

BUILD    := build/$(LEVEL)
LOGS     := $(BUILD)/logs
STAMP    := flow/common/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

export LEVEL THREADS
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL_$(LEVEL))

.PHONY: synth floorplan pdn place ci ci-place abstract clean-level FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# The top reads the partition's views, which make abstract writes
BLOCK_VIEWS_dmu := $(addprefix build/dmu_tile/abstract/dmu_tile,.lef _slow.lib _typical.lib _fast.lib)

# A stage runs again only when the content of one of its inputs changes. Each
# key holds the inputs' sha256 sums and is rewritten only when they differ.
LEVEL_TCL     := flow/common/views.tcl flow/$(LEVEL)/settings.tcl
OPENROAD_TCL  := $(LEVEL_TCL) flow/common/platform.tcl $(BLOCK_VIEWS_$(LEVEL))
SDC           := constraints/$(LEVEL).sdc constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc

SYNTH_IN      := $(LEVEL_TCL) flow/common/synth.tcl $(RTL_$(LEVEL))
FLOORPLAN_IN  := $(OPENROAD_TCL) $(SDC) $(BUILD)/1_synth.v flow/common/floorplan.tcl \
                 flow/common/scan.tcl flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl
PDN_IN        := $(OPENROAD_TCL) $(BUILD)/2_floorplan.odb flow/common/pdn.tcl flow/$(LEVEL)/pdn.tcl
GPL_IN        := $(OPENROAD_TCL) $(SDC) $(BUILD)/3_pdn.odb flow/common/place_global.tcl
SCAN_IN       := $(OPENROAD_TCL) $(SDC) $(BUILD)/4_1_gpl.odb flow/common/place_scan.tcl \
                 flow/common/scan.tcl flow/common/spares.tcl
PLACE_IN      := $(OPENROAD_TCL) $(SDC) $(BUILD)/4_2_scan.odb flow/common/place.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb

$(BUILD)/1_synth.key: FORCE
	@$(STAMP) $@ $(SYNTH_IN)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	@mkdir -p $(LOGS)
	yosys -c flow/common/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_IN)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/common/floorplan.tcl > /dev/null \
	    || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD)/3_pdn.key: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PDN_IN)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.key
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/common/pdn.tcl > /dev/null \
	    || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(BUILD)/4_1_gpl.key: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(GPL_IN)

$(BUILD)/4_1_gpl.odb: $(BUILD)/4_1_gpl.key
	$(OPENROAD) -log $(LOGS)/4_1_gpl.log flow/common/place_global.tcl > /dev/null \
	    || (tail -20 $(LOGS)/4_1_gpl.log; exit 1)
	@grep "4_1_gpl: WNS" $(LOGS)/4_1_gpl.log

$(BUILD)/4_2_scan.key: $(BUILD)/4_1_gpl.odb FORCE
	@$(STAMP) $@ $(SCAN_IN)

$(BUILD)/4_2_scan.odb: $(BUILD)/4_2_scan.key
	$(OPENROAD) -log $(LOGS)/4_2_scan.log flow/common/place_scan.tcl > /dev/null \
	    || (tail -20 $(LOGS)/4_2_scan.log; exit 1)
	@grep "4_2_scan: WNS" $(LOGS)/4_2_scan.log

$(BUILD)/4_place.key: $(BUILD)/4_2_scan.odb FORCE
	@$(STAMP) $@ $(PLACE_IN)

$(BUILD)/4_place.odb: $(BUILD)/4_place.key
	$(OPENROAD) -log $(LOGS)/4_place.log flow/common/place.tcl > /dev/null \
	    || (tail -20 $(LOGS)/4_place.log; exit 1)
	@grep "4_place: WNS" $(LOGS)/4_place.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every check of a landing, with a closing count of passed and failed steps
ci:
	scripts/ci.sh

# The partition through global placement, its spare cells and scan chains,
# then its constraints, macros and supplies checked in each mode
ci-place:
	$(MAKE) LEVEL=dmu_tile build/dmu_tile/4_2_scan.odb
	$(MAKE) LEVEL=dmu_tile ci-check-func ci-check-shift

CHECK_DB ?= $(BUILD)/4_2_scan.odb

ci-check-%: FORCE
	CHECK_MODE=$* CHECK_DB=$(CHECK_DB) \
	    $(OPENROAD) -log $(LOGS)/ci_check_$*.log flow/common/ci_check.tcl > /dev/null \
	    || (tail -20 $(LOGS)/ci_check_$*.log; exit 1)
	@tail -1 $(LOGS)/ci_check_$*.log

# ----------------------------------------------------------------------------
# Views of the partition for the top
# ----------------------------------------------------------------------------

# Taken from the partition's most advanced database
TILE_LATEST = $(lastword $(wildcard build/dmu_tile/2_floorplan.odb build/dmu_tile/3_pdn.odb \
                  build/dmu_tile/4_place.odb build/dmu_tile/5_cts.odb build/dmu_tile/6_route.odb))

abstract:
	@test -n "$(TILE_LATEST)" || (echo "abstract: no partition database in build/dmu_tile"; exit 1)
	mkdir -p build/dmu_tile/abstract build/dmu_tile/logs
	for role in slow typical fast; do \
	    LEVEL=dmu_tile BUILD_DIR=build/dmu_tile ABSTRACT_DB=$(TILE_LATEST) ABSTRACT_ROLE=$$role \
	        $(OPENROAD) -log build/dmu_tile/logs/abstract_$$role.log flow/common/abstract.tcl > /dev/null \
	        || exit 1; \
	done

# Top-level trial route and floorplan checks
-include flow/dmu/top.mk

# Protocol models and unit benches
include models/murphi/model.mk
include tests/units.mk
include tests/checks.mk

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean-level:
	rm -rf $(BUILD)

FORCE:
