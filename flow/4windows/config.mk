# FOUR-WINDOW DERIVATIVE
# The block's flow settings (flow/config.mk), and below them only what the
# derivative needs, each with its reason.
DERIV_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DERIV_FLOW_DIR)/../config.mk

# DESIGN
# The derivative's synthesis. Constraints and shift mode are the block's.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/4windows/synth/blumenau_spec.v

# FLOORPLAN
# The outline is derived from the derivative's own netlist at 53%, as the
# block's was: left empty, the height follows from the utilization.
export BOX_HEIGHT =

# Window 3 stands in row B beside window 2, so its logic belongs to the
# lower band.
export LOWER_BAND_UNITS = u_window[2] u_window[3] u_engine[0].u_fft u_engine[1].u_fft
