.PHONY: scan-shift scan-shift-test reset-sim reset-sim-test hold-area hold-area-test clock-figures \
	clock-figures-test tree-figures power-breakdown power-breakdown-test

CHECKS_DIR := $(BUILD)/checks_own

# The final netlist once it exists, else the placed one
NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(PLACED_NETLIST))

# SCAN SHIFT

SCAN_SHIFT_DIR ?= $(CHECKS_DIR)/scan_shift

# The chains are traced first, and the bench checks those that reach their scan_out.
# A fault found by the trace is passed to the bench, so that its closing line has it.
scan-shift: views
	rm -rf $(SCAN_SHIFT_DIR) && mkdir -p $(SCAN_SHIFT_DIR)
	test -n "$(NETLIST)" && test -e "$(NETLIST)" \
	  || { echo "scan shift: no layout netlist at $(or $(NETLIST),$(PLACED_NETLIST)), failed"; exit 1; }
	NETLIST=$(NETLIST) OUT_DIR=$(SCAN_SHIFT_DIR) TOP=$(TOP) LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  timeout 600 openroad -no_init -exit scripts/scan_chains.tcl > $(SCAN_SHIFT_DIR)/chains.log 2>&1 || true
	grep -h "^FAIL \|^left out: " $(SCAN_SHIFT_DIR)/chains.log || true
	test -s $(SCAN_SHIFT_DIR)/scan_shift_tb.sv \
	  || { echo "scan shift: chains not traced (see $(SCAN_SHIFT_DIR)/chains.log), failed"; exit 1; }
	@status=0; \
	$(call simulate,$(SCAN_SHIFT_DIR)/shift.log,scan_shift_tb,$(NETLIST) $(SCAN_SHIFT_DIR)/scan_shift_tb.sv) || status=$$?; \
	grep -h "^scan_out\[\|^chain \|^scan shift: " $(SCAN_SHIFT_DIR)/shift.log || true; \
	if ! grep -q "^scan shift: .*, \(passed\|failed\)$$" $(SCAN_SHIFT_DIR)/shift.log; then \
	  echo "scan shift: no verdict from the simulation, status $$status (see $(SCAN_SHIFT_DIR)/shift.log), failed"; \
	  exit 1; \
	fi; \
	[ $$status -eq 0 ] && grep -q "^scan shift: .*, passed$$" $(SCAN_SHIFT_DIR)/shift.log

# The case has two links swapped in chain 2, a flop held out of shift in chain 5 and
# chain 6 cut from its output, each of which must be named
scan-shift-test: views
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory scan-shift NETLIST=tests/cases/scan_faults.v \
	  SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_test > $(CHECKS_DIR)/scan_shift_test.log 2>&1 \
	  && { echo "scan shift passed a netlist with broken chains"; exit 1; } || true
	grep "^FAIL flop u_chain2_first is on no scan chain" $(CHECKS_DIR)/scan_shift_test.log
	grep "^chain 2: 2 flops, 0 of" $(CHECKS_DIR)/scan_shift_test.log
	grep "^chain 5: 2 flops, [1-9][0-9]* of 128 bits wrong" $(CHECKS_DIR)/scan_shift_test.log
	grep "^FAIL chain 6 stops at u_chain6_second, which reaches no scan flop and no scan_out" \
	  $(CHECKS_DIR)/scan_shift_test.log
	grep "^scan shift: 2 of 8 chains wrong, 2 faults in the netlist, failed" $(CHECKS_DIR)/scan_shift_test.log
	@echo "scan shift test: the swapped links, the held flop and the cut output were found, passed"

# RESET SIMULATION

RESET_SIM_DIR ?= $(CHECKS_DIR)/reset_sim
RESET_SIM_ROOT ?= .
RESET_SIM_RUNS ?= rtl netlist

# The RTL files are those of design.json, taken below RESET_SIM_ROOT
reset-sim:
	rm -rf $(RESET_SIM_DIR) && mkdir -p $(RESET_SIM_DIR)
	@failed=""; \
	for run in $(RESET_SIM_RUNS); do \
	  status=0; \
	  tclsh scripts/reset_sim.tcl -kind $$run -top $(TOP) -out $(RESET_SIM_DIR)/$$run -root $(RESET_SIM_ROOT) \
	    -netlist "$(NETLIST)" $(if $(TRACKER_DEPTH),-parameters TRACKER_DEPTH=$(TRACKER_DEPTH)) \
	    && $(call simulate,$(RESET_SIM_DIR)/$$run/sim.log,reset_sim_tb,-f $(RESET_SIM_DIR)/$$run/sources.f) \
	    || status=$$?; \
	  grep -h "^[a-z_]* is \|^[a-z_]* unknown in \|^reset sim " $(RESET_SIM_DIR)/$$run/sim.log 2>/dev/null || true; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset sim $$run: .*, passed$$" $(RESET_SIM_DIR)/$$run/sim.log; then \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "reset sim: unknown or no verdict after reset on$$failed (see $(RESET_SIM_DIR)), failed"; \
	  exit 1; \
	fi; \
	echo "reset sim: no control output unknown after reset in $(RESET_SIM_RUNS), passed"

