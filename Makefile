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

.PHONY: synth floorplan pdn place cts grt route eco final views ci ci-place signoff abstract clean-level FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# The top reads the partition's views and mean insertions, which make
# abstract writes
BLOCK_VIEWS_dmu := $(addprefix build/dmu_tile/abstract/dmu_tile,.lef _slow.lib _typical.lib _fast.lib \
                       _slow.insertion _typical.insertion _fast.insertion)

# A stage runs again only when the content of one of its inputs changes. Each
# key holds the inputs' sha256 sums and is rewritten only when they differ.
LEVEL_TCL     := flow/common/views.tcl flow/$(LEVEL)/settings.tcl
OPENROAD_TCL  := $(LEVEL_TCL) flow/common/platform.tcl $(BLOCK_VIEWS_$(LEVEL))
SDC           := constraints/$(LEVEL).sdc constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc

SYNTH_IN      := $(LEVEL_TCL) flow/common/synth.tcl $(RTL_$(LEVEL))
FLOORPLAN_IN  := $(OPENROAD_TCL) $(SDC) $(BUILD)/1_synth.v flow/common/floorplan.tcl \
                 flow/common/scan.tcl flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl
PDN_IN        := $(OPENROAD_TCL) $(BUILD)/2_floorplan.odb flow/common/pdn.tcl flow/$(LEVEL)/pdn.tcl
# The top's routability-driven placement, when set, reads its route settings
GPL_ROUTE_dmu := $(if $(shell grep -s "^set place_routability *1" flow/dmu/settings.tcl),flow/dmu/settings_route.tcl)
GPL_IN        := $(OPENROAD_TCL) $(SDC) $(BUILD)/3_pdn.odb flow/common/place_global.tcl \
                 $(wildcard flow/$(LEVEL)/anchors.tcl flow/$(LEVEL)/density.tcl) $(GPL_ROUTE_$(LEVEL))
SCAN_IN       := $(OPENROAD_TCL) $(SDC) $(BUILD)/4_1_gpl.odb flow/common/place_scan.tcl \
                 flow/common/scan.tcl flow/common/spares.tcl $(wildcard flow/$(LEVEL)/spares.tcl)
PLACE_IN      := $(OPENROAD_TCL) $(SDC) $(BUILD)/4_2_scan.odb flow/common/place.tcl \
                 $(wildcard flow/$(LEVEL)/port_buffers.tcl flow/$(LEVEL)/padding.tcl)
CTS_TCL       := $(OPENROAD_TCL) flow/$(LEVEL)/settings_cts.tcl
ROUTE_TCL     := $(OPENROAD_TCL) flow/$(LEVEL)/settings_route.tcl
CTS_SCRIPT    := $(firstword $(wildcard flow/$(LEVEL)/cts.tcl) flow/common/cts.tcl)
CTS_IN        := $(CTS_TCL) $(SDC) $(BUILD)/4_place.odb $(CTS_SCRIPT) \
                 $(wildcard flow/$(LEVEL)/padding.tcl)
GRT_IN        := $(CTS_TCL) $(ROUTE_TCL) $(SDC) $(BUILD)/5_cts.odb flow/common/route.tcl flow/common/guides.tcl
ROUTE_IN      := $(ROUTE_TCL) $(BUILD)/6_1_grt.odb flow/common/route.tcl flow/common/guides.tcl
ECO_IN        := $(CTS_TCL) $(ROUTE_TCL) $(SDC) $(BUILD)/6_route.odb flow/common/eco.tcl flow/common/guides.tcl \
                 flow/common/eco_run.sh $(wildcard flow/$(LEVEL)/settings_eco.tcl)
FINAL_IN      := $(ROUTE_TCL) $(BUILD)/6_2_eco.odb flow/common/final.tcl flow/common/grid_clear.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
grt:       $(BUILD)/6_1_grt.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/6_2_eco.odb
final:     $(BUILD)/6_final.gds $(LOGS)/6_report_func.log $(LOGS)/6_report_shift.log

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

$(BUILD)/5_cts.key: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $(CTS_IN)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.key
	$(OPENROAD) -log $(LOGS)/5_cts.log $(CTS_SCRIPT) > /dev/null \
	    || (tail -20 $(LOGS)/5_cts.log; exit 1)
	@grep "5_cts: " $(LOGS)/5_cts.log

$(BUILD)/6_1_grt.key: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $(GRT_IN)

$(BUILD)/6_1_grt.odb: $(BUILD)/6_1_grt.key
	ROUTE_STEP=global $(OPENROAD) -log $(LOGS)/6_1_grt.log flow/common/route.tcl > /dev/null \
	    || (tail -20 $(LOGS)/6_1_grt.log; exit 1)
	@grep "6_1_grt: \|^Total  " $(LOGS)/6_1_grt.log

$(BUILD)/6_route.key: $(BUILD)/6_1_grt.odb FORCE
	@$(STAMP) $@ $(ROUTE_IN)

