# ============================================================================
# targets.mk : flat timing, design targets, IR drop and short-edge spacing
# ============================================================================

TARGETS_BUILD := build/targets
TARGETS_STA   := sta -no_init -no_splash -exit -threads 1
TARGETS_OR    := openroad -no_init -no_splash -exit -threads 1

.PHONY: flat-timing flat-timing-b1 flat-timing-fault design-targets design-targets-fault ir-sum ir-sum-fault \
        short-edge-space short-edge-space-fault grid-clear-fault

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels' final netlists and parasitics by default, or any others named
# on the command line. A session takes one mode at one corner, so make -j3
# runs three side by side (about 2.5 GB each).
FLAT_DIR          := $(TARGETS_BUILD)/flat_timing
FLAT_TOP_NETLIST  ?= build/dmu/6_final.v
FLAT_TILE_NETLIST ?= build/dmu_tile/6_final.v
FLAT_TOP_SPEF     ?= build/dmu/6_final.spef
FLAT_TILE_SPEF    ?= build/dmu_tile/6_final.spef
FLAT_SESSIONS     := func.slow func.fast shift.slow shift.fast

export FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF

# A session that fails still ends its recipe, so that every session runs.
# Its result file holds its status and figures, and a crash leaves none.
define flat_session
	@mkdir -p $(2)
	FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_DIR=$(2) $(5) \
	    $(TARGETS_STA) scripts/flat_timing.tcl > $(2)/$(3).$(4).log 2>&1 || true
	@grep "^flat_timing: " $(2)/$(3).$(4).log | sed 's/^flat_timing:/$(1):/'
endef

define flat_status
$$(awk '$$1 == "status" { print $$2 }' $(1) 2>/dev/null)
endef

define flat_figure
$$(awk -v name="$(2)" '$$1 == name { print $$2 }' $(1) 2>/dev/null)
endef

$(FLAT_DIR)/%.result: FORCE
	$(call flat_session,flat_timing,$(FLAT_DIR),$(basename $*),$(subst .,,$(suffix $*)))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).result)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    status=$(call flat_status,$(FLAT_DIR)/$$session.result); \
	    grep -h "^flat_timing: \(func\|shift\) \(slow\|fast\) setup\|^flat_timing: \(clk\|ctl_clk\) insertion" \
	        $(FLAT_DIR)/$$session.log 2>/dev/null | sed 's/^flat_timing/flat-timing/'; \
	    echo "flat-timing: $$session $${status:-crashed, see $(FLAT_DIR)/$$session.log}"; \
	    [ "$$status" = pass ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi

# Revision B1: the same sessions, insertion and skew on the B1 netlists and
# parasitics of both levels, in a folder of their own
FLAT_B1_DIR := $(TARGETS_BUILD)/flat_timing_b1
FLAT_B1     := build/b1

flat-timing-b1:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_B1_DIR) \
	    FLAT_TOP_NETLIST=$(FLAT_B1)/dmu/6_final.v FLAT_TILE_NETLIST=$(FLAT_B1)/dmu_tile/6_final.v \
	    FLAT_TOP_SPEF=$(FLAT_B1)/dmu/6_final.spef FLAT_TILE_SPEF=$(FLAT_B1)/dmu_tile/6_final.spef

# ----------------------------------------------------------------------------
# Flat timing faults
# ----------------------------------------------------------------------------

# Three damaged copies of the inputs, each timed in functional mode at the
# slow corner. Each must fail, and the figure it damages must come out worse
# than in the normal session.
FLAT_FAULT_DIR    := $(TARGETS_BUILD)/flat_timing_fault
FLAT_DAMAGE_SPEF  := awk -f tests/cases/flat_timing_damage_spef.awk
FLAT_CUT_PERIOD   := 600
FLAT_RES_FACTOR   := 20

