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
