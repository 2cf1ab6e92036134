# BLOCK
# The block's flow settings (flow/config.mk), and its frame.
BLOCK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BLOCK_FLOW_DIR)/../config.mk

# FRAME
# The chip's floorplan holds release 1.1's macro positions and signal pins,
# so every layout of the block keeps them (frame.txt, make frame), as the
# speed grade's and the low-power build's do.
export MACRO_FRAME = $(BLOCK_FLOW_DIR)/frame.txt
export PIN_FRAME = $(BLOCK_FLOW_DIR)/frame.txt

# CLOCK BALANCE
# The routed gap between the clocks fell short of the estimate at the tree
# by 142 ps in the block's and ECO 1's new layouts (22 ps read at the tree,
# -120 ps at the crossing registers; -40 and -182 ps), towards an early clk,
# and ECO 1's broke the 150 ps bound. The balance aims 150 ps later, as the
# low-power build's does.
export CLOCK_BALANCE_AIM = 0.15
