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

NETLIST_INPUTS = $(RTL_SOURCES) design.json $(FLOW_CONFIG) flow/synth_cells.tcl flow/clock_gate.v flow/id_tie.v flow/ec_thp.sdc
SYNTH_INPUTS = $(STAMPS)/netlist constraints/ec_thp.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth $(FLOW_CONFIG) flow/floorplan.tcl flow/pins.tcl \
	flow/pdn.tcl flow/flow_checks.tcl flow/floorplan_checks.tcl flow/pdn_checks.tcl \
	flow/scan_swap.tcl flow/floorplan_prepare.tcl
PLACE_INPUTS = $(STAMPS)/floorplan $(FLOW_CONFIG) flow/flow_checks.tcl flow/place_checks.tcl
CTS_INPUTS = $(STAMPS)/place $(FLOW_CONFIG) flow/resize_prepare.tcl flow/spares.tcl flow/scan_stitch.tcl \
	flow/cts_prepare.tcl \
	flow/cts_finish.tcl constraints/ec_thp.sdc
GRT_INPUTS = $(STAMPS)/cts $(FLOW_CONFIG) flow/route_antennas.tcl
ROUTE_INPUTS = $(STAMPS)/grt $(FLOW_CONFIG)
ECO_INPUTS = $(STAMPS)/route $(FLOW_CONFIG) flow/eco.tcl flow/eco_repair.tcl constraints/ec_thp.sdc
FINAL_INPUTS = $(STAMPS)/eco $(FLOW_CONFIG) flow/final_layers.tcl

# The ECO on the routed block runs outside the flow's own targets, with its
# variables and from its folder.
ECO_TOOL = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
ECO = $(ORFS) vars >/dev/null && . $(OBJECTS)/vars.sh && \
	cd $(FLOW_HOME) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	ECO_PHASE=extract $(ECO_TOOL) -log $(FLOW_WORK)/logs/asap7/ec_thp/base/5_4_eco_extract.log \
	$(CURDIR)/flow/eco.tcl && \
	ECO_PHASE=repair $(ECO_TOOL) -log $(FLOW_WORK)/logs/asap7/ec_thp/base/5_5_eco.log \
	$(CURDIR)/flow/eco.tcl

# A stage runs again only when the content of its inputs, the settings or the
# tools change. The stamp holds the hash and is written after a clean run.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) command, $(5) result
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS)
	@hash=$$$$( { echo '$(DONT_USE) $(FLOW_THREADS)'; yosys -V; openroad -version; cat $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$$$hash" = "$$$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1) && $(4) && echo $$$$hash > $(STAMPS)/$(1); \
	fi
endef

$(eval $(call stage,netlist,,$(NETLIST_INPUTS),\
	$(ORFS) yosys-dependencies do-yosys-canonicalize do-yosys,$(RESULTS)/1_2_yosys.v))
$(eval $(call stage,synth,netlist,$(SYNTH_INPUTS),$(ORFS) do-1_synth,$(RESULTS)/1_synth.odb))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),\
	$(ORFS) do-floorplan,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),\
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb))
$(eval $(call stage,cts,place,$(CTS_INPUTS),\
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts,$(RESULTS)/4_cts.odb))
$(eval $(call stage,grt,cts,$(GRT_INPUTS),$(ORFS) do-5_1_grt,$(RESULTS)/5_1_grt.odb))
$(eval $(call stage,route,grt,$(ROUTE_INPUTS),\
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(RESULTS)/5_3_fillcell.odb))
$(eval $(call stage,eco,route,$(ECO_INPUTS),$(ECO),$(RESULTS)/5_route.odb))
$(eval $(call stage,final,eco,$(FINAL_INPUTS),$(ORFS) do-finish do-gds,$(RESULTS)/6_final.gds))

# everything, from the RTL to the GDS
.PHONY: flow
flow: final check-floorplan

# the project's checks on the final layout
.PHONY: check-final check-clock check-layers check-slvt check-hold-buffers check-scan check-chains \
	check-spares check-id-ties check-4state check-unit
check-final: final check-clock check-layers check-slvt check-hold-buffers check-scan check-chains \
	check-spares check-id-ties check-4state check-unit

# checks of a routed layout: $(1) results, $(2) objects
define run_check_clock
	. $(2)/vars.sh && status=0 && for corner in slow fast typical; do \
		ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef CORNER=$$corner \
		openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_clock.tcl || status=1; \
	done; exit $$status
endef

check-clock: final
	$(ORFS) vars >/dev/null
	$(call run_check_clock,$(RESULTS),$(OBJECTS))