# The copy of the RTL loses the reset of the write response valid, which must be named
reset-sim-test:
	rm -rf $(CHECKS_DIR)/reset_sim_copy && mkdir -p $(CHECKS_DIR)/reset_sim_copy
	cp -r rtl $(CHECKS_DIR)/reset_sim_copy/
	sed -i "0,/^ *bvalid_q <= 1'b0;/{//d}" $(CHECKS_DIR)/reset_sim_copy/rtl/sas_ecm_axi_slave.v
	! diff -q rtl/sas_ecm_axi_slave.v $(CHECKS_DIR)/reset_sim_copy/rtl/sas_ecm_axi_slave.v > /dev/null
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RUNS=rtl RESET_SIM_ROOT=$(CHECKS_DIR)/reset_sim_copy \
	  RESET_SIM_DIR=$(CHECKS_DIR)/reset_sim_test > $(CHECKS_DIR)/reset_sim_test.log 2>&1 \
	  && { echo "reset sim passed an RTL with a valid left out of reset"; exit 1; } || true
	grep "^s_axi_bvalid is x in cycle 10" $(CHECKS_DIR)/reset_sim_test.log
	grep "^reset sim rtl: 1 of 13 control outputs unknown after reset, failed" $(CHECKS_DIR)/reset_sim_test.log
	grep "^reset sim: unknown or no verdict after reset on rtl" $(CHECKS_DIR)/reset_sim_test.log
	@echo "reset sim test: the valid left out of reset was found, passed"

# HOLD BUFFER AREA

# The router's hold repair names each buffer it inserts hold and a number
HOLD_PREFIX := hold
HOLD_AREA_LIMIT := 4
HOLD_LAYOUTS = $(wildcard $(RESULTS)/5_route.odb.def $(RESULTS)/4_cts.odb.def)
DEF ?= $(or $(wildcard $(RESULTS)/6_final.def),$(if $(HOLD_LAYOUTS),$(shell ls -t $(HOLD_LAYOUTS) | head -1)))

hold-area: views
	tclsh scripts/hold_area.tcl -def "$(DEF)" -lefs "$(CELL_LEF) $(SRAM_LEF)" \
	  -prefix $(HOLD_PREFIX) -limit $(HOLD_AREA_LIMIT)

# The case has three hold buffers among sixteen cells, under the limit only if fill,
# tap and decap cells were counted
hold-area-test: views
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory hold-area DEF=tests/cases/hold_heavy.def > $(CHECKS_DIR)/hold_area_test.log 2>&1 \
	  && { echo "hold area passed a layout with too many hold buffers"; exit 1; } || true
	grep "^hold area: 3 hold buffers, 30 of 304 um2 cell area, 9.88% (limit 4%), failed" \
	  $(CHECKS_DIR)/hold_area_test.log
	@echo "hold area test: the share over the limit was found, passed"

# CLOCK FIGURES

# Insertion delay and skew of both trees from the whole sign-off run's extraction,
# one corner a session, with the port registers' distance from their tree's mean
# and the phase of the two trees at the crossing registers, each against its
# bound. The SRAM view is typical at both corners.
CLOCK_FIGURES_DIR ?= $(CHECKS_DIR)/clock_figures
CLOCK_FIGURES_DEF ?= $(FINAL_DEF)
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

