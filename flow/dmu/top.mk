# ============================================================================
# top.mk : top-level trial route, pictures and floorplan check
# ============================================================================

TRIAL_STAGE ?= 4_1_gpl

.PHONY: route-trial channel-report check-floorplan check-floorplan-bad layout-picture tile-picture

# Global route of a placed top, with overflow by channel and pictures
route-trial: build/dmu/$(TRIAL_STAGE).odb
	LEVEL=dmu BUILD_DIR=build/dmu TRIAL_STAGE=$(TRIAL_STAGE) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/dmu/logs/route_trial.log flow/dmu/route_trial.tcl > /dev/null \
	    || (tail -20 build/dmu/logs/route_trial.log; exit 1)
	cp build/dmu/reports/$(notdir $(TRIAL_STAGE)).placed.png build/dmu/reports/dmu_placed.png
	@cat build/dmu/reports/$(notdir $(TRIAL_STAGE)).channels.rpt
	@grep "_route: WNS" build/dmu/logs/route_trial.log

# Overflow by channel and pictures from the flow's own global route
channel-report: build/dmu/6_1_grt.odb
	LEVEL=dmu BUILD_DIR=build/dmu TRIAL_STAGE=6_1_grt \
	    TRIAL_CONGESTION=build/dmu/reports/6_1_grt.congestion.rpt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/dmu/logs/channel_report.log flow/dmu/route_trial.tcl > /dev/null \
	    || (tail -20 build/dmu/logs/channel_report.log; exit 1)
	@cat build/dmu/reports/6_1_grt.channels.rpt

# Floorplan and scan targets of the level's placed database
CHECK_STAGE ?= 4_place

check-floorplan:
	LEVEL=$(LEVEL) CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb \
	    $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || (grep "check_floorplan" $(LOGS)/check_floorplan.log; exit 1)
	@grep "check_floorplan" $(LOGS)/check_floorplan.log

# The check must fail on a top with a FIFO macro turned, a tile moved and a
# rows pin moved to the west edge
GOOD_DB ?= build/dmu/$(CHECK_STAGE).odb

check-floorplan-bad: $(GOOD_DB)
	mkdir -p build/dmu/tests
	LEVEL=dmu BUILD_DIR=build/dmu GOOD_DB=$(GOOD_DB) \
	    BAD_DB=build/dmu/tests/bad_floorplan.odb \
	    $(OPENROAD) -log build/dmu/tests/make_bad.log tests/cases/check_floorplan_bad.tcl > /dev/null
	LEVEL=dmu CHECK_DB=build/dmu/tests/bad_floorplan.odb \
	    $(OPENROAD) -log build/dmu/tests/check_bad.log scripts/check_floorplan.tcl > /dev/null; \
	    status=$$?; grep "check_floorplan" build/dmu/tests/check_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@for kind in orientation pins channels; do \
	    grep -q "check_floorplan: FAIL $$kind:" build/dmu/tests/check_bad.log \
	        || (echo "check-floorplan-bad: no $$kind failure"; exit 1) || exit 1; \
	done
	@echo "check-floorplan-bad: the check fails the bad floorplan as it should"

# Picture of the routed top for the README
layout-picture: build/dmu/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd png=doc/images/dmu_routed.png

# Picture of the routed tile
tile-picture: build/dmu_tile/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd png=doc/images/dmu_tile_routed.png
