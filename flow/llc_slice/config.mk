# LLC slice layout settings

LLC_SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LLC_ROOT := $(abspath $(LLC_SLICE_FLOW)/../..)
export LLC_BANK_VIEWS ?= $(LLC_ROOT)/build/llc_bank/views
LLC_BANK_FINAL ?= $(LLC_ROOT)/build/llc_bank/final

# Design
export DESIGN_NAME = llc_slice
export DESIGN_NICKNAME = llc_slice
export PLATFORM = asap7
export SDC_FILE = $(LLC_ROOT)/constraints/llc_slice.sdc
export SYNTH_NETLIST_FILES ?= $(LLC_ROOT)/build/llc_slice/synth/llc_slice.v

# Libraries at the slow corner, with the placed bank's abstract and view
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(LLC_BANK_VIEWS)/llc_bank.lef
# The floorplan and placement take the bank views with an ideal bank clock
# (LLC_BANK_VIEW_CLOCKS=_ideal, as the slice's clocks are ideal there), the
# clock tree and later stages those that time the bank's own tree.
LLC_BANK_VIEW_CLOCKS ?=
export ADDITIONAL_LIBS = $(LLC_BANK_VIEWS)/llc_bank_SS$(LLC_BANK_VIEW_CLOCKS).lib
export ADDITIONAL_GDS = $(LLC_BANK_FINAL)/llc_bank.gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = 0 0 892.08 475.20
export CORE_AREA = 0 0.54 892.08 474.66
export FOOTPRINT_TCL = $(LLC_SLICE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(LLC_SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LLC_SLICE_FLOW)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(LLC_SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export PRE_TAPCELL_TCL = $(LLC_SLICE_FLOW)/keepouts.tcl
export POST_TAPCELL_TCL = $(LLC_SLICE_FLOW)/channels.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LLC_SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LLC_SLICE_FLOW)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The merges stand by column beside their banks, so what is left at the
# middle of the spine is the port units. At 0.85 they packed into a global
# route overflow there, and 0.6 spreads them over more tracks.
export PLACE_DENSITY = 0.6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LLC_SLICE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(LLC_SLICE_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(LLC_ROOT)/flow/common/repair_placed.tcl

# Timing in the layout flow: the functional clocks with scan_en free, at
# the slow and the fast corner, each with the bank's view of that corner
export SIGNOFF_MODE = flow
export LLC_SDC_FILE = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LLC_BANK_VIEWS)/llc_bank_SS$(LLC_BANK_VIEW_CLOCKS).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LLC_BANK_VIEWS)/llc_bank_FF$(LLC_BANK_VIEW_CLOCKS).lib

# Clock tree: the banks stay on the tree, which balances each bank's clock
# pin by the clock tree path of its view; repair on the built tree with
# the constraints read again
export PRE_CTS_TCL = $(LLC_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(LLC_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing: nets across a bank row keep wide M7 spacing and stay off the
# rows' M3 and M5 (route_rules.tcl)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(LLC_SLICE_FLOW)/route_rules.tcl

# Repair slew and capacitance with margin, since the sign-off extraction
# read up to 0.21 ns on long spine nets that the flow's own met 0.12 ns
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
