# SPARE-CELL BASE
# The low-power build's flow settings and frame, with a spare stage after
# global placement.
SPARES_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARES_FLOW_DIR)/../lowpower/config.mk

# SPARE CELLS
# A grid point that falls on a macro, its keep-out or the notch moves to the
# nearest free place within half a pitch, unless another cluster stands
# within 140 um of it. The L's 1.56 mm2 of rows then take 43 clusters at a
# pitch of 220 um, and 99% of the logic cells have one within 140 um. A grid
# of 200 um gave 52 clusters, and dropping the moved points left the bands
# along the macros' edges 200 to 300 um from the nearest cluster. A cluster
# holds the gates that a small fix needs, a delay cell of the kind hold
# repair uses, a scan flop on clk and its own tie cells. Clusters within
# 300 um of the configuration block's bus registers add two flops on
# cfg_clk. The block's settings registers lie some 600 um away, across the
# middle of the die, but a change of the register map starts at the bus.
export POST_GLOBAL_PLACE_TCL = $(SPARES_FLOW_DIR)/../spares.tcl
export SPARE_PITCH = 220
export SPARE_MOVE = 110
export SPARE_SPACING = 140
export SPARE_CELLS = flop sg13g2_sdfrbpq_1 1 inv sg13g2_inv_1 2 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 \
    and2 sg13g2_and2_1 2 or2 sg13g2_or2_1 2 xor2 sg13g2_xor2_1 1 mux2 sg13g2_mux2_1 1 a21oi sg13g2_a21oi_1 1 \
    o21ai sg13g2_o21ai_1 1 buf sg13g2_buf_2 1 delay sg13g2_dlygate4sd3_1 1 tielo sg13g2_tielo 1 tiehi sg13g2_tiehi 1
export SPARE_CONFIG_CELLS = u_config.write_* u_config.read_* u_config.s_axil_*
export SPARE_CONFIG_REACH = 300
export SPARE_CONFIG_FLOPS = 2

# A spare flop on clk costs about 6 uW at its clock pin, and the tree gives
# each one a branch of its own, balanced to the registers' insertion delay,
# which costs about as much again and spreads into the trunk. The scan flop
# on clk therefore stands in every other cluster, in a checkerboard over the
# grid, so that one is within about 310 um of every logic cell.
export SPARE_CLK_FLOP_EVERY = 2

# A cluster's cells stand in rows of about 28 um, and its site keeps a box of
# 40 by 20 um clear of blockages and of gcells above 80% routing use.
export SPARE_ROW_LENGTH = 28
export SPARE_HALF_WIDTH = 20
export SPARE_HALF_HEIGHT = 10
export SPARE_CROWDING = 0.8
