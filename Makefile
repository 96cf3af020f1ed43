SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := sas_ecm
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
TRACKER_DEPTH ?=

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := $(CURDIR)/build
CELL_DIR := $(BUILD)/cells
VIEW_DIR := $(BUILD)/views
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
STAMP_DIR := $(BUILD)/stamps
RESULTS := $(FLOW_WORK)/results/sky130hd/$(TOP)/base

KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEW_DIR)/$(SRAM).lef
MACRO_COUNT := 8
STREAM_TECH := $(VIEW_DIR)/sky130hd.lyt

FUNC_SDC := constraints/func.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_RUN_DIR := $(BUILD)/signoff/$(TOP)
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED := $(RESULTS)/3_5_place_dp.odb
PLACED_DEF := $(PLACED).def
PLACED_NETLIST := $(PLACED).v
FLOORPLAN_DEF := $(RESULTS)/2_floorplan.odb.def
# The stages after placement have settings and hooks of their own, which leave placement as it is
BACKEND_SETTINGS = flow/backend.mk $(sort $(wildcard flow/cts*.tcl flow/post_cts.tcl flow/grt*.tcl flow/clock_*.tcl flow/scan_reorder.tcl \
	flow/route*.tcl flow/eco*.tcl flow/final*.tcl) $(ROUTER_CLOCK_ESTIMATE) $(ROUTER_TRIM_REPAIR))
