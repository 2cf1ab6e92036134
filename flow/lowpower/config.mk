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
