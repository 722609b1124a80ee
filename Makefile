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
	flow/pdn.tcl flow/flow_checks.tcl flow/floorplan_checks.tcl flow/pdn_checks.tcl \
	flow/scan_swap.tcl
PLACE_INPUTS = $(STAMPS)/floorplan $(FLOW_CONFIG) flow/flow_checks.tcl flow/place_checks.tcl
CTS_INPUTS = $(STAMPS)/place $(FLOW_CONFIG) flow/scan_stitch.tcl flow/cts_prepare.tcl \
	flow/cts_finish.tcl constraints/ec_thp.sdc
GRT_INPUTS = $(STAMPS)/cts $(FLOW_CONFIG) flow/route_antennas.tcl
ROUTE_INPUTS = $(STAMPS)/grt $(FLOW_CONFIG)
ECO_INPUTS = $(STAMPS)/route $(FLOW_CONFIG) flow/eco.tcl constraints/ec_thp.sdc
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
.PHONY: check-final check-clock check-layers check-slvt check-hold-buffers check-scan check-4state check-unit
check-final: check-clock check-layers check-slvt check-hold-buffers check-scan check-4state check-unit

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

# release 1.2: the clip counter, a functional ECO on the routed 1.1 block
# The patched copy of the sources is synthesised as the base is. The patch
# goes into a copy of the routed 1.1 database, and the flow's last stage
# then runs on it in a work folder of its own.
ECO_DIR = eco/clip_count
ECO_WORK = $(CURDIR)/build/eco_clip
ECO_SRC = $(ECO_WORK)/src
ECO_FLOW = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/ec_thp/base
ECO_OBJECTS = $(ECO_FLOW)/objects/asap7/ec_thp/base
ECO_LOGS = $(ECO_FLOW)/logs/asap7/ec_thp/base
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/ec_thp/base
ECO_VIEWS = $(ECO_WORK)/views
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ECO_SRC)/flow/config.mk WORK_HOME=$(ECO_FLOW) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)'
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) $(LIB_DIR)/fakeregfile_64x64.lib
ECO_RUN = $(ECO_ORFS) vars >/dev/null && . $(ECO_OBJECTS)/vars.sh && \
	cd $(FLOW_HOME) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	ECO_PATCH=$(ECO_OBJECTS)/eco_patch.tcl ECO_SDC=$(ECO_SRC)/flow/ec_thp.sdc
ECO_PHASE_TOOL = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

