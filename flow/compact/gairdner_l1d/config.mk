export DESIGN_NAME = gairdner_l1d
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/compact/eco/gairdner_l1d/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gairdner_l1d.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/compact/l1d_slice
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/l1d_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/l1d_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export DIE_AREA = 0 0 816.75 163.35
export CORE_AREA = 1.08 1.08 815.67 162.27
export SLICE_ORDER = 0 4 2 6 1 5 3 7
export SLICE_ORIGIN = 2.16 13.23
export SLICE_PITCH = 101.808
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl

# The clock enters level with the trunk's feed, which runs two rows above the
# leaves at 111.8 um, and the reset, scan enable and register port follow
# above it.
export WEST_PIN_FROM = 112.2
export WEST_PIN_GROUPS = clk {rst_n scan_en} {reg_req reg_ack reg_we reg_addr reg_wdata reg_rdata}
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_slices.tcl
export CENTRE_KEEPOUT = 390 13.5
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.02
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/band_vias.tcl
# The keep-out's rails join M5 on every second strap. With every fourth, the
# repair buffers legalized into the keep-out's lowest rows took the top's VSS
# drop to 2.62% (C11).
export BAND_VIA_STRAP_STEP = 2
export PDN_M5_STRAPS = 0.12 0.072 5.4 0.3
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.85
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 64 65 66 67 68 69 70 71 72 73 74 75
export SCAN_MAX_LENGTH = 400
export SCAN_BY_CLOCK_BRANCH = 1
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# BROADCASTS ON M6
# BROADCAST_ON_M6 = 1 holds the store routing, install and victim read
# broadcasts, the fill ID and beat and ev_ready to M6 and M7 from placement
# repair on, as the compact budgets assumed. It stays off, because the held
# nets came out slower, not faster: C9 missed setup by 13.5 ps where the same
# flow without it kept +7.6 ps (the record Compact routing, C9). A build laid
# out with the other setting must be restarted by hand from placement repair.
BROADCAST_ON_M6 ?= 0
ifeq ($(BROADCAST_ON_M6),1)
export PRE_RESIZE_TCL = $(PROJECT_DIR)/tools/broadcast_layers.tcl
export BROADCAST_PINS = st_array st_way* st_buffer* inst_* vic_* fill_id* fill_beat*
export BROADCAST_PORTS = ev_ready
export BROADCAST_LAYERS = M6-M7
endif

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, each with the
# slice's own view of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/l1d_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/l1d_slice_fast.lib

include $(dir $(DESIGN_CONFIG))/clock_route.mk