FLOW_SETTINGS = flow/config.mk flow/floorplan.mk \
	$(filter-out $(BACKEND_SETTINGS),$(sort $(wildcard flow/*.tcl))) $(FUNC_SDC) \
	$(CELL_DIR)/dont_use.mk $(CELL_DIR)/dont_use.tcl $(SRAM_LIB) $(SRAM_LEF)
CTS_DB := $(RESULTS)/4_cts.odb
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTED_DB := $(RESULTS)/5_route.odb
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

include tools/tools.mk

.PHONY: all ci cells views spares-picture clock-picture synth do-synth floorplan do-floorplan place do-place cts do-cts grt do-grt \
	route do-route final do-final gds do-gds signoff audit audit-placed audit-test \
	floorplan-check floorplan-check-test equivalence early bench clean

all: place

ci: audit-test floorplan-check-test clock-figures-test eco-splice-test eco-layers-test bench bench-revision-test \
	synth place audit-placed floorplan-check early equivalence

# STAGES

# A stage runs again only when the content of its inputs or its settings differ from those of its last run.
# The key names its inputs relative to the checkout, so a build moved to another checkout keeps its stages.
define staged
	@mkdir -p $(STAMP_DIR)
	@key=$$( { echo '$(strip $(3))'; sha256sum $(2); } | sed 's|$(CURDIR)/||g' | sha256sum | cut -d' ' -f1 ); \
	if [ -e $(4) ] && [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged since the last run"; \
	else \
	  rm -f $(STAMP_DIR)/$(1); \
	  $(MAKE) --no-print-directory do-$(1); \
	  echo $$key > $(STAMP_DIR)/$(1); \
	fi
endef

# CELL LIST

cells: $(CELL_DIR)/approved.txt

$(CELL_DIR)/approved.txt $(CELL_DIR)/dont_use.txt $(CELL_DIR)/dont_use.mk $(CELL_DIR)/dont_use.tcl &: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl build $(CELL_DIR)

# Every stage's netlist, in flow order
PLACED_STAGES = $(SYNTH_NETLIST) $(FLOORPLAN_DEF) $(PLACED_DEF)
LAYOUT_STAGES = $(PLACED_STAGES) $(CTS_DB).def $(GRT_DB).def $(ROUTED_DB).def $(FINAL_DEF)

audit-placed: synth place
	tclsh scripts/cell_list.tcl audit $(PLACED_STAGES)

audit: gds
	tclsh scripts/cell_list.tcl audit $(LAYOUT_STAGES)

# The case holds a 4-input mux, a 5-input gate and a data gate on the clock, each of which must be named
audit-test: cells
	tclsh scripts/cell_list.tcl audit -clocks clk tests/cases/banned_cells.v | tee $(BUILD)/audit_test.log \
	  && { echo "audit passed a netlist with barred cells"; exit 1; } || true
	grep -q "u_select sky130_fd_sc_hd__mux4_1 is outside the approved list" $(BUILD)/audit_test.log
	grep -q "u_wide sky130_fd_sc_hd__a2111o_1 is outside the approved list" $(BUILD)/audit_test.log
	grep -q "u_clock_and sky130_fd_sc_hd__and2_1 is on clock net" $(BUILD)/audit_test.log
	grep -q "u_clock_buffer sky130_fd_sc_hd__clkbuf_16 is outside" $(BUILD)/audit_test.log

# SRAM VIEWS

views: $(SRAM_LIB) $(SRAM_LEF) $(STREAM_TECH)

# The timing view's 0.04 ns slew limit on address and mask pins is met by no cell and stops repair,
# so the flow reads a copy without it and the constraints set the limit.
$(SRAM_LIB): $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q "max_transition *: *0\.04" $@

# The abstract has no antenna figures, so each input gets a gate area for the router's repair to see.
$(SRAM_LEF): $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE/d' \
	  -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test $$(grep -c "ANTENNAGATEAREA" $@) -eq $$(grep -c "DIRECTION INPUT" $<)

# The platform's stream technology has no layers for metal fill, which then goes to numbers of the
# reader's choosing, so the copy maps each metal's fill to the kit's fill datatype on its mask layer.
$(STREAM_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'areaid.analog|" $< > $@
	test $$(grep -o "[a-z0-9]*\.FILL : [0-9]*/28" $@ | wc -l) -eq 5

# SYNTHESIS

SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC) $(CELL_DIR)/dont_use.txt $(SRAM_LIB) $(SRAM_LEF)

synth: cells views
	$(call staged,synth,$(SYNTH_INPUTS),$(RTL_SOURCES) TRACKER_DEPTH=$(TRACKER_DEPTH),$(SYNTH_NETLIST))
	tclsh scripts/cell_list.tcl audit $(SYNTH_NETLIST)
	cat $(SYNTH_DIR)/results.txt

do-synth:
	$(run_synthesis)

# LAYOUT

floorplan: synth
	$(call staged,floorplan,$(SYNTH_NETLIST) $(FLOW_SETTINGS),,$(FLOORPLAN_DEF))

# The floorplan check measures utilization on the floorplan's DEF
do-floorplan:
	rm -f $(FLOORPLAN_DEF)
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	$(FLOW_MAKE) $(notdir $(FLOORPLAN_DEF))

place: floorplan
	$(call staged,place,$(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS),,$(PLACED_DEF))
	$(call check_stage,$(RESULTS)/2_floorplan.odb,power_grid,$(BUILD)/checks/floorplan)
	$(call check_stage,$(PLACED),clocked timed,$(BUILD)/checks/place)

# The flow writes a DEF only where none exists
do-place:
	rm -f $(PLACED_DEF)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(FLOW_MAKE) $(notdir $(PLACED_DEF))

cts: place
	$(call staged,cts,$(PLACED) $(BACKEND_SETTINGS) $(FUNC_SDC),,$(CTS_DB).def)
	tclsh scripts/cell_list.tcl audit -clocks "clk s_axi_aclk" $(CTS_DB).def

# The tree starts from the flow's copy of the placed database
do-cts:
	rm -f $(CTS_DB).def
	$(FLOW_MAKE) do-3_place do-3_place.sdc
	$(FLOW_MAKE) do-cts
	$(FLOW_MAKE) $(notdir $(CTS_DB)).def

grt: cts
	$(call staged,grt,$(CTS_DB) $(BACKEND_SETTINGS) $(FUNC_SDC),,$(GRT_DB).def)
	tclsh scripts/cell_list.tcl audit -clocks "clk s_axi_aclk" $(GRT_DB).def

do-grt:
	rm -f $(GRT_DB).def
	$(FLOW_MAKE) do-grt
	$(FLOW_MAKE) $(notdir $(GRT_DB)).def

route: grt
	$(call staged,route,$(GRT_DB) $(BACKEND_SETTINGS),,$(ROUTED_DB).def)
	tclsh scripts/cell_list.tcl audit -clocks "clk s_axi_aclk" $(ROUTED_DB).def

# Global routing is the stage before, so the flow's route target is taken from detailed routing on
do-route:
	rm -f $(ROUTED_DB).def
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_MAKE) $(notdir $(ROUTED_DB)).def

final: route
	$(call staged,final,$(ROUTED_DB) $(BACKEND_SETTINGS),,$(FINAL_DEF))
	tclsh scripts/cell_list.tcl audit -clocks "clk s_axi_aclk" $(FINAL_DEF)

do-final:
	$(FLOW_MAKE) do-final

gds: final views
	$(call staged,gds,$(FINAL_DEF) $(BACKEND_SETTINGS) $(STREAM_TECH) $(wildcard flow/final*.py),,$(FINAL_GDS))

# The platform sets its own stream technology, so the copy is named on the command line
do-gds:
	rm -f $(FINAL_GDS) $(RESULTS)/6_1_merged.gds
	$(FLOW_MAKE) KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH)) do-gds
	$(call copy_pin_shapes,$(FINAL_GDS))
	$(PYTHON_EXE) flow/final_fill.py $(FINAL_GDS)

