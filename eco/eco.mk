# METAL-ONLY REVISIONS

# A revision sets one bit of ID[31:24] on a base's final layout by wiring one spare mux. Its folder
# eco/NAME holds the patches to a copy of the sources, the bench's design file, the digest of the
# base's final DEF and revision.mk, and every target below takes the folder's name as ECO=NAME.
ECO ?=
ECO_GOALS := $(filter-out eco-splice-test eco-layers-test,$(filter eco-% do-eco-%,$(MAKECMDGOALS)))
ifneq ($(ECO_GOALS),)
ifeq ($(wildcard eco/$(ECO)/revision.mk),)
$(error $(ECO_GOALS) takes a revision under eco/, named by ECO=NAME)
endif
endif
ifneq ($(ECO),)
include eco/$(ECO)/revision.mk
endif

# revision.mk gives ECO_BASE_NAME (the base's release), ECO_BASE_REVISION (ID[31:24] as the base
# reads it, in hex), ECO_BIT (the read data bit to set) and ECO_LAYERS (the masks that may change).
# The settings below may be left out.
ifneq ($(ECO_GOALS),)
ifeq ($(and $(ECO_BASE_NAME),$(ECO_BASE_REVISION),$(ECO_BIT),$(ECO_LAYERS)),)
$(error eco/$(ECO)/revision.mk must set ECO_BASE_NAME, ECO_BASE_REVISION, ECO_BIT and ECO_LAYERS)
endif
endif

# spare cells that may be taken
ECO_SPARES ?= spare_*
# wire that the change must stay under, in um
ECO_MAX_ADDED_UM ?=
# yes keeps the wiring of the nets that only gain a pin and adds a branch to it, and lets the
# term be cut
ECO_BRANCH ?= no
# commit whose rtl/ and tb/ the patches apply to, else the worktree's
ECO_SOURCES ?=
# checks of eco-judge, else all
ECO_CHECKS ?=
# area of eco-picture, in um
ECO_PICTURE_AREA ?=

ECO_BUILD = $(BUILD)/$(ECO)
ECO_WORK = $(ECO_BUILD)/eco
ECO_RTL = $(sort $(shell find $(ECO_BUILD)/rtl -name "*.v" 2>/dev/null))
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_BASE_DEF = $(FINAL_DEF)
ECO_BASE_SDC = $(RESULTS)/6_1_fill.sdc
ECO_BASE_DIGEST = eco/$(ECO)/base_def.sha256
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO)
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_CONFIG = signoff/$(TOP)_$(ECO).toml
ECO_DEPTH = $(or $(TRACKER_DEPTH),$(shell sed -n 's/^ *parameter TRACKER_DEPTH = \([0-9]*\).*/\1/p' rtl/$(TOP).v))
ECO_THREADS := 4
ECO_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

.PHONY: eco-sources eco-synth do-eco-synth eco-base-digest do-eco-base-digest eco-layout do-eco-layout \
	eco-digest-test eco-equivalence do-eco-equivalence eco-judge eco-bench eco-picture eco-splice-test \
	eco-layers-test

# SOURCES

