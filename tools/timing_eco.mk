# TIMING ECO
# The stage runs on laypnr inside the stock flow's environment, under its own
# flow variant, with laypnr's own repair after routing in a hook. Each pass
# loads one corner.
TIMING_ECO_REPAIR_TCL := $(TOOLS_DIR)/timing_eco_repair.tcl
# $(1): script, $(2): pass, $(3): corner, then its environment
timing_eco_script = TIMING_ECO_PASS=$(2) TIMING_ECO_REPAIR_TCL=$(TIMING_ECO_REPAIR_TCL) $(layout_flow) \
    FLOW_VARIANT=$(TIMING_ECO_NAME) CORNERS=$(3) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(2) run