# The flow streams the block's pins on datatype 16 only
define copy_pin_shapes
	$(PYTHON_EXE) flow/final_pins.py $(1)
endef

# The project's own checks of the same layout run first; a failure among them
# does not stop the command's run, but fails the target. The clock figures read
# that run's extraction.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory -k audit scan-shift reset-sim hold-area || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_RUN_DIR) || status=1; \
	$(MAKE) --no-print-directory -k clock-figures power-breakdown || status=1; \
	exit $$status

# CHECKS

floorplan-check: place
	DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The first case has a phy pin on the wrong edge, and a floorplan of SRAMs alone at 33% of the core.
# The second has one spare cluster of two cells in the wrong band, one input loose, and no other
# cluster. Each fault must be named.
floorplan-check-test: cells views
	DEF=tests/cases/pin_wrong_side.def FLOORPLAN_DEF=tests/cases/floorplan_sparse.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/floorplan_check_test.log 2>&1 \
	  && { echo "floorplan check passed a layout with a pin on the wrong edge"; exit 1; } || true
	grep "FAIL pins: phy_rx_data\[0\] (phy 0) is on the south edge" $(BUILD)/floorplan_check_test.log
	grep "FAIL utilization: 33.17% at the floorplan, not 45%" $(BUILD)/floorplan_check_test.log
	DEF=tests/cases/spares_misplaced.def FLOORPLAN_DEF=tests/cases/floorplan_sparse.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/floorplan_check_spares.log 2>&1 \
	  && { echo "floorplan check passed a layout without its spare cells"; exit 1; } || true
	grep "FAIL spares: cluster phy3 has .*, 1 inv_2 for 3, .*, 1 nand2_2 for 3," $(BUILD)/floorplan_check_spares.log
	grep "FAIL spares: spare_phy3_01 has input B not tied to spare_phy3_tie" $(BUILD)/floorplan_check_spares.log
	grep "FAIL spares: cluster phy3 at (1600.9, 102.0) is outside the north band" $(BUILD)/floorplan_check_spares.log
	grep "FAIL spares: 24 of 25 clusters missing: arbiter0 " $(BUILD)/floorplan_check_spares.log
	grep "FAIL spares: 2 spare cells, not 600" $(BUILD)/floorplan_check_spares.log

equivalence: synth place
	$(FLOW_MAKE) $(notdir $(PLACED_NETLIST))
	$(call write_reference,$(BUILD)/reference/$(TOP).v)
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/reference/$(TOP).v,$(PLACED_NETLIST),$(SYNTH_DIR)/hints)

# Partial runs keep their own folders, because every run empties its folder first
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# The bench takes the expected layout revision from the LAYOUT_REVISION define in design.json.
# One run built to expect another value must fail its ID read, and a bench built without the
# define must not build. Both copies are written under build/ with a configuration of their own.
REVISION_TEST_DIR := build/revision_test
REVISION_TEST_RUN := +test=registers +seed=6

define REVISION_COPIES
import json, sys
folder, run = sys.argv[1:]
design = json.load(open("design.json"))
bench = design["bench"]
given = [d for d in bench.get("defines", []) if d.startswith("LAYOUT_REVISION=8'h")]
if len(given) != 1:
    sys.exit("design.json: the bench gives no single LAYOUT_REVISION=8'hNN define")
others = [d for d in bench["defines"] if d not in given]
value = int(given[0].split("'h")[1], 16)
bench["plusargs"] = [run]
bench["defines"] = others + ["LAYOUT_REVISION=8'h%02x" % (value ^ 1)]
json.dump(design, open(folder + "/wrong.json", "w"), indent=2)
bench["defines"] = others
json.dump(design, open(folder + "/missing.json", "w"), indent=2)
print("%02x %02x" % (value, value ^ 1))
endef
export REVISION_COPIES