# The patches apply to a copy of rtl/ and tb/, from the commit that ECO_SOURCES names or else
# from the worktree, so that the base targets still build the base
eco-sources:
	test -n "$(wildcard eco/$(ECO)/rtl.patch)"
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb && mkdir -p $(ECO_BUILD)
	$(if $(ECO_SOURCES),git archive $(ECO_SOURCES) rtl tb | tar -x -C $(ECO_BUILD),cp -r rtl tb $(ECO_BUILD)/)
	for patch in $(sort $(wildcard eco/$(ECO)/*.patch)); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_BUILD) < $$patch; \
	done
	! find $(ECO_BUILD)/rtl $(ECO_BUILD)/tb -name "*.rej" -o -name "*.orig" | grep .

eco-synth: eco-sources cells views
	$(call staged,eco-synth,$(ECO_RTL) tools/synth.tcl $(FUNC_SDC) $(CELL_DIR)/dont_use.txt $(SRAM_LIB) $(SRAM_LEF),\
	  $(ECO) TRACKER_DEPTH=$(TRACKER_DEPTH),$(ECO_NETLIST))
	tclsh scripts/cell_list.tcl audit $(ECO_NETLIST)

do-eco-synth: SYNTH_DIR = $(ECO_BUILD)/synth
do-eco-synth: RTL_SOURCES = $(ECO_RTL)
do-eco-synth:
	$(run_synthesis)

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_$(ECO)

# BASE DIGEST

# The change is made on the base's final layout whose digest the revision holds, and on no other
eco-base-digest: gds
	$(MAKE) --no-print-directory do-eco-base-digest

do-eco-base-digest:
	echo "$$(sha256sum < $(ECO_BASE_DEF) | cut -d' ' -f1)  $(ECO_BASE_NAME) final DEF, written by make eco-base-digest ECO=$(ECO)" \
	  > $(ECO_BASE_DIGEST)
	cat $(ECO_BASE_DIGEST)

define check_base_digest
	@grep -qsE "^[0-9a-f]{64}  " $(ECO_BASE_DIGEST) || { echo "$(ECO) eco: $(ECO_BASE_DIGEST) holds no digest" \
	  "of $(ECO_BASE_NAME)'s final DEF (make eco-base-digest ECO=$(ECO) writes it), stopped"; exit 1; }
	@digest=$$(sha256sum < $(1) | cut -d' ' -f1); base=$$(cut -d' ' -f1 $(ECO_BASE_DIGEST)); \
	if [ "$$digest" != "$$base" ]; then \
	  echo "$(ECO) eco: $(1) has digest $$digest, not $(ECO_BASE_NAME)'s $$base, stopped"; exit 1; \
	fi; \
	echo "$(ECO) eco: $(1) is $(ECO_BASE_NAME)'s final layout ($$digest)"
endef

# LAYOUT

eco-layout: gds views
	$(call check_base_digest,$(ECO_BASE_DEF))
	$(call staged,eco-layout,$(ECO_BASE_DEF) $(ECO_BASE_SDC) $(ECO_BASE_DIGEST) eco/$(ECO)/revision.mk eco/eco.tcl \
	  eco/finish.tcl eco/splice_def.py $(STREAM_TECH) flow/final_pins.py flow/final_fill.py,\
	  $(ECO) $(ECO_LAYERS) $(ECO_BIT) $(ECO_BASE_REVISION) $(ECO_DEPTH) $(ECO_SPARES) $(ECO_MAX_ADDED_UM) $(ECO_BRANCH),$(ECO_GDS))

# The spare is wired on a copy of the base in the router, the touched nets' new wiring is spliced
# into the edited layout, and the flow writes the final report and the GDS as for the base
do-eco-layout:
	$(call check_base_digest,$(ECO_BASE_DEF))
	rm -rf $(ECO_WORK) $(ECO_RESULTS) && mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	ECO_NAME=$(ECO) ECO_LEFS="$(ECO_LEFS)" ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_WORK=$(ECO_WORK) \
	ECO_THREADS=$(ECO_THREADS) ECO_LAYERS="$(ECO_LAYERS)" ECO_BIT=$(ECO_BIT) ECO_DEPTH=$(ECO_DEPTH) \
	ECO_BASE_REVISION=$(ECO_BASE_REVISION) ECO_SPARES='$(ECO_SPARES)' ECO_MAX_ADDED_UM=$(ECO_MAX_ADDED_UM) \
	ECO_BRANCH=$(ECO_BRANCH) ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
	  $(call run_router_script,eco/eco.tcl,$(ECO_WORK)/eco.log,$(ECO_THREADS))
	grep -h "FLW-09" $(ECO_WORK)/eco.log
	python3 eco/splice_def.py $(ECO_WORK)/edited.def $(ECO_WORK)/routed.def $(ECO_WORK)/touched.txt \
	  $(ECO_WORK)/spliced.def
	ECO_LEFS="$(ECO_LEFS)" ECO_WORK=$(ECO_WORK) ECO_LAYERS="$(ECO_LAYERS)" ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(call run_router_script,eco/finish.tcl,$(ECO_WORK)/finish.log,$(ECO_THREADS))
	grep -h "FLW-09\|ANT-000" $(ECO_WORK)/finish.log
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO) do-6_report
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO) KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH)) do-gds
	$(call copy_pin_shapes,$(ECO_GDS))
	$(PYTHON_EXE) flow/final_fill.py $(ECO_GDS)
	sha256sum $(ECO_DEF)

# A copy of the base layout with the first spare mux that the revision may take moved by one
# site (0.46 um) must stop the stage before it reads the layout
eco-digest-test:
	rm -rf $(ECO_BUILD)/digest_test && mkdir -p $(ECO_BUILD)/digest_test
	spare=$$(echo '$(ECO_SPARES)' | sed 's/[*]/[^ ]*/g'); \
	awk -v spare="^    - $$spare sky130_fd_sc_hd__mux2_" '!moved && $$0 ~ spare && match($$0, /\( [0-9]+ /) { \
	  $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 460) substr($$0, RSTART + RLENGTH - 1); \
	  moved = 1 } { print }' $(ECO_BASE_DEF) > $(ECO_BUILD)/digest_test/6_final.def
	diff $(ECO_BASE_DEF) $(ECO_BUILD)/digest_test/6_final.def > $(ECO_BUILD)/digest_test/moved.diff || true
	cat $(ECO_BUILD)/digest_test/moved.diff
	test $$(grep -c "^> " $(ECO_BUILD)/digest_test/moved.diff) -eq 1 \
	  || { echo "$(ECO) digest test: no spare mux among $(ECO_SPARES) to move, failed"; exit 1; }
	$(MAKE) --no-print-directory do-eco-layout ECO_BASE_DEF=$(ECO_BUILD)/digest_test/6_final.def \
	  ECO_BUILD=$(ECO_BUILD)/digest_test FLOW_WORK=$(ECO_BUILD)/digest_test/flow \
	  > $(ECO_BUILD)/digest_test/test.log 2>&1 && { echo "the ECO stage ran on a changed layout"; exit 1; } || true
	grep "^$(ECO) eco: .*/digest_test/6_final.def has digest [0-9a-f]*, not $(ECO_BASE_NAME)'s [0-9a-f]*, stopped" \
	  $(ECO_BUILD)/digest_test/test.log
	! test -e $(ECO_BUILD)/digest_test/eco
	@echo "$(ECO) digest test: the ECO stage stopped on a moved spare, passed"

# The splice must refuse a touched net that is still routed in the edited layout, and one whose
# pins differ between the two layouts. A kept net's branch must follow its kept wiring, and a
# kept net without wiring must be refused.
ECO_SPLICE_TEST := $(BUILD)/eco_splice_test

eco-splice-test:
	rm -rf $(ECO_SPLICE_TEST) && mkdir -p $(ECO_SPLICE_TEST)
	! python3 eco/splice_def.py tests/cases/splice_routed.def tests/cases/splice_routed.def \
	  tests/cases/splice_nets.txt $(ECO_SPLICE_TEST)/out.def 2> $(ECO_SPLICE_TEST)/wired.log
	grep "^net touched still has wiring in tests/cases/splice_routed.def" $(ECO_SPLICE_TEST)/wired.log
	! python3 eco/splice_def.py tests/cases/splice_edited.def tests/cases/splice_routed.def \
	  tests/cases/splice_nets.txt $(ECO_SPLICE_TEST)/out.def 2> $(ECO_SPLICE_TEST)/pins.log
	grep "^net touched has other pins in tests/cases/splice_routed.def" $(ECO_SPLICE_TEST)/pins.log
	python3 eco/splice_def.py tests/cases/splice_branch_edited.def tests/cases/splice_branch_routed.def \
	  tests/cases/splice_branch_nets.txt $(ECO_SPLICE_TEST)/branch.def
	diff tests/cases/splice_branch_spliced.def $(ECO_SPLICE_TEST)/branch.def
	! python3 eco/splice_def.py tests/cases/splice_branch_edited.def tests/cases/splice_branch_routed.def \
	  tests/cases/splice_unkept_nets.txt $(ECO_SPLICE_TEST)/out.def 2> $(ECO_SPLICE_TEST)/unkept.log
	grep "^net touched has no wiring to keep in tests/cases/splice_branch_edited.def" $(ECO_SPLICE_TEST)/unkept.log
	@echo "eco splice test: the routed net, the changed pins and the unkept net were refused and the branch spliced, passed"

# The case's touched net runs on met3 and its other net on met4. The finishing step must stop on
# the touched net for a change on met2 and below, and pass the case for one up to met3. Kept with
# all but its first met1 wire, the net passes for met2 and below, and stops if a kept shape is lost.
ECO_LAYERS_TEST := $(BUILD)/eco_layers_test

define run_finish_test
	ECO_LEFS="$(ECO_LEFS)" ECO_WORK=$(ECO_LAYERS_TEST) ECO_LAYERS="$(2)" ECO_DB=$(ECO_LAYERS_TEST)/$(1).odb \
	  $(call run_router_script,eco/finish.tcl,$(ECO_LAYERS_TEST)/$(1).log,1)
endef

eco-layers-test: views
	rm -rf $(ECO_LAYERS_TEST) && mkdir -p $(ECO_LAYERS_TEST)
	cp tests/cases/eco_layers.def $(ECO_LAYERS_TEST)/spliced.def
	cp tests/cases/eco_layers_nets.txt $(ECO_LAYERS_TEST)/touched.txt
	touch $(ECO_LAYERS_TEST)/kept.txt
	( $(call run_finish_test,met2,li1 mcon met1 via met2) ) \
	  && { echo "the finishing step passed wiring on met3 for a change on met2 and below"; exit 1; } || true
	grep "FLW-0979.* net touched has new wiring on met3 via2$$" $(ECO_LAYERS_TEST)/met2.log
	grep "FLW-0978.* 1 of 1 touched nets have new wiring outside the layers li1 mcon met1 via met2$$" \
	  $(ECO_LAYERS_TEST)/met2.log
	! test -e $(ECO_LAYERS_TEST)/met2.odb
	$(call run_finish_test,met3,li1 mcon met1 via met2 via2 met3)
	test -s $(ECO_LAYERS_TEST)/met3.odb
	echo "touched branch" > $(ECO_LAYERS_TEST)/touched.txt
	cp tests/cases/eco_layers_kept.txt $(ECO_LAYERS_TEST)/kept.txt
	$(call run_finish_test,branch,li1 mcon met1 via met2)
	grep "FLW-0998.* 14 kept shapes of the branched nets found again$$" $(ECO_LAYERS_TEST)/branch.log
	test -s $(ECO_LAYERS_TEST)/branch.odb
	cp tests/cases/eco_layers_lost.txt $(ECO_LAYERS_TEST)/kept.txt
	( $(call run_finish_test,lost,li1 mcon met1 via met2) ) \
	  && { echo "the finishing step passed a kept net that lost a shape"; exit 1; } || true
	grep "FLW-0999.* 1 of 15 kept shapes of the branched nets are missing from the spliced layout$$" \
	  $(ECO_LAYERS_TEST)/lost.log
	! test -e $(ECO_LAYERS_TEST)/lost.odb
	@echo "eco layers test: new wiring on met3 was refused for met2 and below and passed up to met3, kept wiring on met3 passed and a lost kept shape was refused, passed"

# EQUIVALENCE

# The layout's netlist against the patched RTL, with the hints of the base's own synthesis that
# the layout was built from
eco-equivalence: eco-synth eco-layout
	$(MAKE) --no-print-directory do-eco-equivalence

do-eco-equivalence: RTL_SOURCES = $(ECO_RTL)
do-eco-equivalence:
	$(call write_reference,$(ECO_BUILD)/reference/$(TOP).v)
	$(call run_equivalence,$(ECO_BUILD)/equivalence,$(ECO_BUILD)/reference/$(TOP).v,$(ECO_FINAL_NETLIST),$(SYNTH_DIR)/hints)

# SIGN-OFF

# ECO_CHECKS narrows the run to the checks that judge the change, and a whole run is made without it
eco-judge: eco-synth eco-layout
	signoff run $(ECO_CONFIG) $(if $(ECO_CHECKS),--only $(ECO_CHECKS)) --out $(BUILD)/signoff/$(ECO)

# PICTURE

# The touched nets near the change, with every other net's wiring left out
eco-picture:
	cut -d' ' -f1 $(ECO_WORK)/touched.txt > $(ECO_BUILD)/picture.nets
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DEF) PNG=$(ECO_BUILD)/picture.png MICRONS_PER_PIXEL=0.4 \
	  $(if $(ECO_PICTURE_AREA),AREA="$(ECO_PICTURE_AREA)") NETS=$(ECO_BUILD)/picture.nets \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	convert $(ECO_BUILD)/picture.png -resize 600x -colors 64 runs/$(ECO)-eco.png
