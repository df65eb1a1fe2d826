# ============================================================================
# eco_flow.mk : revision B1 layouts from the A0 routed databases
# ============================================================================

# A0 databases and the B1 output, both overridable to run on copies
ECO_A0       ?= build
ECO_OUT      ?= build/b1
ECO_THREADS  ?= 2
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# The change on each routed database runs at its level's own pinned count.
# The top's router prepares 430,000 instances, which took 70 minutes on two
# threads, so the top runs at the count of its A0 layout.
ECO_THREADS_dmu_tile ?= $(ECO_THREADS)
ECO_THREADS_dmu      ?= 12
eco_openroad = openroad -no_init -no_splash -exit -threads $(ECO_THREADS_$(1))
ECO_SOURCES  ?= build/b1/sources.stamp

ECO_TCL      := flow/eco/eco.tcl flow/eco/cone.tcl flow/common/final.tcl flow/common/grid_clear.tcl flow/common/platform.tcl \
                flow/common/views.tcl
ECO_ROLES    := slow typical fast

.PHONY: eco-b1 eco-b1-tile eco-b1-top eco-b1-synth eco-b1-report eco-gates eco-gates-fault

eco-b1-tile:  $(addprefix $(ECO_OUT)/dmu_tile/6_final,.odb .v .spef .gds) \
              $(addprefix $(ECO_OUT)/dmu_tile/views/dmu_tile,.lef _slow.lib _typical.lib _fast.lib)
eco-b1-top:   $(addprefix $(ECO_OUT)/dmu/6_final,.odb .v .spef .gds)
eco-b1-synth: $(ECO_OUT)/dmu_tile/1_synth.v $(ECO_OUT)/dmu/1_synth.v
eco-b1:       eco-b1-synth eco-b1-tile eco-b1-top

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The netlist that sign-off proves the B1 layout against. It is never laid
# out, since B1 is the A0 layout with its spare cells rewired.
$(ECO_OUT)/%/1_synth.v: $(ECO_SOURCES) flow/common/synth.tcl flow/common/views.tcl flow/%/settings.tcl
	@mkdir -p $(@D)/logs
	LEVEL=$* BUILD_DIR=$(@D) THREADS=$(ECO_THREADS) RTL_FILES="$(addprefix build/b1/,$(RTL_$*))" \
	    yosys -c flow/common/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; exit 1)

# ----------------------------------------------------------------------------
# Changes on the routed databases
# ----------------------------------------------------------------------------

# The router has ended with status 1 after a complete run, so the script's
# own last line decides, as in the detailed route stage. The A0 final stage
# then fills the rows and writes the netlist and parasitics.
define eco_run
	@mkdir -p $(@D)/logs
	LEVEL=$(1) BUILD_DIR=$(@D) THREADS=$(ECO_THREADS_$(1)) ECO_START_DB=$(2) ECO_BLOCK_VIEWS=$(3) \
	    $(call eco_openroad,$(1)) -log $(@D)/logs/6_eco.log flow/eco/eco.tcl > /dev/null \
	    || grep -q "^eco: database written" $(@D)/logs/6_eco.log \
	    || (tail -20 $(@D)/logs/6_eco.log; exit 1)
	@grep "^eco: .* nets to route\|DRT-0199\|^b1_start" $(@D)/logs/6_eco.log
	LEVEL=$(1) BUILD_DIR=$(@D) THREADS=$(ECO_THREADS_$(1)) \
	    $(call eco_openroad,$(1)) -log $(@D)/logs/6_final.log flow/common/final.tcl > /dev/null \
	    || (tail -20 $(@D)/logs/6_final.log; exit 1)
	@grep "^6_final:" $(@D)/logs/6_final.log
endef

$(ECO_OUT)/dmu_tile/6_final.odb: $(ECO_A0)/dmu_tile/6_3_fill.odb $(ECO_TCL) flow/eco/dmu_tile.tcl \
                                 flow/dmu_tile/settings.tcl flow/dmu_tile/settings_route.tcl
	$(call eco_run,dmu_tile,$<,)

# The top keeps the A0 tile in its database. A metal-only change leaves the
# tile's abstract as it was, so the B1 abstract must equal the A0 one.
$(ECO_OUT)/dmu/6_final.odb: $(ECO_A0)/dmu/6_3_fill.odb $(ECO_TCL) flow/eco/dmu.tcl \
                            flow/dmu/settings.tcl flow/dmu/settings_route.tcl \
                            $(addprefix $(ECO_OUT)/dmu_tile/abstract/dmu_tile,.lef _slow.lib _typical.lib _fast.lib)
	cmp $(ECO_A0)/dmu_tile/abstract/dmu_tile.lef $(ECO_OUT)/dmu_tile/abstract/dmu_tile.lef \
	    || (echo "eco: the B1 tile's abstract differs from the A0 one"; exit 1)
	$(call eco_run,dmu,$<,$(ECO_OUT)/dmu_tile/abstract)

$(ECO_OUT)/%/6_final.v $(ECO_OUT)/%/6_final.spef $(ECO_OUT)/%/6_final.def: $(ECO_OUT)/%/6_final.odb ;

# ----------------------------------------------------------------------------
# Views of the B1 tile
# ----------------------------------------------------------------------------

# As make abstract and make views, one corner a session
define eco_views
	@mkdir -p $(@D) $(ECO_OUT)/dmu_tile/logs
	for role in $(ECO_ROLES); do \
	    LEVEL=dmu_tile BUILD_DIR=$(ECO_OUT)/dmu_tile THREADS=$(ECO_THREADS) \
	    ABSTRACT_DB=$(ECO_OUT)/dmu_tile/6_final.odb ABSTRACT_SPEF=$(ECO_OUT)/dmu_tile/6_final.spef \
	    ABSTRACT_ROLE=$$role ABSTRACT_DIR=$(@D) \
	        $(ECO_OPENROAD) -log $(ECO_OUT)/dmu_tile/logs/$(1)_$$role.log flow/common/abstract.tcl > /dev/null \
	        || (tail -20 $(ECO_OUT)/dmu_tile/logs/$(1)_$$role.log; exit 1) || exit 1; \
	done
