# ORFS design configuration of ec_thp

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# design
export DESIGN_NAME = ec_thp
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
# the RTL files as design.json lists them, so the flow builds what sign-off reads
export RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SCRIPTS)/ec_thp.sdc
export EC_THP_SDC = $(SDC_FILE)

# SRAM macro. Its Liberty exists at the typical corner only, so the same
# view stands in at both corners and the SDC derates it.
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# synthesis
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_cells.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1250

# floorplan
# The outline was set at RTL freeze, where 46% starting utilization gave
# 20,934 um2. The die is that area at 4:3 on the row and site grid: 449 rows
# of 3,018 sites from the first legal origin, and about 2 um to each edge.
export DIE_AREA = 0 0 167.067 125.300
export CORE_AREA = 2.052 2.160 165.024 123.390
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SRAM_CHANNEL = 15
export SRAM_BAND_SHARE = 0.45
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_checks.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_checks.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# repair
# Routed wires came out slower than the estimates that repair works from:
# 346 ps of slew at FF for a limit of 320 on one broadcast net. Repair aims
# 15% below the slew limit.
export SLEW_MARGIN = 15

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan and spares
# Flops become scan flops before the core is sized, and the ID tie cells are
# kept from the floorplan's tie repair. Once global placement has placed the
# logic, the chains are stitched, the ID tie pairs are put side by side and
# the spare cells go in.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_prepare.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_prepare.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 10 ps before routing, and the routed ECO, which reads
# hold exactly as sign-off does, mends what routing takes below 10 ps. At
# global routing the flow read hold a mean 3 to 4 ps more optimistically
# than sign-off, with a tail to 29 ps, so a margin that covered the tail
# cost 6,147 hold buffers. The derivation is in the plan.
export HOLD_SLACK_MARGIN = 10

# routing
# Antennas are repaired in our own hook, with a ratio margin.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