# Core period cut in a copy of the functional constraints, which then reads
# the shared file from the constraints folder
$(FLAT_FAULT_DIR)/period_cut.sdc: constraints/dmu.func.sdc
	@mkdir -p $(@D)
	sed -e 's/^\(set core_period *\)943$$/\1$(FLAT_CUT_PERIOD)/' \
	    -e 's|\[file join \[file dirname \[info script\]\] dmu.sdc\]|$(CURDIR)/constraints/dmu.sdc|' $< > $@.tmp
	@grep -q "^set core_period *$(FLAT_CUT_PERIOD)$$" $@.tmp && grep -q "^source $(CURDIR)/constraints/dmu.sdc$$" $@.tmp \
	    || (echo "flat-timing-fault: constraints/dmu.func.sdc no longer has the lines this copy changes"; exit 1)
	mv $@.tmp $@

$(FLAT_FAULT_DIR)/resistance.spef: $(FLAT_TILE_SPEF) tests/cases/flat_timing_damage_spef.awk
	@mkdir -p $(@D)
	$(FLAT_DAMAGE_SPEF) -v damage=scale -v factor=$(FLAT_RES_FACTOR) $< > $@.tmp
	mv $@.tmp $@

$(FLAT_FAULT_DIR)/missing_nets.spef: $(FLAT_TILE_SPEF) tests/cases/flat_timing_damage_spef.awk
	@mkdir -p $(@D)
	$(FLAT_DAMAGE_SPEF) -v damage=drop $< > $@.tmp
	mv $@.tmp $@

$(FLAT_FAULT_DIR)/period_cut/func.slow.result: $(FLAT_FAULT_DIR)/period_cut.sdc FORCE
	$(call flat_session,flat_timing period_cut,$(@D),func,slow,FLAT_SDC=$<)

$(FLAT_FAULT_DIR)/resistance/func.slow.result: $(FLAT_FAULT_DIR)/resistance.spef FORCE
	$(call flat_session,flat_timing resistance,$(@D),func,slow,FLAT_TILE_SPEF=$<)

$(FLAT_FAULT_DIR)/missing_nets/func.slow.result: $(FLAT_FAULT_DIR)/missing_nets.spef FORCE
	$(call flat_session,flat_timing missing_nets,$(@D),func,slow,FLAT_TILE_SPEF=$<)

# Fault case, the figure it must make worse, and the direction of worse
FLAT_FAULTS := period_cut:setup_tns_ps:lower resistance:setup_tns_ps:lower missing_nets:unannotated_nets:higher

flat-timing-fault: $(FLAT_DIR)/func.slow.result \
                   $(foreach fault,$(FLAT_FAULTS),$(FLAT_FAULT_DIR)/$(word 1,$(subst :, ,$(fault)))/func.slow.result)
	@normal=$(FLAT_DIR)/func.slow.result; \
	test -f $$normal || (echo "flat-timing-fault: the normal session left no result"; exit 1) || exit 1; \
	failed=0; \
	for fault in $(FLAT_FAULTS); do \
	    set -- $$(echo $$fault | tr : ' '); \
	    result=$(FLAT_FAULT_DIR)/$$1/func.slow.result; \
	    status=$(call flat_status,$$result); \
	    before=$(call flat_figure,$$normal,$$2); \
	    after=$(call flat_figure,$$result,$$2); \
	    if [ "$$status" != fail ]; then \
	        echo "flat-timing-fault: $$1 gave $${status:-no result}, not a failure"; failed=1; \
	    elif [ -z "$$before" ] || [ -z "$$after" ] \
	        || ! awk -v a="$$after" -v b="$$before" -v way=$$3 \
	               'BEGIN { exit !((way == "lower" && a < b) || (way == "higher" && a > b)) }'; then \
	        echo "flat-timing-fault: $$1 failed, but $$2 is $${after:-missing} against $${before:-missing} in the normal session"; \
	        failed=1; \
	    else \
	        echo "flat-timing-fault: $$1 failed as it must, $$2 $$after against $$before"; \
	    fi; \
	done; \
	if [ $$failed = 0 ]; then echo "flat-timing-fault: PASS"; else echo "flat-timing-fault: FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Design targets