clock-figures: views
	rm -rf $(CLOCK_FIGURES_DIR) && mkdir -p $(CLOCK_FIGURES_DIR)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  lib=$$([ $$corner = ss_100C_1v60 ] && echo $(SLOW_LIB) || echo $(FAST_LIB)); \
	  LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIBS="$$lib $(SRAM_LIB)" DEF=$(CLOCK_FIGURES_DEF) \
	    SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef CORNER=$$corner \
	    timeout 900 openroad -no_init -exit scripts/clock_figures.tcl > $(CLOCK_FIGURES_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -h "^clock figures" $(CLOCK_FIGURES_DIR)/$$corner.log || true; \
	  grep -q "^clock figures $$corner: every figure against its bound, passed$$" $(CLOCK_FIGURES_DIR)/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock figures: a figure is missing or out of bound (see $(CLOCK_FIGURES_DIR)), failed"; exit 1; fi

# Without the sign-off run's extraction the figures must not be given. The case's
# layout stands in for one, so that the test needs no flow run.
clock-figures-test: views
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory clock-figures SIGNOFF_RUN_DIR=$(CHECKS_DIR)/no_signoff_run \
	  CLOCK_FIGURES_DEF=tests/cases/pin_wrong_side.def \
	  CLOCK_FIGURES_DIR=$(CHECKS_DIR)/clock_figures_test > $(CHECKS_DIR)/clock_figures_test.log 2>&1 \
	  && { echo "clock figures passed without parasitics"; exit 1; } || true
	grep "^clock figures: .*/no_signoff_run/parasitics/ss_100C_1v60.spef is missing, failed" \
	  $(CHECKS_DIR)/clock_figures_test.log
	@echo "clock figures test: the missing extraction was named, passed"

# TREE FIGURES

# Insertion delay, levels, skew, hold cells and clock power of a layout from the clock tree on,
# on the placement estimate, for judging trees at the tree stage
CLOCK_DEF ?= $(CTS_DB).def
CLOCK_SDC ?= $(RESULTS)/4_cts.sdc

tree-figures: views
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(CLOCK_DEF) SDC=$(CLOCK_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	  FAST_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	  TYPICAL_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB)" \
	  openroad -no_init -exit scripts/tree_figures.tcl > $(BUILD)/tree_figures.log 2>&1 \
	  || { tail -5 $(BUILD)/tree_figures.log; exit 1; }
	grep "^core_clk\|^axi_clk\|^hold cells\|^clock power" $(BUILD)/tree_figures.log

# POWER BREAKDOWN

# The workload power of a sign-off run by class and by unit. The flops' clock-pin
# share comes from the power run repeated with the same inputs. The clock tree
# power is the sign-off's clock group, the tree cells and the clock gates.
POWER_RUN_DIR ?= $(SIGNOFF_RUN_DIR)
POWER_BREAKDOWN_DIR ?= $(CHECKS_DIR)/power_breakdown
CLOCK_POWER_LIMIT_MW ?= 13.0

power-breakdown:
	mkdir -p $(POWER_BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py --run $(POWER_RUN_DIR) --config $(SIGNOFF_CONFIG) --out $(POWER_BREAKDOWN_DIR) \
	  --clock-limit-mw $(CLOCK_POWER_LIMIT_MW) --threads 4 | tee $(POWER_BREAKDOWN_DIR)/breakdown.txt

# Two copies of the run's power files, one with the instance table cut inside a
# line and one whose report has no total, must each be refused by name
POWER_TEST_DIR := $(CHECKS_DIR)/power_breakdown_test

power-breakdown-test:
	rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)/cut/power $(POWER_TEST_DIR)/no_total/power
	for case in cut no_total; do \
	  cp $(POWER_RUN_DIR)/report.json $(POWER_TEST_DIR)/$$case/ \
	  && cp $(POWER_RUN_DIR)/power/{power.tcl,clocks.log,ports.sdc,instances.tsv} $(POWER_TEST_DIR)/$$case/power/; \
	done
	head -c 1000000 $(POWER_RUN_DIR)/power/instances.tsv > $(POWER_TEST_DIR)/cut/power/instances.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	  json.dump(report, open(sys.argv[1], "w"))' $(POWER_TEST_DIR)/no_total/report.json
	for case in cut no_total; do \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN_DIR=$(POWER_TEST_DIR)/$$case CLOCK_POWER_LIMIT_MW=16 \
	    POWER_BREAKDOWN_DIR=$(POWER_TEST_DIR)/$$case/out > $(POWER_TEST_DIR)/$$case.log 2>&1 \
	    && { echo "power breakdown passed the $$case copy of the power run"; exit 1; } || true; \
	done
	grep "^power breakdown: .*/cut/power/instances.tsv ends inside line [0-9]*, failed$$" $(POWER_TEST_DIR)/cut.log
	grep "^power breakdown: .*/no_total/report.json has no power_mw, failed$$" $(POWER_TEST_DIR)/no_total.log
	@echo "power breakdown test: the cut table and the missing total were refused, passed"