ECO_SOURCES_INPUTS = $(wildcard rtl/* tb/* model/* constraints/* flow/* $(ECO_DIR)/*.patch) \
	design.json scripts/eco_sources.sh
ECO_NETLIST_INPUTS = $(STAMPS)/eco-sources
ECO_PATCH_INPUTS = $(STAMPS)/final $(STAMPS)/eco-netlist scripts/eco_dump.tcl \
	scripts/eco_patch.py scripts/eco_netlist.py
ECO_EDIT_INPUTS = $(STAMPS)/eco-patch scripts/eco_functional.tcl
ECO_REPAIR_INPUTS = $(STAMPS)/eco-edit scripts/eco_functional.tcl
ECO_FINAL_INPUTS = $(STAMPS)/eco-repair

$(eval $(call stage,eco-sources,,$(ECO_SOURCES_INPUTS),\
	scripts/eco_sources.sh $(ECO_DIR) $(ECO_SRC),$(ECO_SRC)/rtl/ec_thp.sv))
$(eval $(call stage,eco-netlist,eco-sources,$(ECO_NETLIST_INPUTS),\
	$(ECO_ORFS) yosys-dependencies do-yosys-canonicalize do-yosys,$(ECO_RESULTS)/1_2_yosys.v))
$(eval $(call stage,eco-patch,final eco-netlist,$(ECO_PATCH_INPUTS),\
	mkdir -p $(ECO_OBJECTS) $(ECO_REPORTS) && \
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_start.odb && \
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco_start.sdc && \
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_4_eco_start.spef && \
	ODB=$(ECO_RESULTS)/5_4_eco_start.odb OUT_NETLIST=$(ECO_OBJECTS)/eco_start.v \
	OUT_PLACES=$(ECO_OBJECTS)/eco_start_places.tsv openroad -exit -no_init -no_splash scripts/eco_dump.tcl && \
	python3 scripts/eco_patch.py --layout $(ECO_OBJECTS)/eco_start.v \
	--places $(ECO_OBJECTS)/eco_start_places.tsv --patched $(ECO_RESULTS)/1_2_yosys.v \
	--lib $(ECO_LIBS) --prefix eco_clip --tcl $(ECO_OBJECTS)/eco_patch.tcl \
	--report $(ECO_REPORTS)/eco_patch.txt,$(ECO_OBJECTS)/eco_patch.tcl))
$(eval $(call stage,eco-edit,eco-patch,$(ECO_EDIT_INPUTS),\
	( $(ECO_RUN) && ECO_PHASE=edit $(ECO_PHASE_TOOL) -log $(ECO_LOGS)/5_5_eco_edit.log \
	$(CURDIR)/scripts/eco_functional.tcl ),$(ECO_RESULTS)/5_5_eco_edit.odb))
$(eval $(call stage,eco-repair,eco-edit,$(ECO_REPAIR_INPUTS),\
	( $(ECO_RUN) && ECO_PHASE=extract $(ECO_PHASE_TOOL) -log $(ECO_LOGS)/5_6_eco_extract.log \
	$(CURDIR)/scripts/eco_functional.tcl && \
	ECO_PHASE=repair $(ECO_PHASE_TOOL) -log $(ECO_LOGS)/5_7_eco_repair.log \
	$(CURDIR)/scripts/eco_functional.tcl ) && \
	cp $(ECO_RESULTS)/5_4_eco_start.sdc $(ECO_RESULTS)/5_route.sdc,$(ECO_RESULTS)/5_route.odb))
$(eval $(call stage,eco-final,eco-repair,$(ECO_FINAL_INPUTS),\
	$(ECO_ORFS) do-finish do-gds,$(ECO_RESULTS)/6_final.gds))

# the ECO's own checks, as the base's, on its layout
.PHONY: eco-flow eco-check-final eco-check-patch eco-check-clock eco-check-layers eco-check-slvt \
	eco-check-hold-buffers eco-check-scan eco-check-4state eco-check-unit eco-views eco-check-views
eco-flow: eco-final

eco-check-final: eco-check-clock eco-check-patch eco-check-layers eco-check-slvt \
	eco-check-hold-buffers eco-check-scan eco-check-4state eco-check-unit

# the final netlist against the patched synthesis, every endpoint by ABC's
# cec; it reads the netlists as they stand, so that it can be tried on one
# damaged on purpose
eco-check-patch:
	python3 scripts/eco_patch.py --check --layout $(ECO_RESULTS)/6_final.v \
		--patched $(ECO_RESULTS)/1_2_yosys.v --lib $(ECO_LIBS)

eco-check-clock: eco-final
	$(ECO_ORFS) vars >/dev/null
	$(call run_check_clock,$(ECO_RESULTS),$(ECO_OBJECTS))

eco-check-layers: eco-final
	ODB=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_layers.tcl

eco-check-slvt: eco-final
	ODB=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_slvt.tcl

eco-check-hold-buffers: eco-final
	ODB=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl

eco-check-scan: eco-final
	scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v

eco-check-4state: eco-sources
	SRC=$(ECO_SRC) scripts/sim_4state.sh

eco-check-unit: eco-sources
	SRC=$(ECO_SRC) scripts/unit_tests.sh

eco-views: eco-final
	$(ECO_ORFS) vars >/dev/null
	$(call write_views,$(ECO_RESULTS),$(ECO_OBJECTS),$(ECO_VIEWS))

ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/,ec_thp.gds ec_thp.v ec_thp.lef ec_thp_ss.lib ec_thp_ff.lib ec_thp_func.sdc)

$(ECO_VIEW_FILES) &:
	$(MAKE) eco-views

eco-check-views: | $(ECO_VIEW_FILES)
	$(ECO_ORFS) vars >/dev/null
	. $(ECO_OBJECTS)/vars.sh && scripts/check_views.sh $(ECO_VIEWS) $(ECO_RESULTS)

# both layouts, their checks and views, then sign-off of each into its own
# folder: release 1.1 and the ECO of release 1.2. The sign-off of 1.1 runs
# beside the ECO, on threads of its own.
SIGNOFF_THREADS = 6

.PHONY: signoff signoff-base signoff-clip
signoff: flow check-final views check-views
	( $(MAKE) signoff-base > $(FLOW_WORK)/signoff-base.log 2>&1; echo $$? > $(FLOW_WORK)/signoff-base.rc ) & \
	$(MAKE) eco-flow eco-check-final eco-views eco-check-views signoff-clip; status=$$?; \
	wait; cat $(FLOW_WORK)/signoff-base.log; \
	echo "sign-off of release 1.1: exit $$(cat $(FLOW_WORK)/signoff-base.rc)"; \
	[ $$status -eq 0 ] && [ "$$(cat $(FLOW_WORK)/signoff-base.rc)" = 0 ]

signoff-base:
	signoff run signoff/ec_thp.toml -j $(SIGNOFF_THREADS) --out $(FLOW_WORK)/signoff

signoff-clip:
	signoff run signoff/ec_thp_clip.toml -j $(FLOW_THREADS) --out $(ECO_WORK)/signoff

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

# CI: the sign-off checks that need no layout, of the base and of the ECO's
# patched sources side by side, then the flow and its checks
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci
ci: eco-sources
	signoff run signoff/ec_thp.toml -j 7 --only $(CI_CHECKS) > build/ci-base.log 2>&1 & base=$$!; \
	signoff run signoff/ec_thp_clip.toml -j 7 --only $(CI_CHECKS) > build/ci-clip.log 2>&1; clip=$$?; \
	wait $$base; base=$$?; cat build/ci-base.log build/ci-clip.log; \
	[ $$base -eq 0 ] && [ $$clip -eq 0 ]
	$(MAKE) check-unit eco-check-unit
	$(MAKE) ci-flow early