# ----------------------------------------------------------------------------

# Each level's final database by default. TARGETS_DB_dmu_tile and
# TARGETS_DB_dmu name any other placed database.
TARGETS_DIR           := $(TARGETS_BUILD)/design_targets
TARGETS_LEVELS        ?= dmu_tile dmu
TARGETS_DB_dmu_tile   ?= build/dmu_tile/6_final.odb
TARGETS_DB_dmu        ?= build/dmu/6_final.odb

# One run: log name, level, database
define design_targets_run
	LEVEL=$(2) TARGETS_DB=$(3) $(TARGETS_OR) -log $(TARGETS_DIR)/$(1).log scripts/design_targets.tcl \
	    > /dev/null 2>&1; echo $$? > $(TARGETS_DIR)/$(1).status
	@grep "^design_targets: " $(TARGETS_DIR)/$(1).log || echo "design_targets: $(2) crashed, see $(TARGETS_DIR)/$(1).log"
endef

design-targets:
	@mkdir -p $(TARGETS_DIR)
	@failed=0; \
	for entry in $(foreach level,$(TARGETS_LEVELS),$(level):$(TARGETS_DB_$(level))); do \
	    level=$${entry%%:*}; \
	    LEVEL=$$level TARGETS_DB=$${entry#*:} $(TARGETS_OR) -log $(TARGETS_DIR)/$$level.log \
	        scripts/design_targets.tcl > /dev/null 2>&1 || failed=1; \
	    grep "^design_targets: " $(TARGETS_DIR)/$$level.log \
	        || { echo "design_targets: $$level crashed, see $(TARGETS_DIR)/$$level.log"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "design-targets: PASS"; else echo "design-targets: FAIL"; exit 1; fi

# A copy of a good database with its spare cells removed, every cell turned
# to SLVT and a third of its rows removed must fail every item that the good
# one passes.
GOOD_TARGETS_DB       ?= $(TARGETS_DB_dmu_tile)
GOOD_TARGETS_LEVEL    ?= dmu_tile
TARGETS_FAULT_ITEMS   := slvt_cells slvt_area spare_area spare_reach utilization

design-targets-fault:
	@mkdir -p $(TARGETS_DIR)
	@test -f $(GOOD_TARGETS_DB) || (echo "design-targets-fault: $(GOOD_TARGETS_DB) not found"; exit 1)
	$(call design_targets_run,good,$(GOOD_TARGETS_LEVEL),$(GOOD_TARGETS_DB))
	GOOD_DB=$(GOOD_TARGETS_DB) BAD_DB=$(TARGETS_DIR)/damaged.odb \
	    $(TARGETS_OR) -log $(TARGETS_DIR)/make_damaged.log tests/cases/design_targets_damaged.tcl > /dev/null \
	    || (tail -20 $(TARGETS_DIR)/make_damaged.log; exit 1)
	@grep "^design_targets_damaged: " $(TARGETS_DIR)/make_damaged.log
	$(call design_targets_run,damaged,$(GOOD_TARGETS_LEVEL),$(TARGETS_DIR)/damaged.odb)
	@if [ "$$(cat $(TARGETS_DIR)/damaged.status)" = 0 ]; then \
	    echo "design-targets-fault: the damaged database passed"; exit 1; fi
	@for item in $(TARGETS_FAULT_ITEMS); do \
	    grep -q "^design_targets: PASS $$item:" $(TARGETS_DIR)/good.log \
	        || (echo "design-targets-fault: the good database does not pass $$item, so its fault shows nothing"; exit 1) \
	        || exit 1; \
	    grep -q "^design_targets: FAIL $$item:" $(TARGETS_DIR)/damaged.log \
	        || (echo "design-targets-fault: the damaged database passes $$item"; exit 1) || exit 1; \
	done
	@echo "design-targets-fault: the damaged database failed $(TARGETS_FAULT_ITEMS) as it must"

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

# Each level's sign-off run gives its drop per rail, and the two add up
IR_TILE_REPORT ?= build/signoff/dmu_tile/report.json
IR_TOP_REPORT  ?= build/signoff/dmu/report.json
IR_SUM         := python3 scripts/ir_sum.py

ir-sum:
	$(IR_SUM) --report dmu_tile=$(IR_TILE_REPORT) --report dmu=$(IR_TOP_REPORT)

# Hand-written reports in the form of the sign-off command's report.json. The
# normal pair must pass, and a top over the shared limit, a top without its
# VSS drop and a missing level must each fail.
IR_CASES := tests/cases/ir_sum

define ir_sum_must_fail
	@if $(IR_SUM) $(1) > $(TARGETS_BUILD)/ir_sum/$(2).log; then \
	    cat $(TARGETS_BUILD)/ir_sum/$(2).log; echo "ir-sum-fault: $(2) passed"; exit 1; fi
	@grep -q "^ir_sum: FAIL $(3)" $(TARGETS_BUILD)/ir_sum/$(2).log \
	    || (cat $(TARGETS_BUILD)/ir_sum/$(2).log; echo "ir-sum-fault: $(2) failed without naming $(3)"; exit 1)
	@echo "ir-sum-fault: $(2) failed as it must"
endef

ir-sum-fault:
	@mkdir -p $(TARGETS_BUILD)/ir_sum
	$(IR_SUM) --report dmu_tile=$(IR_CASES)_tile_report.json --report dmu=$(IR_CASES)_top_report.json
	$(call ir_sum_must_fail,--report dmu_tile=$(IR_CASES)_tile_report.json --report dmu=$(IR_CASES)_top_over_report.json,over_limit,VDD:)
	$(call ir_sum_must_fail,--report dmu_tile=$(IR_CASES)_tile_report.json --report dmu=$(IR_CASES)_top_no_vss_report.json,missing_rail,dmu: .* no drop for VSS)
	$(call ir_sum_must_fail,--report dmu_tile=$(IR_CASES)_tile_report.json,missing_level,dmu: no report given)

# ----------------------------------------------------------------------------
# Metal spacing at short edges
# ----------------------------------------------------------------------------

# The flow's deck judges M1 to M3 spacing by edge length and leaves a gap
# that touches a wire's end to no rule; the sign-off command also reads only
# some windows of a large die. This check measures every edge pair of M1 to
# M3, pins counted as metal, on the whole die, for example
#   make short-edge-space LEVEL=dmu SHORT_EDGE_GDS=build/b1/dmu/6_final.gds SHORT_EDGE_NAME=dmu_b1
SHORT_EDGE       := $(PYTHON_EXE) scripts/short_edge_space.py --threads 4
SHORT_EDGE_DIR   := $(TARGETS_BUILD)/short_edge_space
SHORT_EDGE_GDS   ?= build/$(LEVEL)/6_final.gds
SHORT_EDGE_NAME  ?= $(LEVEL)

short-edge-space:
	@test -n "$(PYTHON_EXE)" || (echo "short-edge-space: PYTHON_EXE is not set"; exit 1)
	@test -f $(SHORT_EDGE_GDS) || (echo "short-edge-space: no layout $(SHORT_EDGE_GDS)"; exit 1)
	@mkdir -p $(SHORT_EDGE_DIR)
	$(SHORT_EDGE) --gds $(SHORT_EDGE_GDS) --top $(LEVEL) --out $(SHORT_EDGE_DIR)/$(SHORT_EDGE_NAME).tsv

# Two small layouts written by tests/cases/short_edge_space_cases.py. The
# clean one, in which two wire ends 7 nm apart are joined by a pin on the pin
# datatype, must pass; the one with three M3 gaps at short edges and one M2
# notch in each of two placements of a cell must fail with 6 and 2 gaps; a
# missing layout and an absent top cell must fail as unable to run.
SHORT_EDGE_FAULT := $(SHORT_EDGE_DIR)/fault

short-edge-space-fault:
	@test -n "$(PYTHON_EXE)" || (echo "short-edge-space-fault: PYTHON_EXE is not set"; exit 1)
	@mkdir -p $(SHORT_EDGE_FAULT)
	$(PYTHON_EXE) tests/cases/short_edge_space_cases.py --outdir $(SHORT_EDGE_FAULT)
	$(SHORT_EDGE) --gds $(SHORT_EDGE_FAULT)/clean.gds --top case_top
	@$(SHORT_EDGE) --gds $(SHORT_EDGE_FAULT)/gaps.gds --top case_top > $(SHORT_EDGE_FAULT)/gaps.log; \
	    status=$$?; cat $(SHORT_EDGE_FAULT)/gaps.log; \
	    test $$status = 1 || { echo "short-edge-space-fault: the gaps gave status $$status, not 1"; exit 1; }
	@grep -q "^short_edge_space: FAIL M3: 6 gaps under 18 nm .*narrowest 9.0 nm" $(SHORT_EDGE_FAULT)/gaps.log \
	    || (echo "short-edge-space-fault: the six M3 gaps were not reported"; exit 1)
	@grep -q "^short_edge_space: FAIL M2: 2 gaps under 18 nm .*narrowest 14.0 nm" $(SHORT_EDGE_FAULT)/gaps.log \
	    || (echo "short-edge-space-fault: the two M2 notches were not reported"; exit 1)
	@grep -q "^short_edge_space: PASS M1" $(SHORT_EDGE_FAULT)/gaps.log \
	    || (echo "short-edge-space-fault: M1, which has no gap, did not pass"; exit 1)
	@$(SHORT_EDGE) --gds $(SHORT_EDGE_FAULT)/missing.gds > $(SHORT_EDGE_FAULT)/missing.log; \
	    status=$$?; cat $(SHORT_EDGE_FAULT)/missing.log; \
	    test $$status = 2 || { echo "short-edge-space-fault: the missing layout gave status $$status, not 2"; exit 1; }
	@$(SHORT_EDGE) --gds $(SHORT_EDGE_FAULT)/clean.gds --top no_such_cell > $(SHORT_EDGE_FAULT)/no_top.log; \
	    status=$$?; cat $(SHORT_EDGE_FAULT)/no_top.log; \
	    test $$status = 2 || { echo "short-edge-space-fault: the absent top cell gave status $$status, not 2"; exit 1; }
	@echo "short-edge-space-fault: every case gave the status it must"

# The layout's final stage takes out each grid via stack that the router
# left too close to a signal wire (flow/common/grid_clear.tcl). On a routed
# tile, a wire put 10 nm from one stack must take out that stack and no other.
GRID_CLEAR_DB ?= build/dmu_tile/6_route.odb

grid-clear-fault:
	@test -f $(GRID_CLEAR_DB) || (echo "grid-clear-fault: no routed database $(GRID_CLEAR_DB)"; exit 1)
	@mkdir -p $(TARGETS_BUILD)/grid_clear/reports
	LEVEL=dmu_tile BUILD_DIR=$(TARGETS_BUILD)/grid_clear GRID_CLEAR_DB=$(GRID_CLEAR_DB) \
	    openroad -no_init -no_splash -exit -threads 4 -log $(TARGETS_BUILD)/grid_clear/fault.log \
	    tests/cases/grid_clear_fault.tcl > /dev/null || (tail -20 $(TARGETS_BUILD)/grid_clear/fault.log; exit 1)
	@grep -q "^grid_clear_fault: grid_clear: 1 stacks taken out" $(TARGETS_BUILD)/grid_clear/fault.log \
	    || (grep "grid_clear" $(TARGETS_BUILD)/grid_clear/fault.log; echo "grid-clear-fault: not one stack taken out"; exit 1)
	@grep "^grid_clear_fault: " $(TARGETS_BUILD)/grid_clear/fault.log
