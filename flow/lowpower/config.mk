# LOW-POWER BUILD
# The block's flow settings (flow/config.mk), and below them only what the
# low-power build needs, each with its reason.
LOWPOWER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LOWPOWER_FLOW_DIR)/../config.mk

# DESIGN
# The low-power synthesis; the constraints are the block's.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lowpower/synth/blumenau_spec.v

# FRAME
# The chip swaps the low-power views for release 1.2's without touching its
# floorplan, so macro positions and every signal pin come from release 1.1's
# routed layout (frame.txt, make lowpower-frame), as the speed grade's do.
export MACRO_FRAME = $(LOWPOWER_FLOW_DIR)/frame.txt
export PIN_FRAME = $(LOWPOWER_FLOW_DIR)/frame.txt

# CLOCK TREE
# The clock network drew 8.1 mW of release 1.2's 35.96 mW. Leaves of at most
# eight sinks need no more than sg13g2_buf_4, and a buf_16 draws four times a
# buf_4 per edge, so the leaves are built of the three smallest buffers and
# the levels above them of buf_8 at most. The leaves aim at a slew of 100 ps
# at the slow corner (about 70 ps typical, against the 150 ps that sign-off
# allows) rather than the libraries' 84 ps. A tree of buf_4 and smaller
# throughout drew 0.8 mW less but spread clk's registers over 350 to 440 ps
# at the slow corner (run 31). The slew aim and the tree's skew limit are
# passed in tools/.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_LEAF_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CLOCK_SLEW_AIM = 0.10
export CLOCK_SKEW_AIM = 0.25
include $(PROJECT_DIR)/tools/lowpower_flow.mk

# CLOCK BALANCE
# With this tree the routed gap between the clocks falls 140 to 200 ps short
# of the estimate at the tree, towards an early clk (run 31), so the balance
# aims 150 ps later.
export CLOCK_BALANCE_AIM = 0.15

# TIMING REPAIR
# Repair keeps 0.3 ns of setup in hand rather than the block's 0.5 ns, so it
# adds fewer and smaller cells.
export SETUP_SLACK_MARGIN = 0.3