.PHONY: bench-revision-test
bench-revision-test:
	rm -rf $(REVISION_TEST_DIR) && mkdir -p $(REVISION_TEST_DIR)
	python3 -c "$$REVISION_COPIES" $(REVISION_TEST_DIR) "$(REVISION_TEST_RUN)" > $(REVISION_TEST_DIR)/values
	for copy in wrong missing; do \
	  sed 's|^design = "design.json"$$|design = "$(REVISION_TEST_DIR)/'$$copy'.json"|' $(SIGNOFF_CONFIG) \
	    > $(REVISION_TEST_DIR)/$$copy.toml; \
	  grep -q '^design = "$(REVISION_TEST_DIR)/'$$copy'.json"$$' $(REVISION_TEST_DIR)/$$copy.toml; \
	  signoff run $(REVISION_TEST_DIR)/$$copy.toml --only design,bench --out $(REVISION_TEST_DIR)/$$copy \
	    > $(REVISION_TEST_DIR)/$$copy.log 2>&1 \
	    && { echo "bench revision test: the $$copy copy passed"; exit 1; } || true; \
	done
	read value wrong < $(REVISION_TEST_DIR)/values; \
	grep "ERROR cycle [0-9]*: ID layout revision $$value, expected $$wrong$$" \
	  $(REVISION_TEST_DIR)/wrong/bench/run.*.log
	grep "^FAIL  bench" $(REVISION_TEST_DIR)/wrong.log
	grep "the bench does not build: .*LAYOUT_REVISION" $(REVISION_TEST_DIR)/missing.log
	@echo "bench revision test: the wrong revision failed its ID read and the missing one stopped the build, passed"

clean:
	rm -rf $(CELL_DIR) $(VIEW_DIR) $(SYNTH_DIR) $(FLOW_WORK) $(STAMP_DIR) $(BUILD)/checks \
	  $(BUILD)/reference $(BUILD)/equivalence

# MODELS

include model/model.mk

# PICTURE

# Drawn at 1.5 um a pixel, where single cells show, and scaled down to a small PNG for runs/
LAYOUT_DEF ?= $(PLACED_DEF)
PICTURE ?= runs/placed.png

picture:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DEF) PNG=$(BUILD)/picture.png MICRONS_PER_PIXEL=1.5 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/picture.png -resize 700x -colors 64 $(PICTURE)

# The register file's spare cluster on the final layout, 300 um across at 0.4 um a pixel, with
# only the cluster's tie net wired and a yellow box around the cluster
SPARES_PICTURE ?= runs/regfile-spares.png

spares-picture:
	echo spare_regfile_low > $(BUILD)/spares_picture.nets
	box=$$(awk '/^    - spare_regfile_[0-9]+ / { for (i = 1; i < NF; i++) if ($$i == "(") { x = $$(i + 1) / 1000; y = $$(i + 2) / 1000; \
	  if (!n || x < x1) x1 = x; if (!n || x > x2) x2 = x; if (!n || y < y1) y1 = y; if (!n || y > y2) y2 = y; n++; break } } \
	  END { if (n) printf "%d %d %d %d", x1, y1, x2 + 6, y2 + 3 }' $(FINAL_DEF)); \
	test -n "$$box" || { echo "no spare_regfile cells in $(FINAL_DEF)"; exit 1; }; \
	set -- $$box; \
	left=$$((($$1 + $$3) / 2 - 150)); bottom=$$((($$2 + $$4) / 2 - 150)); \
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PNG=$(BUILD)/spares_picture.png MICRONS_PER_PIXEL=0.4 \
	  NETS=$(BUILD)/spares_picture.nets AREA="$$left $$bottom $$(($$left + 300)) $$(($$bottom + 300))" \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/spares_picture.log 2>&1; \
	convert $(BUILD)/spares_picture.png -fill none -stroke yellow -strokewidth 4 \
	  -draw "rectangle $$(( ($$1 - $$left) * 5 / 2 - 10 )),$$(( (300 - $$4 + $$bottom) * 5 / 2 - 10 )) $$(( ($$3 - $$left) * 5 / 2 + 10 )),$$(( (300 - $$2 + $$bottom) * 5 / 2 + 10 ))" \
	  -resize 600x -colors 64 $(SPARES_PICTURE)

# The core clock's top on the final layout: the SRAMs, the clock pin, each trunk wire drawn straight
# from its driver to its loads, and the taps
CLOCK_PICTURE ?= runs/clock-top.png

