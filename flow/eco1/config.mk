# ECO 1
# The block's flow settings and frame (flow/block/config.mk), and below them
# only what ECO 1's layout needs, each with its reason.
ECO1_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO1_FLOW_DIR)/../block/config.mk

# DECOUPLING
# The workload draws 36.67 mW at 133.3 MHz (run 42), a switched capacitance
# of 191.0 pF a cycle, so a 10% droop needs 9 x 191.0 = 1,719 pF, which the
# block's 1,677 pF fell short of (10.23%). The target adds 2% for the power
# that the layout itself moves: 1,754 pF.
export DECAP_TARGET_PF = 1754
