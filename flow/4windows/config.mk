# FOUR-WINDOW DERIVATIVE
# The block's flow settings (flow/config.mk), and below them only what the
# derivative needs, each with its reason.
DERIV_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DERIV_FLOW_DIR)/../config.mk

# DESIGN
# The derivative's synthesis. Constraints and shift mode are the block's.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/4windows/synth/blumenau_spec.v

# FLOORPLAN
# Height of the L's bounding box in um, fixed from the derivative's first
# synthesis (run 20): cells with scan twins 846,438 um2 and eight macros
# 489,464 um2 at 53% gave 1,549.4 um, snapped to 205 double rows of 7.56 um,
# so the box is 2,169.60 x 1,549.80 um.
export BOX_HEIGHT = 1549.80

# Window 3 stands in row B beside window 2, so its logic belongs to the
# lower band.
export LOWER_BAND_UNITS = u_window[2] u_window[3] u_engine[0].u_fft u_engine[1].u_fft

# PLACEMENT
# The crossbar and the scheduler, which the rows share, draw their cells
# towards the engines, and at the block's target density both bands stay
# under it, so nothing pushes them up: the derivative's layout of the mended
# RTL filled the lower band to 50.2% and the upper to 44.5%, past the 5
# points that the floorplan check allows. A target density at the bands'
# mean fill spreads them over both.
export PLACE_DENSITY = 0.50

# POWER GRID
# The TopMetal1 strap next to the notch stands past the ends of the rows
# above the notch's south edge, so the grid joins no rail to it. Those rails
# are carried to it (run 24). Where rows end between the two straps of a
# pair (that strap's VSS partner stands in the notch, and the bank SRAMs' west
# edge splits another pair), the missing supply gets a strap beside the
# other's, with its mirror image (run 26).
export POST_PDN_TCL = $(FLOW_DIR)/notch_rails.tcl

# CLOCK BALANCE
# The cfg_clk balance (flow/post_cts.tcl) reads the gap to clk with
# placement parasitics. In the derivative the routed gap fell short of that
# reading by 87 ps (run 23, 9 buffers, -5 ps read at the tree) and by 107 ps
# (run 26, 7 buffers, -50 ps read), where the tree's root stood 300 um from
# the port and the last balance buffer drove the wire to it. Run 26's
# -157 ps at the crossing registers broke the 150 ps bound, so the balance
# here leaves clk 100 ps later at the tree than the block's does (run 28).
export CLOCK_BALANCE_AIM = 0.10

# DECOUPLING
# The workload at four windows drew 41.34 mW at 133 MHz (run 22), a
# switched capacitance of 215.3 pF a cycle, so a 10% droop needed
# 9 x 215.3 = 1,938 pF. After the grid and clock balance changes it draws
# 41.64 mW (run 28), 216.9 pF a cycle, which left 1,938 pF a droop of 10.07%.
# 9 x 216.9 = 1,952 pF, and 1% more covers the power that the layout itself
# moves (0.7% from run 23 to run 28): 1,972 pF.
export DECAP_TARGET_PF = 1972
