FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PDK_ROOT ?= /opt/pdk

# DESIGN
export DESIGN_NAME = blumenau_spec
export DESIGN_NICKNAME = blumenau_spec
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/blumenau_spec.v
export SYNTH_UNITS ?= $(PROJECT_DIR)/build/synth/units.txt
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# The flow resets SDC_FILE before the clock tree step, so the constraints are
# sourced again under a name of their own.
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# The flow leaves scan_en free in the functional constraints, so that repair
# meets hold on the shift paths too.
export SCAN_EN_FREE = 1

# Runs repeat exactly only with a fixed thread count.
export NUM_CORES = 8

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# SCAN
# Each flop and its scan twin
export SCAN_FLOPS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_CHAINS = 8

# CORNERS
# Setup at slow, hold at both, with the macros' views in each.
export CORNERS = slow fast

# FLOORPLAN
# Height of the L's bounding box in um. Left empty, it follows from the
# utilization. It was fixed at RTL freeze (RTL of commit 73fecf8), where 53%
# gave 1,440.4 um, snapped to 191 double rows of 7.56 um.
export BOX_HEIGHT = 1443.96
export BOX_UTILIZATION = 53

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/notch.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# The macros are placed by script with keep-outs of their own, so the stock
# macro placer adds no halos.
export MACRO_PLACE_HALO = 0 0

# Strip spacing in um
export STRIP_EDGE = 20
export STRIP_SPACING = 40
export STRIP_CHANNEL = 80

# Units whose logic sits in each band of the west arm, by instance path, and
# the synthesis table of their areas
export UPPER_BAND_UNITS = u_window[0] u_window[1]
export LOWER_BAND_UNITS = u_window[2] u_engine[0].u_fft u_engine[1].u_fft

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# CLOCK TREE
# The IHP fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair keeps 0.5 ns of setup in hand, since a slack that is merely positive
# left an 800 um net on a flop's output unbuffered (0.33 ns after routing).
export SETUP_SLACK_MARGIN = 0.5
# Every input keeps VIEWS_HOLD_MARGIN of hold in the timing views, beyond the
# uncertainty. The views count from the midpoint of the clock tree path,
# which at the fast corner lies 0.12 ns before the mean register arrival that
# the functional constraints count from, so repair works to PORT_HOLD_MARGIN.
export PORT_HOLD_MARGIN = 0.35
export VIEWS_HOLD_MARGIN = 0.2

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# DECOUPLING
# Decap cells placed after detailed routing broke rule M1.b, so they go in
# before it. The target holds the droop of the workload's switched charge to
# 10%, and each cell's capacitance is the circuit simulator's at
# the slow corner (make decap-capacitance), in fF.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF = 1677
export DECAP_CELLS = sg13g2_decap_8 33.77 sg13g2_decap_4 17.07
export DECAP_REACH = 10
export DECAP_SRAM_REACH = 40
export DECAP_DENSE_FLOPS = 8

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
