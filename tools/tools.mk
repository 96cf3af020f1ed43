GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

# SYNTHESIS

SYNTH_THREADS := 4

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" \
	SYNTH_PARAMETERS="$(if $(TRACKER_DEPTH),TRACKER_DEPTH $(TRACKER_DEPTH))" \
	SYNTH_SLOW_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	CELL_LIST_DONT_USE=$(CELL_DIR)/dont_use.txt \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-04[01]" $(SYNTH_DIR)/synth.log || true
endef

# Reference of the RTL for the equivalence check, without the scan outputs that the layout rewires
define write_reference
	mkdir -p $(dir $(1))
	$(GATESYN) ref --top $(TOP) $(if $(TRACKER_DEPTH),-G TRACKER_DEPTH=$(TRACKER_DEPTH)) \
	  --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(1).found -o $(1) $(abspath $(RTL_SOURCES)) > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

# LAYOUT

# The flow's own make, with the router in place of OpenROAD
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	CLOCK_ESTIMATE_TCL=$(CURDIR)/$(ROUTER_CLOCK_ESTIMATE) \
	TRIM_REPAIR_TCL=$(CURDIR)/$(ROUTER_TRIM_REPAIR)

# The tree's balance times the clock on this estimate (see the script)
ROUTER_CLOCK_ESTIMATE := tools/clock_estimate.tcl

# The clock trim's timing repair takes the router's own options
ROUTER_TRIM_REPAIR := tools/trim_repair.tcl

# The router's run record fails a saved stage on a constraint that matches nothing, an unconstrained
# endpoint, an unclocked register, an illegal macro, a supply pin off the grid or a broken supply net.
# STA-9790 is let pass because the kit's SRAM view holds an attribute that the reader skips.
define check_stage
	mkdir -p $(dir $(3))
	CHECK_LIBS="$(SLOW_LIB) $(SRAM_LIB)" CHECK_DB=$(1) CHECK_SDC=$(abspath $(FUNC_SDC)) \
	CHECK_MACRO_COUNT=$(MACRO_COUNT) CHECK_RUN="$(2)" \
	$(LAYPNR) --no-guess --allow STA-9790 --run-record $(3).json -exit tools/flow_check.tcl > $(3).log 2>&1 \
	  || { grep -h "^Check\|^macros:\|^supplies:\|ERROR" $(3).log; exit 1; }
	tail -1 $(3).log
endef

# A layout script in the router, in a session of its own: $(1) script, $(2) log, $(3) threads
define run_router_script
	$(LAYPNR) -threads $(3) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# The ECO stage's detailed route leaves antennas alone. laypnr's cure would add diodes or load
# gates, which change the base layers, and it judges a kept net without its driver. The stage's
# finishing step checks the antennas of the spliced layout instead.
ECO_ROUTE_OPTIONS := -skip_antennas

# EQUIVALENCE

EQCHECK_WALL_S := 3600

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	tclsh tools/eqcheck_job.tcl \
	  -reference $(2) -netlist $(3) -hints $(4) -top $(TOP) \
	  -libs "$(SLOW_LIB) $(SRAM_LIB)" -clocks "clk s_axi_aclk" -wall $(EQCHECK_WALL_S) \
	  -out $(realpath $(dir $(1)))/$(notdir $(1))
	cd $(realpath $(dir $(1)))/$(notdir $(1)); status=0; \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# SIMULATION

POPPY := poppy
SIM_THREADS := 4
SIM_TIMEOUT_S := 900
SIM_CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog
SIM_MACRO_MODEL := $(KIT)/sky130_sram_macros/verilog/$(SRAM).v

# Four-state run of a bench from an unknown start: $(1) log, $(2) top, $(3) sources.
# The cell and macro models are libraries, so RTL that instantiates kit cells and
# layout netlists run alike. Exits non-zero on the bench's $error, or on a time-out.
simulate = timeout $(SIM_TIMEOUT_S) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(SIM_CELL_MODELS)/primitives.v -v $(SIM_CELL_MODELS)/sky130_fd_sc_hd.v -v $(SIM_MACRO_MODEL) \
	--top $(2) $(3) > $(1) 2>&1

# HAND-OFF VIEWS

# The router writes the abstract, the netlists, the timing models and the SDC: $(1) script, $(2) log.
# It reads the DEF that sign-off judged, in place of its own database.
define write_views
	$(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