check-layers: final
	ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_layers.tcl

check-slvt: final
	ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_slvt.tcl

check-hold-buffers: final
	ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl

check-scan: final
	scripts/scan_shift.sh $(RESULTS)/6_final.v

# The chain and tie checks read the layout as it stands, so that they can be
# tried on one damaged on purpose.
check-chains:
	python3 scripts/check_chains.py $(RESULTS)/6_final.v

check-spares:
	ODB=$(RESULTS)/6_final.odb PLACED_ODB=$(RESULTS)/3_4_spares.odb \
		openroad -exit -no_init -no_splash scripts/check_spares.tcl

check-id-ties:
	ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_id_ties.tcl

# The four-state run reads the RTL alone, so it does not wait for the layout.
# An RTL change would otherwise send every stage round again first.
check-4state:
	scripts/sim_4state.sh

# unit benches of the modules whose mutants no port shows
check-unit:
	scripts/unit_tests.sh

# hand-off views for the top: GDS, LEF, SS and FF timing models, the
# scan-inserted netlist, SPEF, and the SDC of each mode
# $(1) results, $(2) objects, $(3) views
VIEWS = $(FLOW_WORK)/views
VIEW_TOOL = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/views.tcl

define write_views
	mkdir -p $(3)
	cp $(1)/6_final.gds $(3)/ec_thp.gds
	cp $(1)/6_final.v $(3)/ec_thp.v
	cp $(1)/6_final.spef $(3)/ec_thp.spef
	. $(2)/vars.sh && export ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef && \
	VIEW=lef OUT=$(3)/ec_thp.lef $(VIEW_TOOL) && \
	VIEW=clock_slew VIEW_CORNER=slow OUT=$(2)/clock_slew_slow.tcl $(VIEW_TOOL) && \
	VIEW=lib VIEW_CORNER=slow CLOCK_SLEW=$(2)/clock_slew_slow.tcl OUT=$(3)/ec_thp_ss.lib $(VIEW_TOOL) && \
	VIEW=clock_slew VIEW_CORNER=fast OUT=$(2)/clock_slew_fast.tcl $(VIEW_TOOL) && \
	VIEW=lib VIEW_CORNER=fast CLOCK_SLEW=$(2)/clock_slew_fast.tcl OUT=$(3)/ec_thp_ff.lib $(VIEW_TOOL) && \
	VIEW=sdc VIEW_MODE=func OUT=$(3)/ec_thp_func.sdc $(VIEW_TOOL) && \
	VIEW=sdc VIEW_MODE=shift OUT=$(3)/ec_thp_shift.sdc $(VIEW_TOOL)
	sed -i '1i # generated by make views from the routed ec_thp' $(3)/ec_thp.lef
	sed -i '1i /* generated by make views from the routed ec_thp, SS corner of the func constraints */' \
		$(3)/ec_thp_ss.lib
	sed -i '1i /* generated by make views from the routed ec_thp, FF corner of the func constraints */' \
		$(3)/ec_thp_ff.lib
endef

.PHONY: views
views: final
	$(ORFS) vars >/dev/null
	$(call write_views,$(RESULTS),$(OBJECTS),$(VIEWS))

# The check runs on the views as they stand and makes them only when one is
# missing, so that it can be tried on a view damaged on purpose.
VIEW_FILES = $(addprefix $(VIEWS)/,ec_thp.gds ec_thp.v ec_thp.lef ec_thp_ss.lib ec_thp_ff.lib ec_thp_func.sdc)

$(VIEW_FILES) &:
	$(MAKE) views

.PHONY: check-views
check-views: | $(VIEW_FILES)
	$(ORFS) vars >/dev/null
	. $(OBJECTS)/vars.sh && scripts/check_views.sh $(VIEWS) $(RESULTS)

# the layout, its checks and views, then sign-off
SIGNOFF_THREADS = 8

.PHONY: signoff
signoff: flow check-final views check-views
	signoff run signoff/ec_thp.toml -j $(SIGNOFF_THREADS) --out $(FLOW_WORK)/signoff

# power by group, hold buffers by endpoint and hold correlation, read from a
# finished sign-off run
.PHONY: measure
measure:
	BUILD=$(FLOW_WORK) OUT=$(FLOW_WORK)/measure THREADS=4 scripts/measure/run.sh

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
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	signoff run signoff/ec_thp.toml -j $(FLOW_THREADS) --only $(CI_CHECKS) --out $(FLOW_WORK)/ci
	$(MAKE) check-unit check-4state
	$(MAKE) ci-flow early