# OpenROAD has ended with status 1 and nothing in its log after writing a
# complete detailed route, so the stage's own last line decides.
$(BUILD)/6_route.odb: $(BUILD)/6_route.key
	ROUTE_STEP=detailed $(OPENROAD) -log $(LOGS)/6_route.log flow/common/route.tcl > /dev/null \
	    || grep -q "^6_route: database written" $(LOGS)/6_route.log \
	    || (tail -20 $(LOGS)/6_route.log; exit 1)
	@grep "DRT-0199\|6_route: " $(LOGS)/6_route.log | tail -3

# The last violations are repaired on the routed database, in rounds, each
# on parasitics extracted in a session of their own
$(BUILD)/6_2_eco.key: $(BUILD)/6_route.odb FORCE
	@$(STAMP) $@ $(ECO_IN)

$(BUILD)/6_2_eco.odb: $(BUILD)/6_2_eco.key
	flow/common/eco_run.sh "$(OPENROAD)" $(BUILD)

$(BUILD)/6_final.key: $(BUILD)/6_2_eco.odb FORCE
	@$(STAMP) $@ $(FINAL_IN)

$(BUILD)/6_final.odb: $(BUILD)/6_final.key
	$(OPENROAD) -log $(LOGS)/6_final.log flow/common/final.tcl > /dev/null \
	    || (tail -20 $(LOGS)/6_final.log; exit 1)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_3_fill.odb: $(BUILD)/6_final.odb ;

# Routed timing, one mode a session
$(LOGS)/6_report_%.log: $(BUILD)/6_final.spef $(SDC) flow/common/report.tcl
	REPORT_MODE=$* $(OPENROAD) -log $@ flow/common/report.tcl > /dev/null || (tail -20 $@; exit 1)
	@grep "^6_final " $@

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

# KLayout reads a run-time copy of the platform's technology file, which
# keeps its layer map and lists the LEF files relative to the DEF's folder.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_dmu_tile := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LEFS_dmu      := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef build/dmu_tile/abstract/dmu_tile.lef

# The top's stream takes the partition's own stream for the tiles
BLOCK_GDS_dmu       := build/dmu_tile/6_final.gds

$(BUILD)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(BUILD) \
	    --lef-files $(KIT_LEFS) $(MACRO_LEFS_$(LEVEL))

# The memories have no layout, so their cells stay empty in the stream
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/objects/klayout.lyt $(BLOCK_GDS_$(LEVEL))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS) $(BLOCK_GDS_$(LEVEL))" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/objects/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	    || (tail -20 $(LOGS)/6_gds.log; exit 1)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every check of a landing, with a closing count of passed and failed steps
ci:
	scripts/ci.sh

# Every level to GDS, then the sign-off command and the own checks
signoff:
	scripts/signoff.sh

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

# Taken from the partition's most advanced database, with its parasitics
# once it is final
TILE_LATEST = $(lastword $(wildcard build/dmu_tile/2_floorplan.odb build/dmu_tile/3_pdn.odb \
                  build/dmu_tile/4_place.odb build/dmu_tile/5_cts.odb build/dmu_tile/6_1_grt.odb \
                  build/dmu_tile/6_route.odb build/dmu_tile/6_final.odb))
TILE_SPEF   = $(if $(filter %/6_final.odb,$(TILE_LATEST)),build/dmu_tile/6_final.spef)

abstract:
	@test -n "$(TILE_LATEST)" || (echo "abstract: no partition database in build/dmu_tile"; exit 1)
	mkdir -p build/dmu_tile/abstract build/dmu_tile/logs
	for role in slow typical fast; do \
	    LEVEL=dmu_tile BUILD_DIR=build/dmu_tile ABSTRACT_DB=$(TILE_LATEST) ABSTRACT_ROLE=$$role \
	    ABSTRACT_DIR=build/dmu_tile/abstract ABSTRACT_SPEF=$(TILE_SPEF) \
	        $(OPENROAD) -log build/dmu_tile/logs/abstract_$$role.log flow/common/abstract.tcl > /dev/null \
	        || exit 1; \
	done

# Hand-off views from the final database, one corner a session
VIEWS := $(BUILD)/views

views: $(addprefix $(VIEWS)/$(LEVEL),.lef _slow.lib _typical.lib _fast.lib .v .sdc)

$(VIEWS)/$(LEVEL)_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(OPENROAD_TCL) $(SDC) flow/common/abstract.tcl
	@mkdir -p $(VIEWS)
	ABSTRACT_DB=$(BUILD)/6_final.odb ABSTRACT_SPEF=$(BUILD)/6_final.spef ABSTRACT_ROLE=$* \
	ABSTRACT_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_$*.log flow/common/abstract.tcl > /dev/null \
	    || (tail -20 $(LOGS)/views_$*.log; exit 1)

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).sdc: $(VIEWS)/$(LEVEL)_slow.lib ;

$(VIEWS)/$(LEVEL).v: $(BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Top-level trial route and floorplan checks
-include flow/dmu/top.mk

# Protocol models and unit benches
include models/murphi/model.mk
include tests/units.mk
include tests/checks.mk
include tests/targets.mk
include eco/eco.mk
include flow/eco/eco_flow.mk

# Layout XOR and hand-off views of both revisions
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean-level:
	rm -rf $(BUILD)

FORCE:
