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

# both layouts, their checks and views, then sign-off of each into its own
# folder: release 1.3 and the metal-only ECO of release 1.4. The sign-off of
# 1.3 runs beside the ECO, on threads of its own.
SIGNOFF_THREADS = 6

.PHONY: signoff signoff-base signoff-lost
signoff: flow check-final views check-views
	( $(MAKE) signoff-base > $(FLOW_WORK)/signoff-base.log 2>&1; echo $$? > $(FLOW_WORK)/signoff-base.rc ) & \
	$(MAKE) eco-lost eco-lost-netlist eco-lost-check-final eco-lost-views eco-lost-check-views signoff-lost; status=$$?; \
	wait; cat $(FLOW_WORK)/signoff-base.log; \
	echo "sign-off of release 1.3: exit $$(cat $(FLOW_WORK)/signoff-base.rc)"; \
	[ $$status -eq 0 ] && [ "$$(cat $(FLOW_WORK)/signoff-base.rc)" = 0 ]

signoff-base:
	signoff run signoff/ec_thp.toml -j $(SIGNOFF_THREADS) --out $(FLOW_WORK)/signoff

# equiv and gate-level simulation compare with the patched synthesis
signoff-lost: eco-lost-netlist
	signoff run signoff/ec_thp_clip_lost.toml -j $(FLOW_THREADS) --out $(LOST_WORK)/signoff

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
ci: eco-lost-sources
	mkdir -p build
	signoff run signoff/ec_thp.toml -j 7 --only $(CI_CHECKS) --out $(FLOW_WORK)/ci \
		> build/ci-base.log 2>&1 & base=$$!; \
	signoff run signoff/ec_thp_clip_lost.toml -j 7 --only $(CI_CHECKS) --out $(LOST_WORK)/ci \
		> build/ci-lost.log 2>&1; lost=$$?; \
	wait $$base; base=$$?; cat build/ci-base.log build/ci-lost.log; \
	[ $$base -eq 0 ] && [ $$lost -eq 0 ]
	$(MAKE) check-unit check-4state eco-lost-check-unit eco-lost-check-4state
	$(MAKE) ci-flow early

# release 1.4: CLIP_LOST and ID 0x4543_0104, a metal-only ECO on the routed
# 1.3 block. The patched copy of the sources is synthesised as the base is,
# for the equivalence check; the layout change is made of spare cells alone.
LOST_DIR = eco/clip_lost
LOST_WORK = $(CURDIR)/build/eco_lost
LOST_SRC = $(LOST_WORK)/src
LOST_FLOW = $(LOST_WORK)/flow
LOST_RESULTS = $(LOST_FLOW)/results/asap7/ec_thp/base
LOST_OBJECTS = $(LOST_FLOW)/objects/asap7/ec_thp/base
LOST_LOGS = $(LOST_FLOW)/logs/asap7/ec_thp/base
LOST_REPORTS = $(LOST_FLOW)/reports/asap7/ec_thp/base
LOST_VIEWS = $(LOST_WORK)/views
LOST_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(LOST_SRC)/flow/config.mk WORK_HOME=$(LOST_FLOW) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)'

