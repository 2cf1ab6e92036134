# 150 MHZ SPEED GRADE
# The block's flow settings (flow/config.mk), and below them only what the
# grade needs, each with its reason.
GRADE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW_DIR)/../config.mk

# DESIGN
# The grade's synthesis and its functional constraints at 6.666 ns and
# 13.332 ns. The shift mode is the block's.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade_150mhz/synth/blumenau_spec.v
export SDC_FILE = $(PROJECT_DIR)/constraints/grade_150mhz/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/grade_150mhz/func.sdc

# FRAME
# The chip swaps the grade's views for release 1.1's without touching its
# floorplan, so macro positions and every signal pin come from release 1.1's
# routed layout (frame.txt, make grade-frame), not from the grade's synthesized
# band areas. The outline follows from BOX_HEIGHT, as the block's does.
export MACRO_FRAME = $(GRADE_FLOW_DIR)/frame.txt
export PIN_FRAME = $(GRADE_FLOW_DIR)/frame.txt

# FLOORPLAN CHECK
# The outline is fixed, so the check holds the grade to the utilization over
# the L that its own placement measured there (54.9% in run 15), not to the
# block's 53%; the block's 5 points either way still apply.
export FLOORPLAN_UTILIZATION = 55

# DECOUPLING
# The workload drew 40.60 mW at 150 MHz in run 16, a switched capacitance of
# 188.0 pF a cycle, so a 10% droop needed 9 x 188.0 = 1,692 pF. The mended
# layout drew 40.62 mW (run 42), 188.1 pF a cycle, and 1,692 pF left a droop
# of 10.002%. The target is 9 x 188.1 pF and 2% for the power that the layout
# itself moves: 1,727 pF.
export DECAP_TARGET_PF = 1727

# CLOCK BALANCE
# The routed gap between the clocks fell 170 ps short of the estimate at the
# tree (-38 ps read, -208 ps at the crossing registers), towards an early
# clk, past the 150 ps bound, so the balance aims 150 ps later, as the
# low-power build's does.
export CLOCK_BALANCE_AIM = 0.15
