# Tool commands and options for synthesis, layout, simulation and equivalence

ifndef TOOLS_MK
TOOLS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOOLS_DIR := $(dir $(TOOLS_MK))
REPO_DIR ?= $(abspath $(TOOLS_DIR)..)
BUILD_DIR ?= $(REPO_DIR)/build
THREADS ?= 8

# Programs
SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= $(shell command -v poppy)
EQUIV_EXE ?= $(shell command -v eqcheck)

# Libraries
PDK_DIR ?= $(PDK_ROOT)/sky130A
CELL_LIB_DIR := $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib
SLOW_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Run-time copy of the SRAM view without its 0.04 ns pin slew limit (flow.mk makes it)
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_FLOW_LIB ?= $(BUILD_DIR)/views/$(SRAM_NAME).lib

# Synthesis
# Cells kept out of synthesis: flops without a scan twin, latches, delay cells, scan flops (added in
# layout) and the platform's cells for probes and power domains.
SYNTH_DONT_USE := \
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 *lpflow* \
    *__edfxtp* *__edfxbp* *__dfbbn* *__dfbbp* *__dfrtn* *__dfxbp* \
    *__dlxtp* *__dlxtn* *__dlxbp* *__dlxbn* *__dlrtp* *__dlrtn* *__dlrbp* *__dlrbn* \
    *__sdf* *__sedf* *__dlygate* *__dlymetal* *__dlclkp*
SYNTH_SCRIPT := $(TOOLS_DIR)synth.tcl

# $(1) level, $(2) sources, $(3) libraries after the slow cells, $(4) SDC, $(5) black boxes, $(6) result folder.
# One shell command, so that a recipe can run it among others.
define synth_command
mkdir -p $(6) && \
SYNTH_TOP=$(1) \
SYNTH_SOURCES="$(2)" \
SYNTH_LIBS="$(SLOW_CELL_LIB) $(3)" \
SYNTH_LEFS="$(TECH_LEF)" \
SYNTH_SDC=$(4) \
SYNTH_BLACKBOXES="$(5)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_THREADS=$(THREADS) \
SYNTH_OUT_DIR=$(6) \
$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 || { tail -30 $(6)/synth.log; exit 1; }; \
grep -E "^(cells|registers|area|worst slack)" $(6)/results.txt
endef

# Layout
# The router runs OpenROAD's own scripts and commands.
OPENROAD_EXE := $(PNR_EXE)
PNR_SCRIPT = $(PNR_EXE) -no_splash -exit
# The ECO stage on the routed database uses the router's own repair of routed timing.
ECO_SCRIPT := $(TOOLS_DIR)eco.tcl
# A functional ECO repairs with margins of 0 (tools/eco_repair.tcl).
ECO_REPAIR_SCRIPT := $(TOOLS_DIR)eco_repair.tcl

# Simulation
SIM_SEED ?= 1
SIM_RUN = $(SIM_EXE) sim --seed $(SIM_SEED)
SIM_RUN_RANDOM_START = $(SIM_RUN) --two-state=random:$(SIM_SEED)
SIM_VERILATE = $(SIM_EXE) verilate
# $(1) file list, $(2) testbench top, $(3) plusargs
define sim_command
	$(SIM_EXE) sim -f $(1) --timescale 1ns/1ps --top $(2) --seed $(SIM_SEED) $(3)
endef
GATE_SIM_OPTIONS = -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
    $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_SIM_MODEL = $(PDK_DIR)/libs.ref/sky130_sram_macros/verilog/$(SRAM_NAME).v

# Four-state run of a file list, for the reset and scan checks
# Every register starts unknown, so this run takes no two-state, -initreg or --x-initial option.
# $(1) file list, $(2) testbench top, $(3) log
define sim_four_state_command
$(SIM_EXE) sim -f $(1) --timescale 1ns/1ps --top $(2) --seed $(SIM_SEED) > $(3) 2>&1
endef

# Equivalence
# The reference is the RTL as read by synthesis; the checker refuses inputs in its own folder and
# paths through a symbolic link, so the job runs in the real folder with inputs one level below.
EQUIV_BUDGET_S ?= 1800

EQUIV_CONSTANTS ?= {scan_en: 0, test_mode: 0}
EQUIV_RESET ?= {rst_n: 0}

# $(1) level, $(2) sources, $(3) libraries after the slow cells, $(4) netlist, $(5) black boxes,
# $(6) clocks, $(7) folder, $(8) outputs left out (scan outputs of a stitched netlist), $(9) stages of synthesis
define equiv_command
	rm -rf $(7) && mkdir -p $(7)/in
	$(SYNTH_EXE) ref --top $(1) --lib $(SLOW_CELL_LIB) $(foreach lib,$(3),--lib $(lib)) \
	    $(foreach box,$(5),--blackbox $(box)) $(foreach port,$(8),--remove-port $(port)) \
	    --findings $(7)/in/ref.found -o $(7)/in/ref.v $(2) > $(7)/ref.log 2>&1 \
	    || { tail -20 $(7)/ref.log; exit 1; }
	python3 $(TOOLS_DIR)drop_ports.py $(4) $(1) $(7)/in/netlist.v $(8)
	touch $(7)/in/ref.v.boxes
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: ['$(SLOW_CELL_LIB)'$(foreach lib,$(3),, '$(lib)')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQUIV_CONSTANTS)"; \
	  $(if $(filter {},$(EQUIV_RESET)),,echo "reset: $(EQUIV_RESET)"; echo "reset_cycles: 4";) \
	  echo "threads: $(THREADS)"; \
	  $(if $(9),echo "hints: ['$(abspath $(9))']";) \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(7)/job.yaml
	cd $$(realpath $(7)) && $(EQUIV_EXE) --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

endif
