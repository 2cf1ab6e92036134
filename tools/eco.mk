# ECO
# Synthesis of the patched copy with the project's script, and the
# equivalence run that names the registers whose next state changed. The run
# pairs registers by name, so it stops without a verdict at the new ones
# (exit 2) and lists the points that differ; any other exit is a failure.

# $(1): netlist, $(2): stages folder, $(3): reports folder, $(4): unit table, $(5): RTL files
eco_synthesize = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    NUM_CORES=$(THREADS) DESIGN_NAME=$(DESIGN) VERILOG_FILES="$(5)" SDC_FILE=$(FUNC_SDC) \
    SYNTH_NETLIST=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) SYNTH_UNITS=$(4) RESETS_TIMED=1 \
    gatesyn $(TOOLS_DIR)/synth.tcl

define eco_changed_job
input_paths: ['in/start.v', 'in/patched.v']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]
registers: paired
clock: ['clk', 'cfg_clk']
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
threads: $(THREADS)
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
endef
export eco_changed_job

# $(1): folder
eco_changed = cd $(1) && echo "$$eco_changed_job" > job.yaml && { eqcheck --config job.yaml > run.log 2>&1; \
    status=$$?; [ $$status -eq 0 ] || [ $$status -eq 1 ] || [ $$status -eq 2 ] || { tail -5 run.log; exit 1; }; }

# The ECO runs on laypnr inside the stock flow's environment, under its own
# flow variant. Its repair after routing is laypnr's own command, in a hook.
ECO_REPAIR_TCL := $(TOOLS_DIR)/eco_repair.tcl
# $(1): script, then its environment
eco_flow_script = ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) $(layout_flow) FLOW_VARIANT=$(ECO_NAME) RUN_SCRIPT=$(1) \
    RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) run

# The reference of the patched RTL for the proof of its synthesis, which has
# no scan yet, so the scan outputs stay on both sides.
# $(1): reference netlist, $(2): RTL files
eco_reference = gatesyn ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) -o $(1) $(2)
