# ec_thp implementation

FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
RTL_SOURCES ?= $(wildcard $(CURDIR)/rtl/*.sv)
FLOW_THREADS = 8

RESULTS = $(FLOW_WORK)/results/asap7/ec_thp/base
OBJECTS = $(FLOW_WORK)/objects/asap7/ec_thp/base
STAMPS = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS after reading our configuration, so the full
# list goes on the command line. DFFHQx4 is added because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)'

NETLIST_INPUTS = $(RTL_SOURCES) design.json $(FLOW_CONFIG) flow/synth_cells.tcl flow/clock_gate.v flow/ec_thp.sdc
SYNTH_INPUTS = $(STAMPS)/netlist constraints/ec_thp.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth $(FLOW_CONFIG) flow/floorplan.tcl flow/pins.tcl \
	flow/pdn.tcl flow/flow_checks.tcl flow/floorplan_checks.tcl flow/pdn_checks.tcl
PLACE_INPUTS = $(STAMPS)/floorplan $(FLOW_CONFIG) flow/flow_checks.tcl flow/place_checks.tcl

# A stage runs again only when the content of its inputs, the settings or the
# tools change. The stamp holds the hash and is written after a clean run.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) ORFS targets, $(5) result
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS)
	@hash=$$$$( { echo '$(DONT_USE) $(FLOW_THREADS)'; yosys -V; openroad -version; cat $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$$$hash" = "$$$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1) && $(ORFS) $(4) && echo $$$$hash > $(STAMPS)/$(1); \
	fi
endef

$(eval $(call stage,netlist,,$(NETLIST_INPUTS),\
	yosys-dependencies do-yosys-canonicalize do-yosys,$(RESULTS)/1_2_yosys.v))
$(eval $(call stage,synth,netlist,$(SYNTH_INPUTS),do-1_synth,$(RESULTS)/1_synth.odb))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),\
	do-floorplan,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),\
	do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb))

# floorplan and pin targets on the placed design
.PHONY: check-floorplan
check-floorplan: place
	$(ORFS) vars >/dev/null
	. $(OBJECTS)/vars.sh && \
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# what CI runs: the flow through global placement with its checks
.PHONY: ci-flow
ci-flow: place check-floorplan

# constraints and taps before routing
.PHONY: early
early: place
	signoff run signoff/ec_thp.toml -j $(FLOW_THREADS) --out $(FLOW_WORK)/early \
		--early $(RESULTS)/3_3_place_gp.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# CI: the sign-off checks that need no layout, then the flow and its checks
.PHONY: ci
ci:
	signoff run signoff/ec_thp.toml -j $(FLOW_THREADS) --only lock,design,bench,mutants
	$(MAKE) ci-flow early