endef

$(ECO_OUT)/dmu_tile/abstract/dmu_tile_slow.lib: $(ECO_OUT)/dmu_tile/6_final.odb $(ECO_OUT)/dmu_tile/6_final.spef \
                                                flow/common/abstract.tcl
	$(call eco_views,abstract)

$(ECO_OUT)/dmu_tile/views/dmu_tile_slow.lib: $(ECO_OUT)/dmu_tile/6_final.odb $(ECO_OUT)/dmu_tile/6_final.spef \
                                             flow/common/abstract.tcl
	$(call eco_views,views)

$(ECO_OUT)/dmu_tile/abstract/dmu_tile.lef $(ECO_OUT)/dmu_tile/abstract/dmu_tile_typical.lib \
$(ECO_OUT)/dmu_tile/abstract/dmu_tile_fast.lib: $(ECO_OUT)/dmu_tile/abstract/dmu_tile_slow.lib ;

$(ECO_OUT)/dmu_tile/views/dmu_tile.lef $(ECO_OUT)/dmu_tile/views/dmu_tile_typical.lib \
$(ECO_OUT)/dmu_tile/views/dmu_tile_fast.lib: $(ECO_OUT)/dmu_tile/views/dmu_tile_slow.lib ;

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

# As the GDS rule of the A0 levels, with the B1 tile in the top
ECO_MACRO_LEFS_dmu_tile := $(MACRO_LEFS_dmu_tile)
ECO_MACRO_LEFS_dmu      := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(ECO_OUT)/dmu_tile/abstract/dmu_tile.lef
ECO_BLOCK_GDS_dmu_tile  :=
ECO_BLOCK_GDS_dmu       := $(ECO_OUT)/dmu_tile/6_final.gds

define eco_stream
	@mkdir -p $(ECO_OUT)/$(1)/objects $(ECO_OUT)/$(1)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_OUT)/$(1)/objects/klayout.lyt \
	    --reference-dir $(ECO_OUT)/$(1) --lef-files $(KIT_LEFS) $(ECO_MACRO_LEFS_$(1))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=$(1) -rd in_def=$(ECO_OUT)/$(1)/6_final.def \
	    -rd in_files="$(KIT_GDS) $(ECO_BLOCK_GDS_$(1))" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(ECO_OUT)/$(1)/objects/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/$(1)/logs/6_gds.log 2>&1 \
	    || (tail -20 $(ECO_OUT)/$(1)/logs/6_gds.log; exit 1)
endef

$(ECO_OUT)/dmu_tile/6_final.gds: $(ECO_OUT)/dmu_tile/6_final.def
	$(call eco_stream,dmu_tile)

$(ECO_OUT)/dmu/6_final.gds: $(ECO_OUT)/dmu/6_final.def $(ECO_OUT)/dmu_tile/6_final.gds
	$(call eco_stream,dmu)

# ----------------------------------------------------------------------------
# Timing of the changes
# ----------------------------------------------------------------------------

# The worst paths through each rewired spare cell and the arbiter loop, at
# the slow and fast corners with the B1 parasitics
eco-b1-report:
	@for level in dmu_tile dmu; do \
	    test -f $(ECO_OUT)/$$level/6_final.spef || { echo "eco_report: no $(ECO_OUT)/$$level/6_final.spef"; continue; }; \
	    views=""; [ $$level = dmu ] && views=$(ECO_OUT)/dmu_tile/abstract; \
	    LEVEL=$$level BUILD_DIR=$(ECO_OUT)/$$level THREADS=$(ECO_THREADS) ECO_BLOCK_VIEWS=$$views \
	        $(ECO_OPENROAD) -log $(ECO_OUT)/$$level/logs/eco_report.log flow/eco/report.tcl > /dev/null \
	        || (tail -20 $(ECO_OUT)/$$level/logs/eco_report.log; exit 1) || exit 1; \
	    grep "^eco_report: " $(ECO_OUT)/$$level/logs/eco_report.log; \
	done

# ----------------------------------------------------------------------------
# Gate count of each change
# ----------------------------------------------------------------------------

ECO_GATES := python3 scripts/eco_gates.py

eco-gates:
	$(ECO_GATES) --change 1=$(ECO_OUT)/dmu_tile/6_final.v --change 2=$(ECO_OUT)/dmu/6_final.v

# A change of 30 spare gates, a spare gate that drives nothing and one with an
# input left on its tie must each fail, naming its fault
eco-gates-fault:
	@mkdir -p $(ECO_OUT)/eco_gates
	@for case in over_limit:"at or over the limit" dangling:"drives nothing" half_tied:"still tied low"; do \
	    name=$${case%%:*}; \
	    if $(ECO_GATES) --change $$name=tests/cases/eco_gates_$$name.v > $(ECO_OUT)/eco_gates/$$name.log; then \
	        cat $(ECO_OUT)/eco_gates/$$name.log; echo "eco-gates-fault: $$name passed"; exit 1; fi; \
	    grep -q "^eco_gates: FAIL change $$name: .*$${case#*:}" $(ECO_OUT)/eco_gates/$$name.log \
	        || (cat $(ECO_OUT)/eco_gates/$$name.log; echo "eco-gates-fault: $$name failed without naming its fault"; exit 1) \
	        || exit 1; \
	    echo "eco-gates-fault: $$name failed as it must"; \
	done
