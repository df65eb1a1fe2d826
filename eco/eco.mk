# ============================================================================
# eco.mk : revision B1 sources and checks from the A0 sources
# ============================================================================

ifndef RTL_dmu
include flow/rtl_files.mk
endif

B1_BUILD      := build/b1
B1_PATCHES    := eco/b1_bank.patch eco/b1_status.patch eco/b1_model.patch eco/b1_bench.patch \
                 eco/b1_tile_bench.patch eco/b1_tile_tb.patch eco/b1_reset_x.patch
B1_A0_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv tests/*.sv)
B1_STAMP      := $(B1_BUILD)/sources.stamp

.PHONY: b1-sources b1-sources-fault reset-x-b1 reset-x-b1-fault b1-bench-fault

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The A0 sources are copied and every patch must apply without fuzz or
# offset. A patch that no longer fits stops the copy, so B1 is never built
# from sources that differ from the reviewed change.
$(B1_STAMP): $(B1_A0_SOURCES) $(B1_PATCHES) eco/eco.mk
	rm -rf $(B1_BUILD)/copy
	mkdir -p $(B1_BUILD)/copy/tests
	cp -r rtl tb model $(B1_BUILD)/copy
	cp tests/*.sv $(B1_BUILD)/copy/tests
	@for patch in $(B1_PATCHES); do \
	    report=$$(patch -d $(B1_BUILD)/copy -p1 -F0 -N --no-backup-if-mismatch -r - < $$patch 2>&1); \
	    status=$$?; \
	    if [ $$status != 0 ] || echo "$$report" | grep -qi "offset\|fuzz"; then \
	        echo "$$report"; echo "b1-sources: $$patch does not apply cleanly"; exit 1; \
	    fi; \
	    echo "b1-sources: $$patch applied"; \
	done
	rm -rf $(B1_BUILD)/rtl $(B1_BUILD)/tb $(B1_BUILD)/model $(B1_BUILD)/tests
	mv $(B1_BUILD)/copy/* $(B1_BUILD)
	rmdir $(B1_BUILD)/copy
	touch $@

b1-sources: $(B1_STAMP)

# ----------------------------------------------------------------------------
# Four-state reset simulation of B1
# ----------------------------------------------------------------------------

# As reset-x, on the patched sources. The patched bench also reads STATUS
# after reset and requires bit 8 to be known.
RESET_X_B1_BUILD := $(CHECKS_BUILD)/reset_x_b1
RESET_X_B1_RTL   := $(RESET_X_B1_BUILD)/dmu_rtl.v
RTL_dmu_b1        = $(addprefix $(B1_BUILD)/,$(RTL_dmu))
MACRO_MODELS_B1   = $(wildcard $(B1_BUILD)/rtl/macros/*.sv)

$(RESET_X_B1_RTL): $(B1_STAMP)
	@mkdir -p $(@D)
	yosys -q -l $(RESET_X_B1_BUILD)/elaborate.log \
	    -p "read_slang --top dmu --ignore-assertions $(RTL_dmu_b1) $(MACRO_MODELS_B1); \
	        hierarchy -check -top dmu; proc; bwmuxmap; write_verilog -noattr $@.tmp" \
	    > /dev/null || (tail -20 $(RESET_X_B1_BUILD)/elaborate.log; exit 1)
	mv $@.tmp $@

# One run: name, design, defines
define reset_x_b1_run
	@mkdir -p $(RESET_X_B1_BUILD)/$(1)
	@rm -f $(RESET_X_B1_BUILD)/$(1)/bench.vvp
	$(IVERILOG) $(3) -s reset_x_tb -o $(RESET_X_B1_BUILD)/$(1)/bench.vvp $(B1_BUILD)/tests/reset_x_tb.sv $(2) \
	    > $(RESET_X_B1_BUILD)/$(1)/compile.log 2>&1 || (tail -20 $(RESET_X_B1_BUILD)/$(1)/compile.log; exit 1)
	vvp -n $(RESET_X_B1_BUILD)/$(1)/bench.vvp > $(RESET_X_B1_BUILD)/$(1)/run.log 2>&1; \
	    echo $$? > $(RESET_X_B1_BUILD)/$(1)/status
	@grep "^reset-x" $(RESET_X_B1_BUILD)/$(1)/run.log | sed 's/^/b1 $(1): /' || true
endef

define reset_x_b1_pass
	@test "$$(cat $(RESET_X_B1_BUILD)/$(1)/status)" = 0 && grep -q "^reset-x: PASS" $(RESET_X_B1_BUILD)/$(1)/run.log \
	    || (echo "reset-x-b1: FAIL on $(1), see $(RESET_X_B1_BUILD)/$(1)/run.log"; exit 1)
endef

# A gate-level run takes the B1 netlists of both levels, for example
# NETLIST="build/b1/dmu/6_final.v build/b1/dmu_tile/6_final.v"
reset-x-b1: $(RESET_X_B1_RTL) $(if $(NETLIST),$(CELL_MODELS))
	$(call reset_x_b1_run,rtl,$(RESET_X_B1_RTL))
	$(call reset_x_b1_pass,rtl)
ifneq ($(NETLIST),)
	$(call reset_x_b1_run,netlist,$(NETLIST) $(CELL_MODELS) $(MACRO_MODELS_B1))
	$(call reset_x_b1_pass,netlist)
else
	@echo "reset-x-b1: RTL only, no NETLIST given"
endif

# A copy of B1 whose STATUS bit 8 has no control reset must fail, naming
# s_axil_rdata[8]
RESET_X_B1_FAULT := $(RESET_X_B1_BUILD)/fault

$(RESET_X_B1_FAULT)/dmu_rtl.v: $(B1_STAMP) tests/cases/b1_fifo_high_no_reset.patch
	rm -rf $(RESET_X_B1_FAULT)/copy
	mkdir -p $(RESET_X_B1_FAULT)/copy
	cp -r $(B1_BUILD)/rtl $(RESET_X_B1_FAULT)/copy
	patch -d $(RESET_X_B1_FAULT)/copy -p1 -F0 -N -s --no-backup-if-mismatch < tests/cases/b1_fifo_high_no_reset.patch
	yosys -q -l $(RESET_X_B1_FAULT)/elaborate.log \
	    -p "read_slang --top dmu --ignore-assertions $(addprefix $(RESET_X_B1_FAULT)/copy/,$(RTL_dmu)) $(MACRO_MODELS_B1); \
	        hierarchy -check -top dmu; proc; bwmuxmap; write_verilog -noattr $@.tmp" \
	    > /dev/null || (tail -20 $(RESET_X_B1_FAULT)/elaborate.log; exit 1)
	mv $@.tmp $@

reset-x-b1-fault: $(RESET_X_B1_FAULT)/dmu_rtl.v
	$(call reset_x_b1_run,rtl_fault,$(RESET_X_B1_FAULT)/dmu_rtl.v)
	@if [ "$$(cat $(RESET_X_B1_BUILD)/rtl_fault/status)" = 0 ]; then \
	    echo "reset-x-b1-fault: the check passed without the reset of bit 8"; exit 1; fi
	@grep -q "^reset-x: FAIL s_axil_rdata\[8\] is x at" $(RESET_X_B1_BUILD)/rtl_fault/run.log \
	    || (echo "reset-x-b1-fault: the run did not name s_axil_rdata[8]"; exit 1)
	@echo "reset-x-b1-fault: the check failed on s_axil_rdata[8] as it must"

# ----------------------------------------------------------------------------
# B1 bench faults
# ----------------------------------------------------------------------------

# The B1 benches must fail on the A0 RTL, and on a copy of B1 with one fault
# in STATUS bit 8 chosen by plusarg, each run naming the check that caught it.
# The tile bench must also fail on B1 when its contending lanes ignore the
# rows in flight, which starves a queue below its full flag.
B1_FAULT_BUILD := $(B1_BUILD)/faults
B1_THREADS     ?= 2
B1_VERILATE    := verilator --binary --timing --assert --timescale 1ns/1ps -j $(B1_THREADS) \
                  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
B1_TOP_BENCH    = $(B1_BUILD)/model/dmu_model_pkg.sv $(B1_BUILD)/tb/dmu_tb.sv
B1_TILE_BENCH   = $(B1_BUILD)/model/dmu_model_pkg.sv $(B1_BUILD)/tb/dmu_tile_tb.sv
RTL_dmu_tile_b1 = $(addprefix $(B1_BUILD)/,$(RTL_dmu_tile))

# One bench build: folder, top module, sources
define b1_bench_build
	@mkdir -p $(1)
	$(B1_VERILATE) --top-module $(2) --Mdir $(1) -o bench $(3) > $(1)/build.log 2>&1 \
	    || (tail -20 $(1)/build.log; exit 1)
endef

$(B1_FAULT_BUILD)/a0/bench: $(B1_STAMP)
	$(call b1_bench_build,$(@D),dmu_tb,$(MACRO_MODELS) $(RTL_dmu) $(B1_TOP_BENCH))

$(B1_FAULT_BUILD)/tile_a0/bench: $(B1_STAMP)
	$(call b1_bench_build,$(@D),dmu_tile_tb,$(MACRO_MODELS) $(RTL_dmu_tile) $(B1_TILE_BENCH))

$(B1_FAULT_BUILD)/tile_unbounded/bench: $(B1_STAMP) tests/cases/b1_tile_tb_unbounded.patch
	rm -rf $(@D)/copy
	mkdir -p $(@D)/copy
	cp -r $(B1_BUILD)/tb $(@D)/copy
	patch -d $(@D)/copy -p1 -F0 -N -s --no-backup-if-mismatch < tests/cases/b1_tile_tb_unbounded.patch
	$(call b1_bench_build,$(@D),dmu_tile_tb,$(MACRO_MODELS_B1) $(RTL_dmu_tile_b1) $(B1_BUILD)/model/dmu_model_pkg.sv $(@D)/copy/tb/dmu_tile_tb.sv)

$(B1_FAULT_BUILD)/status/bench: $(B1_STAMP) tests/cases/b1_status_faults.patch
	rm -rf $(@D)/copy
	mkdir -p $(@D)/copy
	cp -r $(B1_BUILD)/rtl $(@D)/copy
	patch -d $(@D)/copy -p1 -F0 -N -s --no-backup-if-mismatch < tests/cases/b1_status_faults.patch
	$(call b1_bench_build,$(@D),dmu_tb,$(MACRO_MODELS) $(addprefix $(@D)/copy/,$(RTL_dmu)) $(B1_TOP_BENCH))

# One run that must fail: build, log name, plusargs, text of the failed check
define b1_must_fail
	@$(B1_FAULT_BUILD)/$(1)/bench $(3) +period_ns=0.943 > $(B1_FAULT_BUILD)/$(1)/$(2).log 2>&1; \
	if grep -q "^BENCH PASS" $(B1_FAULT_BUILD)/$(1)/$(2).log; then \
	    echo "b1-bench-fault: $(1) $(2) passed"; exit 1; fi; \
	grep -qF "$(4)" $(B1_FAULT_BUILD)/$(1)/$(2).log \
	    || (echo "b1-bench-fault: $(1) $(2) failed without \"$(4)\""; exit 1); \
	echo "b1-bench-fault: $(1) $(2) failed on \"$(4)\""
endef

b1-bench-fault: $(addprefix $(B1_FAULT_BUILD)/,a0/bench tile_a0/bench tile_unbounded/bench status/bench)
	$(call b1_must_fail,a0,registers,+test=registers,56 rows: STATUS bit 8 reads 0)
	$(call b1_must_fail,a0,backpressure,+test=backpressure,STATUS bit 8 reads 0 with the FIFO full)
	$(call b1_must_fail,a0,backpressure,+test=backpressure,which the FIFO levels and clears rule out)
	$(call b1_must_fail,a0,core_reset,+test=core_reset,FIFO full before a core reset: STATUS bit 8 reads 0)
	$(call b1_must_fail,a0,ctl_reset,+test=ctl_reset,rows streaming before a control reset: STATUS bit 8 reads 0)
	$(call b1_must_fail,tile_a0,full,+test=full,full queues)
	$(call b1_must_fail,tile_a0,random,+test=random +seed=1,full queues)
	$(call b1_must_fail,tile_unbounded,full,+test=full,in the own bank waited)
	$(call b1_must_fail,tile_unbounded,credits,+test=credits +seed=1,in the own bank waited)
	$(call b1_must_fail,status,threshold,+test=registers +b1_fault=threshold,56 rows: STATUS bit 8 reads 0)
	$(call b1_must_fail,status,clear_wins,+test=registers +b1_fault=clear_wins,first clk cycle of a clear: STATUS bit 8 reads 0)
	$(call b1_must_fail,status,both_cycles,+test=registers +b1_fault=both_cycles,second clk cycle of a clear: STATUS bit 8 reads 0)
	$(call b1_must_fail,status,late_set,+test=registers +b1_fault=late_set,1 clk cycles before a clear: STATUS bit 8 reads 1)
	$(call b1_must_fail,status,no_strobe,+test=registers +b1_fault=no_strobe,without the strobe of byte 1: STATUS bit 8 reads 0)
	$(call b1_must_fail,status,no_before,+test=registers +b1_fault=no_before,read accepted with a clear: STATUS bit 8 reads 0)
	$(call b1_must_fail,status,core_reset,+test=core_reset +b1_fault=core_reset,first access after a core reset: STATUS bit 8 reads 0)
	$(call b1_must_fail,status,ctl_reset,+test=ctl_reset +b1_fault=core_reset,first access after a control reset: STATUS bit 8 reads 1)

# ----------------------------------------------------------------------------
# Patched copy faults
# ----------------------------------------------------------------------------

# A bank patch whose context differs, and one whose hunks have moved, must
# each stop the copy
b1-sources-fault:
	@for case in context offset; do \
	    rm -rf $(B1_BUILD)/faults/sources_$$case; \
	    if $(MAKE) -s B1_BUILD=$(B1_BUILD)/faults/sources_$$case \
	            B1_PATCHES=tests/cases/b1_bank_$$case.patch b1-sources > /dev/null 2>&1; then \
	        echo "b1-sources-fault: the $$case case applied"; exit 1; fi; \
	    echo "b1-sources-fault: the $$case case stopped the copy as it must"; \
	done