LOST_SOURCES_INPUTS = $(wildcard rtl/* tb/* model/* constraints/* flow/* $(LOST_DIR)/*.patch) \
	design.json scripts/eco_sources.sh
LOST_NETLIST_INPUTS = $(STAMPS)/eco-lost-sources

$(eval $(call stage,eco-lost-sources,,$(LOST_SOURCES_INPUTS),\
	scripts/eco_sources.sh $(LOST_DIR) $(LOST_SRC),$(LOST_SRC)/rtl/ec_thp.sv))
$(eval $(call stage,eco-lost-netlist,eco-lost-sources,$(LOST_NETLIST_INPUTS),\
	$(LOST_ORFS) yosys-dependencies do-yosys-canonicalize do-yosys,$(LOST_RESULTS)/1_2_yosys.v))

# The ECO starts from a copy of the routed 1.3 block. eco_spares.tcl rewires
# the spares that eco/clip_lost/spares.tsv names and the ID's tie pairs;
# eco_route.py routes the changed nets with every other wire held, and the
# flow's last report and GDS steps then run on the result.
LOST_TOOL = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
LOST_EDIT_INPUTS = $(STAMPS)/final $(STAMPS)/eco-lost-sources $(LOST_DIR)/spares.tsv $(LOST_DIR)/reroute.tsv \
	scripts/eco_spares.tcl scripts/eco_id_swap.tcl
LOST_ROUTE_INPUTS = $(STAMPS)/eco-lost-edit scripts/eco_route.py $(LOST_DIR)/keepouts.tsv
LOST_FINAL_INPUTS = $(STAMPS)/eco-lost-route $(FLOW_CONFIG) flow/final_layers.tcl
LOST_ROUTE = export FLOW_HOME=$(FLOW_HOME) && . $(OBJECTS)/vars.sh && cd $(LOST_OBJECTS) && \
	export ECO_NETS=$(LOST_OBJECTS)/eco_nets.txt ECO_THREADS=$(FLOW_THREADS) \
	ECO_DEF=$(LOST_OBJECTS)/eco_hold.def ECO_ROUTED_DEF=$(LOST_OBJECTS)/eco_routed.def \
	ECO_DRC=$(LOST_REPORTS)/eco_route_drc.rpt ECO_KEEPOUTS=$(CURDIR)/$(LOST_DIR)/keepouts.tsv && \
	ECO_PHASE=hold ECO_IN=$(LOST_RESULTS)/5_eco_edit.odb \
	$(LOST_TOOL) -python -log $(LOST_LOGS)/5_7_eco_hold.log $(CURDIR)/scripts/eco_route.py && \
	ECO_PHASE=route ECO_LEFS="$$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS" \
	$(LOST_TOOL) -python -log $(LOST_LOGS)/5_8_eco_route.log $(CURDIR)/scripts/eco_route.py && \
	ECO_PHASE=splice ECO_IN=$(LOST_RESULTS)/5_eco_edit.odb ECO_OUT=$(LOST_RESULTS)/6_1_fill.odb \
	$(LOST_TOOL) -python -log $(LOST_LOGS)/5_9_eco_splice.log $(CURDIR)/scripts/eco_route.py && \
	cp $(RESULTS)/6_final.sdc $(LOST_RESULTS)/5_route.sdc && \
	cp $(RESULTS)/6_final.sdc $(LOST_RESULTS)/6_1_fill.sdc

$(eval $(call stage,eco-lost-edit,final eco-lost-sources,$(LOST_EDIT_INPUTS),\
	$(LOST_ORFS) vars >/dev/null && \
	mkdir -p $(LOST_RESULTS) $(LOST_REPORTS) $(LOST_LOGS) $(LOST_OBJECTS) && \
	ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(LOST_RESULTS)/5_eco_edit.odb \
	ECO_TABLE=$(LOST_DIR)/spares.tsv ECO_REROUTE=$(LOST_DIR)/reroute.tsv ID_PACKAGE=$(LOST_SRC)/rtl/ec_thp_pkg.sv \
	ECO_NETS=$(LOST_OBJECTS)/eco_nets.txt USED_SPARES=$(LOST_REPORTS)/spares_used.txt \
	$(LOST_TOOL) -log $(LOST_LOGS)/5_6_eco_edit.log scripts/eco_spares.tcl,$(LOST_RESULTS)/5_eco_edit.odb))
$(eval $(call stage,eco-lost-route,eco-lost-edit,$(LOST_ROUTE_INPUTS),\
	( $(LOST_ROUTE) ),$(LOST_RESULTS)/6_1_fill.odb))
$(eval $(call stage,eco-lost-final,eco-lost-route,$(LOST_FINAL_INPUTS),\
	$(LOST_ORFS) do-6_final.sdc do-6_report do-gds,$(LOST_RESULTS)/6_final.gds))

.PHONY: eco-lost
eco-lost: eco-lost-final

# the ECO's own checks, as the base's, on its layout; the spare, chain and
# scan checks read the list of used spares that the ECO wrote
LOST_USED = $(LOST_REPORTS)/spares_used.txt

.PHONY: eco-lost-check-final eco-lost-check-clock eco-lost-check-layers eco-lost-check-slvt \
	eco-lost-check-hold-buffers eco-lost-check-scan eco-lost-check-chains eco-lost-check-spares \
	eco-lost-check-id-ties eco-lost-check-4state eco-lost-check-unit eco-lost-views eco-lost-check-views
eco-lost-check-final: eco-lost-check-clock eco-lost-check-layers eco-lost-check-slvt \
	eco-lost-check-hold-buffers eco-lost-check-scan eco-lost-check-chains eco-lost-check-spares \
	eco-lost-check-id-ties eco-lost-check-4state eco-lost-check-unit

eco-lost-check-clock: eco-lost
	$(LOST_ORFS) vars >/dev/null
	$(call run_check_clock,$(LOST_RESULTS),$(LOST_OBJECTS))

eco-lost-check-layers: eco-lost
	ODB=$(LOST_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_layers.tcl

eco-lost-check-slvt: eco-lost
	ODB=$(LOST_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_slvt.tcl

eco-lost-check-hold-buffers: eco-lost
	ODB=$(LOST_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl

# These read the layout as it stands, so that they can be tried on one
# damaged on purpose.
eco-lost-check-scan:
	USED_SPARES=$(LOST_USED) scripts/scan_shift.sh $(LOST_RESULTS)/6_final.v

eco-lost-check-chains:
	USED_SPARES=$(LOST_USED) python3 scripts/check_chains.py $(LOST_RESULTS)/6_final.v

eco-lost-check-spares:
	ODB=$(LOST_RESULTS)/6_final.odb PLACED_ODB=$(RESULTS)/3_4_spares.odb USED_SPARES=$(LOST_USED) \
		openroad -exit -no_init -no_splash scripts/check_spares.tcl

eco-lost-check-id-ties:
	ODB=$(LOST_RESULTS)/6_final.odb SRC=$(LOST_SRC) openroad -exit -no_init -no_splash scripts/check_id_ties.tcl

# The four-state bench is the project's, in tests/, so its revision 1.4
# change is a case applied to the check's own copy. It is not named *.patch,
# which eco_sources.sh would apply to the sources.
eco-lost-check-4state: eco-lost-sources
	SRC=$(LOST_SRC) scripts/sim_4state.sh $(LOST_DIR)/4state_bench.diff

eco-lost-check-unit: eco-lost-sources
	SRC=$(LOST_SRC) scripts/unit_tests.sh

eco-lost-views: eco-lost
	$(LOST_ORFS) vars >/dev/null
	$(call write_views,$(LOST_RESULTS),$(LOST_OBJECTS),$(LOST_VIEWS))

LOST_VIEW_FILES = $(addprefix $(LOST_VIEWS)/,ec_thp.gds ec_thp.v ec_thp.lef ec_thp_ss.lib ec_thp_ff.lib ec_thp_func.sdc)

$(LOST_VIEW_FILES) &:
	$(MAKE) eco-lost-views

eco-lost-check-views: | $(LOST_VIEW_FILES)
	$(LOST_ORFS) vars >/dev/null
	. $(LOST_OBJECTS)/vars.sh && scripts/check_views.sh $(LOST_VIEWS) $(LOST_RESULTS)

# path timing through the changed nets, before and after, from the two
# sign-off runs
.PHONY: eco-lost-paths
eco-lost-paths:
	mkdir -p $(LOST_REPORTS)/paths
	for mode in func shift; do for corner in SS FF; do \
		for run in base:$(FLOW_WORK)/signoff eco:$(LOST_WORK)/signoff; do \
			SIGNOFF_DIR=$${run#*:} NETS=$(LOST_OBJECTS)/eco_nets.txt CORNER=$$corner MODE=$$mode \
			OUT=$(LOST_REPORTS)/paths/$${run%%:*}_$${mode}_$$corner.txt \
			openroad -no_splash -no_init -threads 1 -exit scripts/measure/eco_paths.tcl || exit 1; \
		done; \
	done; done
