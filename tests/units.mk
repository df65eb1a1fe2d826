# ============================================================================
# units.mk : unit benches built with Verilator
# ============================================================================

ifndef RTL_dmu_tile
include flow/rtl_files.mk
endif

UNITS_BUILD   := build/units
UNITS_THREADS ?= 4
UNITS_SOURCES := rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram_256x128.sv \
                 $(RTL_dmu_tile) tests/bank_queue_tb.sv
VERILATE      := verilator --binary --timing --assert -j $(UNITS_THREADS) \
                 -Wno-fatal -Wno-lint -Wno-style --top-module bank_queue_tb -o bench

.PHONY: test-units test-units-fault

# ----------------------------------------------------------------------------
# Lane queue full flags
# ----------------------------------------------------------------------------

$(UNITS_BUILD)/bank_queue/bench: $(UNITS_SOURCES)
	@mkdir -p $(@D)
	$(VERILATE) --Mdir $(@D) $(UNITS_SOURCES) > $(@D)/build.log 2>&1 \
	    || (tail -20 $(@D)/build.log; exit 1)

test-units: $(UNITS_BUILD)/bank_queue/bench
	$< | tee $(UNITS_BUILD)/bank_queue/run.log
	@grep -q "^PASS bank_queue_tb" $(UNITS_BUILD)/bank_queue/run.log

# The same bench expecting the full flag one entry early must fail.
$(UNITS_BUILD)/bank_queue_fault/bench: $(UNITS_SOURCES)
	@mkdir -p $(@D)
	$(VERILATE) -DBANK_QUEUE_FAULT --Mdir $(@D) $(UNITS_SOURCES) > $(@D)/build.log 2>&1 \
	    || (tail -20 $(@D)/build.log; exit 1)

test-units-fault: $(UNITS_BUILD)/bank_queue_fault/bench
	@if $< > $(UNITS_BUILD)/bank_queue_fault/run.log 2>&1; then \
	    echo "test-units-fault: the bench passed with a wrong full threshold"; exit 1; fi
	@grep "^FAIL bank_queue_tb" $(UNITS_BUILD)/bank_queue_fault/run.log \
	    || (echo "test-units-fault: the bench stopped without its FAIL line"; exit 1)
	@echo "test-units-fault: the bench failed as it must"
