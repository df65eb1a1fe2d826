# ============================================================================
# checks.mk : reset four-state and scan shift simulations
# ============================================================================

ifndef RTL_dmu
include flow/rtl_files.mk
endif

LEVEL         ?= dmu_tile
CHECKS_BUILD  := build/checks
IVERILOG      := iverilog -g2012
MACRO_MODELS  := $(wildcard rtl/macros/*.sv)

.PHONY: reset-x reset-x-fault scan-shift scan-shift-fault

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the R flavour, so the run-time copy repeats it under
# each flavour's suffix. Flop and latch outputs get 10 ps of delay. The clock
# buffers have none, and a flop behind a deeper branch of the tree could
# otherwise sample its neighbour's new value.
KIT_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS     := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(wildcard $(KIT_CELL_DIR)/empty.v)
CELL_MODELS   := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CELL_MODELS): $(KIT_CELLS)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_CELLS))" \
	    || (echo "checks: no ASAP7 cell models in $(KIT_CELL_DIR)"; exit 1)
	@mkdir -p $(@D)
	rm -f $@.tmp
	for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)buf (\(QN\|Q\), /\1buf #0.01 (\2, /' $(KIT_CELLS) >> $@.tmp || exit 1; \
	done
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# Icarus cannot elaborate a variable index into a multi-dimensional packed
# array (dmu_head_buffer.sv:68, dmu_output_stage.sv:112 and others) nor parse
# the implication at dmu_output_stage.sv:123. The RTL is therefore elaborated
# by read_slang and written as word-level Verilog without optimisation, which
# keeps every register and memory starting unknown. Its multiplexers pass an
# unknown select on as ?: does, which is no more optimistic than an if.
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
RESET_X_RTL   := $(RESET_X_BUILD)/dmu_rtl.v

# A gate-level run needs every module below dmu, for example
# NETLIST="build/dmu/6_final.v build/dmu_tile/6_final.v"
NETLIST       ?=

$(RESET_X_RTL): $(RTL_dmu) $(MACRO_MODELS)
	@mkdir -p $(@D)
	yosys -q -l $(RESET_X_BUILD)/elaborate.log \
	    -p "read_slang --top dmu --ignore-assertions $(RTL_dmu) $(MACRO_MODELS); \
	        hierarchy -check -top dmu; proc; bwmuxmap; write_verilog -noattr $@.tmp" \
	    > /dev/null || (tail -20 $(RESET_X_BUILD)/elaborate.log; exit 1)
	mv $@.tmp $@

# One bench run: name, sources, defines
define reset_x_run
	@mkdir -p $(RESET_X_BUILD)/$(1)
	@rm -f $(RESET_X_BUILD)/$(1)/bench.vvp
	$(IVERILOG) $(3) -s reset_x_tb -o $(RESET_X_BUILD)/$(1)/bench.vvp tests/reset_x_tb.sv $(2) \
	    > $(RESET_X_BUILD)/$(1)/compile.log 2>&1 || (tail -20 $(RESET_X_BUILD)/$(1)/compile.log; exit 1)
	vvp -n $(RESET_X_BUILD)/$(1)/bench.vvp > $(RESET_X_BUILD)/$(1)/run.log 2>&1; \
	    echo $$? > $(RESET_X_BUILD)/$(1)/status
	@grep "^reset-x" $(RESET_X_BUILD)/$(1)/run.log | sed 's/^/$(1): /' || true
endef

define reset_x_pass
	@test "$$(cat $(RESET_X_BUILD)/$(1)/status)" = 0 && grep -q "^reset-x: PASS" $(RESET_X_BUILD)/$(1)/run.log \
	    || (echo "reset-x: FAIL on $(1), see $(RESET_X_BUILD)/$(1)/run.log"; exit 1)
endef

# The fault bench never asserts ctl_rst_n, and must fail naming an output
define reset_x_must_fail
	@if [ "$$(cat $(RESET_X_BUILD)/$(1)/status)" = 0 ]; then \
	    echo "reset-x-fault: the $(1) check passed without the control reset"; exit 1; fi
	@grep -q "^reset-x: FAIL [a-z_]* is [xz01]* at [0-9.]* ps" $(RESET_X_BUILD)/$(1)/run.log \
	    || (echo "reset-x-fault: the $(1) run stopped without naming an output"; exit 1)
	@echo "reset-x-fault: the $(1) check failed as it must"
endef

reset-x: $(RESET_X_RTL) $(if $(NETLIST),$(CELL_MODELS))
	$(call reset_x_run,rtl,$(RESET_X_RTL))
	$(call reset_x_pass,rtl)
ifneq ($(NETLIST),)
	$(call reset_x_run,netlist,$(NETLIST) $(CELL_MODELS) $(MACRO_MODELS))
	$(call reset_x_pass,netlist)
else
	@echo "reset-x: RTL only, no NETLIST given"
endif

reset-x-fault: $(RESET_X_RTL) $(if $(NETLIST),$(CELL_MODELS))
	$(call reset_x_run,rtl_fault,$(RESET_X_RTL),-DRESET_X_NO_CTL_RESET)
	$(call reset_x_must_fail,rtl_fault)
ifneq ($(NETLIST),)
	$(call reset_x_run,netlist_fault,$(NETLIST) $(CELL_MODELS) $(MACRO_MODELS),-DRESET_X_NO_CTL_RESET)
	$(call reset_x_must_fail,netlist_fault)
endif

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The level's most advanced placed database, whose chains are traced in its
# own netlist and flushed with one pattern per chain
SCAN_BUILD    ?= build/$(LEVEL)/scan
SCAN_DB       ?= $(lastword $(wildcard build/$(LEVEL)/4_place.odb build/$(LEVEL)/5_cts.odb build/$(LEVEL)/6_1_grt.odb \
                     build/$(LEVEL)/6_route.odb build/$(LEVEL)/6_final.odb))
SCAN_REPORT   := build/$(LEVEL)/reports/scan_chains.rpt
SCAN_SOURCES   = $(CELL_MODELS) $(MACRO_MODELS)

# The top's chains 0 to 19 run through the tiles, so the tile module is
# written from the tile database of the same stage and simulated in each
# instance
ifeq ($(LEVEL),dmu)
TILE_SCAN_DB     ?= build/dmu_tile/$(notdir $(SCAN_DB))
TILE_SCAN_REPORT := build/dmu_tile/reports/scan_chains.rpt
SCAN_TILE        := $(SCAN_BUILD)/tile_netlist.v
endif

# Netlist of one database: database, netlist name
# The database is not a prerequisite, so that these checks never start the
# flow. The netlist is written again whenever its database changes.
define scan_write_netlist
	@if [ ! -f $(SCAN_BUILD)/$(2).v ] || [ $(1) -nt $(SCAN_BUILD)/$(2).v ] \
	        || [ scripts/scan_shift.tcl -nt $(SCAN_BUILD)/$(2).v ] \
	        || [ "$$(cat $(SCAN_BUILD)/$(2).source 2>/dev/null)" != "$(1)" ]; then \
	    SCAN_DB=$(1) SCAN_NETLIST=$(SCAN_BUILD)/$(2).tmp \
	        openroad -no_init -no_splash -exit -threads 1 -log $(SCAN_BUILD)/$(2).log \
	        scripts/scan_shift.tcl > /dev/null || (tail -20 $(SCAN_BUILD)/$(2).log; exit 1); \
	    mv $(SCAN_BUILD)/$(2).tmp $(SCAN_BUILD)/$(2).v; \
	    echo "$(1)" > $(SCAN_BUILD)/$(2).source; \
	fi
endef

ifneq ($(SCAN_TILE),)
define scan_tile_netlist
	@test -f "$(TILE_SCAN_DB)" || (echo "scan-shift: no tile database $(TILE_SCAN_DB)"; exit 1)
	@test -f $(TILE_SCAN_REPORT) || (echo "scan-shift: no chain report $(TILE_SCAN_REPORT)"; exit 1)
	@echo "scan-shift: $(TILE_SCAN_DB) for the tiles"
	$(call scan_write_netlist,$(TILE_SCAN_DB),tile_netlist)
endef
endif

define scan_netlist
	@test -n "$(SCAN_DB)" && test -f "$(SCAN_DB)" \
	    || (echo "scan-shift: no placed database in build/$(LEVEL)"; exit 1)
	@test -f $(SCAN_REPORT) || (echo "scan-shift: no chain report $(SCAN_REPORT)"; exit 1)
	@echo "scan-shift: $(SCAN_DB)"
	@mkdir -p $(SCAN_BUILD)
	$(call scan_write_netlist,$(SCAN_DB),netlist)
	$(scan_tile_netlist)
	python3 scripts/scan_shift.py --netlist $(SCAN_BUILD)/netlist.v --report $(SCAN_REPORT) \
	    $(if $(SCAN_TILE),--tile-netlist $(SCAN_TILE) --tile-report $(TILE_SCAN_REPORT) )--bench $(SCAN_BUILD)/scan_shift_tb.v $(1)
endef

# One bench run: name, netlist
define scan_shift_run
	@rm -f $(SCAN_BUILD)/$(1).vvp
	$(IVERILOG) -s scan_shift_tb -o $(SCAN_BUILD)/$(1).vvp $(SCAN_BUILD)/scan_shift_tb.v $(2) $(SCAN_TILE) $(SCAN_SOURCES) \
	    > $(SCAN_BUILD)/$(1)_compile.log 2>&1 || (tail -20 $(SCAN_BUILD)/$(1)_compile.log; exit 1)
	vvp -n $(SCAN_BUILD)/$(1).vvp > $(SCAN_BUILD)/$(1).log 2>&1; echo $$? > $(SCAN_BUILD)/$(1).status
	@grep "^scan-shift" $(SCAN_BUILD)/$(1).log || true
endef

scan-shift: $(CELL_MODELS)
	$(call scan_netlist)
	$(call scan_shift_run,shift,$(SCAN_BUILD)/netlist.v)
	@test "$$(cat $(SCAN_BUILD)/shift.status)" = 0 && grep -q "^scan-shift: PASS" $(SCAN_BUILD)/shift.log \
	    || (echo "scan-shift: FAIL, see $(SCAN_BUILD)/shift.log"; exit 1)

# A copy of the netlist with the scan input of one flop in the middle of one
# chain tied to 0 must fail the same bench on that chain alone. The top's
# chain 7 breaks inside u_tile1, which the copy gives a renamed copy of the
# tile module, so chains 2, 12 and 17 through the other tiles must still pass.
SCAN_BROKEN_CHAIN := $(if $(SCAN_TILE),7,2)

scan-shift-fault: $(CELL_MODELS)
	$(call scan_netlist,--broken $(SCAN_BUILD)/netlist_broken.v --broken-chain $(SCAN_BROKEN_CHAIN))
	$(call scan_shift_run,shift_fault,$(SCAN_BUILD)/netlist_broken.v)
	@if [ "$$(cat $(SCAN_BUILD)/shift_fault.status)" = 0 ]; then \
	    echo "scan-shift-fault: the check passed on a broken chain"; exit 1; fi
	@grep -q "^scan-shift: FAIL chain $(SCAN_BROKEN_CHAIN) " $(SCAN_BUILD)/shift_fault.log \
	    || (echo "scan-shift-fault: the run did not name chain $(SCAN_BROKEN_CHAIN)"; exit 1)
	@test "$$(grep -c '^scan-shift: FAIL chain ' $(SCAN_BUILD)/shift_fault.log)" = 1 \
	    || (echo "scan-shift-fault: chains other than $(SCAN_BROKEN_CHAIN) failed too"; exit 1)
	@echo "scan-shift-fault: the check failed on chain $(SCAN_BROKEN_CHAIN) as it must"

# ----------------------------------------------------------------------------
# Partition layer plan
# ----------------------------------------------------------------------------

# The partition's LEF against its database, and a LEF that blocks M6, which
# must fail
ABSTRACT_LEF  ?= build/dmu_tile/abstract/dmu_tile.lef
ABSTRACT_CHECK_DB ?= $(lastword $(wildcard build/dmu_tile/4_place.odb build/dmu_tile/6_final.odb))

.PHONY: check-abstract check-abstract-fault

check-abstract:
	@test -n "$(ABSTRACT_CHECK_DB)" || (echo "check-abstract: no partition database"; exit 1)
	@mkdir -p $(CHECKS_BUILD)
	CHECK_LEF=$(ABSTRACT_LEF) CHECK_DB=$(ABSTRACT_CHECK_DB) LEVEL=dmu_tile \
	    openroad -no_init -no_splash -exit scripts/check_abstract.tcl 2>&1 | grep "^check_abstract" > $(CHECKS_BUILD)/check_abstract.log; \
	    cat $(CHECKS_BUILD)/check_abstract.log; grep -q "^check_abstract: PASS" $(CHECKS_BUILD)/check_abstract.log

check-abstract-fault:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_LEF=tests/cases/abstract_m6_blocked.lef LEVEL=dmu_tile \
	    openroad -no_init -no_splash -exit scripts/check_abstract.tcl 2>&1 | grep "^check_abstract" > $(CHECKS_BUILD)/check_abstract_fault.log; \
	    cat $(CHECKS_BUILD)/check_abstract_fault.log
	@grep -q "FAIL M6 has 1 obstructions" $(CHECKS_BUILD)/check_abstract_fault.log \
	    && grep -q "FAIL M3 has no obstruction" $(CHECKS_BUILD)/check_abstract_fault.log \
	    && ! grep -q "^check_abstract: PASS" $(CHECKS_BUILD)/check_abstract_fault.log \
	    || (echo "check-abstract-fault: the LEF with M6 blocked and M3 open was not failed"; exit 1)
