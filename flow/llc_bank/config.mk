# LLC bank layout settings

LLC_BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LLC_ROOT := $(abspath $(LLC_BANK_FLOW)/../..)

# Design
export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank
export PLATFORM = asap7
export SDC_FILE = $(LLC_ROOT)/constraints/llc_bank.sdc
export SYNTH_NETLIST_FILES ?= $(LLC_ROOT)/build/llc_bank/synth/llc_bank.v

# Libraries at the slow corner
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = 0 0 211.68 190.08
export CORE_AREA = 0 0.54 211.68 190.08
export FOOTPRINT_TCL = $(LLC_BANK_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(LLC_BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LLC_BANK_FLOW)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(LLC_BANK_FLOW)/macros.tcl
export PRE_TAPCELL_TCL = $(LLC_BANK_FLOW)/keepouts.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LLC_BANK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LLC_ROOT)/flow/common/check_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LLC_BANK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LLC_ROOT)/flow/common/repair_placed.tcl
export SKIP_REPORT_METRICS ?= 0

# Timing in the layout flow: the functional clock with scan_en free, at
# the slow and the fast corner, so that repair sees hold at FF and the
# shift paths too. The SRAM views are typical only and serve both corners.
export SIGNOFF_MODE = flow
export LLC_SDC_FILE = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree: SRAM clock pins on the register tree, and repair on the
# built tree with the constraints read again (see cts_post.tcl)
export PRE_CTS_TCL = $(LLC_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(LLC_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_INCREMENTAL_REPAIR = 0
