TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS = 8
TOOL_VERSIONS = gatesyn --version; laypnr --version
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# SYNTHESIS
# Standard cells first, since the first Liberty sets the units.
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# Scan flops come in after the floorplan and delay cells only for hold repair.
# The tristate, latch and plain clock gate cells have no use here.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* \
                 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# $(1): netlist, $(2): stages folder, $(3): reports folder, $(4): unit table
synthesize = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    NUM_CORES=$(THREADS) DESIGN_NAME=$(DESIGN) VERILOG_FILES="$(RTL)" SDC_FILE=$(FUNC_SDC) \
    SYNTH_NETLIST=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) SYNTH_UNITS=$(4) RESETS_TIMED=1 \
    gatesyn $(TOOLS_DIR)/synth.tcl

# LAYOUT
# The stock flow runs on laypnr, with the project's settings and hooks.
LAYPNR := $(shell command -v laypnr)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/$(FLOW_CONFIG) WORK_HOME=$(LAYOUT_DIR) SYNTH_UNITS=$(UNITS) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# $(1): script, then its environment
layout_script = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1)

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so
# it runs in the build folder's real path with its inputs one folder below.
# The reference and the netlist both lose the scan outputs, and scan_en is held
# low: scan is compared in functional mode.
reference = gatesyn ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
    --remove-port scan_out --threads $(THREADS) -o $(1) $(RTL)

define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 2400
report_json: report.json
log_file: eqcheck.log
endef
empty :=
space := $(empty) $(empty)
comma := ,
export equivalence_job

equivalence = cd $(1) && eqcheck --config job.yaml

# SIMULATION
# The four-state reset check runs the RTL with the kit's SRAM and cell models,
# which need their primitives first and no specify blocks.
SIM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1): file list, $(2): top module, $(3): plusargs
four_state_sim = poppy sim -nospecify -DFUNCTIONAL -f $(1) --top $(2) --seed 1 $(3)

# ROUTED NETLIST CHECKS
# The scan shift and the clock report run beside the flow, on four threads.
CHECK_THREADS = 4

# $(1): file list, $(2): top module, $(3): plusargs
netlist_sim = poppy sim -nospecify -DFUNCTIONAL --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed 1 $(3)

# $(1): script, then its environment
check_script = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) $(1)

# HAND-OFF VIEWS
# $(1): script, then its environment
view_script = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) $(1)
