PROJECT := $(abspath .)
DESIGN := blumenau_spec
SOURCE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL := $(addprefix $(PROJECT)/,$(SOURCE_FILES))
FUNC_SDC := $(PROJECT)/constraints/func.sdc
SHIFT_SDC := $(PROJECT)/constraints/shift.sdc
# The sign-off configuration's name, and the flow's settings: the last file
# given is the one the flow reads, which includes the others. The speed
# grade sets its own (see SPEED GRADE).
LEVEL := $(DESIGN)
FLOW_CONFIG_FILES := flow/config.mk flow/block/config.mk
FLOW_CONFIG := $(lastword $(FLOW_CONFIG_FILES))

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

SYNTH_DIR := $(PROJECT)/build/synth
LAYOUT_DIR := $(PROJECT)/build/layout
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/base
EQUIVALENCE_DIR := $(realpath $(PROJECT)/build)/equivalence
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNITS := $(SYNTH_DIR)/units.txt

include tools/tools.mk
include tools/timing_eco.mk
include tools/lowpower.mk

export PDK_ROOT FLOW_HOME PLATFORM_DIR

.PHONY: all synth floorplan place cts route final gds check-floorplan early equivalence picture test clean decap-picture \
    function bench-run bank-figures reset-check reset-check-fault ci layout-picture congestion-map check-tools

all: place

# STAGE KEYS
# A stage runs again when the contents of its inputs change, whatever their
# dates. Its key hashes the previous stage's key, the names and contents of
# its own inputs and the tools' versions; the key names its stamp file.
stage_key = $(shell (echo $(1) $(2); cat $(2); $(3)) | sha256sum | cut -c1-16)

FLOW_SETTINGS := $(FLOW_CONFIG_FILES) flow/block/frame.txt tools/tools.mk
SYNTH_KEY := $(call stage_key,,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),$(FLOW_SETTINGS) $(FUNC_SDC) \
    flow/floorplan.tcl flow/notch.tcl flow/tracks.tcl flow/fastroute.tcl \
    flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/notch_rails.tcl,)
PLACE_KEY := $(call stage_key,$(FLOORPLAN_KEY),$(FLOW_SETTINGS) flow/scan_stitch.tcl flow/pins.tcl \
    flow/checks.tcl flow/export.tcl $(SHIFT_SDC),)
CTS_KEY := $(call stage_key,$(PLACE_KEY),$(FLOW_SETTINGS) flow/post_cts.tcl,)
ROUTE_KEY := $(call stage_key,$(CTS_KEY),$(FLOW_SETTINGS) flow/global_route.tcl flow/antennas.tcl flow/decap.tcl,)
FINAL_KEY := $(call stage_key,$(ROUTE_KEY),$(FLOW_SETTINGS),)

SYNTH_STAMP := $(SYNTH_DIR)/.done-$(SYNTH_KEY)
FLOORPLAN_STAMP := $(LAYOUT_DIR)/.floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP := $(LAYOUT_DIR)/.place-$(PLACE_KEY)
CTS_STAMP := $(LAYOUT_DIR)/.cts-$(CTS_KEY)
ROUTE_STAMP := $(LAYOUT_DIR)/.route-$(ROUTE_KEY)
FINAL_STAMP := $(LAYOUT_DIR)/.final-$(FINAL_KEY)

# The checks of a finished layout wait for these. The ECO's checks point
# them at its own stamps.
SYNTH_READY = $(SYNTH_STAMP)
LAYOUT_READY = $(FINAL_STAMP)

# Later stamps go whenever a stage runs again.
forget_from = rm -f $(foreach stage,$(1),$(LAYOUT_DIR)/.$(stage)-*)