clock-picture:
	python3 scripts/clock_picture.py $(FINAL_DEF) $(BUILD)/clock_picture.svg
	convert -density 20 $(BUILD)/clock_picture.svg -resize 700x -colors 64 $(CLOCK_PICTURE)

# HAND-OFF VIEWS

# The views come from the layout that the whole sign-off judged, and its parasitics from the run's
# own extraction. Timing reads the kit's SRAM view, as sign-off does.
SIGNOFF_VERDICTS ?= PASS
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

.PHONY: handoff
handoff: export HANDOFF_TOP = $(TOP)
handoff: export HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
handoff: export HANDOFF_DEF = $(FINAL_DEF)
handoff: export HANDOFF_LIBS = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%.lib $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
handoff: export HANDOFF_SPEF = $(HANDOFF_DIR)/$(TOP).%.spef
handoff: export HANDOFF_CORNERS := $(HANDOFF_CORNERS)
handoff: views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work
	tclsh flow/handoff_source.tcl $(SIGNOFF_RUN_DIR) "$(SIGNOFF_VERDICTS)" "$(HANDOFF_CORNERS)" \
	  $(patsubst $(CURDIR)/%,%,$(FINAL_DEF) $(FINAL_GDS))
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(TOP).$$corner.spef; \
	done

	HANDOFF_DIR=$(HANDOFF_DIR) $(call write_views,flow/handoff.tcl,$(HANDOFF_DIR)/work/layout.log)

# Each corner's model is written in a session of its own, since with both corners loaded the fast
# model gets the slow delays. Its constraints drop set_driving_cell, or every arc would count the
# clock port's driver.
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(HANDOFF_DIR)/work/model.sdc
	grep -q "^set_driving_cell" $(FUNC_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNERS=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/work/model.sdc HANDOFF_VIEW=model \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP).$$corner.lib \
	  $(call write_views,flow/handoff_timing.tcl,$(HANDOFF_DIR)/work/model.$$corner.log); \
	done

# Each mode's SDC is written once for each corner, with that corner alone loaded. With both loaded,
# the reference register nearest the mean would be one for both corners, where sign-off picks its own
# at each corner.
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNERS=$$corner HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc HANDOFF_VIEW=sdc \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP).$$mode.$$corner.sdc \
	    $(call write_views,flow/handoff_timing.tcl,$(HANDOFF_DIR)/work/sdc.$$mode.$$corner.log); \
	  done; \
	done
	! grep -n "/\(opt\|work\|var\|tmp\|home\|root\)/\|_arrival\|^source\|^set [a-z]" $(HANDOFF_DIR)/$(TOP).*.sdc
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do grep -q -- "-reference_pin" $(HANDOFF_DIR)/$(TOP).$$mode.$$corner.sdc; done; \
	done

# The views read back as integration would read them
	HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).pg.v \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check_abstract.tcl \
	  > $(HANDOFF_DIR)/work/check_abstract.log 2>&1 || { tail -25 $(HANDOFF_DIR)/work/check_abstract.log; exit 1; }
	grep "^abstract\|^netlist" $(HANDOFF_DIR)/work/check_abstract.log
	HANDOFF_MODEL=$(HANDOFF_DIR)/$(TOP).%.lib HANDOFF_WORK=$(HANDOFF_DIR)/work \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_check_model.tcl \
	  > $(HANDOFF_DIR)/work/check_model.log 2>&1 || { tail -25 $(HANDOFF_DIR)/work/check_model.log; exit 1; }
	grep "^model" $(HANDOFF_DIR)/work/check_model.log
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/work/check_timing.$$mode.$$corner.log; \
	    HANDOFF_CORNERS=$$corner HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP).$$mode.$$corner.sdc \
	    HANDOFF_SIGNOFF_REPORT=$(SIGNOFF_RUN_DIR)/report.json HANDOFF_SLACK_TOLERANCE=0.005 \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_check_timing.tcl > $$log 2>&1 \
	      || { tail -25 $$log; exit 1; }; \
	    grep "^Found\|^timing" $$log; \
	  done; \
	done
	cmp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cd $(HANDOFF_DIR) && for view in gds lef v pg.v $(foreach item,$(HANDOFF_CORNERS),$(item).lib $(item).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach item,$(HANDOFF_CORNERS),$(mode).$(item).sdc)); do \
	  test -s $(TOP).$$view; done && ls -l $(TOP).*

# METAL-ONLY REVISIONS

include eco/eco.mk

# PROJECT CHECKS

include scripts/checks.mk