# SYNTHESIS
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(call synthesize,$(NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/reports,$(UNITS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-042|ERROR' $(SYNTH_DIR)/synth.log || true
	cat $(UNITS)
	touch $@

# CLOCK GATING
# Every register group of eight bits or more is behind a gate of its own, or
# listed as free-running. The fault run strips the gate of one group from a
# copy of the register record, and the check must name that group.
CLOCK_GATING_FAULT_GROUP = u_engine[0].u_power.input_real

.PHONY: clock-gating clock-gating-fault
clock-gating: $(SYNTH_READY)
	python3 scripts/clock_gating.py $(SYNTH_DIR)/reports/registers.tsv rtl/free_running.txt \
	    > $(SYNTH_DIR)/reports/clock_gating.txt; status=$$?; cat $(SYNTH_DIR)/reports/clock_gating.txt; exit $$status

clock-gating-fault: clock-gating
	awk -F'\t' -v OFS='\t' -v group='$(CLOCK_GATING_FAULT_GROUP)' \
	    '{ name = $$1; sub(/\[[0-9]+\]$$/, "", name); if (name == group) $$6 = "-"; print }' \
	    $(SYNTH_DIR)/reports/registers.tsv > $(SYNTH_DIR)/reports/registers_fault.tsv
	! python3 scripts/clock_gating.py $(SYNTH_DIR)/reports/registers_fault.tsv rtl/free_running.txt \
	    > $(SYNTH_DIR)/reports/clock_gating_fault.txt
	grep -F 'FAIL $(CLOCK_GATING_FAULT_GROUP):' $(SYNTH_DIR)/reports/clock_gating_fault.txt

# FLOORPLAN
# The layout starts from the synthesized netlist, in a fresh folder.
floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(layout_flow) do-1_synth do-floorplan
	touch $@

# PLACEMENT
# The placed design is written as DEF, then held to its constraints in both
# modes and checked for legal macros and connected supplies.
place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	$(call forget_from,place cts route final)
	$(layout_flow) do-place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(LAYOUT_DIR)/placed.def LAYOUT_NETLIST=$(LAYOUT_DIR)/placed.v \
	    $(call layout_script,flow/export.tcl)
	$(MAKE) --no-print-directory layout-checks LAYOUT_DB=$(RESULTS)/3_place.odb
	touch $@

.PHONY: layout-checks
layout-checks:
	mkdir -p $(LAYOUT_DIR)/checks
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=$(SHIFT_SDC); \
	    CHECK_MODE=$$mode CHECK_SDC=$$sdc LAYOUT_DB=$(LAYOUT_DB) \
	    CHECK_LIBS="$(SYNTH_LIBS)" CHECK_REPORT=$(LAYOUT_DIR)/checks/$$mode.txt \
	    $(call layout_script,flow/checks.tcl) > $(LAYOUT_DIR)/checks/$$mode.log 2>&1 \
	    || { tail -40 $(LAYOUT_DIR)/checks/$$mode.log; exit 1; }; \
	done
	cat $(LAYOUT_DIR)/checks/func.txt

# The placement checks must fail on a copy of the placed layout in which one
# clock gate's test enable is tied low, and name that gate.
.PHONY: layout-checks-fault
layout-checks-fault: $(PLACE_STAMP)
	mkdir -p $(LAYOUT_DIR)/checks_fault
	LAYOUT_DB=$(RESULTS)/3_place.odb FAULT_DB=$(LAYOUT_DIR)/checks_fault/3_place.odb \
	    $(call layout_script,tests/cases/gate_test_enable_fault.tcl) > $(LAYOUT_DIR)/checks_fault/fault.log 2>&1
	! CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) LAYOUT_DB=$(LAYOUT_DIR)/checks_fault/3_place.odb \
	    CHECK_LIBS="$(SYNTH_LIBS)" CHECK_REPORT=$(LAYOUT_DIR)/checks_fault/func.txt \
	    $(call layout_script,flow/checks.tcl) > $(LAYOUT_DIR)/checks_fault/func.log 2>&1
	grep 'has its test enable off scan_en' $(LAYOUT_DIR)/checks_fault/func.log

# CLOCK TREE, ROUTING, FINISH
cts: $(CTS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(call forget_from,cts route final)
	$(layout_flow) do-cts
	touch $@

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(CTS_STAMP)
	$(call forget_from,route final)
	$(layout_flow) do-route
	touch $@

final: $(FINAL_STAMP)

$(FINAL_STAMP): | $(ROUTE_STAMP)
	$(call forget_from,final)
	cat $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/5_decap.txt
	! grep -q 'DECAP SHORT' $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/5_decap.txt
	$(layout_flow) do-finish do-gds
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(LAYOUT_DIR)/final.v \
	    $(call layout_script,flow/export.tcl)
	cp $(RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	touch $@

gds: final

# CHECKS
check-floorplan: $(PLACE_STAMP)
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def $(foreach file,$(FLOW_CONFIG_FILES),--config $(file)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# FRAME
# The frame file holds release 1.1's outline, macro positions and signal
# pins, written from its routed DEF, and the block's flow places from it.
# Since the block keeps that frame, make frame writes the same file again
# from the block's routed DEF. frame-check compares the block's placed and
# routed DEFs with it; a copy with one macro moved by a site and one pin
# moved must fail.
BLOCK_FRAME := flow/block/frame.txt
BLOCK_FRAME_DIR := $(PROJECT)/build/frame_check

.PHONY: frame frame-check
frame: $(FINAL_STAMP)
	python3 scripts/release_frame.py write $(LAYOUT_DIR)/final.def $(BLOCK_FRAME) --made-by "make frame"

frame-check: $(FINAL_STAMP)
	rm -rf $(BLOCK_FRAME_DIR)
	mkdir -p $(BLOCK_FRAME_DIR)
	for layout in placed final; do \
	    python3 scripts/release_frame.py compare $(BLOCK_FRAME) $(LAYOUT_DIR)/$$layout.def > $(BLOCK_FRAME_DIR)/$$layout.txt \
	        || { cat $(BLOCK_FRAME_DIR)/$$layout.txt; exit 1; }; \
	    tail -2 $(BLOCK_FRAME_DIR)/$$layout.txt; \
	done
	sed -f tests/cases/frame_fault.sed $(LAYOUT_DIR)/final.def > $(BLOCK_FRAME_DIR)/frame_fault.def
	! python3 scripts/release_frame.py compare $(BLOCK_FRAME) $(BLOCK_FRAME_DIR)/frame_fault.def > $(BLOCK_FRAME_DIR)/frame_fault.txt
	test "$$(grep -c '^FAIL' $(BLOCK_FRAME_DIR)/frame_fault.txt)" = 2

early: $(PLACE_STAMP)
	signoff run signoff/$(LEVEL).toml --early $(LAYOUT_DIR)/placed.def --out build/signoff/$(LEVEL).early

equivalence: $(PLACE_STAMP)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call reference,$(EQUIVALENCE_DIR)/in/reference.v) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v LAYOUT_REMOVE_PORTS=scan_out \
	    $(call layout_script,flow/export.tcl) > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	echo "$$equivalence_job" > $(EQUIVALENCE_DIR)/job.yaml
	$(call equivalence,$(EQUIVALENCE_DIR))

picture: $(PLACE_STAMP)
	DEF_FILE=$(LAYOUT_DIR)/placed.def IMAGE_DIR=$(LAYOUT_DIR) \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 8 flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# The small picture of the routed layout that the README shows, reduced to 64
# colours to keep it light.
LAYOUT_PICTURE = doc/images/layout.png

layout-picture: $(LAYOUT_READY)
	DEF_FILE=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(LAYOUT_DIR)/layout.png \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/layout_picture.tcl > $(LAYOUT_DIR)/layout_picture.log 2>&1
	convert $(LAYOUT_DIR)/layout.png -colors 64 $(LAYOUT_PICTURE)

# DECAP MAP
# The routed layout with its decap cells shaded.
decap-picture: $(FINAL_STAMP)
	mkdir -p $(PICTURE_DIR)
	DEF_FILE=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(PICTURE_DIR)/decap.png \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/decap_picture.tcl > $(PICTURE_DIR)/decap.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/decap.log; exit 1; }
	grep 'Picture: .* decap cells' $(PICTURE_DIR)/decap.log
	convert $(PICTURE_DIR)/decap.png -resize 900x -colors 64 $(PICTURE_DIR)/decap_small.png

# ROUTING CONGESTION
# The global route stage is passed as DEF and routed again for the heat map.
# The summary holds the router's own tables from the flow's log, then the
# tables of the rerun that the map shows.
PICTURE_DIR := $(PROJECT)/build/pictures
ROUTER_LOG := $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log
route_tables = sed -n '/Routing resources analysis/,/^$$/p; /^\[.*[Oo]verflow/p; /Final congestion report/,/^Total/p; /Total wirelength/p' $(1)

congestion-map: $(ROUTE_STAMP)
	rm -rf $(PICTURE_DIR)/congestion*
	mkdir -p $(PICTURE_DIR)
	LAYOUT_DB=$(RESULTS)/5_1_grt.odb LAYOUT_DEF=$(PICTURE_DIR)/congestion.def \
	    $(call check_script,flow/export.tcl) > $(PICTURE_DIR)/congestion_def.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/congestion_def.log; exit 1; }
	DEF_FILE=$(PICTURE_DIR)/congestion.def IMAGE_FILE=$(PICTURE_DIR)/congestion.png \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/congestion_map.tcl > $(PICTURE_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/congestion.log; exit 1; }
	grep -q 'Final congestion report' $(ROUTER_LOG)
	grep -q 'Final congestion report' $(PICTURE_DIR)/congestion.log
	{ echo "Global route of the flow, $(ROUTER_LOG)"; $(call route_tables,$(ROUTER_LOG)); echo; \
	  echo "Global route again for the map, $(PICTURE_DIR)/congestion.log"; $(call route_tables,$(PICTURE_DIR)/congestion.log); } \
	    > $(PICTURE_DIR)/congestion.txt
	test -s $(PICTURE_DIR)/congestion.png
	convert $(PICTURE_DIR)/congestion.png -resize 900x -colors 64 $(PICTURE_DIR)/congestion_small.png
	cat $(PICTURE_DIR)/congestion.txt

test:
	python3 -m pytest -q tests

# FUNCTION
# The lock, the design file, the bench with its coverage, and the mutants,
# judged by the sign-off command.
function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j 8 \
	    --out build/signoff/$(LEVEL).function

# One run of the bench in the simulator, such as make bench-run PLUSARGS=+test=rebin8, with
# probes bound at the FFT engines and accumulator banks, and in the low-power build at the
# downconverters' upper segments. A probe that sees a fault stops the run with an error.
BENCH_FILES := $(addprefix $(PROJECT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
BENCH_RUN_DIR := $(PROJECT)/build/bench_run
BANK_PROBES := $(PROJECT)/tb/bank_probes.sv
SEGMENT_PROBES :=
PLUSARGS = +test=model

bench-run:
	mkdir -p $(BENCH_RUN_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL) $(BENCH_FILES) $(BANK_PROBES) $(SEGMENT_PROBES) > $(BENCH_RUN_DIR)/files.f
	$(call four_state_sim,$(BENCH_RUN_DIR)/files.f,$(DESIGN)_tb,$(PLUSARGS)) > $(BENCH_RUN_DIR)/sim.log 2>&1 \
	    || { tail -20 $(BENCH_RUN_DIR)/sim.log; exit 1; }
	grep -E '^(FIGURE|BENCH|PROBE)' $(BENCH_RUN_DIR)/sim.log
	! grep -q '^BENCH FAIL' $(BENCH_RUN_DIR)/sim.log
	test "$$(grep '^BENCH' $(BENCH_RUN_DIR)/sim.log | tail -1)" = "BENCH PASS"

# The rebin 8 run must state both bank figures.
bank-figures:
	$(MAKE) --no-print-directory bench-run PLUSARGS=+test=rebin8
	grep -q '^FIGURE rebin8_updates_per_cycle ' $(BENCH_RUN_DIR)/sim.log
	grep -q '^FIGURE rebin8_updates_lost ' $(BENCH_RUN_DIR)/sim.log

# The rate with 256-point frames: two windows at decimations 16 and 128, one
# sample in 14.2 cycles offered. The run must state its rate, with the frames
# that each window completed and lost over the interval, and fails when the
# rate is above one sample in 10 cycles.
RATE_256_PLUSARGS = +test=pair256 +seed=1
RATE_256_LIMIT := 10

.PHONY: rate-256
rate-256:
	$(MAKE) --no-print-directory bench-run PLUSARGS="$(RATE_256_PLUSARGS)"
	grep -E '^pair: window [0-9]+ completed' $(BENCH_RUN_DIR)/sim.log
	rate=$$(sed -n 's/^FIGURE cycles_per_sample_256 \([0-9][0-9.]*\)$$/\1/p' $(BENCH_RUN_DIR)/sim.log); \
	test -n "$$rate" || { echo "rate with 256-point frames: no FIGURE cycles_per_sample_256 line"; exit 1; }; \
	if awk -v rate=$$rate -v limit=$(RATE_256_LIMIT) 'BEGIN { exit !(rate <= limit) }'; then \
	    echo "rate with 256-point frames: $$rate cycles per sample, at most $(RATE_256_LIMIT)"; \
	else \
	    echo "RATE MISS: $$rate cycles per sample with 256-point frames, above $(RATE_256_LIMIT)"; exit 1; \
	fi

# RESET TESTS
# The bus_resets run of the bench and, where the configuration has flags,
# the clear_resets run with the clear mask probe (tb/clear_probes.sv), which
# holds each clear mask over the first cfg_clk edge of a configuration
# reset, as a reset path slower than the toggle's would. The unmended copy is
# the configuration's sources with the patch in unmended/ that takes the
# reset mend out of its configuration block, and there each run must fail on
# the defects that the mend closes: a response held over a core reset pulse,
# an access taken in a core reset and never answered, and flags cleared by a
# configuration reset alone. RESET_PATCHES are the configuration's patches,
# UNMENDED_PATCH the one that takes the mend out, and RESET_FLAGS the flag
# registers that the clear test reads.
RESET_TESTS_DIR = $(PROJECT)/build/reset_tests
RESET_PATCHES =
UNMENDED_PATCH = unmended/block.patch
RESET_FLAGS =
RESET_BUS_RUN := +test=bus_resets
RESET_CLEAR_RUN := +test=clear_resets +hold_clear_masks

# $(1): RTL files, $(2): folder of the bench files, $(3): file list
reset_test_files = printf '%s\n' $(SIM_MODELS) $(1) $(addprefix $(2)/,spectrometer_model_pkg.sv blumenau_spec_tb.sv \
    bank_probes.sv $(if $(SEGMENT_PROBES),segment_probes.sv) $(if $(RESET_FLAGS),clear_probes.sv)) > $(3)

# $(1): file list, $(2): plusargs, $(3): log
reset_test_run = $(call four_state_sim,$(1),$(DESIGN)_tb,$(2)) > $(3) 2>&1 || { grep -v 'no time unit' $(3) | tail -20; exit 1; }

# $(1): log
reset_test_pass = ! grep '^BENCH FAIL' $(1) && test "$$(grep '^BENCH' $(1) | tail -1)" = "BENCH PASS" \
    || { tail -20 $(1); exit 1; }
reset_test_fail = test "$$(grep '^BENCH' $(1) | tail -1)" != "BENCH PASS" || { tail -20 $(1); exit 1; }

.PHONY: reset-tests reset-tests-unmended

reset-tests:
	rm -rf $(RESET_TESTS_DIR)
	mkdir -p $(RESET_TESTS_DIR)
	$(call reset_test_files,$(RTL),$(patsubst %/,%,$(dir $(firstword $(BANK_PROBES)))),$(RESET_TESTS_DIR)/files.f)
	$(call reset_test_run,$(RESET_TESTS_DIR)/files.f,$(RESET_BUS_RUN),$(RESET_TESTS_DIR)/bus_resets.log)
	$(call reset_test_pass,$(RESET_TESTS_DIR)/bus_resets.log)
	test "$$(grep -c '^bus resets: .* answered .* after the assertion$$' $(RESET_TESTS_DIR)/bus_resets.log)" = 24
	test "$$(grep -c '^bus resets: .* no response after the pulse$$' $(RESET_TESTS_DIR)/bus_resets.log)" = 2
	echo "bus resets: 24 resets with an access offered in the cfg_clk cycle of the assertion, 2 pulses over a waiting response"
ifneq ($(RESET_FLAGS),)
	$(call reset_test_run,$(RESET_TESTS_DIR)/files.f,$(RESET_CLEAR_RUN),$(RESET_TESTS_DIR)/clear_resets.log)
	$(call reset_test_pass,$(RESET_TESTS_DIR)/clear_resets.log)
	grep '^PROBE clear masks .* held over the first cfg_clk edge of 1 configuration resets$$' \
	    $(RESET_TESTS_DIR)/clear_resets.log
	grep '^clear resets: ' $(RESET_TESTS_DIR)/clear_resets.log
endif

reset-tests-unmended: reset-tests
	rm -rf $(RESET_TESTS_DIR)/unmended
	mkdir -p $(RESET_TESTS_DIR)/unmended
	python3 scripts/eco_source.py $(patsubst $(PROJECT)/%,%,$(RESET_TESTS_DIR))/unmended/source $(RESET_PATCHES) \
	    $(UNMENDED_PATCH) > $(RESET_TESTS_DIR)/unmended/source.log 2>&1 || { cat $(RESET_TESTS_DIR)/unmended/source.log; exit 1; }
	tail -1 $(RESET_TESTS_DIR)/unmended/source.log
	! grep -q 'negedge bus_ready' $(RESET_TESTS_DIR)/unmended/source/rtl/config_regs.sv
	$(call reset_test_files,$(addprefix $(RESET_TESTS_DIR)/unmended/source/,$(SOURCE_FILES)),\
	    $(RESET_TESTS_DIR)/unmended/source/tb,$(RESET_TESTS_DIR)/unmended/files.f)
	$(call reset_test_run,$(RESET_TESTS_DIR)/unmended/files.f,$(RESET_BUS_RUN),$(RESET_TESTS_DIR)/unmended/bus_resets.log)
	$(call reset_test_fail,$(RESET_TESTS_DIR)/unmended/bus_resets.log)
	grep '^BENCH FAIL .*: bus resets, write response over a core reset pulse: ready or valid high at a cfg_clk edge in reset (.* bvalid 1 ' \
	    $(RESET_TESTS_DIR)/unmended/bus_resets.log
	grep '^BENCH FAIL .*: bus resets, read data over a core reset pulse: ready or valid high at a cfg_clk edge in reset (.* rvalid 1)' \
	    $(RESET_TESTS_DIR)/unmended/bus_resets.log
	grep '^BENCH FAIL .*: bus resets, core reset of 1 cycles: write not answered and read not answered ' \
	    $(RESET_TESTS_DIR)/unmended/bus_resets.log
ifneq ($(RESET_FLAGS),)
	$(call reset_test_run,$(RESET_TESTS_DIR)/unmended/files.f,$(RESET_CLEAR_RUN),$(RESET_TESTS_DIR)/unmended/clear_resets.log)
	$(call reset_test_fail,$(RESET_TESTS_DIR)/unmended/clear_resets.log)
	for flag in $(RESET_FLAGS); do \
	    grep "^BENCH FAIL .*: clear resets: $$flag reads 0* after a configuration reset alone" \
	        $(RESET_TESTS_DIR)/unmended/clear_resets.log || exit 1; \
	done
endif

# CLEAR RESET PATHS
# Every input of the clears (toggles, masks and the mask's clock gate) is
# timed from the clear reset register, cfg_clk to cfg_clk, at the sign-off's
# slow parasitics, and none takes the synchronizer's output. The check reads
# the layout's DEF and the parasitics of its sign-off run, so it runs after
# that run. CLEAR_PATHS_NETS names the inputs of clears that a metal-only ECO
# added (ECO 2's). The fault run reads a layout before the mend, which must
# fail.
CLEAR_PATHS_DIR = $(PROJECT)/build/clear_paths
CLEAR_PATHS_SPEF = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
CLEAR_PATHS_NETS =
CLEAR_PATHS_FAULT_DEF = $(SP_DIR)/layout/final.def
CLEAR_PATHS_FAULT_SPEF = $(SP_DIR)/layout/results/ihp-sg13g2/$(DESIGN)/base/6_final.spef

# $(1): DEF, $(2): SPEF, $(3): report
clear_paths = PATHS_LIBS="$(CLOCK_LIBS_slow)" PATHS_LEFS="$(SYNTH_LEFS)" PATHS_DEF=$(1) PATHS_SPEF=$(2) \
    PATHS_SDC=$(FUNC_SDC) PATHS_NETS="$(CLEAR_PATHS_NETS)" PATHS_REPORT=$(3) $(call check_script,scripts/clear_reset_paths.tcl)

.PHONY: clear-paths clear-paths-fault

clear-paths:
	rm -rf $(CLEAR_PATHS_DIR)
	mkdir -p $(CLEAR_PATHS_DIR)
	test -s $(CLEAR_PATHS_SPEF) || { echo "$(CLEAR_PATHS_SPEF): no parasitics of the sign-off run"; exit 1; }
	$(call clear_paths,$(LAYOUT_DIR)/final.def,$(CLEAR_PATHS_SPEF),$(CLEAR_PATHS_DIR)/report.txt) \
	    > $(CLEAR_PATHS_DIR)/run.log 2>&1 || { cat $(CLEAR_PATHS_DIR)/report.txt; tail -5 $(CLEAR_PATHS_DIR)/run.log; exit 1; }
	cat $(CLEAR_PATHS_DIR)/report.txt
	grep '^every clear input is timed' $(CLEAR_PATHS_DIR)/run.log

clear-paths-fault: clear-paths
	! $(call clear_paths,$(CLEAR_PATHS_FAULT_DEF),$(CLEAR_PATHS_FAULT_SPEF),$(CLEAR_PATHS_DIR)/fault.txt) \
	    > $(CLEAR_PATHS_DIR)/fault.log 2>&1
	grep -m 3 '^FAIL u_config.clear_toggle.*: takes the synchronizer' $(CLEAR_PATHS_DIR)/fault.txt

# No control output may be unknown after either reset, from unknown flops.
RESET_DIR = build/reset_check
RESET_NETLIST_DIR = build/reset_check_netlist

reset-check:
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL) $(PROJECT)/tests/reset_check_tb.sv > $(RESET_DIR)/files.f
	$(call four_state_sim,$(RESET_DIR)/files.f,reset_check_tb) > $(RESET_DIR)/sim.log 2>&1 \
	    || { tail -20 $(RESET_DIR)/sim.log; exit 1; }
	grep -q "RESET CHECK PASS" $(RESET_DIR)/sim.log

# The same check on the routed netlist, whose clock gates the RTL does not
# all have: an unknown held in a gate's latch after a reset shows here. It
# must fail with the resets never asserted.
.PHONY: reset-check-netlist
reset-check-netlist: $(LAYOUT_READY)
	mkdir -p $(RESET_NETLIST_DIR)
	printf '%s\n' $(SIM_MODELS) $(LAYOUT_DIR)/final.v $(PROJECT)/tests/reset_check_tb.sv > $(RESET_NETLIST_DIR)/files.f
	$(call four_state_sim,$(RESET_NETLIST_DIR)/files.f,reset_check_tb) > $(RESET_NETLIST_DIR)/sim.log 2>&1 \
	    || { tail -20 $(RESET_NETLIST_DIR)/sim.log; exit 1; }
	grep -q "RESET CHECK PASS" $(RESET_NETLIST_DIR)/sim.log
	! $(call four_state_sim,$(RESET_NETLIST_DIR)/files.f,reset_check_tb,+skip_reset) > $(RESET_NETLIST_DIR)/fault.log 2>&1
	grep -q "RESET CHECK FAIL" $(RESET_NETLIST_DIR)/fault.log

# The same check with the resets never asserted must fail.
reset-check-fault: reset-check
	! $(call four_state_sim,$(RESET_DIR)/files.f,reset_check_tb,+skip_reset) > $(RESET_DIR)/fault.log 2>&1
	grep -q "RESET CHECK FAIL" $(RESET_DIR)/fault.log

# LOCKSTEP
# The RTL of the freeze, its modules renamed, runs beside the working RTL on
# the same inputs, and every output port is compared on every cycle, for
# each seed, but the AXI4-Lite handshake over resets, which the working RTL
# closes as a reset asserts and the frozen RTL at the next cfg_clk edge (until
# both copies agree after the release, within 64 clk cycles). The fault run
# applies a deliberate bug to a copy of the working RTL, and must stop on a
# mismatch; a second bug keeps awready low after a core reset, which the
# handshake's exception must not hide. The frozen RTL, with its modules renamed,
# is committed in tests/frozen, so the run needs no history of the
# repository. make frozen-rtl writes it again from git, and frozen-rtl-check
# shows that the committed copy is what git gives.
.PHONY: lockstep lockstep-fault frozen-rtl frozen-rtl-check

FROZEN_RTL_COMMIT = 73fecf8
FROZEN_RTL_DIR := $(PROJECT)/tests/frozen
LOCKSTEP_DIR := $(PROJECT)/build/lockstep
LOCKSTEP_SEEDS = 1 2 3 4 5 6
LOCKSTEP_CYCLES = 150000
LOCKSTEP_FAULT := $(PROJECT)/tests/cases/lockstep_fault.patch
LOCKSTEP_FAULT_RTL := $(patsubst $(PROJECT)/%,$(LOCKSTEP_DIR)/fault/%,$(RTL))
LOCKSTEP_HANDSHAKE_FAULT := $(PROJECT)/tests/cases/lockstep_handshake_fault.patch
LOCKSTEP_HANDSHAKE_FAULT_RTL := $(patsubst $(PROJECT)/%,$(LOCKSTEP_DIR)/handshake_fault/%,$(RTL))

# $(1): working RTL
lockstep_files = printf '%s\n' $(SIM_MODELS) $(1) $(wildcard $(FROZEN_RTL_DIR)/*.sv) $(PROJECT)/tests/lockstep_tb.sv

frozen-rtl:
	python3 scripts/frozen_rtl.py $(FROZEN_RTL_COMMIT) $(FROZEN_RTL_DIR)
	rm -f $(FROZEN_RTL_DIR)/files.f

frozen-rtl-check:
	rm -rf $(LOCKSTEP_DIR)/frozen
	python3 scripts/frozen_rtl.py $(FROZEN_RTL_COMMIT) $(LOCKSTEP_DIR)/frozen
	rm -f $(LOCKSTEP_DIR)/frozen/files.f
	diff -r $(LOCKSTEP_DIR)/frozen $(FROZEN_RTL_DIR)

lockstep:
	mkdir -p $(LOCKSTEP_DIR)
	$(call lockstep_files,$(RTL)) > $(LOCKSTEP_DIR)/files.f
	for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP_DIR)/seed$$seed.log; \
	    $(call four_state_sim,$(LOCKSTEP_DIR)/files.f,lockstep_tb,+seed=$$seed +cycles=$(LOCKSTEP_CYCLES)) > $$log 2>&1 \
	        || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    grep -q "^LOCKSTEP PASS seed $$seed$$" $$log || { tail -20 $$log; exit 1; }; \
	    grep '^LOCKSTEP seed .* compared' $$log; \
	done

lockstep-fault:
	rm -rf $(LOCKSTEP_DIR)/fault
	mkdir -p $(sort $(dir $(LOCKSTEP_FAULT_RTL)))
	for file in $(RTL); do cp $$file $(LOCKSTEP_DIR)/fault/$${file#$(PROJECT)/}; done
	patch --batch --forward -p1 -d $(LOCKSTEP_DIR)/fault -i $(LOCKSTEP_FAULT)
	$(call lockstep_files,$(LOCKSTEP_FAULT_RTL)) > $(LOCKSTEP_DIR)/fault/files.f
	! $(call four_state_sim,$(LOCKSTEP_DIR)/fault/files.f,lockstep_tb,+seed=$(firstword $(LOCKSTEP_SEEDS)) \
	    +cycles=$(LOCKSTEP_CYCLES)) > $(LOCKSTEP_DIR)/fault/sim.log 2>&1
	grep 'LOCKSTEP MISMATCH' $(LOCKSTEP_DIR)/fault/sim.log
	rm -rf $(LOCKSTEP_DIR)/handshake_fault
	mkdir -p $(sort $(dir $(LOCKSTEP_HANDSHAKE_FAULT_RTL)))
	for file in $(RTL); do cp $$file $(LOCKSTEP_DIR)/handshake_fault/$${file#$(PROJECT)/}; done
	patch --batch --forward -p1 -d $(LOCKSTEP_DIR)/handshake_fault -i $(LOCKSTEP_HANDSHAKE_FAULT)
	$(call lockstep_files,$(LOCKSTEP_HANDSHAKE_FAULT_RTL)) > $(LOCKSTEP_DIR)/handshake_fault/files.f
	! $(call four_state_sim,$(LOCKSTEP_DIR)/handshake_fault/files.f,lockstep_tb,+seed=$(firstword $(LOCKSTEP_SEEDS)) \
	    +cycles=$(LOCKSTEP_CYCLES)) > $(LOCKSTEP_DIR)/handshake_fault/sim.log 2>&1
	grep 'LOCKSTEP MISMATCH on s_axil_awready' $(LOCKSTEP_DIR)/handshake_fault/sim.log

# MUTANT TESTS
# Each mutant that survived a draw of the sign-off command is applied as a
# small patch (tests/cases/mutant_N.patch) to a copy of the RTL under
# MUTANT_DIR, and the run that answers it must pass on the RTL as it is and
# fail on the copy with the line that names the fault. Mutants 11 and 13 are
# caught by the probes, which only these simulator runs bind. Mutants 2 and
# 13 apply to every configuration's RTL, 11 and 18 only to the low-power
# build's, so make mutant-tests runs all four as lowpower-mutant-N, and
# mutants 2 and 13 on the block's RTL too.
MUTANT_DIR := $(PROJECT)/build/mutants
MUTANT_RUN_11 := first_frame
MUTANT_RUN_13 := first_frame
MUTANT_RUN_18 := decim16_256
MUTANT_SEEN_11 := ^PROBE upper segments .*u_window\[0\]\.u_ddc\.upper_segments: held over [1-9][0-9]*, [1-9][0-9]* and [1-9]
MUTANT_SEEN_13 := ^PROBE bank write enable .*bank0_write_enable: [1-9][0-9]* write cycles, [1-9]
MUTANT_SEEN_18 := ^decimation 128, 256 points: window 0 spectra 2 frames 2 drops 0, model frames 2, matched 2, missing 0$$
MUTANT_CAUGHT_11 := PROBE FAIL .*u_window\[0\]\.u_ddc\.upper_segments: segment 2 changed at decimation
MUTANT_CAUGHT_13 := PROBE FAIL .*bank0_write_enable: write enable 1 in a cycle that writes nothing
MUTANT_CAUGHT_18 := ^BENCH FAIL .*decimation 128, 256 points: window 0 SPECTRA counts [0-9]*, 0 spectra arrived

.PHONY: mutant-tests mutant-11 mutant-13 mutant-18

mutant-11 mutant-13 mutant-18: mutant-%:
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl
	cp $(RTL) $(MUTANT_DIR)/$*/rtl/
	patch --batch --forward --quiet --no-backup-if-mismatch -p1 -d $(MUTANT_DIR)/$* -i $(PROJECT)/tests/cases/mutant_$*.patch
	printf '%s\n' $(SIM_MODELS) $(RTL) $(BENCH_FILES) $(BANK_PROBES) $(SEGMENT_PROBES) > $(MUTANT_DIR)/$*/clean.f
	printf '%s\n' $(SIM_MODELS) $(addprefix $(MUTANT_DIR)/$*/rtl/,$(notdir $(RTL))) $(BENCH_FILES) $(BANK_PROBES) \
	    $(SEGMENT_PROBES) > $(MUTANT_DIR)/$*/mutant.f
	start=$$(date +%s); \
	$(call four_state_sim_threads,$(MUTANT_DIR)/$*/clean.f,$(DESIGN)_tb,+test=$(MUTANT_RUN_$*)) > $(MUTANT_DIR)/$*/clean.log 2>&1 \
	    || { tail -20 $(MUTANT_DIR)/$*/clean.log; exit 1; }; \
	! grep -q '^BENCH FAIL' $(MUTANT_DIR)/$*/clean.log && test "$$(grep '^BENCH' $(MUTANT_DIR)/$*/clean.log | tail -1)" = "BENCH PASS" \
	    || { grep '^BENCH' $(MUTANT_DIR)/$*/clean.log | head; exit 1; }; \
	grep -E '$(MUTANT_SEEN_$*)' $(MUTANT_DIR)/$*/clean.log || { echo "mutant $* ($(LEVEL)): $(MUTANT_RUN_$*) did not check it"; exit 1; }; \
	echo "mutant $* ($(LEVEL)): $(MUTANT_RUN_$*) passes without it in $$(( $$(date +%s) - start )) s"
	start=$$(date +%s); \
	if $(call four_state_sim_threads,$(MUTANT_DIR)/$*/mutant.f,$(DESIGN)_tb,+test=$(MUTANT_RUN_$*)) \
	        > $(MUTANT_DIR)/$*/mutant.log 2>&1 && ! grep -q '^BENCH FAIL' $(MUTANT_DIR)/$*/mutant.log; then \
	    echo "mutant $* ($(LEVEL)): $(MUTANT_RUN_$*) passed on the mutant"; exit 1; \
	fi; \
	grep -m 1 -E '$(MUTANT_CAUGHT_$*)' $(MUTANT_DIR)/$*/mutant.log \
	    || { echo "mutant $* ($(LEVEL)): $(MUTANT_RUN_$*) failed for another reason"; tail -20 $(MUTANT_DIR)/$*/mutant.log; exit 1; }; \
	echo "mutant $* ($(LEVEL)): $(MUTANT_RUN_$*) fails on it in $$(( $$(date +%s) - start )) s"

# Mutant 2 changes no port, so it is settled by a proof instead of a run.
# The copy's engine 0 gets a power unit (tests/mutant_2_proof.sv) that holds
# the design's unit and the mutant side by side on the same inputs, and every
# output of the two must be equal on every step from both resets, with the
# SRAMs' read data free. The other units that feed the scheduler, the engine
# and the power unit are cut (MUTANT_PROOF_CUTS), so their outputs are free as
# well. A copy whose mutant resets bin_credit to 1 must fail the same proof.
MUTANT_PROOF_DEPTH := 8
MUTANT_PROOF_SECONDS := 900
MUTANT_PROOF_CUTS := update_take_from_bank \
    $(addprefix u_scheduler.,window_active window_generation window_size window_rebin window_shift window_bank \
        window_slot window_integ window_reading frame_settled frame_countdown frame_address frame_dropped dump_idle \
        dump_reads_done spectrum_sent spectrum_window) \
    $(addprefix u_engine?1?.u_fft.,engine_free readout_request readout_done) \
    $(addprefix u_engine?0?.u_fft.,copy_valid copy_address copy_data copy_last)
MUTANT_PROOF_RTL = $(filter-out %/power_unit.sv,$(addprefix $(MUTANT_DIR)/2/rtl/,$(notdir $(RTL))))

# $(1): folder of the proof, with its two power units
mutant_proof_job = printf '%s\n' '[options]' 'mode prove' 'depth $(MUTANT_PROOF_DEPTH)' 'multiclock on' \
    'timeout $(MUTANT_PROOF_SECONDS)' '' '[engines]' 'smtbmc yices' '' '[script]' \
    'read_slang --top $(DESIGN) $(notdir $(MUTANT_PROOF_RTL)) power_unit_design.sv power_unit_mutant.sv mutant_2_proof.sv' \
    'read_verilog -formal mutant_2_proof_top.v' 'prep -top mutant_2_proof' 'cutpoint -blackbox' \
    'cutpoint $(addprefix $(DESIGN)/w:,$(MUTANT_PROOF_CUTS))' '' '[files]' $(MUTANT_PROOF_RTL) \
    $(1)/power_unit_design.sv $(1)/power_unit_mutant.sv $(PROJECT)/tests/mutant_2_proof.sv \
    $(PROJECT)/tests/mutant_2_proof_top.v > $(1)/proof.sby

.PHONY: mutant-2

mutant-2:
	rm -rf $(MUTANT_DIR)/2
	mkdir -p $(MUTANT_DIR)/2/rtl $(MUTANT_DIR)/2/proof $(MUTANT_DIR)/2/fault/rtl
	cp $(RTL) $(MUTANT_DIR)/2/rtl/
	patch --batch --forward --quiet --no-backup-if-mismatch -p1 -d $(MUTANT_DIR)/2 -i $(PROJECT)/tests/cases/mutant_2.patch
	cp $(MUTANT_DIR)/2/rtl/power_unit.sv $(MUTANT_DIR)/2/fault/rtl/
	patch --batch --forward --quiet --no-backup-if-mismatch -p1 -d $(MUTANT_DIR)/2/fault \
	    -i $(PROJECT)/tests/cases/mutant_2_proof_fault.patch
	for run in proof fault; do \
	    sed 's/^module power_unit (/module power_unit_design (/' $(filter %/power_unit.sv,$(RTL)) \
	        > $(MUTANT_DIR)/2/$$run/power_unit_design.sv; \
	    grep -q '^module power_unit_design (' $(MUTANT_DIR)/2/$$run/power_unit_design.sv || exit 1; \
	done
	sed 's/^module power_unit #/module power_unit_mutant #/' $(MUTANT_DIR)/2/rtl/power_unit.sv > $(MUTANT_DIR)/2/proof/power_unit_mutant.sv
	sed 's/^module power_unit #/module power_unit_mutant #/' $(MUTANT_DIR)/2/fault/rtl/power_unit.sv \
	    > $(MUTANT_DIR)/2/fault/power_unit_mutant.sv
	grep -q '^module power_unit_mutant #' $(MUTANT_DIR)/2/proof/power_unit_mutant.sv
	grep -q '^module power_unit_mutant #' $(MUTANT_DIR)/2/fault/power_unit_mutant.sv
	$(call mutant_proof_job,$(MUTANT_DIR)/2/proof)
	$(call mutant_proof_job,$(MUTANT_DIR)/2/fault)
	start=$$(date +%s); \
	cd $(MUTANT_DIR)/2/proof && sby -f proof.sby > sby.log 2>&1; \
	test "$$(grep -c 'Making wire .* a cutpoint' proof/model/design.log)" = $(words $(MUTANT_PROOF_CUTS)) \
	    || { echo "mutant 2 ($(LEVEL)): not every cut of MUTANT_PROOF_CUTS was found"; exit 1; }; \
	grep -q 'summary: successful proof by k-induction' sby.log && grep -q 'DONE (PASS, rc=0)' sby.log \
	    || { grep -E 'summary|ERROR|DONE' sby.log | tail -20; echo "mutant 2 ($(LEVEL)): no proof"; exit 1; }; \
	echo "mutant 2 ($(LEVEL)): proved equal to the design at every output of engine 0's power unit in $$(( $$(date +%s) - start )) s"
	start=$$(date +%s); \
	cd $(MUTANT_DIR)/2/fault && { sby -f proof.sby > sby.log 2>&1 || true; }; \
	grep -q 'DONE (FAIL, rc=2)' sby.log && grep -E 'failed assertion .*mutant_2_proof.sv' sby.log \
	    || { grep -E 'summary|ERROR|DONE' sby.log | tail -20; echo "mutant 2 ($(LEVEL)): the faulty copy did not fail the proof"; exit 1; }; \
	echo "mutant 2 ($(LEVEL)): the faulty copy fails the proof in $$(( $$(date +%s) - start )) s"

# CI: each mutant on the low-power build, mutants 2 and 13 on the block's RTL too.
mutant-tests:
	$(MAKE) --no-print-directory lowpower-mutant-2
	$(MAKE) --no-print-directory lowpower-mutant-11
	$(MAKE) --no-print-directory lowpower-mutant-13
	$(MAKE) --no-print-directory lowpower-mutant-18
	$(MAKE) --no-print-directory mutant-2
	$(MAKE) --no-print-directory mutant-13

# TOOLS
# A missing tool stops the run here rather than halfway.
check-tools:
	for tool in $(TOOL_COMMANDS) signoff openroad verilator klayout python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
# Model and script tests, the bench under the sign-off command, the
# four-state reset check, the lockstep run with its fault, the reset tests
# with their unmended runs, then the flow through global placement with its
# checks, equivalence of the placed netlist and the early sign-off. Then
# each configuration's own CI target, and the mutant tests.
ci: check-tools
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory reset-check-fault
	$(MAKE) --no-print-directory lockstep
	$(MAKE) --no-print-directory lockstep-fault
	$(MAKE) --no-print-directory bank-figures
	$(MAKE) --no-print-directory reset-tests-unmended
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory clock-gating-fault
	$(MAKE) --no-print-directory layout-checks-fault
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory eco-ci
	$(MAKE) --no-print-directory grade-ci
	$(MAKE) --no-print-directory 4windows-ci
	$(MAKE) --no-print-directory lowpower-ci
	$(MAKE) --no-print-directory spares-ci
	$(MAKE) --no-print-directory eco2-ci
	$(MAKE) --no-print-directory mutant-tests

clean:
	rm -rf build/synth build/layout build/equivalence build/signoff build/views build/scan_shift build/clock_report build/reset_check \
	    build/views_fault build/lockstep build/bench_run build/eco build/$(GRADE) build/mutants

# SCAN SHIFT
# The chains are traced in the routed netlist, and each must pass its scan
# input's stream to its scan output after exactly its length. The fault run
# cuts one chain, which both the tracer and the testbench must catch.
.PHONY: scan-shift scan-shift-fault clock-report

SCAN_DIR := $(PROJECT)/build/scan_shift
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
CUT_CHAIN := 3

scan-shift: $(LAYOUT_READY)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --models $(SIM_MODELS) \
	    --table $(SCAN_DIR)/chains.hex --report $(SCAN_DIR)/chains.txt
	printf '%s\n' $(SIM_MODELS) $(FINAL_NETLIST) $(PROJECT)/tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call netlist_sim,$(SCAN_DIR)/files.f,scan_shift_tb,+chain_table=$(SCAN_DIR)/chains.hex) \
	    > $(SCAN_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log
	grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/sim.log

scan-shift-fault: scan-shift
	rm -rf $(SCAN_DIR)/fault
	mkdir -p $(SCAN_DIR)/fault
	python3 scripts/cut_chain.py $(FINAL_NETLIST) --models $(SIM_MODELS) --chain $(CUT_CHAIN) \
	    -o $(SCAN_DIR)/fault/cut.v
	! python3 scripts/scan_chains.py $(SCAN_DIR)/fault/cut.v --models $(SIM_MODELS) \
	    --table $(SCAN_DIR)/fault/chains.hex > $(SCAN_DIR)/fault/chains.log 2>&1
	grep "^FAIL chain $(CUT_CHAIN) " $(SCAN_DIR)/fault/chains.log
	printf '%s\n' $(SIM_MODELS) $(SCAN_DIR)/fault/cut.v $(PROJECT)/tests/scan_shift_tb.sv > $(SCAN_DIR)/fault/files.f
	! $(call netlist_sim,$(SCAN_DIR)/fault/files.f,scan_shift_tb,+chain_table=$(SCAN_DIR)/chains.hex) \
	    > $(SCAN_DIR)/fault/sim.log 2>&1
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/fault/sim.log
	grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/fault/sim.log
	test "$$(grep -E '^chain [0-9]+ .*FAIL$$' $(SCAN_DIR)/fault/sim.log | cut -d' ' -f2)" = "$(CUT_CHAIN)"

# CLOCK REPORT
# Each corner is read in a session of its own, with the final extraction and
# the functional constraints. CLOCK_SKEW_LIMIT and CLOCK_CROSSING_LIMIT (ps)
# may be given on the command line.
CLOCK_DIR := $(PROJECT)/build/clock_report
CLOCK_LIBS_slow = $(SYNTH_LIBS)
CLOCK_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

clock-report: $(LAYOUT_READY)
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	status=0; \
	$(foreach corner,slow fast, \
	    CLOCK_CORNER=$(corner) CLOCK_LIBS="$(CLOCK_LIBS_$(corner))" LAYOUT_DB=$(RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CLOCK_DIR)/$(corner).txt \
	    $(call check_script,scripts/clock_report.tcl) > $(CLOCK_DIR)/$(corner).log 2>&1 || status=1; \
	    if [ -f $(CLOCK_DIR)/$(corner).txt ]; then cat $(CLOCK_DIR)/$(corner).txt; \
	    else tail -20 $(CLOCK_DIR)/$(corner).log; status=1; fi;) \
	exit $$status

# WORST PATHS
# The worst path of each class at the slow corner and the ten worst hold
# endpoints at the fast corner, from the routed DEF with the last sign-off
# run's extraction of that corner, each corner in a session of its own.
.PHONY: worst-paths

PATHS_DIR := $(PROJECT)/build/paths
SIGNOFF_DIR := $(PROJECT)/build/signoff/full
PATHS_SPEF_slow = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
PATHS_SPEF_fast = $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

worst-paths:
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	status=0; \
	$(foreach corner,slow fast, \
	    PATHS_CORNER=$(corner) PATHS_LIBS="$(CLOCK_LIBS_$(corner))" PATHS_LEFS="$(SYNTH_LEFS)" \
	    PATHS_DEF=$(LAYOUT_DIR)/final.def PATHS_SPEF=$(PATHS_SPEF_$(corner)) PATHS_SDC=$(FUNC_SDC) \
	    PATHS_REPORT=$(PATHS_DIR)/$(corner).txt \
	    $(call check_script,scripts/worst_paths.tcl) > $(PATHS_DIR)/$(corner).log 2>&1 || status=1; \
	    tail -20 $(PATHS_DIR)/$(corner).log;) \
	exit $$status

# The path classes at the slow corner before routing: the synthesized netlist
# with ideal wires and clocks, and the placed layout with wires estimated
# from placement.
.PHONY: worst-paths-early
worst-paths-early: $(PLACE_STAMP)
	mkdir -p $(PATHS_DIR)
	PATHS_CORNER=slow PATHS_LIBS="$(CLOCK_LIBS_slow)" PATHS_LEFS="$(SYNTH_LEFS)" PATHS_WIRES=none \
	    PATHS_NETLIST=$(NETLIST) PATHS_TOP=$(DESIGN) PATHS_SDC=$(FUNC_SDC) PATHS_REPORT=$(PATHS_DIR)/synthesis.txt \
	    $(call check_script,scripts/worst_paths.tcl) > $(PATHS_DIR)/synthesis.log 2>&1 || { tail -20 $(PATHS_DIR)/synthesis.log; exit 1; }
	PATHS_CORNER=slow PATHS_LIBS="$(CLOCK_LIBS_slow)" PATHS_LEFS="$(SYNTH_LEFS)" PATHS_WIRES=placement \
	    PATHS_DEF=$(LAYOUT_DIR)/placed.def PATHS_RC=$(PLATFORM_DIR)/setRC.tcl PATHS_SDC=$(FUNC_SDC) \
	    PATHS_REPORT=$(PATHS_DIR)/placement.txt \
	    $(call check_script,scripts/worst_paths.tcl) > $(PATHS_DIR)/placement.log 2>&1 || { tail -20 $(PATHS_DIR)/placement.log; exit 1; }
	for reading in synthesis placement; do sed -n '1,/^$$/p; /^class/,/^$$/p' $(PATHS_DIR)/$$reading.txt; done

# HAND-OFF VIEWS
# Each view is written in a session of its own, so that each timing model
# sees its own corner only.
VIEWS_DIR := $(PROJECT)/build/views
VIEW_LIBS_slow = $(CLOCK_LIBS_slow)
VIEW_LIBS_fast = $(CLOCK_LIBS_fast)

# $(1): view, $(2): file, $(3): corner, $(4): constraints
write_view = VIEW=$(1) VIEW_FILE=$(VIEWS_DIR)/$(2) VIEW_LIBS="$(VIEW_LIBS_$(3))" VIEW_SDC=$(4) \
    VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
    $(call view_script,flow/views.tcl) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
    || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

.PHONY: views ir-sources signoff
views: $(LAYOUT_READY)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	$(call write_view,lef,$(DESIGN).lef)
	$(call write_view,verilog,$(DESIGN).v)
	$(call write_view,sdc,$(DESIGN)_func.sdc,slow,$(FUNC_SDC))
	$(call write_view,sdc,$(DESIGN)_shift.sdc,slow,$(SHIFT_SDC))
	$(call write_view,liberty,$(DESIGN)_slow.lib,slow,$(FUNC_SDC))
	$(call write_view,liberty,$(DESIGN)_fast.lib,fast,$(FUNC_SDC))
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory check-views

# VIEWS CHECK
# The views are read as the chip team reads them: the ports of every view,
# the pins' tracks and edges, the L, the port budgets at both corners, and two
# copies, one mirrored, in a test top.
# $(1): folder of the views
check_views = python3 scripts/check_views.py $(1) \
    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach corner,slow fast,--cell-lib $(corner)=$(firstword $(VIEW_LIBS_$(corner)))) $(VIEWS_CHECK_ARGS)

.PHONY: check-views views-fault
check-views:
	$(call check_views,$(VIEWS_DIR)) > $(VIEWS_DIR)/logs/check.txt; status=$$?; \
	cat $(VIEWS_DIR)/logs/check.txt; exit $$status

# The check must fail on a copy of the views with a stream pin in the notch, a
# sample pin off its track and the write data bus one bit narrower in the slow
# model, and name each fault, none of which it reports on the views themselves.
VIEWS_FAULT_DIR := $(PROJECT)/build/views_fault

views-fault:
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)/views
	cp $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_fast.lib $(VIEWS_FAULT_DIR)/views
	for view in $(DESIGN).lef $(DESIGN)_slow.lib; do \
	    sed -f tests/cases/views_fault.sed $(VIEWS_DIR)/$$view > $(VIEWS_FAULT_DIR)/views/$$view || exit 1; \
	done
	$(call check_views,$(VIEWS_DIR)) > $(VIEWS_FAULT_DIR)/views.txt || true
	! $(call check_views,$(VIEWS_FAULT_DIR)/views) > $(VIEWS_FAULT_DIR)/fault.txt
	grep -v '^FAIL timing' $(VIEWS_FAULT_DIR)/fault.txt
	test "$$(tail -1 $(VIEWS_FAULT_DIR)/fault.txt)" = "VIEWS FAIL"
	while read -r fault; do \
	    grep -qF "FAIL $$fault" $(VIEWS_FAULT_DIR)/fault.txt || { echo "not reported: $$fault"; exit 1; }; \
	    ! grep -qF "FAIL $$fault" $(VIEWS_FAULT_DIR)/views.txt || { echo "reported without the fault: $$fault"; exit 1; }; \
	done < tests/cases/views_fault.txt

# DROOP
# The droop of the average workload cycle on the decap of the DEF that the
# configuration's sign-off file names, from the power and period of its last
# sign-off run (scripts/droop.py), at most 10%. The check must fail on a copy
# of that DEF in which every decap_8 is a fill_8.
.PHONY: droop droop-fault
DROOP_ARGS = signoff/$(LEVEL).toml $(SIGNOFF_DIR)/report.json $(foreach file,$(FLOW_CONFIG_FILES),--config $(file))

droop:
	python3 scripts/droop.py $(DROOP_ARGS) > $(SIGNOFF_DIR)_droop.txt; status=$$?; \
	cat $(SIGNOFF_DIR)_droop.txt; exit $$status

droop-fault: droop
	def=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' signoff/$(LEVEL).toml) && \
	sed 's/ sg13g2_decap_8 / sg13g2_fill_8 /' $$def > $(SIGNOFF_DIR)_droop_fault.def
	! python3 scripts/droop.py $(DROOP_ARGS) --def $(SIGNOFF_DIR)_droop_fault.def > $(SIGNOFF_DIR)_droop_fault.txt
	cat $(SIGNOFF_DIR)_droop_fault.txt
	grep -q '^DROOP FAIL' $(SIGNOFF_DIR)_droop_fault.txt
	rm -f $(SIGNOFF_DIR)_droop_fault.def

# DECAP CELLS
# Capacitance and leakage of the kit's decap cells at each corner, from the
# circuit simulator. The flow settings take the slow corner's capacitance.
.PHONY: decap-capacitance
decap-capacitance:
	python3 scripts/decap_capacitance.py build/decap_capacitance

# IR-DROP FEED POINTS
# Where the chip's TopMetal2 straps cross the block's TopMetal1 straps,
# written into the [power] table of a file of each outline: the block's,
# which the block, ECO 1 and the speed grade include, and the derivative's.
IR_SOURCES_FILE = signoff/power_block.toml

ir-sources: $(FINAL_STAMP)
	python3 scripts/ir_sources.py $(LAYOUT_DIR)/final.def $(IR_SOURCES_FILE)

# ECO 1: SATURATION FLAGS
# Release 1.2's function, rtl/ with ECO 1's patches (eco/), in a copy under
# build/eco/source, laid out in full with the block's flow settings, so in
# release 1.1's outline, macro placement, pins and grid, and with its own
# decap target (flow/eco1/config.mk). Each eco-X target
# runs target X of this file with ECO 1's sources and folders, such as make
# eco-place or make eco-scan-shift-fault. rtl/, tb/ and eco/ stay as they
# are.
ECO_NAME := eco1
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_DIR := $(PROJECT)/build/eco
ECO_SOURCE := build/eco/source
# The patches add no source file, so the patched RTL has the release's files.
ECO_RTL := $(patsubst $(PROJECT)/%,$(PROJECT)/$(ECO_SOURCE)/%,$(RTL))
# The block's settings and frame, and ECO 1's decap target.
ECO_CONFIG_FILES := flow/config.mk flow/block/config.mk flow/eco1/config.mk

ECO_OVERRIDES = LEVEL=$(DESIGN)_$(ECO_NAME) RTL="$(ECO_RTL)" \
    FLOW_CONFIG_FILES="$(ECO_CONFIG_FILES)" FLOW_SETTINGS="$(ECO_CONFIG_FILES) flow/block/frame.txt tools/tools.mk" \
    SYNTH_DIR=$(ECO_DIR)/synth LAYOUT_DIR=$(ECO_DIR)/layout \
    EQUIVALENCE_DIR=$(realpath $(PROJECT)/build)/eco/equivalence PICTURE_DIR=$(ECO_DIR)/pictures \
    VIEWS_DIR=$(ECO_DIR)/views VIEWS_FAULT_DIR=$(ECO_DIR)/views_fault SCAN_DIR=$(ECO_DIR)/scan_shift \
    CLOCK_DIR=$(ECO_DIR)/clock_report PATHS_DIR=$(ECO_DIR)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(ECO_NAME) \
    RESET_DIR=build/eco/reset_check RESET_NETLIST_DIR=build/eco/reset_check_netlist \
    BENCH_RUN_DIR=$(ECO_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(ECO_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(ECO_SOURCE)/tb/bank_probes.sv \
    CLEAR_PATHS_DIR=$(ECO_DIR)/clear_paths RESET_TESTS_DIR=$(ECO_DIR)/reset_tests RESET_PATCHES="$(ECO_PATCHES)" \
    UNMENDED_PATCH=unmended/flags.patch RESET_FLAGS=SATURATED \
    VIEWS_CHECK_ARGS="--limits signoff/$(DESIGN)_$(ECO_NAME).limits.toml --signoff signoff/$(DESIGN)_$(ECO_NAME).toml" \
    LAYOUT_PICTURE=doc/images/layout_$(ECO_NAME).png

# The patched copy is written beside the last one and replaces it only where
# it differs, so that ECO targets may run side by side.
.PHONY: eco-source eco-views eco-signoff eco-checks eco-lockstep eco-lockstep-fault eco-function eco-ci

eco-source:
	python3 scripts/eco_source.py $(ECO_SOURCE).new $(ECO_PATCHES) | tail -1
	sed -i 's|$(ECO_SOURCE).new/|$(ECO_SOURCE)/|' $(ECO_SOURCE).new/design.json
	if diff -rq $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null 2>&1; then rm -rf $(ECO_SOURCE).new; \
	else rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE); fi

eco-%: eco-source
	$(MAKE) --no-print-directory $* $(ECO_OVERRIDES)

# The LEF must give the chip release 1.1's pins and outline (antenna figures
# aside, since the wires behind the pins may change). The release's views
# are written if they are missing, and a copy with planted faults must fail
# the comparison.
lef_frame = awk '/^ *ANTENNA/ { next } /^  PIN /,/^  END /{ print; next } /^ *(SIZE|ORIGIN|SYMMETRY|CLASS) /{ print }' $(1)

ECO_FRAME_DIR := $(ECO_DIR)/frame_check

.PHONY: eco-lef-compare eco-frame-check
eco-lef-compare:
	$(call lef_compare,$(ECO_DIR)/views,$(ECO_FRAME_DIR))

eco-views: eco-source
	$(MAKE) --no-print-directory final $(ECO_OVERRIDES)
	$(MAKE) --no-print-directory views $(ECO_OVERRIDES)
	$(MAKE) --no-print-directory eco-lef-compare

# The placed and routed layouts against release 1.1's, with the planted
# faults that must fail.
eco-frame-check: $(FINAL_STAMP)
	$(MAKE) --no-print-directory eco-final
	$(call frame_check,$(ECO_DIR)/layout,$(ECO_FRAME_DIR))

# The block's own checks on ECO 1's netlist, layout and views, the frame
# check, the clear reset paths, and the reset tests with their unmended runs,
# the lockstep run and the bank-level bench with their faults.
eco-checks: eco-source
	$(MAKE) --no-print-directory final $(ECO_OVERRIDES)
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO_OVERRIDES) clock-gating-fault reset-check-fault bank-figures \
	    check-floorplan reset-check-netlist scan-shift-fault clock-report views-fault worst-paths \
	    reset-tests-unmended clear-paths droop-fault || status=1; \
	$(MAKE) --no-print-directory -k eco-frame-check eco-lockstep-fault eco-saturation || status=1; \
	exit $$status

# CI: the bench with its coverage, the model tests, the lockstep run and the
# bank-level bench with their faults, the reset tests with their unmended
# runs, then the flow through global placement with the placement checks in
# both modes, the fault of those checks, equivalence of the placed netlist
# and the early sign-off.
eco-ci: eco-source
	$(MAKE) --no-print-directory eco-function-ci
	$(MAKE) --no-print-directory eco-test
	$(MAKE) --no-print-directory eco-lockstep-fault
	$(MAKE) --no-print-directory eco-saturation
	$(MAKE) --no-print-directory eco-reset-tests-unmended
	$(MAKE) --no-print-directory eco-place
	$(MAKE) --no-print-directory eco-layout-checks-fault
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory eco-early

# LOCKSTEP OF THE ECO
# The patched RTL runs beside the block's RTL, renamed from this tree.
ECO_LOCKSTEP_DIR := $(ECO_DIR)/lockstep
ECO_LOCKSTEP_FAULT_RTL = $(patsubst $(PROJECT)/$(ECO_SOURCE)/%,$(ECO_LOCKSTEP_DIR)/fault/%,$(ECO_RTL))

eco_lockstep_files = printf '%s\n' $(SIM_MODELS) $(1) $(ECO_LOCKSTEP_DIR)/release/*.sv \
    $(PROJECT)/$(ECO_SOURCE)/tests/lockstep_tb.sv

eco-lockstep:
	rm -rf $(ECO_LOCKSTEP_DIR)
	mkdir -p $(ECO_LOCKSTEP_DIR)
	python3 scripts/frozen_rtl.py --tree $(ECO_LOCKSTEP_DIR)/release
	rm -f $(ECO_LOCKSTEP_DIR)/release/files.f
	$(call eco_lockstep_files,$(ECO_RTL)) > $(ECO_LOCKSTEP_DIR)/files.f
	for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(ECO_LOCKSTEP_DIR)/seed$$seed.log; \
	    $(call four_state_sim,$(ECO_LOCKSTEP_DIR)/files.f,lockstep_tb,+seed=$$seed +cycles=$(LOCKSTEP_CYCLES)) > $$log 2>&1 \
	        || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    grep -q "^LOCKSTEP PASS seed $$seed$$" $$log || { tail -20 $$log; exit 1; }; \
	    grep '^LOCKSTEP seed .* compared' $$log; \
	done

eco-lockstep-fault: eco-lockstep
	rm -rf $(ECO_LOCKSTEP_DIR)/fault
	mkdir -p $(sort $(dir $(ECO_LOCKSTEP_FAULT_RTL)))
	for file in $(ECO_RTL); do cp $$file $(ECO_LOCKSTEP_DIR)/fault/$${file#$(PROJECT)/$(ECO_SOURCE)/}; done
	patch --batch --forward -p1 -d $(ECO_LOCKSTEP_DIR)/fault -i $(LOCKSTEP_FAULT)
	$(call eco_lockstep_files,$(ECO_LOCKSTEP_FAULT_RTL)) > $(ECO_LOCKSTEP_DIR)/fault/files.f
	! $(call four_state_sim,$(ECO_LOCKSTEP_DIR)/fault/files.f,lockstep_tb,+seed=$(firstword $(LOCKSTEP_SEEDS)) \
	    +cycles=$(LOCKSTEP_CYCLES)) > $(ECO_LOCKSTEP_DIR)/fault/sim.log 2>&1
	grep 'LOCKSTEP MISMATCH' $(ECO_LOCKSTEP_DIR)/fault/sim.log

# SATURATION FLAGS, CYCLE BY CYCLE
# The bank alone, with the clear driven as the configuration side sends it.
# The fault run makes the clear act in two cycles, which loses a clip.
ECO_SATURATION_DIR := $(ECO_DIR)/saturation
eco_saturation_files = printf '%s\n' $(SIM_MODELS) $(1)/rtl/clock_gate.sv $(1)/rtl/tpram_256x32.sv \
    $(1)/rtl/accumulator_bank.sv $(PROJECT)/$(ECO_SOURCE)/tests/saturation_tb.sv

.PHONY: eco-saturation
eco-saturation:
	rm -rf $(ECO_SATURATION_DIR)
	mkdir -p $(ECO_SATURATION_DIR)/fault
	$(call eco_saturation_files,$(PROJECT)/$(ECO_SOURCE)) > $(ECO_SATURATION_DIR)/files.f
	$(call four_state_sim,$(ECO_SATURATION_DIR)/files.f,saturation_tb) > $(ECO_SATURATION_DIR)/sim.log 2>&1 \
	    || { tail -20 $(ECO_SATURATION_DIR)/sim.log; exit 1; }
	grep -q 'SATURATION PASS' $(ECO_SATURATION_DIR)/sim.log
	cp -r $(ECO_SOURCE)/rtl $(ECO_SATURATION_DIR)/fault/rtl
	patch --batch --forward -p1 -d $(ECO_SATURATION_DIR)/fault -i $(PROJECT)/$(ECO_SOURCE)/tests/cases/saturation_fault.patch
	$(call eco_saturation_files,$(ECO_SATURATION_DIR)/fault) > $(ECO_SATURATION_DIR)/fault/files.f
	! $(call four_state_sim,$(ECO_SATURATION_DIR)/fault/files.f,saturation_tb) > $(ECO_SATURATION_DIR)/fault/sim.log 2>&1
	grep 'SATURATION FAIL' $(ECO_SATURATION_DIR)/fault/sim.log

# One run of the ECO's bench, such as make eco-bench-run PLUSARGS=+test=resets.
.PHONY: eco-bench-run eco-rate-256
eco-bench-run: eco-source
	$(MAKE) --no-print-directory bench-run $(ECO_OVERRIDES)

eco-rate-256: eco-source
	$(MAKE) --no-print-directory rate-256 $(ECO_OVERRIDES)

# The reset tests of the ECO's bench, on its sources and on them without the
# mend.
.PHONY: eco-reset-tests eco-reset-tests-unmended
eco-reset-tests: eco-source
	$(MAKE) --no-print-directory reset-tests $(ECO_OVERRIDES)

eco-reset-tests-unmended: eco-source
	$(MAKE) --no-print-directory reset-tests-unmended $(ECO_OVERRIDES)

# The model tests of the patched copy.
.PHONY: eco-test
eco-test: eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# The lock, the design file, the bench with its coverage, and the mutants of
# the patched RTL. CI leaves the mutants out to stay near 20 minutes; the
# ECO's whole sign-off in make signoff runs them.
eco-function: eco-source
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml --only lock,design,bench,coverage,mutants -j 8 \
	    --out build/signoff/$(DESIGN)_$(ECO_NAME).function

.PHONY: eco-function-ci
eco-function-ci: eco-source
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml --only lock,design,bench,coverage -j 8 \
	    --out build/signoff/$(DESIGN)_$(ECO_NAME).function

# ECO 1's sign-off. The exit status is the command's, then that of the
# views, then that of the own checks.
eco-signoff: eco-source
	$(MAKE) --no-print-directory final $(ECO_OVERRIDES)
	mkdir -p build/signoff
	$(MAKE) --no-print-directory eco-views; echo $$? > build/signoff/$(ECO_NAME)_views.status
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(ECO_NAME); \
	    echo $$? > build/signoff/$(ECO_NAME).status
	$(MAKE) --no-print-directory eco-checks; echo $$? > build/signoff/$(ECO_NAME)_checks.status
	for part in $(ECO_NAME) $(ECO_NAME)_views $(ECO_NAME)_checks; do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done

# TIMING ECO
# The last timing misses of a routed layout are mended on its database:
# sizing and buffers on extracted wires, new cells in free sites with every
# other cell fixed, and only the touched nets routed again. The stage writes
# its own final DEF, netlist and GDS beside the layout's folder. The speed
# grade runs it (make grade-timing-eco).
TIMING_ECO_NAME := timing_eco
TIMING_ECO_DIR := $(dir $(LAYOUT_DIR))$(TIMING_ECO_NAME)
TIMING_ECO_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/$(TIMING_ECO_NAME)
TIMING_ECO_INPUTS := flow/timing_eco.tcl tools/timing_eco.mk tools/timing_eco_repair.tcl
TIMING_ECO_PREFIX := teco_
# Setup keeps the flow's margin on extracted wires; hold gets the margin
# that the flow repairs to with estimated wires.
TIMING_ECO_SETUP_MARGIN = 0.2
TIMING_ECO_HOLD_MARGIN = 0.0
TIMING_ECO_ROUNDS = 2
TIMING_ECO_KEY := $(call stage_key,$(FINAL_KEY),$(TIMING_ECO_INPUTS),\
    echo $(TIMING_ECO_SETUP_MARGIN) $(TIMING_ECO_HOLD_MARGIN) $(TIMING_ECO_ROUNDS))
TIMING_ECO_STAMP := $(TIMING_ECO_DIR)/.done-$(TIMING_ECO_KEY)

.PHONY: timing-eco
timing-eco: $(TIMING_ECO_STAMP)

$(TIMING_ECO_STAMP): | $(FINAL_STAMP)
	rm -rf $(TIMING_ECO_DIR) $(TIMING_ECO_RESULTS) $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(TIMING_ECO_NAME)
	mkdir -p $(TIMING_ECO_DIR) $(TIMING_ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(TIMING_ECO_RESULTS)/0_start.odb
	cp $(FUNC_SDC) $(TIMING_ECO_RESULTS)/0_start.sdc
	for pass in setup hold; do \
	    corner=slow; [ $$pass = setup ] || corner=fast; \
	    TIMING_ECO_PREFIX=$(TIMING_ECO_PREFIX) TIMING_ECO_REPORT=$(TIMING_ECO_DIR)/eco.txt \
	    TIMING_ECO_START=$(TIMING_ECO_DIR)/start.tcl TIMING_ECO_SETUP_MARGIN=$(TIMING_ECO_SETUP_MARGIN) \
	    TIMING_ECO_HOLD_MARGIN=$(TIMING_ECO_HOLD_MARGIN) TIMING_ECO_ROUNDS=$(TIMING_ECO_ROUNDS) FUNC_SDC=$(FUNC_SDC) \
	    $(call timing_eco_script,$(PROJECT)/flow/timing_eco.tcl,$$pass,$$corner) \
	        > $(TIMING_ECO_DIR)/eco_$$pass.log 2>&1 || { tail -30 $(TIMING_ECO_DIR)/eco_$$pass.log; exit 1; }; \
	    grep -h 'RCX-091[01]\|RSZ-00[0-9][0-9]' $(TIMING_ECO_DIR)/eco_$$pass.log | sed "s/^/$$pass pass: /" \
	        >> $(TIMING_ECO_DIR)/eco.txt; \
	done
	cat $(TIMING_ECO_DIR)/eco.txt
	cp $(TIMING_ECO_RESULTS)/6_1_fill.sdc $(TIMING_ECO_RESULTS)/5_route.sdc
	$(layout_flow) FLOW_VARIANT=$(TIMING_ECO_NAME) do-6_final.sdc do-6_report do-gds > $(TIMING_ECO_DIR)/finish.log 2>&1 \
	    || (tail -30 $(TIMING_ECO_DIR)/finish.log; exit 1)
	LAYOUT_DB=$(TIMING_ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(TIMING_ECO_DIR)/final.def LAYOUT_NETLIST=$(TIMING_ECO_DIR)/final.v \
	    $(call layout_script,flow/export.tcl) > $(TIMING_ECO_DIR)/export.log 2>&1 || (tail -20 $(TIMING_ECO_DIR)/export.log; exit 1)
	cp $(TIMING_ECO_RESULTS)/6_final.gds $(TIMING_ECO_DIR)/final.gds
	touch $@

# The block's finished layout is its timing ECO's: the routed layout leaves
# hold misses at the fast corner on extracted wires (one endpoint, by 8 ps),
# which the flow's repair on estimated wires does not see. finished-X runs
# target X on it, such as make finished-views or make
# finished-scan-shift-fault; only targets that wait for LAYOUT_READY alone
# run this way, since the stage rules would build into the ECO's folder.
BLOCK_FINISHED = LAYOUT_DIR=$(PROJECT)/build/$(TIMING_ECO_NAME) \
    RESULTS=$(PROJECT)/build/layout/results/ihp-sg13g2/$(DESIGN)/$(TIMING_ECO_NAME) 'LAYOUT_READY=$$(TIMING_ECO_STAMP)'

.PHONY: finished
finished: $(TIMING_ECO_STAMP)

finished-%: $(TIMING_ECO_STAMP)
	$(MAKE) --no-print-directory $* $(BLOCK_FINISHED)

# RELEASED LAYOUTS
# The final DEFs of the low-power build, the block's and the derivative's
# routed and timing-ECO DEFs, and the mended base's must stay byte for byte
# those of release 1.8, and ECO 1's final DEF and the speed grade's routed
# and timing-ECO DEFs those of release 1.9. The base's and ECO
# 2's DEFs before their reset mends must stay those of release 1.6, and ECO
# 2's mended DEF that of release 1.7. runs/release_defs.sha256 holds their
# hashes, written by sha256sum from those layouts; a copy of each with one
# changed byte must fail.
RELEASE_DEFS := runs/release_defs.sha256
RELEASE_FAULT_DEFS = build/layout/final.def build/$(TIMING_ECO_NAME)/final.def build/eco/layout/final.def \
    build/$(GRADE)/$(TIMING_ECO_NAME)/final.def build/$(DERIV)/layout/final.def build/$(DERIV)/$(TIMING_ECO_NAME)/final.def \
    build/$(LP)/layout/final.def build/$(SP)/layout/final.def build/$(SP)/resets/final.def \
    build/$(E2)/layout/final.def build/$(E2)/resets/final.def

.PHONY: release-defs
release-defs: $(FINAL_STAMP) $(TIMING_ECO_STAMP)
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory grade-timing-eco
	$(MAKE) --no-print-directory 4windows-timing-eco
	$(MAKE) --no-print-directory lowpower-final
	$(MAKE) --no-print-directory spares-layout
	$(MAKE) --no-print-directory eco2-layout
	sha256sum --strict -c $(RELEASE_DEFS)
	rm -rf build/release_defs
	for layout in $(RELEASE_FAULT_DEFS); do \
	    copy=build/release_defs/$$layout; mkdir -p $$(dirname $$copy); \
	    sed '1s/^\(VERSION [0-9.]*\) ;/\1  ;/' $$layout > $$copy; \
	    grep -F "  $$layout" $(RELEASE_DEFS) | sed "s|  $$layout|  $$copy|" > $$copy.sha256; \
	    test -s $$copy.sha256 || exit 1; \
	    ! sha256sum --strict -c $$copy.sha256 > $$copy.txt 2>&1 || exit 1; \
	    grep "$$copy: FAILED" $$copy.txt || exit 1; \
	done

# SPEED GRADE: 150 MHZ
# ECO 1's function (rtl/ with ECO 1's patches) implemented in full,
# synthesis to GDS, at 6.666 ns, in release 1.1's outline, macro positions
# and pins, with a build folder of its own. Each grade-X target runs target X
# of this file with the grade's sources, constraints, flow settings and
# folders, such as make grade-place or make grade-scan-shift-fault. Only the
# inputs are set; the stamps follow from the grade's folders.
GRADE := grade_150mhz
GRADE_LEVEL := $(DESIGN)_150mhz
GRADE_DIR := $(PROJECT)/build/$(GRADE)
GRADE_SOURCE := build/$(GRADE)/source
GRADE_PATCHES := $(ECO_PATCHES)
GRADE_RTL := $(patsubst $(PROJECT)/%,$(PROJECT)/$(GRADE_SOURCE)/%,$(RTL))
GRADE_SDC := constraints/$(GRADE)/func.sdc
GRADE_CONFIG := flow/$(GRADE)/config.mk
GRADE_FRAME := flow/$(GRADE)/frame.txt
GRADE_CLOCKS := clk=6.666 cfg_clk=13.332

GRADE_OVERRIDES = LEVEL=$(GRADE_LEVEL) RTL="$(GRADE_RTL)" FUNC_SDC=$(PROJECT)/$(GRADE_SDC) \
    FLOW_CONFIG_FILES="flow/config.mk $(GRADE_CONFIG)" FLOW_SETTINGS="flow/config.mk $(GRADE_CONFIG) $(GRADE_FRAME) tools/tools.mk" \
    SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_DIR)/layout \
    EQUIVALENCE_DIR=$(realpath $(PROJECT)/build)/$(GRADE)/equivalence PICTURE_DIR=$(GRADE_DIR)/pictures \
    VIEWS_DIR=$(GRADE_DIR)/views VIEWS_FAULT_DIR=$(GRADE_DIR)/views_fault SCAN_DIR=$(GRADE_DIR)/scan_shift \
    CLOCK_DIR=$(GRADE_DIR)/clock_report PATHS_DIR=$(GRADE_DIR)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(GRADE) \
    RESET_DIR=build/$(GRADE)/reset_check RESET_NETLIST_DIR=build/$(GRADE)/reset_check_netlist \
    BENCH_RUN_DIR=$(GRADE_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(GRADE_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(GRADE_SOURCE)/tb/bank_probes.sv \
    CLEAR_PATHS_DIR=$(GRADE_DIR)/clear_paths RESET_TESTS_DIR=$(GRADE_DIR)/reset_tests RESET_PATCHES="$(GRADE_PATCHES)" UNMENDED_PATCH=unmended/flags.patch \
    RESET_FLAGS=SATURATED \
    VIEWS_CHECK_ARGS="--limits signoff/$(GRADE_LEVEL).limits.toml --signoff signoff/$(GRADE_LEVEL).toml --sdc $(GRADE_SDC)" \
    LAYOUT_PICTURE=doc/images/layout_150mhz.png

# The checks of the finished layout read the timing ECO's database. Only
# targets that wait for LAYOUT_READY alone run this way, after
# grade-timing-eco: the stage rules would build into the ECO's folder.
GRADE_FINISHED = LAYOUT_DIR=$(GRADE_DIR)/$(TIMING_ECO_NAME) \
    RESULTS=$(GRADE_DIR)/layout/results/ihp-sg13g2/$(DESIGN)/$(TIMING_ECO_NAME) 'LAYOUT_READY=$$(TIMING_ECO_STAMP)'

# The patched copy is written beside the last one and replaces it only where
# it differs, so that grade targets may run side by side.
.PHONY: grade-source grade-frame grade-frame-check grade-lef-compare grade-constraints-check grade-views grade-checks \
    grade-signoff grade-ci

grade-source:
	python3 scripts/eco_source.py $(GRADE_SOURCE).new $(GRADE_PATCHES) $(foreach clock,$(GRADE_CLOCKS),--clock $(clock)) \
	    --flow $(GRADE_CONFIG) $(GRADE_SDC) | tail -1
	sed -i 's|$(GRADE_SOURCE).new/|$(GRADE_SOURCE)/|' $(GRADE_SOURCE).new/design.json
	if diff -rq $(GRADE_SOURCE).new $(GRADE_SOURCE) > /dev/null 2>&1; then rm -rf $(GRADE_SOURCE).new; \
	else rm -rf $(GRADE_SOURCE) && mv $(GRADE_SOURCE).new $(GRADE_SOURCE); fi

grade-%: grade-source
	$(MAKE) --no-print-directory $* $(GRADE_OVERRIDES)

# Targets that read the finished layout, such as make grade-finished-scan-shift.
grade-finished-%: grade-source
	$(MAKE) --no-print-directory grade-timing-eco
	$(MAKE) --no-print-directory $* $(GRADE_OVERRIDES) $(GRADE_FINISHED)

# The frame file is written from release 1.1's routed DEF and committed.
grade-frame: $(FINAL_STAMP)
	python3 scripts/release_frame.py write $(LAYOUT_DIR)/final.def $(GRADE_FRAME)

# The grade's placed and routed layouts against release 1.1's: outline, macro
# placement and signal pins. A copy with one macro moved by a site and one
# pin moved by a track must fail.
GRADE_FRAME_DIR := $(GRADE_DIR)/frame_check

grade-frame-check: $(FINAL_STAMP)
	$(MAKE) --no-print-directory grade-timing-eco
	rm -rf $(GRADE_FRAME_DIR)
	mkdir -p $(GRADE_FRAME_DIR)
	for layout in layout/placed layout/final $(TIMING_ECO_NAME)/final; do \
	    report=$(GRADE_FRAME_DIR)/$$(echo $$layout | tr / _).txt; \
	    python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(GRADE_DIR)/$$layout.def \
	        > $$report || { cat $$report; exit 1; }; \
	    tail -2 $$report; \
	done
	sed -f tests/cases/frame_fault.sed $(GRADE_DIR)/$(TIMING_ECO_NAME)/final.def > $(GRADE_FRAME_DIR)/fault.def
	! python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(GRADE_FRAME_DIR)/fault.def \
	    > $(GRADE_FRAME_DIR)/fault.txt
	grep '^FAIL' $(GRADE_FRAME_DIR)/fault.txt
	test "$$(grep -c '^FAIL' $(GRADE_FRAME_DIR)/fault.txt)" = 2

# The placed grade against the committed frame, which needs no routed
# release: for CI. The same planted faults must fail it.
.PHONY: grade-frame-placed
grade-frame-placed: grade-place
	mkdir -p $(GRADE_FRAME_DIR)
	python3 scripts/release_frame.py compare $(GRADE_FRAME) $(GRADE_DIR)/layout/placed.def > $(GRADE_FRAME_DIR)/placed_frame.txt \
	    || { cat $(GRADE_FRAME_DIR)/placed_frame.txt; exit 1; }
	tail -2 $(GRADE_FRAME_DIR)/placed_frame.txt
	sed -f tests/cases/frame_fault.sed $(GRADE_DIR)/layout/placed.def > $(GRADE_FRAME_DIR)/placed_fault.def
	! python3 scripts/release_frame.py compare $(GRADE_FRAME) $(GRADE_FRAME_DIR)/placed_fault.def \
	    > $(GRADE_FRAME_DIR)/placed_fault.txt
	test "$$(grep -c '^FAIL' $(GRADE_FRAME_DIR)/placed_fault.txt)" = 2

# The grade's LEF must give the chip release 1.1's pins and outline, as the
# ECO's does (antenna figures aside), and a copy with planted faults must
# fail the comparison.
grade-lef-compare:
	test -f $(VIEWS_DIR)/$(DESIGN).lef || $(MAKE) --no-print-directory views
	mkdir -p $(GRADE_FRAME_DIR)
	$(call lef_frame,$(VIEWS_DIR)/$(DESIGN).lef) > $(GRADE_FRAME_DIR)/lef_release.txt
	$(call lef_frame,$(GRADE_DIR)/views/$(DESIGN).lef) > $(GRADE_FRAME_DIR)/lef_grade.txt
	test -s $(GRADE_FRAME_DIR)/lef_release.txt
	diff $(GRADE_FRAME_DIR)/lef_release.txt $(GRADE_FRAME_DIR)/lef_grade.txt
	sed -f tests/cases/views_fault.sed $(GRADE_DIR)/views/$(DESIGN).lef | $(call lef_frame,-) > $(GRADE_FRAME_DIR)/lef_fault.txt
	! diff -q $(GRADE_FRAME_DIR)/lef_release.txt $(GRADE_FRAME_DIR)/lef_fault.txt
	echo "LEF pins and outline of the grade equal release 1.1's"

# The grade's functional constraints are the block's but for the two clock
# periods; a copy with one budget changed must fail.
sdc_body = sed -n '/^\# cfg_clk is clk divided/,$$p' $(1) | grep -v '^create_clock'

grade-constraints-check:
	$(call sdc_body,$(FUNC_SDC)) > build/$(GRADE)/sdc_block.txt
	$(call sdc_body,$(GRADE_SDC)) > build/$(GRADE)/sdc_grade.txt
	test -s build/$(GRADE)/sdc_block.txt
	diff build/$(GRADE)/sdc_block.txt build/$(GRADE)/sdc_grade.txt
	grep -c 'create_clock' $(GRADE_SDC) | grep -qx 2
	grep -qx 'create_clock -name clk -period 6.666 \[get_ports clk\]' $(GRADE_SDC)
	grep -qx 'create_clock -name cfg_clk -period 13.332 -waveform {0.0 6.666} \[get_ports cfg_clk\]' $(GRADE_SDC)
	sed 's/-max 3.4 /-max 3.0 /' $(GRADE_SDC) | $(call sdc_body,-) > build/$(GRADE)/sdc_fault.txt
	! diff -q build/$(GRADE)/sdc_block.txt build/$(GRADE)/sdc_fault.txt
	echo "The grade's constraints equal the block's but for the clock periods"

grade-views: grade-source
	$(MAKE) --no-print-directory grade-timing-eco
	$(MAKE) --no-print-directory views $(GRADE_OVERRIDES) $(GRADE_FINISHED)
	$(MAKE) --no-print-directory grade-lef-compare

# The block's own checks, run on the grade's netlist, layout and views.
grade-checks: grade-source
	$(MAKE) --no-print-directory grade-timing-eco
	status=0; \
	$(MAKE) --no-print-directory -k $(GRADE_OVERRIDES) clock-gating-fault reset-check-fault bank-figures \
	    check-floorplan reset-tests-unmended || status=1; \
	$(MAKE) --no-print-directory -k $(GRADE_OVERRIDES) $(GRADE_FINISHED) reset-check-netlist scan-shift-fault \
	    clock-report views-fault worst-paths clear-paths droop-fault || status=1; \
	$(MAKE) --no-print-directory -k grade-frame-check grade-constraints-check || status=1; \
	exit $$status

# The lock, the design file and the bench on the grade's configuration. The
# bench and the RTL are the ECO's, so this is the ECO's bench run once more,
# under the grade's clocks.
.PHONY: grade-bench
grade-bench: grade-source
	signoff run signoff/$(GRADE_LEVEL).toml --only lock,design,bench -j 8 --out build/signoff/$(GRADE_LEVEL).bench

# CI: the bench and the reset tests with their unmended runs, then the flow
# through global placement with the placement
# checks in both modes, the fault of those checks, the floorplan and frame
# checks, the constraints check, equivalence of the placed netlist and the
# early sign-off.
grade-ci: grade-source
	$(MAKE) --no-print-directory grade-bench
	$(MAKE) --no-print-directory grade-reset-tests-unmended
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-layout-checks-fault
	$(MAKE) --no-print-directory grade-check-floorplan
	$(MAKE) --no-print-directory grade-frame-placed
	$(MAKE) --no-print-directory grade-constraints-check
	$(MAKE) --no-print-directory grade-equivalence
	$(MAKE) --no-print-directory grade-early

# The grade's sign-off, after the release's and the ECO's. The exit status is
# the command's, then that of the views, then that of the own checks.
grade-signoff: grade-source
	$(MAKE) --no-print-directory grade-timing-eco
	mkdir -p build/signoff
	$(MAKE) --no-print-directory grade-views; echo $$? > build/signoff/$(GRADE)_views.status
	signoff run signoff/$(GRADE_LEVEL).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(GRADE); \
	    echo $$? > build/signoff/$(GRADE).status
	$(MAKE) --no-print-directory grade-checks; echo $$? > build/signoff/$(GRADE)_checks.status
	for part in $(GRADE) $(GRADE)_views $(GRADE)_checks; do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done

# FOUR-WINDOW DERIVATIVE
# Release 1.2's function with four windows and eight SRAMs, at 133 MHz, in
# an outline derived again from 53% utilization. Its patches (derivative/)
# apply after ECO 1's to a copy of the sources under build/4windows/source;
# rtl/, tb/ and eco/ stay as they are. Each 4windows-X target runs target X
# of this file with the derivative's sources, flow settings and folders, such
# as make 4windows-place or make 4windows-scan-shift-fault. Only the inputs
# are set; the stamps follow from the derivative's folders. Constraints,
# modes and the shift mode are the block's.
DERIV := 4windows
DERIV_LEVEL := $(DESIGN)_$(DERIV)
DERIV_DIR := $(PROJECT)/build/$(DERIV)
DERIV_SOURCE := build/$(DERIV)/source
DERIV_PATCHES := $(ECO_PATCHES) derivative/rtl.patch derivative/bench.patch
DERIV_RTL := $(patsubst $(PROJECT)/%,$(PROJECT)/$(DERIV_SOURCE)/%,$(RTL))
DERIV_CONFIG := flow/$(DERIV)/config.mk

DERIV_OVERRIDES = LEVEL=$(DERIV_LEVEL) RTL="$(DERIV_RTL)" \
    FLOW_CONFIG_FILES="flow/config.mk $(DERIV_CONFIG)" FLOW_SETTINGS="flow/config.mk $(DERIV_CONFIG) tools/tools.mk" \
    SYNTH_DIR=$(DERIV_DIR)/synth LAYOUT_DIR=$(DERIV_DIR)/layout \
    EQUIVALENCE_DIR=$(realpath $(PROJECT)/build)/$(DERIV)/equivalence PICTURE_DIR=$(DERIV_DIR)/pictures \
    VIEWS_DIR=$(DERIV_DIR)/views VIEWS_FAULT_DIR=$(DERIV_DIR)/views_fault SCAN_DIR=$(DERIV_DIR)/scan_shift \
    CLOCK_DIR=$(DERIV_DIR)/clock_report PATHS_DIR=$(DERIV_DIR)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(DERIV) \
    RESET_DIR=build/$(DERIV)/reset_check RESET_NETLIST_DIR=build/$(DERIV)/reset_check_netlist \
    BENCH_RUN_DIR=$(DERIV_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(DERIV_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(DERIV_SOURCE)/tb/bank_probes.sv \
    CLEAR_PATHS_DIR=$(DERIV_DIR)/clear_paths RESET_TESTS_DIR=$(DERIV_DIR)/reset_tests RESET_PATCHES="$(DERIV_PATCHES)" UNMENDED_PATCH=unmended/flags.patch \
    RESET_FLAGS=SATURATED \
    VIEWS_CHECK_ARGS="--limits signoff/$(DERIV_LEVEL).limits.toml --signoff signoff/$(DERIV_LEVEL).toml \
        --config flow/config.mk --config $(DERIV_CONFIG) --spec-section Derivative:" \
    LAYOUT_PICTURE=doc/images/layout_$(DERIV).png IR_SOURCES_FILE=signoff/power_$(DERIV).toml

# The patched copy is written beside the last one and replaces it only where
# it differs, so that derivative targets may run side by side.
.PHONY: 4windows-source

4windows-source:
	python3 scripts/eco_source.py $(DERIV_SOURCE).new $(DERIV_PATCHES) --flow $(DERIV_CONFIG) constraints/func.sdc | tail -1
	sed -i 's|$(DERIV_SOURCE).new/|$(DERIV_SOURCE)/|' $(DERIV_SOURCE).new/design.json
	if diff -rq $(DERIV_SOURCE).new $(DERIV_SOURCE) > /dev/null 2>&1; then rm -rf $(DERIV_SOURCE).new; \
	else rm -rf $(DERIV_SOURCE) && mv $(DERIV_SOURCE).new $(DERIV_SOURCE); fi

4windows-%: 4windows-source
	$(MAKE) --no-print-directory $* $(DERIV_OVERRIDES)

# The derivative's finished layout is its timing ECO's, as the grade's is,
# since the flow repairs hold on estimated wires alone. Targets that read the
# finished layout run as make 4windows-finished-X, such as make
# 4windows-finished-scan-shift.
DERIV_FINISHED = LAYOUT_DIR=$(DERIV_DIR)/$(TIMING_ECO_NAME) \
    RESULTS=$(DERIV_DIR)/layout/results/ihp-sg13g2/$(DESIGN)/$(TIMING_ECO_NAME) 'LAYOUT_READY=$$(TIMING_ECO_STAMP)'

4windows-finished-%: 4windows-source
	$(MAKE) --no-print-directory 4windows-timing-eco
	$(MAKE) --no-print-directory $* $(DERIV_OVERRIDES) $(DERIV_FINISHED)

.PHONY: 4windows-bench 4windows-views 4windows-checks 4windows-ci 4windows-signoff

# The lock, the design file and the bench on the derivative's configuration.
4windows-bench: 4windows-source
	signoff run signoff/$(DERIV_LEVEL).toml --only lock,design,bench -j 8 --out build/signoff/$(DERIV_LEVEL).bench

4windows-views: 4windows-source
	$(MAKE) --no-print-directory 4windows-timing-eco
	$(MAKE) --no-print-directory views $(DERIV_OVERRIDES) $(DERIV_FINISHED)

# The block's own checks, run on the derivative's netlist, layout and views.
4windows-checks: 4windows-source
	$(MAKE) --no-print-directory 4windows-timing-eco
	status=0; \
	$(MAKE) --no-print-directory -k $(DERIV_OVERRIDES) clock-gating-fault reset-check-fault bank-figures \
	    check-floorplan reset-tests-unmended || status=1; \
	$(MAKE) --no-print-directory -k $(DERIV_OVERRIDES) $(DERIV_FINISHED) reset-check-netlist scan-shift-fault \
	    clock-report views-fault worst-paths clear-paths droop-fault || status=1; \
	$(MAKE) --no-print-directory -k 4windows-lockstep-fault || status=1; \
	$(MAKE) --no-print-directory -k 4windows-bench-fault || status=1; \
	exit $$status

# CI: the bench and the reset tests with their unmended runs, then the flow
# through global placement with the placement
# checks in both modes, the fault of those checks, the floorplan check,
# equivalence of the placed netlist and the early sign-off.
4windows-ci: 4windows-source
	$(MAKE) --no-print-directory 4windows-bench
	$(MAKE) --no-print-directory 4windows-reset-tests-unmended
	$(MAKE) --no-print-directory 4windows-place
	$(MAKE) --no-print-directory 4windows-layout-checks-fault
	$(MAKE) --no-print-directory 4windows-check-floorplan
	$(MAKE) --no-print-directory 4windows-equivalence
	$(MAKE) --no-print-directory 4windows-early

# The derivative's sign-off. The exit status is the command's, then that of
# the views, then that of the own checks.
4windows-signoff: 4windows-source
	$(MAKE) --no-print-directory 4windows-timing-eco
	mkdir -p build/signoff
	$(MAKE) --no-print-directory 4windows-views; echo $$? > build/signoff/$(DERIV)_views.status
	signoff run signoff/$(DERIV_LEVEL).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(DERIV); \
	    echo $$? > build/signoff/$(DERIV).status
	$(MAKE) --no-print-directory 4windows-checks; echo $$? > build/signoff/$(DERIV)_checks.status
	for part in $(DERIV) $(DERIV)_views $(DERIV)_checks; do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done

# LOCKSTEP OF THE DERIVATIVE
# The derivative, its window 3 never enabled, runs beside ECO 1's RTL,
# renamed and fixed at three windows by the testbench. rdata is left out only
# for the answers of PARAMS and window 3 reads. The fault run applies a
# deliberate bug to a copy of the derivative's RTL and must stop on a
# mismatch. Two copies of the testbench must fail as well: one with the
# reference at four windows (on the PARAMS check), and one that lets a write
# enable window 3.
DERIV_LOCKSTEP_DIR := $(DERIV_DIR)/lockstep
DERIV_LOCKSTEP_BENCH := $(PROJECT)/tests/lockstep_4windows_tb.sv
DERIV_LOCKSTEP_FAULT := $(PROJECT)/tests/cases/lockstep_4windows_fault.patch
DERIV_LOCKSTEP_FAULT_RTL = $(patsubst $(PROJECT)/$(DERIV_SOURCE)/%,$(DERIV_LOCKSTEP_DIR)/fault/%,$(DERIV_RTL))

# $(1): derivative RTL, $(2): testbench
deriv_lockstep_files = printf '%s\n' $(SIM_MODELS) $(1) $(DERIV_LOCKSTEP_DIR)/release/*.sv $(2)

.PHONY: 4windows-lockstep 4windows-lockstep-fault

4windows-lockstep: 4windows-source eco-source
	rm -rf $(DERIV_LOCKSTEP_DIR)
	mkdir -p $(DERIV_LOCKSTEP_DIR)
	python3 scripts/frozen_rtl.py --tree --design $(ECO_SOURCE)/design.json $(DERIV_LOCKSTEP_DIR)/release
	rm -f $(DERIV_LOCKSTEP_DIR)/release/files.f
	grep -q 'parameter int NUM_WINDOWS = 4' $(DERIV_SOURCE)/rtl/blumenau_spec.sv
	$(call deriv_lockstep_files,$(DERIV_RTL),$(DERIV_LOCKSTEP_BENCH)) > $(DERIV_LOCKSTEP_DIR)/files.f
	for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(DERIV_LOCKSTEP_DIR)/seed$$seed.log; \
	    $(call four_state_sim,$(DERIV_LOCKSTEP_DIR)/files.f,lockstep_4windows_tb,+seed=$$seed +cycles=$(LOCKSTEP_CYCLES)) \
	        > $$log 2>&1 || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    grep -q "^LOCKSTEP PASS seed $$seed$$" $$log || { tail -20 $$log; exit 1; }; \
	    test "$$(grep -c '^LOCKSTEP PARAMS derivative 0x.......4 reference 0x.......3$$' $$log)" = 1 \
	        || { grep 'PARAMS' $$log; exit 1; }; \
	    grep -E '^LOCKSTEP (PARAMS|seed .* compared|exceptions)' $$log; \
	done

4windows-lockstep-fault: 4windows-lockstep
	rm -rf $(DERIV_LOCKSTEP_DIR)/fault
	mkdir -p $(sort $(dir $(DERIV_LOCKSTEP_FAULT_RTL)))
	for file in $(DERIV_RTL); do cp $$file $(DERIV_LOCKSTEP_DIR)/fault/$${file#$(PROJECT)/$(DERIV_SOURCE)/}; done
	patch --batch --forward -p1 -d $(DERIV_LOCKSTEP_DIR)/fault -i $(DERIV_LOCKSTEP_FAULT)
	$(call deriv_lockstep_files,$(DERIV_LOCKSTEP_FAULT_RTL),$(DERIV_LOCKSTEP_BENCH)) > $(DERIV_LOCKSTEP_DIR)/fault/files.f
	! $(call four_state_sim,$(DERIV_LOCKSTEP_DIR)/fault/files.f,lockstep_4windows_tb,+seed=$(firstword $(LOCKSTEP_SEEDS)) \
	    +cycles=$(LOCKSTEP_CYCLES)) > $(DERIV_LOCKSTEP_DIR)/fault/sim.log 2>&1
	grep 'LOCKSTEP MISMATCH' $(DERIV_LOCKSTEP_DIR)/fault/sim.log
	sed 's/^        \.NUM_WINDOWS (3)$$/        .NUM_WINDOWS (4)/' $(DERIV_LOCKSTEP_BENCH) > $(DERIV_LOCKSTEP_DIR)/fault/params_tb.sv
	! cmp -s $(DERIV_LOCKSTEP_BENCH) $(DERIV_LOCKSTEP_DIR)/fault/params_tb.sv
	$(call deriv_lockstep_files,$(DERIV_RTL),$(DERIV_LOCKSTEP_DIR)/fault/params_tb.sv) > $(DERIV_LOCKSTEP_DIR)/fault/params.f
	! $(call four_state_sim,$(DERIV_LOCKSTEP_DIR)/fault/params.f,lockstep_4windows_tb,+seed=$(firstword $(LOCKSTEP_SEEDS)) \
	    +cycles=$(LOCKSTEP_CYCLES)) > $(DERIV_LOCKSTEP_DIR)/fault/params.log 2>&1
	grep 'LOCKSTEP PARAMS' $(DERIV_LOCKSTEP_DIR)/fault/params.log
	grep -q 'LOCKSTEP PARAMS window counts 4 and 4' $(DERIV_LOCKSTEP_DIR)/fault/params.log
	sed 's/current_data &= ~1;/current_data |= 1;/' $(DERIV_LOCKSTEP_BENCH) > $(DERIV_LOCKSTEP_DIR)/fault/enable_tb.sv
	! cmp -s $(DERIV_LOCKSTEP_BENCH) $(DERIV_LOCKSTEP_DIR)/fault/enable_tb.sv
	$(call deriv_lockstep_files,$(DERIV_RTL),$(DERIV_LOCKSTEP_DIR)/fault/enable_tb.sv) > $(DERIV_LOCKSTEP_DIR)/fault/enable.f
	! $(call four_state_sim,$(DERIV_LOCKSTEP_DIR)/fault/enable.f,lockstep_4windows_tb,+seed=$(firstword $(LOCKSTEP_SEEDS)) \
	    +cycles=$(LOCKSTEP_CYCLES)) > $(DERIV_LOCKSTEP_DIR)/fault/enable.log 2>&1
	grep 'LOCKSTEP WINDOW 3 ENABLED' $(DERIV_LOCKSTEP_DIR)/fault/enable.log

# BENCH FAULTS OF THE DERIVATIVE
# Each deliberate bug is applied to a copy of the derivative's RTL, and every
# run named after it must print BENCH FAIL or fail. The channels fault sends a
# frame of window 3 to window 2's bank and slot, and the reconfigure fault
# lets a frame of window 3 in an engine outlive its disable. The settings
# fault reads window 3's enable back as 0 while window 2 is off, as it is when
# first_frame reads window 3's settings right after its enable, and that run
# must fail on those reads. The same runs pass on the unfaulted copy first.
# No bug reaches the reads of window 3's counters right after its enable, so
# a copy of the bench that waits for its frames before those reads must fail
# on them.
DERIV_BENCH_FAULT_DIR := $(DERIV_DIR)/bench_fault
DERIV_BENCH_FAULT_RUNS_channels := mix256 first_frame buffer_share reconfigure
DERIV_BENCH_FAULT_RUNS_reconfigure := reconfigure
DERIV_BENCH_FAULT_RUNS_settings := first_frame
DERIV_BENCH_FAULT_RUNS := $(sort $(DERIV_BENCH_FAULT_RUNS_channels) $(DERIV_BENCH_FAULT_RUNS_reconfigure) \
    $(DERIV_BENCH_FAULT_RUNS_settings))
DERIV_BENCH_TB := $(PROJECT)/$(DERIV_SOURCE)/tb

# $(1): folder, $(2): RTL, $(3): testbench
deriv_bench_files = printf '%s\n' $(SIM_MODELS) $(2) $(DERIV_BENCH_TB)/spectrometer_model_pkg.sv $(3) \
    $(DERIV_BENCH_TB)/bank_probes.sv > $(1)/files.f

.PHONY: 4windows-bench-fault

4windows-bench-fault: 4windows-source
	rm -rf $(DERIV_BENCH_FAULT_DIR)
	mkdir -p $(DERIV_BENCH_FAULT_DIR)/clean
	$(call deriv_bench_files,$(DERIV_BENCH_FAULT_DIR)/clean,$(DERIV_RTL),$(DERIV_BENCH_TB)/blumenau_spec_tb.sv)
	for run in $(DERIV_BENCH_FAULT_RUNS); do \
	    log=$(DERIV_BENCH_FAULT_DIR)/clean/$$run.log; \
	    $(call four_state_sim,$(DERIV_BENCH_FAULT_DIR)/clean/files.f,$(DESIGN)_tb,+test=$$run) > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    ! grep -q '^BENCH FAIL' $$log && test "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" \
	        || { grep '^BENCH' $$log; exit 1; }; \
	    echo "clean $$run: BENCH PASS"; \
	done
	for fault in channels reconfigure settings; do \
	    folder=$(DERIV_BENCH_FAULT_DIR)/$$fault; \
	    mkdir -p $$folder/rtl; \
	    cp $(DERIV_RTL) $$folder/rtl/ || exit 1; \
	    patch --batch --forward --quiet -p1 -d $$folder -i $(PROJECT)/tests/cases/bench_4windows_$${fault}_fault.patch || exit 1; \
	    $(call deriv_bench_files,$$folder,$(patsubst $(PROJECT)/$(DERIV_SOURCE)/%,$$folder/%,$(DERIV_RTL)),$(DERIV_BENCH_TB)/blumenau_spec_tb.sv); \
	    case $$fault in \
	        channels) runs="$(DERIV_BENCH_FAULT_RUNS_channels)";; \
	        reconfigure) runs="$(DERIV_BENCH_FAULT_RUNS_reconfigure)";; \
	        *) runs="$(DERIV_BENCH_FAULT_RUNS_settings)";; \
	    esac; \
	    for run in $$runs; do \
	        log=$$folder/$$run.log; \
	        $(call four_state_sim,$$folder/files.f,$(DESIGN)_tb,+test=$$run) > $$log 2>&1; \
	        if ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then \
	            echo "$$fault fault: $$run passed"; exit 1; \
	        fi; \
	        echo "$$fault fault: $$run"; grep '^BENCH FAIL' $$log | head -3; \
	    done; \
	done
	grep -q "^BENCH FAIL.*window 3 right after its enable: register 160 reads 00000000, expected 00000001" \
	    $(DERIV_BENCH_FAULT_DIR)/settings/first_frame.log
	mkdir -p $(DERIV_BENCH_FAULT_DIR)/first_cycle
	sed 's/^      first_cycle_reads(3);$$/      wait_cycles(20000);\n&/' $(DERIV_BENCH_TB)/blumenau_spec_tb.sv \
	    > $(DERIV_BENCH_FAULT_DIR)/first_cycle/blumenau_spec_tb.sv
	! cmp -s $(DERIV_BENCH_TB)/blumenau_spec_tb.sv $(DERIV_BENCH_FAULT_DIR)/first_cycle/blumenau_spec_tb.sv
	$(call deriv_bench_files,$(DERIV_BENCH_FAULT_DIR)/first_cycle,$(DERIV_RTL),$(DERIV_BENCH_FAULT_DIR)/first_cycle/blumenau_spec_tb.sv)
	$(call four_state_sim,$(DERIV_BENCH_FAULT_DIR)/first_cycle/files.f,$(DESIGN)_tb,+test=first_frame) \
	    > $(DERIV_BENCH_FAULT_DIR)/first_cycle/first_frame.log 2>&1 || true
	grep -m 3 '^BENCH FAIL' $(DERIV_BENCH_FAULT_DIR)/first_cycle/first_frame.log
	grep -q 'window 3 before its first frame' $(DERIV_BENCH_FAULT_DIR)/first_cycle/first_frame.log

# LOW-POWER BUILD
# Release 1.2's function (rtl/ with ECO 1's patches) with the low-power patch
# (lowpower/rtl.patch) after them, in a copy under build/lowpower/source,
# implemented in full at the block's periods and constraints, in release
# 1.1's outline, macro positions and pins, with a build folder of its own.
# Each lowpower-X target runs target X of this file with the low-power
# sources, flow settings and folders, such as make lowpower-place or make
# lowpower-scan-shift-fault. rtl/, tb/, eco/ and derivative/ stay as they are.
LP := lowpower
LP_LEVEL := $(DESIGN)_$(LP)
LP_DIR := $(PROJECT)/build/$(LP)
LP_SOURCE := build/$(LP)/source
LP_PATCHES := $(ECO_PATCHES) $(LP)/rtl.patch
LP_RTL := $(patsubst $(PROJECT)/%,$(PROJECT)/$(LP_SOURCE)/%,$(RTL))
LP_CONFIG := flow/$(LP)/config.mk
LP_FRAME := flow/$(LP)/frame.txt

LP_OVERRIDES = LEVEL=$(LP_LEVEL) RTL="$(LP_RTL)" \
    FLOW_CONFIG_FILES="flow/config.mk $(LP_CONFIG)" FLOW_SETTINGS="flow/config.mk $(LP_CONFIG) $(LP_FRAME) tools/tools.mk tools/lowpower_flow.mk" \
    SYNTH_DIR=$(LP_DIR)/synth LAYOUT_DIR=$(LP_DIR)/layout \
    EQUIVALENCE_DIR=$(realpath $(PROJECT)/build)/$(LP)/equivalence PICTURE_DIR=$(LP_DIR)/pictures \
    VIEWS_DIR=$(LP_DIR)/views VIEWS_FAULT_DIR=$(LP_DIR)/views_fault SCAN_DIR=$(LP_DIR)/scan_shift \
    CLOCK_DIR=$(LP_DIR)/clock_report PATHS_DIR=$(LP_DIR)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(LP) \
    RESET_DIR=build/$(LP)/reset_check RESET_NETLIST_DIR=build/$(LP)/reset_check_netlist \
    BENCH_RUN_DIR=$(LP_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(LP_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(LP_SOURCE)/tb/bank_probes.sv SEGMENT_PROBES=$(PROJECT)/$(LP_SOURCE)/tb/segment_probes.sv \
    MUTANT_DIR=$(LP_DIR)/mutants \
    CLEAR_PATHS_DIR=$(LP_DIR)/clear_paths RESET_TESTS_DIR=$(LP_DIR)/reset_tests RESET_PATCHES="$(LP_PATCHES)" UNMENDED_PATCH=unmended/flags.patch \
    RESET_FLAGS=SATURATED \
    VIEWS_CHECK_ARGS="--limits signoff/$(LP_LEVEL).limits.toml --signoff signoff/$(LP_LEVEL).toml" \
    LAYOUT_PICTURE=doc/images/layout_$(LP).png

# The patched copy is written beside the last one and replaces it only where
# it differs, so that low-power targets may run side by side.
.PHONY: lowpower-source lowpower-frame

lowpower-source:
	mkdir -p $(LP_DIR)
	python3 scripts/eco_source.py $(LP_SOURCE).new $(LP_PATCHES) --flow $(LP_CONFIG) constraints/func.sdc \
	    > $(LP_DIR)/source.log 2>&1 || { cat $(LP_DIR)/source.log; exit 1; }
	tail -1 $(LP_DIR)/source.log
	sed -i 's|$(LP_SOURCE).new/|$(LP_SOURCE)/|' $(LP_SOURCE).new/design.json
	if diff -rq $(LP_SOURCE).new $(LP_SOURCE) > /dev/null 2>&1; then rm -rf $(LP_SOURCE).new; \
	else rm -rf $(LP_SOURCE) && mv $(LP_SOURCE).new $(LP_SOURCE); fi

lowpower-%: lowpower-source
	$(MAKE) --no-print-directory $* $(LP_OVERRIDES)

# The frame file is written from release 1.1's routed DEF and committed.
lowpower-frame: $(FINAL_STAMP)
	python3 scripts/release_frame.py write $(LAYOUT_DIR)/final.def $(LP_FRAME) --made-by "make lowpower-frame"

# The low-power placed and routed layouts against release 1.1's: outline,
# macro placement, signal pins, supply straps and supply pins. The grid is
# made at the floorplan, so the placed DEF carries the straps too. A copy
# with the frame's planted faults and one with a VDD strap moved by a
# TopMetal1 pitch must each fail on exactly those shapes.
LP_FRAME_DIR := $(LP_DIR)/frame_check

.PHONY: lowpower-frame-check lowpower-frame-placed

lowpower-frame-check: $(FINAL_STAMP)
	$(MAKE) --no-print-directory lowpower-final
	rm -rf $(LP_FRAME_DIR)
	mkdir -p $(LP_FRAME_DIR)
	for layout in placed final; do \
	    report=$(LP_FRAME_DIR)/$$layout.txt; \
	    python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(LP_DIR)/layout/$$layout.def \
	        > $$report || { cat $$report; exit 1; }; \
	    tail -2 $$report; \
	done
	sed -f tests/cases/frame_fault.sed $(LP_DIR)/layout/final.def > $(LP_FRAME_DIR)/frame_fault.def
	! python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(LP_FRAME_DIR)/frame_fault.def \
	    > $(LP_FRAME_DIR)/frame_fault.txt
	grep '^FAIL' $(LP_FRAME_DIR)/frame_fault.txt
	test "$$(grep -c '^FAIL' $(LP_FRAME_DIR)/frame_fault.txt)" = 2
	test "$$(grep -c '^FAIL \(macro\|pin\) ' $(LP_FRAME_DIR)/frame_fault.txt)" = 2
	sed -f tests/cases/strap_fault.sed $(LP_DIR)/layout/final.def > $(LP_FRAME_DIR)/strap_fault.def
	! python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(LP_FRAME_DIR)/strap_fault.def \
	    > $(LP_FRAME_DIR)/strap_fault.txt
	grep '^FAIL' $(LP_FRAME_DIR)/strap_fault.txt
	test "$$(grep -c '^FAIL' $(LP_FRAME_DIR)/strap_fault.txt)" = 2
	test "$$(grep -c '^FAIL strap VDD TopMetal1 ' $(LP_FRAME_DIR)/strap_fault.txt)" = 2

# The placed low-power layout against the committed frame, which needs no
# routed release: for CI. The frame file holds no grid, so only the frame's
# planted faults are checked here.
lowpower-frame-placed: lowpower-place
	mkdir -p $(LP_FRAME_DIR)
	python3 scripts/release_frame.py compare $(LP_FRAME) $(LP_DIR)/layout/placed.def > $(LP_FRAME_DIR)/placed_frame.txt \
	    || { cat $(LP_FRAME_DIR)/placed_frame.txt; exit 1; }
	tail -2 $(LP_FRAME_DIR)/placed_frame.txt
	sed -f tests/cases/frame_fault.sed $(LP_DIR)/layout/placed.def > $(LP_FRAME_DIR)/placed_fault.def
	! python3 scripts/release_frame.py compare $(LP_FRAME) $(LP_FRAME_DIR)/placed_fault.def \
	    > $(LP_FRAME_DIR)/placed_fault.txt
	test "$$(grep -c '^FAIL' $(LP_FRAME_DIR)/placed_fault.txt)" = 2

# LOCKSTEP OF THE LOW-POWER BUILD
# These are rules of their own, not target X run with the low-power settings.
# The low-power RTL runs beside ECO 1's RTL, rebuilt from rtl/ and
# ECO 1's patches, inside tests/lockstep_lowpower.sv. That wrapper takes the
# block's name, so the locked bench drives it unchanged. Every output port is
# compared at each edge of clk and each rise of cfg_clk, every run must pass
# with no mismatch, and the inputs are traced. The replay testbench plays
# each trace again, checks the clock and an output signature, and reads every
# register back from both copies. The bank probes are left out, since their
# bind targets are renamed and only the rebin 8 run needs them. The low-power
# copy must differ from the release copy, so a missing patch cannot pass. The
# fault run applies a deliberate bug to a copy of the low-power RTL, and its
# bench run and the replay of the clean trace must both stop on a mismatch.
LP_LOCKSTEP_DIR := $(LP_DIR)/lockstep
LP_LOCKSTEP_RELEASE := build/$(LP)/lockstep/release_source
LP_LOCKSTEP_RUNS := workload resets
LP_LOCKSTEP_SEED := 1
LP_LOCKSTEP_BENCH = $(addprefix $(PROJECT)/$(LP_LOCKSTEP_RELEASE)/tb/,spectrometer_model_pkg.sv blumenau_spec_tb.sv)
LP_LOCKSTEP_REPLAY := $(PROJECT)/tests/lockstep_lowpower_tb.sv
LP_LOCKSTEP_FAULT := $(PROJECT)/tests/cases/lockstep_lowpower_fault.patch
LP_FAULT_DIR := $(LP_LOCKSTEP_DIR)/fault
LP_FAULT_RUN := workload
LP_FAULT_SOURCE := build/$(LP)/lockstep/fault/source

# $(1): folder of the renamed low-power RTL, $(2): bench files
lp_lockstep_files = printf '%s\n' $(SIM_MODELS) $(1)/*.sv $(LP_LOCKSTEP_DIR)/release/*.sv \
    $(PROJECT)/tests/lockstep_lowpower.sv $(2)

# $(1): file list, $(2): run, $(3): trace, $(4): log
lp_lockstep_bench = $(call four_state_sim_threads,$(1),$(DESIGN)_tb,+test=$(2) +seed=$(LP_LOCKSTEP_SEED) \
    +lockstep_trace=$(3)) > $(4) 2>&1
lp_lockstep_replay = $(call four_state_sim_threads,$(1),lockstep_lowpower_tb,+lockstep_replay=$(3) \
    +lockstep_run=$(2)) > $(4) 2>&1

.PHONY: lowpower-lockstep lowpower-lockstep-fault

lowpower-lockstep: lowpower-source
	rm -rf $(LP_LOCKSTEP_DIR)
	mkdir -p $(LP_LOCKSTEP_DIR)
	python3 scripts/eco_source.py $(LP_LOCKSTEP_RELEASE) $(ECO_PATCHES) > $(LP_LOCKSTEP_DIR)/release_source.log 2>&1 \
	    || { cat $(LP_LOCKSTEP_DIR)/release_source.log; exit 1; }
	tail -1 $(LP_LOCKSTEP_DIR)/release_source.log
	diff -r $(LP_LOCKSTEP_RELEASE)/tb $(LP_SOURCE)/tb
	diff -rq $(LP_LOCKSTEP_RELEASE)/rtl $(LP_SOURCE)/rtl | grep . \
	    || { echo "$(LP_SOURCE)/rtl is ECO 1's RTL: the low-power patch is missing"; exit 1; }
	python3 scripts/frozen_rtl.py --tree --design $(LP_LOCKSTEP_RELEASE)/design.json $(LP_LOCKSTEP_DIR)/release
	python3 scripts/frozen_rtl.py --tree --design $(LP_SOURCE)/design.json --prefix lowpower_ $(LP_LOCKSTEP_DIR)/lowpower
	rm -f $(LP_LOCKSTEP_DIR)/release/files.f $(LP_LOCKSTEP_DIR)/lowpower/files.f
	$(call lp_lockstep_files,$(LP_LOCKSTEP_DIR)/lowpower,$(LP_LOCKSTEP_BENCH)) > $(LP_LOCKSTEP_DIR)/bench.f
	$(call lp_lockstep_files,$(LP_LOCKSTEP_DIR)/lowpower,$(LP_LOCKSTEP_REPLAY)) > $(LP_LOCKSTEP_DIR)/replay.f
	for run in $(LP_LOCKSTEP_RUNS); do \
	    log=$(LP_LOCKSTEP_DIR)/$$run.log; start=$$(date +%s); \
	    $(call lp_lockstep_bench,$(LP_LOCKSTEP_DIR)/bench.f,$$run,$(LP_LOCKSTEP_DIR)/$$run.trace,$$log) \
	        || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    ! grep -q 'LOCKSTEP MISMATCH' $$log || { grep 'LOCKSTEP' $$log | head -20; exit 1; }; \
	    ! grep -q '^BENCH FAIL' $$log && test "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" \
	        || { grep '^BENCH' $$log | head; exit 1; }; \
	    grep -q '^LOCKSTEP wrapper: .* 0 ports found different$$' $$log || { tail -20 $$log; exit 1; }; \
	    grep -q '^end ' $(LP_LOCKSTEP_DIR)/$$run.trace || { echo "$$run: the trace has no end"; exit 1; }; \
	    echo "$$run bench: BENCH PASS in $$(( $$(date +%s) - start )) s; $$(grep '^LOCKSTEP wrapper' $$log)"; \
	done
	for run in $(LP_LOCKSTEP_RUNS); do \
	    log=$(LP_LOCKSTEP_DIR)/$$run.replay.log; start=$$(date +%s); \
	    $(call lp_lockstep_replay,$(LP_LOCKSTEP_DIR)/replay.f,$$run,$(LP_LOCKSTEP_DIR)/$$run.trace,$$log) \
	        || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    grep -q "^LOCKSTEP PASS $$run: " $$log || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    echo "$$run replay in $$(( $$(date +%s) - start )) s:"; \
	    grep -E '^LOCKSTEP (REPLAY|READ|PASS)' $$log; \
	done

lowpower-lockstep-fault: lowpower-lockstep
	rm -rf $(LP_FAULT_DIR)
	mkdir -p $(LP_FAULT_SOURCE)/rtl
	cp $(LP_RTL) $(LP_FAULT_SOURCE)/rtl/
	sed 's|$(LP_SOURCE)/|$(LP_FAULT_SOURCE)/|' $(LP_SOURCE)/design.json > $(LP_FAULT_SOURCE)/design.json
	patch --batch --forward -p1 -d $(LP_FAULT_SOURCE) -i $(LP_LOCKSTEP_FAULT)
	python3 scripts/frozen_rtl.py --tree --design $(LP_FAULT_SOURCE)/design.json --prefix lowpower_ \
	    $(LP_FAULT_DIR)/lowpower
	rm -f $(LP_FAULT_DIR)/lowpower/files.f
	$(call lp_lockstep_files,$(LP_FAULT_DIR)/lowpower,$(LP_LOCKSTEP_BENCH)) > $(LP_FAULT_DIR)/bench.f
	$(call lp_lockstep_files,$(LP_FAULT_DIR)/lowpower,$(LP_LOCKSTEP_REPLAY)) > $(LP_FAULT_DIR)/replay.f
	! $(call lp_lockstep_bench,$(LP_FAULT_DIR)/bench.f,$(LP_FAULT_RUN),$(LP_FAULT_DIR)/$(LP_FAULT_RUN).trace,$(LP_FAULT_DIR)/bench.log)
	grep 'LOCKSTEP MISMATCH' $(LP_FAULT_DIR)/bench.log
	! $(call lp_lockstep_replay,$(LP_FAULT_DIR)/replay.f,$(LP_FAULT_RUN),$(LP_LOCKSTEP_DIR)/$(LP_FAULT_RUN).trace,$(LP_FAULT_DIR)/replay.log)
	grep 'LOCKSTEP MISMATCH' $(LP_FAULT_DIR)/replay.log

# The low-power LEF must give the chip release 1.1's pins and outline, as
# the ECO's and the grade's do (antenna figures aside), and a copy with
# planted faults must fail the comparison.
.PHONY: lowpower-lef-compare lowpower-views lowpower-checks lowpower-bench lowpower-ci lowpower-signoff

lowpower-lef-compare:
	test -f $(VIEWS_DIR)/$(DESIGN).lef || $(MAKE) --no-print-directory views
	mkdir -p $(LP_FRAME_DIR)
	$(call lef_frame,$(VIEWS_DIR)/$(DESIGN).lef) > $(LP_FRAME_DIR)/lef_release.txt
	$(call lef_frame,$(LP_DIR)/views/$(DESIGN).lef) > $(LP_FRAME_DIR)/lef_lowpower.txt
	test -s $(LP_FRAME_DIR)/lef_release.txt
	diff $(LP_FRAME_DIR)/lef_release.txt $(LP_FRAME_DIR)/lef_lowpower.txt
	sed -f tests/cases/views_fault.sed $(LP_DIR)/views/$(DESIGN).lef | $(call lef_frame,-) > $(LP_FRAME_DIR)/lef_fault.txt
	! diff -q $(LP_FRAME_DIR)/lef_release.txt $(LP_FRAME_DIR)/lef_fault.txt
	echo "LEF pins and outline of the low-power build equal release 1.1's"

lowpower-views: lowpower-source
	$(MAKE) --no-print-directory final $(LP_OVERRIDES)
	$(MAKE) --no-print-directory views $(LP_OVERRIDES)
	$(MAKE) --no-print-directory lowpower-lef-compare

# The block's own checks, run on the low-power netlist, layout and views,
# then the frame check and the lockstep run with its fault.
lowpower-checks: lowpower-source
	$(MAKE) --no-print-directory final $(LP_OVERRIDES)
	status=0; \
	$(MAKE) --no-print-directory -k $(LP_OVERRIDES) clock-gating-fault reset-check-fault bank-figures \
	    check-floorplan reset-check-netlist scan-shift-fault clock-report views-fault worst-paths \
	    reset-tests-unmended clear-paths droop-fault || status=1; \
	$(MAKE) --no-print-directory -k lowpower-frame-check lowpower-lockstep-fault || status=1; \
	exit $$status

# The lock, the design file and the bench on the low-power configuration:
# the locked bench on the low-power RTL.
lowpower-bench: lowpower-source
	signoff run signoff/$(LP_LEVEL).toml --only lock,design,bench -j 8 --out build/signoff/$(LP_LEVEL).bench

# CI: the bench, the reset tests with their unmended runs and the lockstep
# run with its fault, then the flow through
# global placement with the placement checks in both modes, the fault of
# those checks, the floorplan and frame checks, equivalence of the placed
# netlist and the early sign-off.
lowpower-ci: lowpower-source
	$(MAKE) --no-print-directory lowpower-bench
	$(MAKE) --no-print-directory lowpower-reset-tests-unmended
	$(MAKE) --no-print-directory lowpower-lockstep-fault
	$(MAKE) --no-print-directory lowpower-place
	$(MAKE) --no-print-directory lowpower-layout-checks-fault
	$(MAKE) --no-print-directory lowpower-check-floorplan
	$(MAKE) --no-print-directory lowpower-frame-placed
	$(MAKE) --no-print-directory lowpower-equivalence
	$(MAKE) --no-print-directory lowpower-early

# The low-power build's sign-off. The exit status is the command's, then
# that of the views, then that of the own checks.
lowpower-signoff: lowpower-source
	$(MAKE) --no-print-directory final $(LP_OVERRIDES)
	mkdir -p build/signoff
	$(MAKE) --no-print-directory lowpower-views; echo $$? > build/signoff/$(LP)_views.status
	signoff run signoff/$(LP_LEVEL).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(LP); \
	    echo $$? > build/signoff/$(LP).status
	$(MAKE) --no-print-directory lowpower-checks; echo $$? > build/signoff/$(LP)_checks.status
	for part in $(LP) $(LP)_views $(LP)_checks; do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done

# SPARE-CELL BASE
# The low-power build laid out again with clusters of spare cells, made by a
# stage after global placement (flow/spares.tcl). The chip takes its cells
# and their placement as they are: they come from release 1.5's RTL, the
# low-power sources with the configuration block before the reset mend
# (unmended/flags.patch), in a copy under build/spares/source. spares-X runs
# target X with that source, its synthesis and the base's own flow settings
# and folders, such as make spares-place or make spares-scan-shift-fault.
# The reset mend is a metal-only change of the routed base (see RESET MEND OF
# THE BASE), and the base is signed off on that layout against the low-power
# build's sources and synthesis, which carry the mend.
SP := spares
SP_LEVEL := $(DESIGN)_$(SP)
SP_DIR := $(PROJECT)/build/$(SP)
SP_CONFIG := flow/$(SP)/config.mk
SP_SOURCE := build/$(SP)/source
SP_PATCHES := $(LP_PATCHES) unmended/flags.patch
SP_RTL := $(patsubst $(PROJECT)/%,$(PROJECT)/$(SP_SOURCE)/%,$(RTL))

SP_OVERRIDES = LEVEL=$(SP_LEVEL) RTL="$(SP_RTL)" \
    FLOW_CONFIG_FILES="flow/config.mk $(LP_CONFIG) $(SP_CONFIG)" \
    FLOW_SETTINGS="flow/config.mk $(LP_CONFIG) $(SP_CONFIG) $(LP_FRAME) flow/spares.tcl tools/tools.mk tools/lowpower_flow.mk" \
    SYNTH_DIR=$(SP_DIR)/synth LAYOUT_DIR=$(SP_DIR)/layout \
    EQUIVALENCE_DIR=$(realpath $(PROJECT)/build)/$(SP)/equivalence PICTURE_DIR=$(SP_DIR)/pictures \
    VIEWS_DIR=$(SP_DIR)/views VIEWS_FAULT_DIR=$(SP_DIR)/views_fault SCAN_DIR=$(SP_DIR)/scan_shift \
    CLOCK_DIR=$(SP_DIR)/clock_report PATHS_DIR=$(SP_DIR)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(SP) \
    RESET_DIR=build/$(SP)/reset_check RESET_NETLIST_DIR=build/$(SP)/reset_check_netlist \
    BENCH_RUN_DIR=$(SP_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(LP_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(LP_SOURCE)/tb/bank_probes.sv SEGMENT_PROBES=$(PROJECT)/$(LP_SOURCE)/tb/segment_probes.sv \
    VIEWS_CHECK_ARGS="--limits signoff/$(SP_LEVEL).limits.toml --signoff signoff/$(SP_LEVEL).toml" \
    LAYOUT_PICTURE=doc/images/layout_$(SP).png

SP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# The copy is written beside the last one and replaces it only where it
# differs, as the low-power build's is.
.PHONY: spares-source spares-report spares-picture

spares-source:
	mkdir -p $(SP_DIR)
	python3 scripts/eco_source.py $(SP_SOURCE).new $(SP_PATCHES) --flow $(LP_CONFIG) constraints/func.sdc \
	    > $(SP_DIR)/source.log 2>&1 || { cat $(SP_DIR)/source.log; exit 1; }
	tail -1 $(SP_DIR)/source.log
	sed -i 's|$(SP_SOURCE).new/|$(SP_SOURCE)/|' $(SP_SOURCE).new/design.json
	if diff -rq $(SP_SOURCE).new $(SP_SOURCE) > /dev/null 2>&1; then rm -rf $(SP_SOURCE).new; \
	else rm -rf $(SP_SOURCE) && mv $(SP_SOURCE).new $(SP_SOURCE); fi

spares-%: spares-source lowpower-source
	$(MAKE) --no-print-directory $* $(SP_OVERRIDES)

# SPARE REPORT AND PICTURE
# Clusters, cells by type, the distance from each logic cell to its nearest
# cluster and the clock of each spare flop, from the routed DEF. The picture
# shades the clusters on the routed layout.
spares-report: spares-source
	$(MAKE) --no-print-directory final $(SP_OVERRIDES)
	mkdir -p $(SP_DIR)/pictures
	python3 scripts/spare_report.py $(SP_DIR)/layout/final.def $(addprefix --lef ,$(SP_LEFS)) \
	    > $(SP_DIR)/spares.txt || { cat $(SP_DIR)/spares.txt; exit 1; }
	tail -1 $(SP_DIR)/spares.txt

spares-picture: spares-source
	$(MAKE) --no-print-directory final $(SP_OVERRIDES)
	mkdir -p $(SP_DIR)/pictures
	DEF_FILE=$(SP_DIR)/layout/final.def IMAGE_FILE=$(SP_DIR)/pictures/spares.png LEFS="$(SP_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/spares_picture.tcl \
	    > $(SP_DIR)/pictures/spares.log 2>&1 || { tail -20 $(SP_DIR)/pictures/spares.log; exit 1; }
	grep 'Picture: .* spare clusters' $(SP_DIR)/pictures/spares.log
	convert $(SP_DIR)/pictures/spares.png -resize 900x -colors 64 $(SP_DIR)/pictures/spares_small.png

# RESET MEND OF THE BASE
# Metal-only change of the routed base, by ECO 2's stage (flow/eco2.tcl):
# spares/resets.tcl closes the AXI4-Lite handshake on either reset at once
# and gives the saturation clear the configuration reset from a spare flop
# on cfg_clk. The base's layout before the change stays in
# $(SP_DIR)/layout, which ECO 2 starts from; the base's sign-off and every
# check of it read this one. The settings are ECO 2's.
SPR := resets
SPR_LAYOUT_DIR := $(PROJECT)/build/$(SP)/$(SPR)
SPR_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/$(SPR)
SPR_INPUTS := $(SP)/resets.tcl flow/eco2.tcl
SPR_SETTINGS := ECO_REACH=440 ECO_MAX_FANOUT=8 ECO_PREFIX=resets
SPR_KEY := $(call stage_key,$(FINAL_KEY),$(SPR_INPUTS),echo $(SPR_SETTINGS))
SPR_STAMP := $(SPR_LAYOUT_DIR)/.done-$(SPR_KEY)

.PHONY: spares-layout spares-layout-stage

spares-layout: spares-source
	$(MAKE) --no-print-directory spares-layout-stage $(SP_OVERRIDES)

$(SPR_STAMP): | $(FINAL_STAMP)
	rm -rf $(SPR_RESULTS) $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(SPR) $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(SPR) \
	    $(SPR_LAYOUT_DIR)
	mkdir -p $(SPR_RESULTS) $(SPR_LAYOUT_DIR)
	cp $(RESULTS)/6_final.odb $(SPR_RESULTS)/0_start.odb
	cp $(RESULTS)/6_final.sdc $(SPR_RESULTS)/0_start.sdc
	ECO_NETLIST=$(PROJECT)/$(SP)/resets.tcl ECO_REPORT=$(SPR_LAYOUT_DIR)/eco.txt $(SPR_SETTINGS) \
	    $(layout_flow) FLOW_VARIANT=$(SPR) RUN_SCRIPT=$(PROJECT)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco2 run \
	    > $(SPR_LAYOUT_DIR)/eco.log 2>&1 || (tail -30 $(SPR_LAYOUT_DIR)/eco.log; exit 1)
	cat $(SPR_LAYOUT_DIR)/eco.txt
	cp $(SPR_RESULTS)/6_1_fill.sdc $(SPR_RESULTS)/5_route.sdc
	$(layout_flow) FLOW_VARIANT=$(SPR) do-6_final.sdc do-6_report do-gds > $(SPR_LAYOUT_DIR)/finish.log 2>&1 \
	    || (tail -30 $(SPR_LAYOUT_DIR)/finish.log; exit 1)
	LAYOUT_DB=$(SPR_RESULTS)/6_final.odb LAYOUT_DEF=$(SPR_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(SPR_LAYOUT_DIR)/final.v \
	    $(call layout_script,flow/export.tcl) > $(SPR_LAYOUT_DIR)/export.log 2>&1 || (tail -20 $(SPR_LAYOUT_DIR)/export.log; exit 1)
	cp $(SPR_RESULTS)/6_final.gds $(SPR_LAYOUT_DIR)/final.gds
	touch $@

spares-layout-stage: $(SPR_STAMP)

# The block's own checks on the mended base read its layout with the
# low-power build's sources and synthesis, as ECO 2's read ECO 2's. The
# outer targets run an inner one under the base's settings, which expands
# the stamp before the sources are set.
SPR_LAYOUT_OVERRIDES = LEVEL=$(SP_LEVEL) RTL="$(addprefix $(PROJECT)/$(LP_SOURCE)/,$(SOURCE_FILES))" \
    LAYOUT_DIR=$(SPR_LAYOUT_DIR) RESULTS=$(SPR_RESULTS) LAYOUT_READY=$(SPR_STAMP) \
    SYNTH_DIR=$(LP_DIR)/synth SYNTH_READY= \
    VIEWS_DIR=$(SP_DIR)/views VIEWS_FAULT_DIR=$(SP_DIR)/views_fault \
    SCAN_DIR=$(SP_DIR)/scan_shift CLOCK_DIR=$(SP_DIR)/clock_report \
    PATHS_DIR=$(SP_DIR)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(SP) \
    RESET_DIR=build/$(SP)/reset_check RESET_NETLIST_DIR=build/$(SP)/reset_check_netlist \
    BENCH_RUN_DIR=$(SP_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(LP_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(LP_SOURCE)/tb/bank_probes.sv SEGMENT_PROBES=$(PROJECT)/$(LP_SOURCE)/tb/segment_probes.sv \
    CLEAR_PATHS_DIR=$(SP_DIR)/clear_paths RESET_TESTS_DIR=$(SP_DIR)/reset_tests RESET_PATCHES="$(LP_PATCHES)" UNMENDED_PATCH=unmended/flags.patch \
    RESET_FLAGS=SATURATED \
    VIEWS_CHECK_ARGS="--limits signoff/$(SP_LEVEL).limits.toml --signoff signoff/$(SP_LEVEL).toml" \
    PICTURE_DIR=$(SP_DIR)/pictures

# FRAME, VIEWS, CHECKS AND SIGN-OFF OF THE BASE
# The base's placed and routed DEFs against release 1.1's, with the planted
# faults that must fail, as for the low-power build. $(1): layout folder,
# $(2): report folder.
define frame_check
	rm -rf $(2)
	mkdir -p $(2)
	for layout in placed final; do \
	    report=$(2)/$$layout.txt; \
	    python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(1)/$$layout.def \
	        > $$report || { cat $$report; exit 1; }; \
	    tail -2 $$report; \
	done
	sed -f tests/cases/frame_fault.sed $(1)/final.def > $(2)/frame_fault.def
	! python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(2)/frame_fault.def > $(2)/frame_fault.txt
	test "$$(grep -c '^FAIL' $(2)/frame_fault.txt)" = 2
	test "$$(grep -c '^FAIL \(macro\|pin\) ' $(2)/frame_fault.txt)" = 2
	sed -f tests/cases/strap_fault.sed $(1)/final.def > $(2)/strap_fault.def
	! python3 scripts/release_frame.py compare $(LAYOUT_DIR)/final.def $(2)/strap_fault.def > $(2)/strap_fault.txt
	test "$$(grep -c '^FAIL' $(2)/strap_fault.txt)" = 2
	test "$$(grep -c '^FAIL strap VDD TopMetal1 ' $(2)/strap_fault.txt)" = 2
endef

# $(1): views folder, $(2): report folder
define lef_compare
	test -f $(VIEWS_DIR)/$(DESIGN).lef || $(MAKE) --no-print-directory views
	mkdir -p $(2)
	$(call lef_frame,$(VIEWS_DIR)/$(DESIGN).lef) > $(2)/lef_release.txt
	$(call lef_frame,$(1)/$(DESIGN).lef) > $(2)/lef_layout.txt
	test -s $(2)/lef_release.txt
	diff $(2)/lef_release.txt $(2)/lef_layout.txt
	sed -f tests/cases/views_fault.sed $(1)/$(DESIGN).lef | $(call lef_frame,-) > $(2)/lef_fault.txt
	! diff -q $(2)/lef_release.txt $(2)/lef_fault.txt
	echo "LEF pins and outline of $(1) equal release 1.1's"
endef

SP_FRAME_DIR := $(SP_DIR)/frame_check

.PHONY: spares-frame-check spares-lef-compare spares-views spares-checks spares-signoff

# The frame of the base's placed layout and of the mended routed layout.
spares-frame-check: $(FINAL_STAMP)
	$(MAKE) --no-print-directory spares-layout
	cp $(SP_DIR)/layout/placed.def $(SPR_LAYOUT_DIR)/placed.def
	$(call frame_check,$(SPR_LAYOUT_DIR),$(SP_FRAME_DIR))

spares-lef-compare:
	$(call lef_compare,$(SP_DIR)/views,$(SP_FRAME_DIR))

.PHONY: spares-views-inner spares-checks-inner spares-reset-tests spares-reset-tests-unmended \
    spares-clear-paths spares-clear-paths-fault spares-clear-paths-inner

spares-views: spares-layout lowpower-source
	$(MAKE) --no-print-directory spares-views-inner $(SP_OVERRIDES)
	$(MAKE) --no-print-directory spares-lef-compare

spares-views-inner:
	$(MAKE) --no-print-directory $(SPR_LAYOUT_OVERRIDES) views

# The reset tests on the base's sources, the low-power build's, with and
# without the mend.
spares-reset-tests: lowpower-source
	$(MAKE) --no-print-directory reset-tests $(SPR_LAYOUT_OVERRIDES)

spares-reset-tests-unmended: lowpower-source
	$(MAKE) --no-print-directory reset-tests-unmended $(SPR_LAYOUT_OVERRIDES)

# The rate with 256-point frames on the base's sources.
.PHONY: spares-rate-256
spares-rate-256: lowpower-source
	$(MAKE) --no-print-directory rate-256 $(SPR_LAYOUT_OVERRIDES)

# The clear reset paths of the mended base; the base before the mend, at the
# flow's own parasitics, must fail.
spares-clear-paths: spares-layout
	$(MAKE) --no-print-directory spares-clear-paths-inner $(SP_OVERRIDES) CLEAR_TARGET=clear-paths

spares-clear-paths-fault: spares-layout
	$(MAKE) --no-print-directory spares-clear-paths-inner $(SP_OVERRIDES) CLEAR_TARGET=clear-paths-fault

spares-clear-paths-inner:
	$(MAKE) --no-print-directory $(SPR_LAYOUT_OVERRIDES) $(CLEAR_TARGET)

# The block's own checks on the mended base's netlist, layout and views, the
# floorplan check of the base, the spare report and picture, the frame
# check, the reset tests with their unmended runs, the clear reset paths,
# and the low-power lockstep, whose RTL is the base's.
spares-checks: spares-layout lowpower-source
	$(MAKE) --no-print-directory lowpower-synth
	status=0; \
	$(MAKE) --no-print-directory -k spares-checks-inner $(SP_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory -k spares-check-floorplan spares-report spares-picture spares-frame-check \
	    spares-reset-tests-unmended spares-clear-paths-fault lowpower-lockstep-fault || status=1; \
	exit $$status

spares-checks-inner:
	$(MAKE) --no-print-directory -k $(SPR_LAYOUT_OVERRIDES) clock-gating-fault reset-check-fault bank-figures \
	    reset-check-netlist scan-shift-fault clock-report views-fault worst-paths droop-fault

# CI: the flow through global placement with its spare stage, the spare
# report of the placed layout, the placement checks in both modes and their
# fault, the floorplan check, the frame of the placed layout against the
# committed frame with its planted faults, equivalence of the placed netlist
# and the early sign-off, then the reset tests of the base's sources with
# their unmended runs. The base's RTL is the low-power build's, whose bench
# and lockstep the low-power CI runs.
.PHONY: spares-frame-placed spares-ci

spares-frame-placed: spares-source
	$(MAKE) --no-print-directory place $(SP_OVERRIDES)
	mkdir -p $(SP_FRAME_DIR)
	python3 scripts/release_frame.py compare $(LP_FRAME) $(SP_DIR)/layout/placed.def > $(SP_FRAME_DIR)/placed_frame.txt \
	    || { cat $(SP_FRAME_DIR)/placed_frame.txt; exit 1; }
	tail -2 $(SP_FRAME_DIR)/placed_frame.txt
	sed -f tests/cases/frame_fault.sed $(SP_DIR)/layout/placed.def > $(SP_FRAME_DIR)/placed_fault.def
	! python3 scripts/release_frame.py compare $(LP_FRAME) $(SP_FRAME_DIR)/placed_fault.def \
	    > $(SP_FRAME_DIR)/placed_fault.txt
	test "$$(grep -c '^FAIL' $(SP_FRAME_DIR)/placed_fault.txt)" = 2

spares-ci: spares-source lowpower-source
	$(MAKE) --no-print-directory spares-place
	python3 scripts/spare_report.py $(SP_DIR)/layout/placed.def $(addprefix --lef ,$(SP_LEFS)) \
	    > $(SP_DIR)/spares_placed.txt || { cat $(SP_DIR)/spares_placed.txt; exit 1; }
	tail -1 $(SP_DIR)/spares_placed.txt
	$(MAKE) --no-print-directory spares-layout-checks-fault
	$(MAKE) --no-print-directory spares-check-floorplan
	$(MAKE) --no-print-directory spares-frame-placed
	$(MAKE) --no-print-directory spares-equivalence
	$(MAKE) --no-print-directory spares-early
	$(MAKE) --no-print-directory spares-reset-tests-unmended

# The exit status is the command's, then that of the views, then that of the
# own checks.
spares-signoff: spares-layout lowpower-source
	$(MAKE) --no-print-directory lowpower-synth
	mkdir -p build/signoff
	$(MAKE) --no-print-directory spares-views; echo $$? > build/signoff/$(SP)_views.status
	signoff run signoff/$(SP_LEVEL).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(SP); \
	    echo $$? > build/signoff/$(SP).status
	$(MAKE) --no-print-directory spares-checks; echo $$? > build/signoff/$(SP)_checks.status
	for part in $(SP) $(SP)_views $(SP)_checks; do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done

# ECO 2: DROP FLAGS
# Release 1.5's function (rtl/, ECO 1's patches and the low-power patch)
# with ECO 2's patches (eco2/), in a copy under build/eco2/source. Its
# synthesis, with the low-power build's settings, is the reference that the
# spare-cell netlist is proved against. rtl/, tb/, eco/ and lowpower/ stay as
# they are.
E2 := eco2
E2_LEVEL := $(DESIGN)_$(E2)
E2_DIR := $(PROJECT)/build/$(E2)
E2_SOURCE := build/$(E2)/source
E2_PATCHES := $(LP_PATCHES) $(E2)/rtl.patch $(E2)/bench.patch
E2_RTL := $(patsubst $(PROJECT)/%,$(PROJECT)/$(E2_SOURCE)/%,$(RTL))

# Synthesis reads only the RTL, the functional constraints and the settings
# in tools/, so the low-power build's synthesis settings are the block's.
E2_RESET_TESTS = RESET_TESTS_DIR=$(E2_DIR)/reset_tests RESET_PATCHES="$(E2_PATCHES)" UNMENDED_PATCH=unmended/eco2.patch \
    RESET_FLAGS="SATURATED DROPPED"
E2_OVERRIDES = RTL="$(E2_RTL)" SYNTH_DIR=$(E2_DIR)/synth BENCH_RUN_DIR=$(E2_DIR)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/$(E2_SOURCE)/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/$(E2_SOURCE)/tb/bank_probes.sv SEGMENT_PROBES=$(PROJECT)/$(E2_SOURCE)/tb/segment_probes.sv \
    $(E2_RESET_TESTS)

# The patched copy replaces the last one only where it differs, as the
# low-power build's does.
.PHONY: eco2-source eco2-synth eco2-bench-run eco2-bench

eco2-source:
	mkdir -p $(E2_DIR)
	python3 scripts/eco_source.py $(E2_SOURCE).new $(E2_PATCHES) --flow $(LP_CONFIG) constraints/func.sdc \
	    > $(E2_DIR)/source.log 2>&1 || { cat $(E2_DIR)/source.log; exit 1; }
	tail -1 $(E2_DIR)/source.log
	sed -i 's|$(E2_SOURCE).new/|$(E2_SOURCE)/|' $(E2_SOURCE).new/design.json
	if diff -rq $(E2_SOURCE).new $(E2_SOURCE) > /dev/null 2>&1; then rm -rf $(E2_SOURCE).new; \
	else rm -rf $(E2_SOURCE) && mv $(E2_SOURCE).new $(E2_SOURCE); fi

eco2-synth: eco2-source
	$(MAKE) --no-print-directory synth $(E2_OVERRIDES)

# One run of ECO 2's bench, such as make eco2-bench-run PLUSARGS=+test=resets.
eco2-bench-run: eco2-source
	$(MAKE) --no-print-directory bench-run $(E2_OVERRIDES)

.PHONY: eco2-rate-256
eco2-rate-256: eco2-source
	$(MAKE) --no-print-directory rate-256 $(E2_OVERRIDES)

# The lock, the design file and ECO 2's bench on its RTL.
eco2-bench: eco2-source
	signoff run signoff/$(E2_LEVEL).toml --only lock,design,bench -j 4 --out build/signoff/$(E2_LEVEL).bench

# The design file, the bench, its coverage and the mutants, drawn on ECO 2's
# RTL, so that its new logic takes part in the draw.
.PHONY: eco2-mutants

eco2-mutants: eco2-source
	signoff run signoff/$(E2_LEVEL).toml --only design,bench,coverage,mutants -j 4 \
	    --out build/signoff/$(E2_LEVEL).mutants

# RESET TESTS OF ECO 2
# The reset tests on ECO 2's sources, with both flag registers, and on them
# without the mend (unmended/eco2.patch).
.PHONY: eco2-reset-tests eco2-reset-tests-unmended

eco2-reset-tests: eco2-source
	$(MAKE) --no-print-directory reset-tests $(E2_OVERRIDES)

eco2-reset-tests-unmended: eco2-source
	$(MAKE) --no-print-directory reset-tests-unmended $(E2_OVERRIDES)

# LOCKSTEP OF ECO 2
# ECO 2's RTL runs beside the low-power RTL, rebuilt from rtl/ and the
# patches of ECO 1 and the low-power build, inside tests/lockstep_eco2.sv
# under ECO 2's bench, in its workload and resets runs. Every output port is
# compared at each edge of clk and each rise of cfg_clk, except the read data
# of reads of 0x004 and 0x00C, and the inputs are traced. The replay plays each trace again and reads every
# register back from both copies, holding PARAMS and DROPPED to their own
# values. The fault run applies a deliberate bug to a copy of ECO 2's RTL,
# and its bench run and the replay of the clean trace must both stop on a
# mismatch. The bug shows only while a flag is set, which the resets run
# holds over its configuration resets. A second bug keeps awready low after
# a core reset.
E2_LOCKSTEP_DIR := $(E2_DIR)/lockstep
E2_LOCKSTEP_RELEASE := build/$(E2)/lockstep/release_source
E2_LOCKSTEP_RUNS := workload resets
E2_LOCKSTEP_BENCH = $(addprefix $(PROJECT)/$(E2_SOURCE)/tb/,spectrometer_model_pkg.sv blumenau_spec_tb.sv)
E2_LOCKSTEP_REPLAY := $(PROJECT)/tests/lockstep_eco2_tb.sv
E2_LOCKSTEP_FAULT := $(PROJECT)/tests/cases/lockstep_eco2_fault.patch
E2_FAULT_DIR := $(E2_LOCKSTEP_DIR)/fault
E2_FAULT_RUN := resets
E2_FAULT_SOURCE := build/$(E2)/lockstep/fault/source
E2_HANDSHAKE_FAULT := $(PROJECT)/tests/cases/lockstep_eco2_handshake_fault.patch
E2_HANDSHAKE_FAULT_DIR := $(E2_LOCKSTEP_DIR)/handshake_fault

# $(1): folder of the renamed ECO 2 RTL, $(2): bench files
e2_lockstep_files = printf '%s\n' $(SIM_MODELS) $(1)/*.sv $(E2_LOCKSTEP_DIR)/release/*.sv \
    $(PROJECT)/tests/lockstep_eco2.sv $(2)

# $(1): file list, $(2): run, $(3): trace, $(4): log
e2_lockstep_bench = $(call four_state_sim_threads,$(1),$(DESIGN)_tb,+test=$(2) +seed=$(LP_LOCKSTEP_SEED) \
    +lockstep_trace=$(3)) > $(4) 2>&1
e2_lockstep_replay = $(call four_state_sim_threads,$(1),lockstep_eco2_tb,+lockstep_replay=$(3) \
    +lockstep_run=$(2)) > $(4) 2>&1

.PHONY: eco2-lockstep eco2-lockstep-fault

eco2-lockstep: eco2-source
	rm -rf $(E2_LOCKSTEP_DIR)
	mkdir -p $(E2_LOCKSTEP_DIR)
	python3 scripts/eco_source.py $(E2_LOCKSTEP_RELEASE) $(LP_PATCHES) > $(E2_LOCKSTEP_DIR)/release_source.log 2>&1 \
	    || { cat $(E2_LOCKSTEP_DIR)/release_source.log; exit 1; }
	tail -1 $(E2_LOCKSTEP_DIR)/release_source.log
	diff -rq $(E2_LOCKSTEP_RELEASE)/rtl $(E2_SOURCE)/rtl | grep . \
	    || { echo "$(E2_SOURCE)/rtl is the low-power RTL: ECO 2's patch is missing"; exit 1; }
	python3 scripts/frozen_rtl.py --tree --design $(E2_LOCKSTEP_RELEASE)/design.json $(E2_LOCKSTEP_DIR)/release
	python3 scripts/frozen_rtl.py --tree --design $(E2_SOURCE)/design.json --prefix eco2_ $(E2_LOCKSTEP_DIR)/eco2
	rm -f $(E2_LOCKSTEP_DIR)/release/files.f $(E2_LOCKSTEP_DIR)/eco2/files.f
	$(call e2_lockstep_files,$(E2_LOCKSTEP_DIR)/eco2,$(E2_LOCKSTEP_BENCH)) > $(E2_LOCKSTEP_DIR)/bench.f
	$(call e2_lockstep_files,$(E2_LOCKSTEP_DIR)/eco2,$(E2_LOCKSTEP_REPLAY)) > $(E2_LOCKSTEP_DIR)/replay.f
	for run in $(E2_LOCKSTEP_RUNS); do \
	    log=$(E2_LOCKSTEP_DIR)/$$run.log; start=$$(date +%s); \
	    $(call e2_lockstep_bench,$(E2_LOCKSTEP_DIR)/bench.f,$$run,$(E2_LOCKSTEP_DIR)/$$run.trace,$$log) \
	        || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    ! grep -q 'LOCKSTEP MISMATCH' $$log || { grep 'LOCKSTEP' $$log | head -20; exit 1; }; \
	    ! grep -q '^BENCH FAIL' $$log && test "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" \
	        || { grep '^BENCH' $$log | head; exit 1; }; \
	    grep -q '^LOCKSTEP wrapper: .* 0 ports found different$$' $$log || { tail -20 $$log; exit 1; }; \
	    grep -q '^end ' $(E2_LOCKSTEP_DIR)/$$run.trace || { echo "$$run: the trace has no end"; exit 1; }; \
	    echo "$$run bench: BENCH PASS in $$(( $$(date +%s) - start )) s; $$(grep '^LOCKSTEP wrapper' $$log)"; \
	done
	for run in $(E2_LOCKSTEP_RUNS); do \
	    log=$(E2_LOCKSTEP_DIR)/$$run.replay.log; start=$$(date +%s); \
	    $(call e2_lockstep_replay,$(E2_LOCKSTEP_DIR)/replay.f,$$run,$(E2_LOCKSTEP_DIR)/$$run.trace,$$log) \
	        || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    grep -q "^LOCKSTEP PASS $$run: " $$log || { grep -v 'no time unit' $$log | tail -20; exit 1; }; \
	    echo "$$run replay in $$(( $$(date +%s) - start )) s:"; \
	    grep -E '^LOCKSTEP (REPLAY|READ|PASS)' $$log; \
	done

eco2-lockstep-fault: eco2-lockstep
	rm -rf $(E2_FAULT_DIR)
	mkdir -p $(E2_FAULT_SOURCE)/rtl
	cp $(E2_RTL) $(E2_FAULT_SOURCE)/rtl/
	sed 's|$(E2_SOURCE)/|$(E2_FAULT_SOURCE)/|' $(E2_SOURCE)/design.json > $(E2_FAULT_SOURCE)/design.json
	patch --batch --forward -p1 -d $(E2_FAULT_SOURCE) -i $(E2_LOCKSTEP_FAULT)
	python3 scripts/frozen_rtl.py --tree --design $(E2_FAULT_SOURCE)/design.json --prefix eco2_ $(E2_FAULT_DIR)/eco2
	rm -f $(E2_FAULT_DIR)/eco2/files.f
	$(call e2_lockstep_files,$(E2_FAULT_DIR)/eco2,$(E2_LOCKSTEP_BENCH)) > $(E2_FAULT_DIR)/bench.f
	$(call e2_lockstep_files,$(E2_FAULT_DIR)/eco2,$(E2_LOCKSTEP_REPLAY)) > $(E2_FAULT_DIR)/replay.f
	! $(call e2_lockstep_bench,$(E2_FAULT_DIR)/bench.f,$(E2_FAULT_RUN),$(E2_FAULT_DIR)/$(E2_FAULT_RUN).trace,$(E2_FAULT_DIR)/bench.log)
	grep -m 3 'LOCKSTEP MISMATCH' $(E2_FAULT_DIR)/bench.log
	! $(call e2_lockstep_replay,$(E2_FAULT_DIR)/replay.f,$(E2_FAULT_RUN),$(E2_LOCKSTEP_DIR)/$(E2_FAULT_RUN).trace,$(E2_FAULT_DIR)/replay.log)
	grep -m 3 'LOCKSTEP MISMATCH' $(E2_FAULT_DIR)/replay.log
	rm -rf $(E2_HANDSHAKE_FAULT_DIR)
	mkdir -p $(E2_HANDSHAKE_FAULT_DIR)/source/rtl
	cp $(E2_RTL) $(E2_HANDSHAKE_FAULT_DIR)/source/rtl/
	sed 's|$(E2_SOURCE)/|$(E2_HANDSHAKE_FAULT_DIR)/source/|' $(E2_SOURCE)/design.json > $(E2_HANDSHAKE_FAULT_DIR)/source/design.json
	patch --batch --forward -p1 -d $(E2_HANDSHAKE_FAULT_DIR)/source -i $(E2_HANDSHAKE_FAULT)
	python3 scripts/frozen_rtl.py --tree --design $(E2_HANDSHAKE_FAULT_DIR)/source/design.json --prefix eco2_ \
	    $(E2_HANDSHAKE_FAULT_DIR)/eco2
	rm -f $(E2_HANDSHAKE_FAULT_DIR)/eco2/files.f
	$(call e2_lockstep_files,$(E2_HANDSHAKE_FAULT_DIR)/eco2,$(E2_LOCKSTEP_BENCH)) > $(E2_HANDSHAKE_FAULT_DIR)/bench.f
	! $(call e2_lockstep_bench,$(E2_HANDSHAKE_FAULT_DIR)/bench.f,$(E2_FAULT_RUN),$(E2_HANDSHAKE_FAULT_DIR)/$(E2_FAULT_RUN).trace,$(E2_HANDSHAKE_FAULT_DIR)/bench.log)
	grep -m 1 'LOCKSTEP MISMATCH on s_axil_awready' $(E2_HANDSHAKE_FAULT_DIR)/bench.log

# ECO 2 LAYOUT
# Metal-only ECO on the spare-cell base's routed database: the gate netlist
# in eco2/netlist.tcl is built from the base's spare cells by
# flow/eco2.tcl, and only the touched nets are routed again. The stage runs
# under the base's settings (make eco2-layout), in a flow variant of its own
# beside the base's results. No new connection may run longer than
# E2_REACH um, two cluster pitches, and no net may drive more than the
# eight loads that Liberty allows.
E2_LAYOUT_DIR := $(PROJECT)/build/$(E2)/layout
E2_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/$(E2)
E2_INPUTS := eco2/netlist.tcl flow/eco2.tcl
E2_REACH := 440
E2_SETTINGS := ECO_REACH=$(E2_REACH) ECO_MAX_FANOUT=8 ECO_PREFIX=$(E2)
E2_KEY := $(call stage_key,$(FINAL_KEY),$(E2_INPUTS),echo $(E2_SETTINGS))
E2_STAMP := $(E2_LAYOUT_DIR)/.done-$(E2_KEY)

.PHONY: eco2-layout eco2-layout-stage eco2-survey

eco2-layout: spares-source
	$(MAKE) --no-print-directory eco2-layout-stage $(SP_OVERRIDES)

$(E2_STAMP): | $(FINAL_STAMP)
	rm -rf $(E2_RESULTS) $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(E2) $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(E2) \
	    $(E2_LAYOUT_DIR)
	mkdir -p $(E2_RESULTS) $(E2_LAYOUT_DIR)
	cp $(RESULTS)/6_final.odb $(E2_RESULTS)/0_start.odb
	cp $(RESULTS)/6_final.sdc $(E2_RESULTS)/0_start.sdc
	ECO_NETLIST=$(PROJECT)/eco2/netlist.tcl ECO_REPORT=$(E2_LAYOUT_DIR)/eco.txt $(E2_SETTINGS) \
	    $(layout_flow) FLOW_VARIANT=$(E2) RUN_SCRIPT=$(PROJECT)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco2 run \
	    > $(E2_LAYOUT_DIR)/eco.log 2>&1 || (tail -30 $(E2_LAYOUT_DIR)/eco.log; exit 1)
	cat $(E2_LAYOUT_DIR)/eco.txt
	cp $(E2_RESULTS)/6_1_fill.sdc $(E2_RESULTS)/5_route.sdc
	$(layout_flow) FLOW_VARIANT=$(E2) do-6_final.sdc do-6_report do-gds > $(E2_LAYOUT_DIR)/finish.log 2>&1 \
	    || (tail -30 $(E2_LAYOUT_DIR)/finish.log; exit 1)
	LAYOUT_DB=$(E2_RESULTS)/6_final.odb LAYOUT_DEF=$(E2_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(E2_LAYOUT_DIR)/final.v \
	    $(call layout_script,flow/export.tcl) > $(E2_LAYOUT_DIR)/export.log 2>&1 || (tail -20 $(E2_LAYOUT_DIR)/export.log; exit 1)
	cp $(E2_RESULTS)/6_final.gds $(E2_LAYOUT_DIR)/final.gds
	touch $@

# RESET MEND
# The second change of ECO 2's layout, on its routed database, by the same
# stage: eco2/resets.tcl closes the AXI4-Lite handshake on either reset at
# once and gives both clears the configuration reset from a spare flop on
# cfg_clk. The release 1.6 layout stays in E2_LAYOUT_DIR; the
# sign-off and every check of ECO 2 read this one.
E2R := $(E2)_resets
E2R_LAYOUT_DIR := $(PROJECT)/build/$(E2)/resets
E2R_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/$(E2R)
E2R_INPUTS := eco2/resets.tcl flow/eco2.tcl
E2R_SETTINGS := ECO_REACH=$(E2_REACH) ECO_MAX_FANOUT=8 ECO_PREFIX=resets
E2R_KEY := $(call stage_key,$(E2_KEY),$(E2R_INPUTS),echo $(E2R_SETTINGS))
E2R_STAMP := $(E2R_LAYOUT_DIR)/.done-$(E2R_KEY)

$(E2R_STAMP): | $(E2_STAMP)
	rm -rf $(E2R_RESULTS) $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(E2R) $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(E2R) \
	    $(E2R_LAYOUT_DIR)
	mkdir -p $(E2R_RESULTS) $(E2R_LAYOUT_DIR)
	cp $(E2_RESULTS)/6_final.odb $(E2R_RESULTS)/0_start.odb
	cp $(E2_RESULTS)/6_final.sdc $(E2R_RESULTS)/0_start.sdc
	ECO_NETLIST=$(PROJECT)/eco2/resets.tcl ECO_REPORT=$(E2R_LAYOUT_DIR)/eco.txt $(E2R_SETTINGS) \
	    $(layout_flow) FLOW_VARIANT=$(E2R) RUN_SCRIPT=$(PROJECT)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco2 run \
	    > $(E2R_LAYOUT_DIR)/eco.log 2>&1 || (tail -30 $(E2R_LAYOUT_DIR)/eco.log; exit 1)
	cat $(E2R_LAYOUT_DIR)/eco.txt
	cp $(E2R_RESULTS)/6_1_fill.sdc $(E2R_RESULTS)/5_route.sdc
	$(layout_flow) FLOW_VARIANT=$(E2R) do-6_final.sdc do-6_report do-gds > $(E2R_LAYOUT_DIR)/finish.log 2>&1 \
	    || (tail -30 $(E2R_LAYOUT_DIR)/finish.log; exit 1)
	LAYOUT_DB=$(E2R_RESULTS)/6_final.odb LAYOUT_DEF=$(E2R_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(E2R_LAYOUT_DIR)/final.v \
	    $(call layout_script,flow/export.tcl) > $(E2R_LAYOUT_DIR)/export.log 2>&1 || (tail -20 $(E2R_LAYOUT_DIR)/export.log; exit 1)
	cp $(E2R_RESULTS)/6_final.gds $(E2R_LAYOUT_DIR)/final.gds
	touch $@

eco2-layout-stage: $(E2_STAMP) $(E2R_STAMP)

# CLEAR RESET PATHS
# The clear reset paths of ECO 2's layout, its drop clear included. Release
# 1.6's ECO 2 layout, at the flow's own parasitics, must fail.
E2_PATHS = CLEAR_PATHS_DIR=$(E2_DIR)/clear_paths \
    CLEAR_PATHS_NETS="eco2_toggle_next eco2_mask_next_0 eco2_mask_next_1 eco2_mask_next_2" \
    CLEAR_PATHS_FAULT_DEF=$(E2_LAYOUT_DIR)/final.def \
    CLEAR_PATHS_FAULT_SPEF=$(SP_DIR)/layout/results/ihp-sg13g2/$(DESIGN)/$(E2)/6_final.spef

.PHONY: eco2-clear-paths eco2-clear-paths-fault eco2-clear-paths-inner

eco2-clear-paths: eco2-layout
	$(MAKE) --no-print-directory eco2-clear-paths-inner $(SP_OVERRIDES) CLEAR_TARGET=clear-paths

eco2-clear-paths-fault: eco2-layout
	$(MAKE) --no-print-directory eco2-clear-paths-inner $(SP_OVERRIDES) CLEAR_TARGET=clear-paths-fault

eco2-clear-paths-inner:
	$(MAKE) --no-print-directory $(E2_LAYOUT_OVERRIDES) $(E2_PATHS) $(CLEAR_TARGET)

# CHECKS AND SIGN-OFF OF ECO 2
# The block's own checks run on ECO 2's netlist, layout and views with ECO
# 2's sources and synthesis. The ECO's stamp follows the base's keys, so the
# outer targets run an inner one under the base's settings, which expands it
# before ECO 2's sources are set. Its synthesis is made beforehand
# (eco2-synth), so the checks of the synthesized netlist wait for nothing.
E2_LAYOUT_OVERRIDES = LEVEL=$(DESIGN)_$(E2) RTL="$(addprefix $(PROJECT)/build/$(E2)/source/,$(SOURCE_FILES))" \
    LAYOUT_DIR=$(E2R_LAYOUT_DIR) RESULTS=$(E2R_RESULTS) LAYOUT_READY=$(E2R_STAMP) \
    SYNTH_DIR=$(PROJECT)/build/$(E2)/synth SYNTH_READY= \
    VIEWS_DIR=$(PROJECT)/build/$(E2)/views VIEWS_FAULT_DIR=$(PROJECT)/build/$(E2)/views_fault \
    SCAN_DIR=$(PROJECT)/build/$(E2)/scan_shift CLOCK_DIR=$(PROJECT)/build/$(E2)/clock_report \
    PATHS_DIR=$(PROJECT)/build/$(E2)/paths SIGNOFF_DIR=$(PROJECT)/build/signoff/$(E2) \
    RESET_DIR=build/$(E2)/reset_check RESET_NETLIST_DIR=build/$(E2)/reset_check_netlist \
    BENCH_RUN_DIR=$(PROJECT)/build/$(E2)/bench_run \
    BENCH_FILES="$(addprefix $(PROJECT)/build/$(E2)/source/,tb/spectrometer_model_pkg.sv tb/blumenau_spec_tb.sv)" \
    BANK_PROBES=$(PROJECT)/build/$(E2)/source/tb/bank_probes.sv SEGMENT_PROBES=$(PROJECT)/build/$(E2)/source/tb/segment_probes.sv \
    VIEWS_CHECK_ARGS="--limits signoff/$(DESIGN)_$(E2).limits.toml --signoff signoff/$(DESIGN)_$(E2).toml" \
    PICTURE_DIR=$(PROJECT)/build/$(E2)/pictures

E2_FRAME_DIR := $(PROJECT)/build/$(E2)/frame_check

.PHONY: eco2-views eco2-views-inner eco2-checks eco2-checks-inner eco2-signoff eco2-picture eco2-frame-check

eco2-views: eco2-layout eco2-source
	$(MAKE) --no-print-directory eco2-views-inner $(SP_OVERRIDES)

eco2-views-inner:
	$(MAKE) --no-print-directory $(E2_LAYOUT_OVERRIDES) views
	$(call lef_compare,$(PROJECT)/build/$(E2)/views,$(E2_FRAME_DIR))

# The survey of the base's routed netlist that ECO 2's gate netlist rests on:
# the input cones of the 0x008 clear's toggle and mask registers (the write
# decode and write data path that the 0x00C decode shares), of the read data
# registers that ECO 2 rewires, and the loads of the base nets that
# eco2/netlist.tcl takes as they are.
E2_SURVEY_PINS := u_config.clear_toggle$$_DFFE_PP_/D u_config.clear_mask[0]$$_DFFE_PP_/D \
    $(foreach bit,0 1 2 12 13,u_config.s_axil_rdata[$(bit)]$$_DFFE_PP0P_/D)
E2_SURVEY_NETS := _00872_ _00873_ _00880_ _01162_ _00865_ _00808_ _18098_ _18104_ _18121_ \
    u_scheduler.g_status[0].drop_events[0]

eco2-survey: spares-source
	$(MAKE) --no-print-directory final $(SP_OVERRIDES)
	mkdir -p $(PROJECT)/build/$(E2)
	python3 scripts/eco_survey.py $(SP_DIR)/layout/final.v $(addprefix --lef ,$(wordlist 2,99,$(SP_LEFS))) --depth 5 \
	    $(foreach pin,$(E2_SURVEY_PINS),--pin '$(pin)') $(foreach net,$(E2_SURVEY_NETS),--net '$(net)') \
	    > $(PROJECT)/build/$(E2)/survey.txt
	grep -c '^CONE\|^LOADS' $(PROJECT)/build/$(E2)/survey.txt

# The routed ECO with the spares that it uses, their nets, and the spares
# left for later fixes.
eco2-picture: eco2-layout
	mkdir -p $(PROJECT)/build/$(E2)/pictures
	DEF_FILE=$(E2R_LAYOUT_DIR)/final.def IMAGE_FILE=$(PROJECT)/build/$(E2)/pictures/eco2.png LEFS="$(SP_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/eco2_picture.tcl \
	    > $(PROJECT)/build/$(E2)/pictures/eco2.log 2>&1 || { tail -20 $(PROJECT)/build/$(E2)/pictures/eco2.log; exit 1; }
	grep 'Picture: .* spares used' $(PROJECT)/build/$(E2)/pictures/eco2.log
	convert $(PROJECT)/build/$(E2)/pictures/eco2.png -resize 900x -colors 64 $(PROJECT)/build/$(E2)/pictures/eco2_small.png

eco2-frame-check: eco2-layout $(FINAL_STAMP)
	mkdir -p $(E2_FRAME_DIR)
	cp $(SP_DIR)/layout/placed.def $(E2R_LAYOUT_DIR)/placed.def
	$(call frame_check,$(E2R_LAYOUT_DIR),$(E2_FRAME_DIR))

eco2-checks: eco2-layout eco2-source eco2-synth
	status=0; \
	$(MAKE) --no-print-directory -k eco2-checks-inner $(SP_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory -k eco2-picture eco2-frame-check eco2-lockstep-fault eco2-reset-tests-unmended \
	    eco2-clear-paths-fault || status=1; \
	exit $$status

eco2-checks-inner:
	$(MAKE) --no-print-directory -k $(E2_LAYOUT_OVERRIDES) clock-gating-fault reset-check-fault \
	    bank-figures reset-check-netlist scan-shift-fault clock-report views-fault worst-paths droop-fault

eco2-signoff: eco2-layout eco2-source eco2-synth
	mkdir -p build/signoff
	$(MAKE) --no-print-directory eco2-views; echo $$? > build/signoff/$(E2)_views.status
	signoff run signoff/$(DESIGN)_$(E2).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(E2); \
	    echo $$? > build/signoff/$(E2).status
	$(MAKE) --no-print-directory eco2-checks; echo $$? > build/signoff/$(E2)_checks.status
	for part in $(E2) $(E2)_views $(E2)_checks; do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done
# CI: the bench, the reset tests with their unmended runs, then the lockstep
# run with its fault.
.PHONY: eco2-ci

eco2-ci: eco2-source
	$(MAKE) --no-print-directory eco2-bench
	$(MAKE) --no-print-directory eco2-reset-tests-unmended
	$(MAKE) --no-print-directory eco2-lockstep-fault

# SIGN-OFF
# The whole flow, the views with their check, the sign-off command and the
# project's own checks of every configuration, the rate with 256-point
# frames on each configuration's RTL, and the release DEFs. The
# configurations run in two lanes side by side, the block with ECO 1, the
# grade and the derivative, and the low-power build with the base and ECO 2,
# since no lane reads what the other builds. The block's layout and views
# come first, since every frame and LEF check reads them, and the release
# DEFs come last. The command and the checks run even when the views fail.
# The exit status is the command's, then that of the views, then that of the
# own checks, then each configuration's in the order above, then the
# release DEFs', then each rate's.
# SIGNOFF_ARGS passes further options to the command, such as --release.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := full views checks eco release_defs grade 4windows_all lowpower_all spares_all eco2_all
RATE_PARTS := rate_256 eco_rate_256 grade_rate_256 4windows_rate_256 lowpower_rate_256 spares_rate_256 eco2_rate_256

.PHONY: signoff signoff-block-lane signoff-lowpower-lane

signoff:
	$(MAKE) --no-print-directory synth floorplan place cts route final finished
	mkdir -p build/signoff
	$(MAKE) --no-print-directory finished-views; echo $$? > build/signoff/views.status
	$(MAKE) --no-print-directory signoff-block-lane & block=$$!; \
	$(MAKE) --no-print-directory signoff-lowpower-lane & lowpower=$$!; \
	wait $$block; wait $$lowpower
	$(MAKE) --no-print-directory release-defs; echo $$? > build/signoff/release_defs.status
	for part in $(SIGNOFF_PARTS) $(RATE_PARTS); do echo "$$part: status $$(cat build/signoff/$$part.status)"; done
	for part in $(SIGNOFF_PARTS) $(RATE_PARTS); do \
	    status=$$(cat build/signoff/$$part.status); [ $$status -eq 0 ] || exit $$status; \
	done

signoff-block-lane:
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/full; echo $$? > build/signoff/full.status
	status=0; \
	$(MAKE) --no-print-directory -k clock-gating-fault reset-check-fault frozen-rtl-check lockstep lockstep-fault \
	    bank-figures reset-tests-unmended check-floorplan frame-check || status=1; \
	$(MAKE) --no-print-directory -k $(BLOCK_FINISHED) reset-check-netlist scan-shift-fault clock-report views-fault \
	    worst-paths droop-fault || status=1; \
	echo $$status > build/signoff/checks.status
	$(MAKE) --no-print-directory rate-256; echo $$? > build/signoff/rate_256.status
	$(MAKE) --no-print-directory eco-signoff; echo $$? > build/signoff/eco.status
	$(MAKE) --no-print-directory eco-rate-256; echo $$? > build/signoff/eco_rate_256.status
	$(MAKE) --no-print-directory grade-signoff; echo $$? > build/signoff/grade.status
	$(MAKE) --no-print-directory grade-rate-256; echo $$? > build/signoff/grade_rate_256.status
	$(MAKE) --no-print-directory 4windows-signoff; echo $$? > build/signoff/4windows_all.status
	$(MAKE) --no-print-directory 4windows-rate-256; echo $$? > build/signoff/4windows_rate_256.status

signoff-lowpower-lane:
	$(MAKE) --no-print-directory lowpower-signoff; echo $$? > build/signoff/lowpower_all.status
	$(MAKE) --no-print-directory lowpower-rate-256; echo $$? > build/signoff/lowpower_rate_256.status
	$(MAKE) --no-print-directory spares-signoff; echo $$? > build/signoff/spares_all.status
	$(MAKE) --no-print-directory spares-rate-256; echo $$? > build/signoff/spares_rate_256.status
	$(MAKE) --no-print-directory eco2-signoff; echo $$? > build/signoff/eco2_all.status
	$(MAKE) --no-print-directory eco2-rate-256; echo $$? > build/signoff/eco2_rate_256.status
