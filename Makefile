# ---------------------------------------------------------------------------
# Makefile  Synthesis and layout through placement
# ---------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:

DESIGN        := umpqua_rlp
FLOW_DIR      := build/flow
HASH_DIR      := $(FLOW_DIR)/hash
LOG_DIR       := $(FLOW_DIR)/logs
REPORT_DIR    := $(FLOW_DIR)/reports
THREADS       := 8

# Each release from 1.3 on is a new base layout, built from rtl/ as it
# stands. The flow's own folder is the release.
RELEASE_RTL   := $(sort $(wildcard rtl/*.sv))
RELEASE_DIR   := $(FLOW_DIR)
RELEASE_NETLIST := $(RELEASE_DIR)/synth/$(DESIGN).v

RTL_FILES     ?= $(RELEASE_RTL)
SDC_FILE      ?= constraints/$(DESIGN).sdc
export RTL_FILES SDC_FILE FLOW_DIR

include tools/tools.mk

# ===========================================================================
# Stage inputs
# ===========================================================================

# A stage is redone when the content of its inputs changes. Each stage has a
# hash file that is rewritten only then, and its outputs depend on that file.
COMMON        := flow/settings.tcl flow/common.tcl tools/tools.mk

# The constraints source further files from their own folder
SDC_INPUTS    := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
VIEWS         := $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
                   $(FLOW_DIR)/views/$(m).lef $(FLOW_DIR)/views/$(m)_TT_1p8V_25C.lib)
NETLIST       := $(FLOW_DIR)/synth/$(DESIGN).v
stage_db       = $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def

INPUTS_views     := flow/macro_views.tcl flow/settings.tcl
INPUTS_synth     := tools/synth.tcl $(COMMON) $(RTL_FILES) $(SDC_INPUTS) $(VIEWS)
INPUTS_floorplan := flow/floorplan.tcl $(COMMON) $(NETLIST) $(SDC_INPUTS) $(VIEWS)
INPUTS_macros    := flow/macros.tcl $(COMMON) $(FLOW_DIR)/1_floorplan.odb
INPUTS_pins      := flow/pins.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/2_macros.odb
INPUTS_grid      := flow/grid.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/3_pins.odb
INPUTS_scan      := flow/scan.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/4_grid.odb
INPUTS_global    := flow/global_place.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/5_scan.odb
INPUTS_stitch    := flow/scan_stitch.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/6_global.odb
INPUTS_detail    := flow/detail_place.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/6_stitch.odb
INPUTS_timing    := flow/timing.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_DIR)/7_detail.odb
INPUTS_picture   := flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/7_detail.def

$(HASH_DIR)/%.sha: $$(INPUTS_$$*) FORCE | $(HASH_DIR) $(LOG_DIR) $(REPORT_DIR)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH_DIR) $(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

FORCE:

# ===========================================================================
# Stages
# ===========================================================================

$(VIEWS) &: $(HASH_DIR)/views.sha
	tclsh flow/macro_views.tcl

$(NETLIST): $(HASH_DIR)/synth.sha
	$(SYNTHESIS) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; false; }
	cat $(FLOW_DIR)/synth/counts.rpt

# $(call run_stage,SCRIPT,LOG): a layout stage, with the end of its log on failure
run_stage = $(call layout_stage,flow/$(1).tcl,$(LOG_DIR)/$(2).log) > /dev/null \
              || { tail -20 $(LOG_DIR)/$(2).log; false; }

$(call stage_db,1_floorplan) &: $(HASH_DIR)/floorplan.sha
	$(call run_stage,floorplan,1_floorplan)

$(call stage_db,2_macros) &: $(HASH_DIR)/macros.sha
	$(call run_stage,macros,2_macros)

$(call stage_db,3_pins) &: $(HASH_DIR)/pins.sha
	$(call run_stage,pins,3_pins)

$(call stage_db,4_grid) &: $(HASH_DIR)/grid.sha
	$(call run_stage,grid,4_grid)

$(call stage_db,5_scan) &: $(HASH_DIR)/scan.sha
	$(call run_stage,scan,5_scan)

$(call stage_db,6_global) &: $(HASH_DIR)/global.sha
	$(call run_stage,global_place,6_global)

$(call stage_db,6_stitch) $(REPORT_DIR)/scan_chains.txt &: $(HASH_DIR)/stitch.sha
	$(call run_stage,scan_stitch,6_stitch)

$(call stage_db,7_detail) &: $(HASH_DIR)/detail.sha
	$(call run_stage,detail_place,7_detail)

$(REPORT_DIR)/summary.rpt: $(HASH_DIR)/timing.sha
	$(call run_stage,timing,8_timing)
	cat $@

$(FLOW_DIR)/7_detail.png: $(HASH_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: views synth floorplan macros pins grid scan global stitch detail timing place picture flow clean

views:     $(VIEWS)
synth:     $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
macros:    $(FLOW_DIR)/2_macros.odb
pins:      $(FLOW_DIR)/3_pins.odb
grid:      $(FLOW_DIR)/4_grid.odb
scan:      $(FLOW_DIR)/5_scan.odb
global:    $(FLOW_DIR)/6_global.odb
stitch:    $(FLOW_DIR)/6_stitch.odb
detail:    $(FLOW_DIR)/7_detail.odb
timing:    $(REPORT_DIR)/summary.rpt
place:     timing
picture:   $(FLOW_DIR)/7_detail.png
flow:      place picture

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/views $(HASH_DIR) $(LOG_DIR) $(REPORT_DIR) \
	  $(FLOW_DIR)/[0-9]_*.odb $(FLOW_DIR)/[0-9]_*.def $(FLOW_DIR)/[0-9]_*.png

# ===========================================================================
# Equivalence
# ===========================================================================

.PHONY: equivalence

# The synthesized netlist against the RTL, register by register. The
# layout's netlist is proven equal to it by sign-off's equiv check.
equivalence: $(NETLIST)
	tools/equivalence.sh $<

# ===========================================================================
# Clock switch test
# ===========================================================================

# The register pins at the strip ends are measured only on a routed netlist,
# whose layout lies beside it. SWITCH_DELAYS takes unit, zero, sdf_slow or
# sdf_fast.
SWITCH_NETLIST ?= $(RELEASE_NETLIST)
SWITCH_LAYOUT  ?= $(if $(filter final.v,$(notdir $(SWITCH_NETLIST))),$(dir $(SWITCH_NETLIST))final.odb,none)
SWITCH_SEED    ?= 1
SWITCH_DELAYS  ?= unit
SWITCH_WORK    ?= build/switch
SDF_LAYOUT     ?= $(RELEASE_DIR)
SDF_DIR        ?= $(SDF_LAYOUT)/sdf
SWITCH_SDF      = $(if $(filter sdf_%,$(SWITCH_DELAYS)),$(SDF_DIR)/$(SWITCH_DELAYS:sdf_%=%).sdf)
switch_run      = SWITCH_WORK=$(SWITCH_WORK) tools/switch_test.sh $(1) $(SWITCH_SEED) $(2) $(SWITCH_LAYOUT) $(3)

.PHONY: switch-test switch-test-timed switch-test-timed-98 switch-mutant sdf

$(SDF_DIR)/%.sdf: $(SDF_LAYOUT)/final.odb $(SDF_LAYOUT)/spef/%.spef flow/sdf.tcl flow/settings.tcl
	mkdir -p $(SDF_DIR)
	SDF_CORNER=$* SDF_FILE=$@ FLOW_DIR=$(SDF_LAYOUT) $(call layout_stage,flow/sdf.tcl,$(SDF_DIR)/$*.log) > /dev/null \
	  || { tail -20 $(SDF_DIR)/$*.log; false; }

sdf: $(SDF_DIR)/slow.sdf $(SDF_DIR)/fast.sdf

switch-test: $(SWITCH_NETLIST) $(filter-out none,$(SWITCH_LAYOUT)) $(SWITCH_SDF)
	$(call switch_run,$(SWITCH_NETLIST),$(SWITCH_DELAYS),$(SWITCH_SDF))

# Both corners run even when the first fails
switch-test-timed: $(SWITCH_NETLIST) $(filter-out none,$(SWITCH_LAYOUT)) $(SDF_DIR)/slow.sdf $(SDF_DIR)/fast.sdf
	status=0; \
	for corner in slow fast; do \
	  $(call switch_run,$(SWITCH_NETLIST),sdf_$$corner,$(SDF_DIR)/$$corner.sdf) || status=1; \
	done; \
	exit $$status

# The same switches with ref_hf at 10.172 ns, against a half period of
# 5.086 ns, on a copy of the locked bench
switch-test-timed-98: $(SWITCH_NETLIST) $(filter-out none,$(SWITCH_LAYOUT)) $(SDF_DIR)/slow.sdf $(SDF_DIR)/fast.sdf
	status=0; \
	for corner in slow fast; do \
	  SWITCH_GRADE=hf98 $(call switch_run,$(SWITCH_NETLIST),sdf_$$corner,$(SDF_DIR)/$$corner.sdf) || status=1; \
	done; \
	exit $$status

# The fast-corner run at 98.304 MHz again, with the core reset, the
# sequencer's history gate and the registers behind it traced on layout L3
SWITCH_TRACE_FILE ?= tests/switch/switch_trace_l3.sv
.PHONY: switch-trace-98
switch-trace-98: $(SWITCH_NETLIST) $(filter-out none,$(SWITCH_LAYOUT)) $(SDF_DIR)/fast.sdf $(SWITCH_TRACE_FILE)
	SWITCH_GRADE=hf98 SWITCH_TRACE=$(SWITCH_TRACE_FILE) $(call switch_run,$(SWITCH_NETLIST),sdf_fast,$(SDF_DIR)/fast.sdf)

# The test must fail on a netlist whose mux enables no longer wait for
# each other, with a runt pulse at the core root
switch-mutant: $(SWITCH_NETLIST) $(filter-out none,$(SWITCH_LAYOUT))
	mkdir -p $(SWITCH_WORK)/mutant
	$(PYTHON_EXE) scripts/switch_mutant.py $(SWITCH_NETLIST) $(SWITCH_WORK)/mutant/final.v
	$(call switch_run,$(SWITCH_WORK)/mutant/final.v,unit) > $(SWITCH_WORK)/mutant/result.txt || true
	cat $(SWITCH_WORK)/mutant/result.txt
	grep -q '^SWITCH FAIL: root shortest .*a runt in a switch' $(SWITCH_WORK)/mutant/result.txt

# ===========================================================================
# Flow guards
# ===========================================================================

$(REPORT_DIR)/guards.rpt: $(FLOW_DIR)/6_global.odb flow/guards.tcl $(COMMON) $(SDC_INPUTS)
	$(call layout_stage,flow/guards.tcl,$(LOG_DIR)/guards.log) > $@.new \
	  || { grep -E 'FAIL|open supply|not found' $@.new | head -20; rm -f $@.new; false; }
	mv $@.new $@
	tail -1 $@

.PHONY: guards
guards: $(REPORT_DIR)/guards.rpt

# ===========================================================================
# RTL mutants
# ===========================================================================

# Hand-written mutants of the release 1.2 register logic, the load
# enables behind the clock gates of release 1.3, the timing changes of 1.4,
# the valid-bit loads and ring turn enable of 1.5 and the swap rule of 1.6.
# Each must fail one of its bench runs, or pass them all where its entry
# gives the reason.
# Every entry of the bad list must be caught, and the run must fail.
MUTANT_DIR      := build/rtl_mutants
MUTANT_LISTS    := tests/cases/release_1_2_mutants.txt tests/cases/release_1_3_mutants.txt \
                   tests/cases/release_1_4_mutants.txt tests/cases/release_1_5_mutants.txt \
                   tests/cases/release_1_5_first_last_mutants.txt tests/cases/release_1_6_mutants.txt
MUTANT_BAD_LIST := tests/cases/rtl_mutants_bad.txt

.PHONY: rtl-mutants rtl-mutants-bad

rtl-mutants:
	status=0; for list in $(MUTANT_LISTS); do tools/rtl_mutants.sh $$list || status=1; done; exit $$status

rtl-mutants-bad:
	mkdir -p $(MUTANT_DIR)
	status=0; tools/rtl_mutants.sh $(MUTANT_BAD_LIST) > $(MUTANT_DIR)/bad.txt || status=$$?; \
	cat $(MUTANT_DIR)/bad.txt; \
	test $$status -ne 0 || { echo "rtl-mutants-bad: the bad list passed"; false; }
	test "$$(grep -c '^MUTANTS FAIL: [a-z0-9_]*: ' $(MUTANT_DIR)/bad.txt)" -eq "$$(grep -c '^mutant ' $(MUTANT_BAD_LIST))"

# One active element a case, the first and the last of each side and code,
# every beam word against the model
.PHONY: first-last

first-last:
	tools/first_last.sh

# ===========================================================================
# Reset assertion
# ===========================================================================

# Crossings from the registers that each reset clears into the state that
# it keeps, by kind, each matched against its class. The release netlist
# is the default; CI checks the placed netlist, which gives the same rows.
RESET_CROSSING_DIR     ?= build/reset_crossings
RESET_CROSSING_NETLIST ?= $(RELEASE_DIR)/final.v
RESET_CROSSING_CLASSES := tests/cases/reset_crossings_classes.txt
RESET_CROSSING_CASE    := tests/cases/reset_crossings_bad.v
RESET_CROSSING_TEST    := $(RESET_CROSSING_DIR)/test
reset_crossings         = python3 scripts/reset_crossings.py --netlist $(1) --classes $(2) --report $(3)

.PHONY: reset-crossings reset-crossings-test reset-test

reset-crossings: $(RESET_CROSSING_NETLIST)
	$(call reset_crossings,$<,$(RESET_CROSSING_CLASSES),$(RESET_CROSSING_DIR)/$(basename $(notdir $<)).rpt)

$(RESET_CROSSING_DIR)/placed.v: $(FLOW_DIR)/7_detail.odb flow/netlist.tcl
	mkdir -p $(RESET_CROSSING_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ $(call layout_stage,flow/netlist.tcl,$(RESET_CROSSING_DIR)/placed_netlist.log) > /dev/null

# The small case must pass with its classes, fail with one crossing left
# out, and fail on a line that cannot be parsed
reset-crossings-test:
	mkdir -p $(RESET_CROSSING_TEST)
	$(call reset_crossings,$(RESET_CROSSING_CASE),tests/cases/reset_crossings_good_classes.txt,$(RESET_CROSSING_TEST)/good.rpt)
	status=0; \
	$(call reset_crossings,$(RESET_CROSSING_CASE),tests/cases/reset_crossings_bad_classes.txt,$(RESET_CROSSING_TEST)/bad.rpt) \
	  > $(RESET_CROSSING_TEST)/bad.txt || status=$$?; \
	cat $(RESET_CROSSING_TEST)/bad.txt; \
	test $$status -ne 0 || { echo "reset-crossings-test: the bad classes passed"; false; }
	grep -qx 'RESET CROSSINGS FAIL: unclassified crossing rst_n u_taps0.u_macro chip_select u_tap_store.taps0_cs' \
	  $(RESET_CROSSING_TEST)/bad.txt
	sed 's/^endmodule$$/ assign = ;\nendmodule/' $(RESET_CROSSING_CASE) > $(RESET_CROSSING_TEST)/unparseable.v
	status=0; \
	$(call reset_crossings,$(RESET_CROSSING_TEST)/unparseable.v,tests/cases/reset_crossings_good_classes.txt,$(RESET_CROSSING_TEST)/unparseable.rpt) \
	  > $(RESET_CROSSING_TEST)/unparseable.txt || status=$$?; \
	cat $(RESET_CROSSING_TEST)/unparseable.txt; \
	test $$status -ne 0 || { echo "reset-crossings-test: the unparseable netlist passed"; false; }
	grep -q '^RESET CROSSINGS FAIL: $(RESET_CROSSING_TEST)/unparseable.v:[0-9]*: ' $(RESET_CROSSING_TEST)/unparseable.txt
	@echo "reset-crossings-test: PASS"

# Resets asserted at random times during tap and seed loads and reads, on
# the RTL
reset-test:
	tools/reset_test.sh

# Resets stepped across the setup and hold windows of the gates and macro
# pins on the crossings, on the routed netlist with the SDF of each corner,
# four runs of two threads at a time. Both corners run even when the first
# reports a finding.
RESET_TIMED_NETLIST   ?= $(RELEASE_DIR)/final.v
RESET_TIMED_WORK      ?= build/reset_timed
RESET_TIMED_SCENARIOS := $(foreach reset,rst_n hresetn,$(reset):lanes_read:0 $(reset):lanes_read:1 \
                           $(reset):taps_write:1 $(reset):taps_write:0 $(reset):seeds_read $(reset):seeds_write \
                           $(reset):scale_write $(reset):reg_read $(reset):mode_write $(reset):switch) \
                         both:taps_write:1 both:seeds_write both:mode_write both:lanes_read:0
reset_timed = RESET_WORK=$(RESET_TIMED_WORK) RESET_JOBS=4 RESET_THREADS=2 RESET_PLUSARGS='+spread=12' \
                tools/reset_timed.sh $(RESET_TIMED_NETLIST) $(1) $(SDF_DIR)/$(1).sdf $(RESET_TIMED_SCENARIOS)

.PHONY: reset-timed reset-timed-slow reset-timed-fast

reset-timed-slow reset-timed-fast: reset-timed-%: $(RESET_TIMED_NETLIST) $(SDF_DIR)/%.sdf
	$(call reset_timed,$*)

reset-timed: $(RESET_TIMED_NETLIST) $(SDF_DIR)/slow.sdf $(SDF_DIR)/fast.sdf
	status=0; \
	for corner in slow fast; do \
	  $(call reset_timed,$$corner) || status=1; \
	done; \
	exit $$status

# ===========================================================================
# Continuous integration
# ===========================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_DIR         := build/ci

.PHONY: ci ci-function ci-reset-check ci-flow ci-equivalence ci-early ci-floorplan ci-scan-shift \
        ci-reset-crossings

ci:
	scripts/ci.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function -j 6

ci-reset-check:
	tools/xcheck.sh

ci-flow: guards place picture

ci-equivalence: ci-flow
	$(MAKE) equivalence

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_detail.def --out $(CI_DIR)/early -j 4

ci-floorplan: ci-flow
	$(call layout_stage,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log)
	$(MAKE) floorplan-check-drop

# The spare reach rule must fail with one cluster left out. Without cluster
# 27, in the south channel at the band centre, over a thousand cells are out
# of reach.
SPARE_DROP ?= 27

.PHONY: floorplan-check-drop
floorplan-check-drop: $(FLOW_DIR)/7_detail.def
	SPARE_DROP=$(SPARE_DROP) $(call layout_stage,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_drop.log) \
	  > $(REPORT_DIR)/floorplan_drop.rpt || true
	grep -A3 '^MISS  cells within' $(REPORT_DIR)/floorplan_drop.rpt
	grep -q '^FLOORPLAN CHECK FAILED: 1 misses' $(REPORT_DIR)/floorplan_drop.rpt

ci-scan-shift: ci-flow
	$(MAKE) scan-shift

ci-reset-crossings: ci-flow
	$(MAKE) reset-crossings RESET_CROSSING_NETLIST=$(RESET_CROSSING_DIR)/placed.v
	$(MAKE) reset-crossings-test

# ===========================================================================
# Routing and GDS
# ===========================================================================

ROUTE_DB      := $(call stage_db,9_route) $(call stage_db,9_fill)
FINAL_DB      := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def
FINAL_GDS     := $(FLOW_DIR)/final.gds
PYTHON_EXE    ?= python3
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
GDS_TECH      := $(PLATFORM_DIR)/sky130hd.lyt
GDS_LEFS      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(filter %.lef,$(VIEWS))
KIT_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                 $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

INPUTS_shift          := flow/shift_hold.tcl $(COMMON) $(SDC_INPUTS) $(VIEWS) $(FLOW_DIR)/8_cts.odb
INPUTS_route          := flow/route.tcl $(COMMON) $(SDC_INPUTS) $(VIEWS) $(FLOW_DIR)/8_shift.odb
INPUTS_eco            := flow/eco.tcl $(COMMON) $(SDC_INPUTS) $(VIEWS) $(FLOW_DIR)/9_fill.odb \
                         $(FLOW_DIR)/spef_9_fill/slow.spef $(FLOW_DIR)/spef_9_fill/fast.spef
INPUTS_route_checks   := scripts/check_route.tcl flow/settings.tcl flow/common.tcl \
                         $(FLOW_DIR)/final.odb $(REPORT_DIR)/route.rpt
INPUTS_gds            := scripts/merge_gds.py $(FLOW_DIR)/final.def $(GDS_TECH) $(GDS_LEFS) $(KIT_GDS)
INPUTS_final_picture  := flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/final.def

$(call stage_db,8_shift) $(REPORT_DIR)/shift_hold.rpt &: $(HASH_DIR)/shift.sha
	$(call run_stage,shift_hold,8_shift)
	cat $(REPORT_DIR)/shift_hold.rpt

$(ROUTE_DB) $(REPORT_DIR)/route.rpt &: $(HASH_DIR)/route.sha
	$(call run_stage,route,9_route)
	cat $(REPORT_DIR)/route.rpt

# Parasitics of the filled layout for the repair that follows
$(FLOW_DIR)/spef_9_fill/%.spef: $(FLOW_DIR)/9_fill.odb flow/extract.tcl flow/settings.tcl flow/common.tcl | $(LOG_DIR)
	EXTRACT_LAYOUT=9_fill EXTRACT_CORNER=$* $(call run_stage,extract,extract_9_fill_$*)

$(FINAL_DB) $(REPORT_DIR)/eco.rpt &: $(HASH_DIR)/eco.sha
	$(call run_stage,eco,10_eco)
	cat $(REPORT_DIR)/eco.rpt

$(REPORT_DIR)/route_checks.rpt: $(HASH_DIR)/route_checks.sha
	$(call layout_stage,scripts/check_route.tcl,$(LOG_DIR)/check_route.log) > $@.new \
	  || { grep FAIL $@.new | head -20; rm -f $@.new; false; }
	mv $@.new $@
	tail -1 $@

$(FINAL_GDS): $(HASH_DIR)/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --top $(DESIGN) --out $@ \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; false; }

$(FLOW_DIR)/final.png: $(HASH_DIR)/final_picture.sha
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl \
	  > $(LOG_DIR)/final_picture.log 2>&1

.PHONY: route gds final final-picture

route:         $(REPORT_DIR)/route_checks.rpt
gds:           $(FINAL_GDS)
final:         route gds
final-picture: $(FLOW_DIR)/final.png

# ===========================================================================
# Scan shift simulation
# ===========================================================================

SCAN_LAYOUT   ?= $(FLOW_DIR)/7_detail.odb
SCAN_CHAINS   ?= $(REPORT_DIR)/scan_chains.txt
SCAN_SEED     ?= 1
SCAN_DELAYS   ?= zero

.PHONY: scan-shift

scan-shift: $(SCAN_LAYOUT) $(SCAN_CHAINS)
	tools/scan_shift.sh $(SCAN_LAYOUT) $(SCAN_CHAINS) $(SCAN_SEED) $(SCAN_DELAYS)

# A metal change that stitches spare registers gets its chain file from
# its own layout: make scan-trace SCAN_DB=LAYOUT [SCAN_CHAINS_OUT=FILE].
# The layout is taken as it is, with no prerequisite that could rebuild a
# stage of the flow under it.
SCAN_DB          ?= $(FLOW_DIR)/final.odb
SCAN_TRACE_DIR   ?= build/scan_trace_$(notdir $(patsubst %/,%,$(dir $(SCAN_DB))))
SCAN_CHAINS_OUT  ?= $(SCAN_TRACE_DIR)/scan_chains.txt
SCAN_TRACE_TEST  := build/scan_trace_test
SCAN_TRACE_TRIAL := build/eco_trials/t1/check/final.odb

.PHONY: scan-trace scan-trace-test

scan-trace:
	@test -f $(SCAN_DB) || { echo "SCAN TRACE FAIL: no layout at $(SCAN_DB)"; false; }
	mkdir -p $(dir $(SCAN_CHAINS_OUT))
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS_OUT=$(SCAN_CHAINS_OUT) \
	  $(call layout_stage,scripts/scan_trace.tcl,$(basename $(SCAN_CHAINS_OUT)).log) > /dev/null \
	  || { grep -E '^(FAIL|SCAN TRACE)' $(basename $(SCAN_CHAINS_OUT)).rpt 2>/dev/null \
	       || tail -5 $(basename $(SCAN_CHAINS_OUT)).log; false; }
	cat $(basename $(SCAN_CHAINS_OUT)).rpt

# The trace must give back the stitch stage's chain file from the final
# layout of the flow, and fail on trial T1 (the layout that make eco-trial
# leaves in its check folder), whose spare register is in use and on no
# chain
scan-trace-test:
	@test -f $(FLOW_DIR)/final.odb -a -f $(REPORT_DIR)/scan_chains.txt -a -f $(SCAN_TRACE_TRIAL) \
	  || { echo "scan-trace-test needs $(FLOW_DIR)/final.odb, its chain file and $(SCAN_TRACE_TRIAL)"; false; }
	$(MAKE) scan-trace SCAN_DB=$(FLOW_DIR)/final.odb SCAN_CHAINS_OUT=$(SCAN_TRACE_TEST)/flow.txt
	cmp $(SCAN_TRACE_TEST)/flow.txt $(REPORT_DIR)/scan_chains.txt
	status=0; \
	$(MAKE) scan-trace SCAN_DB=$(SCAN_TRACE_TRIAL) SCAN_CHAINS_OUT=$(SCAN_TRACE_TEST)/trial_t1.txt || status=$$?; \
	test $$status -ne 0 || { echo "trial T1: the trace passed"; false; }
	test ! -e $(SCAN_TRACE_TEST)/trial_t1.txt
	grep -q '^FAIL  spare_11_sdfrtp is on no chain, but in use' $(SCAN_TRACE_TEST)/trial_t1.rpt
	@echo "scan-trace-test: PASS"

# ===========================================================================
# Clock tree
# ===========================================================================

INPUTS_cts    := flow/cts.tcl $(COMMON) $(SDC_INPUTS) $(VIEWS) $(FLOW_DIR)/7_detail.odb

$(call stage_db,8_cts) $(REPORT_DIR)/cts.rpt &: $(HASH_DIR)/cts.sha
	$(call run_stage,cts,8_cts)
	cat $(REPORT_DIR)/cts.rpt

# Limits may be given as CLOCK_LIMITS="insertion skew spread" (ns), and
# another database as CLOCK_DB
clock-report: $(FLOW_DIR)/8_cts.odb | $(LOG_DIR) $(REPORT_DIR)
	rm -f $(REPORT_DIR)/clock_report.rpt
	$(call layout_stage,scripts/clock_report.tcl,$(LOG_DIR)/clock_report.log) > /dev/null \
	  || { cat $(REPORT_DIR)/clock_report.rpt 2>/dev/null; tail -1 $(LOG_DIR)/clock_report.log; false; }
	cat $(REPORT_DIR)/clock_report.rpt

.PHONY: cts clock-report

cts:          $(FLOW_DIR)/8_cts.odb

# ===========================================================================
# Sign-off
# ===========================================================================

# The routed netlist, taps and fill left out, for the project's own checks
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb flow/netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(call layout_stage,flow/netlist.tcl,$(LOG_DIR)/final_netlist.log) > /dev/null

SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_LOG := build/signoff/$(DESIGN).log

# --release adds the release bars, with nothing left open
SIGNOFF_FLAGS ?=
CELL_GDS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

.PHONY: signoff own-checks npc-check

# Every stage from a clean checkout to the released layout, the sign-off
# command on it, then the project's own checks of what it does not measure. The own checks run after any verdict,
# and make fails unless the verdict is SIGNOFF PASS and every own check
# passed.
signoff: release
	mkdir -p $(dir $(SIGNOFF_LOG))
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(RELEASE_DIR) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j 10 2>&1 \
	  | tee $(SIGNOFF_LOG) || status=1; \
	$(MAKE) own-checks || status=1; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOG) | tail -1 || true); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	exit $$status

NPC_DEF ?= $(FLOW_DIR)/final.def

npc-check: $(NPC_DEF)
	$(PYTHON_EXE) scripts/check_npc.py --def $< --gds $(CELL_GDS) $(addprefix --lef ,$(GDS_LEFS))

# Each own check runs on the released layout, even when one before it failed.
# The scan shift test reads the chains traced from that layout.
release_stage = FLOW_DIR=$(RELEASE_DIR) $(call layout_stage,$(1),$(RELEASE_DIR)/logs/$(2).log) > /dev/null

own-checks: release
	status=0; \
	PLACED_DEF=$(RELEASE_DIR)/final.def \
	  $(call layout_stage,scripts/check_floorplan.tcl,$(RELEASE_DIR)/logs/check_floorplan.log) || status=1; \
	$(MAKE) npc-check NPC_DEF=$(RELEASE_DIR)/final.def || status=1; \
	CLOCK_DB=$(RELEASE_DIR)/final.odb CLOCK_SPEF_DIR=$(RELEASE_DIR)/spef \
	  $(call release_stage,scripts/clock_report.tcl,clock_report) || status=1; \
	cat $(RELEASE_DIR)/reports/clock_report.rpt || status=1; \
	{ $(MAKE) scan-trace SCAN_DB=$(RELEASE_DIR)/final.odb SCAN_CHAINS_OUT=$(RELEASE_CHAINS) \
	  && $(MAKE) scan-shift SCAN_LAYOUT=$(RELEASE_DIR)/final.odb SCAN_CHAINS=$(RELEASE_CHAINS); } || status=1; \
	tools/xcheck.sh $(RELEASE_DIR)/final.odb || status=1; \
	$(MAKE) switch-test SWITCH_NETLIST=$(RELEASE_DIR)/final.v || status=1; \
	SWITCH_GRADE=hf98 $(MAKE) switch-test SWITCH_NETLIST=$(RELEASE_DIR)/final.v || status=1; \
	$(MAKE) grade-timing GRADE_LAYOUT=$(RELEASE_DIR) || status=1; \
	$(call release_stage,scripts/sram_paths.tcl,sram_paths) || status=1; \
	cat $(RELEASE_DIR)/reports/sram_paths.rpt || status=1; \
	$(call release_stage,scripts/gate_paths.tcl,gate_paths) || status=1; \
	cat $(RELEASE_DIR)/reports/gate_paths.rpt || status=1; \
	$(MAKE) release-equivalence || status=1; \
	echo "own checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ===========================================================================
# Hand-off views
# ===========================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_LAYOUT  := $(RELEASE_DIR)
HANDOFF_MODES   := hf lf shift
RC_CORNERS      := slow typical fast
HANDOFF_SESSION := flow/handoff_session.tcl flow/settings.tcl $(SDC_INPUTS)

# Cell library corner of each extraction corner
corner_slow     := ss_100C_1v60
corner_typical  := tt_025C_1v80
corner_fast     := ff_n40C_1v95

handoff_name     = $(DESIGN)_$(1)_$(corner_$(2))
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.odb .def .gds .lef .v _pg.v) \
                   $(foreach c,$(RC_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN)_$(corner_$(c)).spef) \
                   $(foreach m,$(HANDOFF_MODES),$(foreach c,$(RC_CORNERS),\
                     $(HANDOFF_DIR)/lib/$(call handoff_name,$(m),$(c)).lib \
                     $(HANDOFF_DIR)/sdc/$(call handoff_name,$(m),$(c)).sdc))
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports/abstract.rpt \
                   $(foreach m,$(HANDOFF_MODES),$(foreach c,$(RC_CORNERS),\
                     $(HANDOFF_DIR)/reports/model_$(m)_$(corner_$(c)).rpt))

$(HANDOFF_DIR) $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs:
	mkdir -p $@

# Parasitics with the RC rules of sign-off, one corner a session
$(FLOW_DIR)/spef/%.spef: $(FLOW_DIR)/final.odb flow/extract.tcl flow/settings.tcl flow/common.tcl | $(LOG_DIR)
	EXTRACT_CORNER=$* $(call run_stage,extract,extract_$*)

# The released layout and its netlist as they are
$(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_LAYOUT)/final.% | $(HANDOFF_DIR)
	cp $< $@

$(FLOW_DIR)/final.v: | $(LOG_DIR)

# $(call handoff_stage,SCRIPT,LOG): a stage that reads the released layout
handoff_stage = FLOW_DIR=$(HANDOFF_LAYOUT) $(call layout_stage,$(1),$(HANDOFF_DIR)/logs/$(2).log) > /dev/null \
                  || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; false; }

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_DIR)/reports/abstract.rpt &: \
    $(HANDOFF_LAYOUT)/final.odb flow/handoff_views.tcl flow/settings.tcl flow/common.tcl | $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) $(call handoff_stage,flow/handoff_views.tcl,handoff_views)
	cat $(HANDOFF_DIR)/reports/abstract.rpt

# $(call compare_model,MODEL,MODE,CORNER,REPORT): a Liberty model against
# the routed block in one mode and corner
compare_model = COMPARE_MODEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) COMPARE_REPORT=$(4).new FLOW_DIR=$(5) \
                  $(call layout_stage,scripts/compare_models.tcl,$(dir $(4))compare_$(2)_$(3).log) > /dev/null \
                  || { grep FAIL $(4).new 2>/dev/null | head -20 || tail -5 $(dir $(4))compare_$(2)_$(3).log; false; }; \
                mv $(4).new $(4); tail -1 $(4)

# Timing views are written one mode and corner to a session, because with
# several corners loaded the fast model takes the slow clock-to-output.
# $(call timing_views,MODE,CORNER)
define timing_views
$(HANDOFF_DIR)/lib/$(call handoff_name,$(1),$(2)).lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/spef/$(2).spef \
    flow/handoff_timing.tcl $(HANDOFF_SESSION) | $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/logs
	HANDOFF_VIEW=liberty HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_FILE=$$@ \
	  $$(call handoff_stage,flow/handoff_timing.tcl,handoff_liberty_$(1)_$(2))

$(HANDOFF_DIR)/sdc/$(call handoff_name,$(1),$(2)).sdc: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/spef/$(2).spef \
    flow/handoff_timing.tcl $(HANDOFF_SESSION) | $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/logs
	HANDOFF_VIEW=sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_FILE=$$@ \
	  $$(call handoff_stage,flow/handoff_timing.tcl,handoff_sdc_$(1)_$(2))

$(HANDOFF_DIR)/reports/model_$(1)_$(corner_$(2)).rpt: $(HANDOFF_DIR)/lib/$(call handoff_name,$(1),$(2)).lib \
    scripts/compare_models.tcl $(HANDOFF_SESSION) | $(HANDOFF_DIR)/reports $(LOG_DIR)
	$$(call compare_model,$$<,$(1),$(2),$$@,$(HANDOFF_LAYOUT))
endef

define corner_views
$(HANDOFF_DIR)/spef/$(DESIGN)_$(corner_$(1)).spef: $(HANDOFF_LAYOUT)/spef/$(1).spef | $(HANDOFF_DIR)/spef
	cp $$< $$@
endef

$(foreach m,$(HANDOFF_MODES),$(foreach c,$(RC_CORNERS),$(eval $(call timing_views,$(m),$(c)))))
$(foreach c,$(RC_CORNERS),$(eval $(call corner_views,$(c))))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES) $(HANDOFF_REPORTS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > SHA256SUMS

# Any model against the block, such as one written at another corner:
# make model-check CHECK_MODEL=FILE CHECK_MODE=hf CHECK_CORNER=slow
CHECK_MODE    ?= hf
CHECK_CORNER  ?= slow

.PHONY: spef handoff model-check

spef:    $(foreach c,$(RC_CORNERS),$(FLOW_DIR)/spef/$(c).spef)

# The release layout is made first, then the views from it
handoff: release
	$(MAKE) $(HANDOFF_DIR)/SHA256SUMS

# Its report and log go to a folder of their own, so that build/handoff
# stays as make handoff wrote it
MODEL_CHECK_DIR ?= build/model_check

$(MODEL_CHECK_DIR):
	mkdir -p $@

model-check: | $(MODEL_CHECK_DIR)
	$(call compare_model,$(CHECK_MODEL),$(CHECK_MODE),$(CHECK_CORNER),$(MODEL_CHECK_DIR)/model_check.rpt,$(HANDOFF_LAYOUT))

# ===========================================================================
# SRAM read paths
# ===========================================================================

INPUTS_sram_paths := scripts/sram_paths.tcl $(COMMON) $(SDC_INPUTS) $(VIEWS) \
                     $(FLOW_DIR)/final.odb $(FLOW_DIR)/spef/slow.spef

$(REPORT_DIR)/sram_paths.rpt: $(HASH_DIR)/sram_paths.sha
	$(call layout_stage,scripts/sram_paths.tcl,$(LOG_DIR)/sram_paths.log) > /dev/null \
	  || { tail -1 $(LOG_DIR)/sram_paths.log; false; }
	cat $@

.PHONY: sram-paths
sram-paths: $(REPORT_DIR)/sram_paths.rpt

# ===========================================================================
# Power
# ===========================================================================

# The project's own power figure: the locked bench on the routed netlist
# (zero delay) writes the activity of every pin, and the report takes it
# with the layout's typical SPEF at tt, by category and by unit. The
# workloads are hf_workload, lf_workload and idle (tests/power/idle_tb.sv).
# make power-placed times a placed layout with estimated wires.
POWER_LAYOUT      ?= $(RELEASE_DIR)
POWER_TEST        ?= hf_workload
POWER_SEED        ?= $(if $(filter lf_workload,$(POWER_TEST)),2,1)
POWER_PERIOD      ?= $(HF_PERIOD)
POWER_SDC         ?= constraints/$(if $(filter lf_workload,$(POWER_TEST)),lf,hf).sdc
POWER_WORK        ?= build/power/$(notdir $(POWER_LAYOUT))_$(POWER_TEST)
POWER_DB          ?= $(FLOW_DIR)/8_cts.odb
POWER_PLACED_WORK ?= build/power/$(basename $(notdir $(POWER_DB)))_$(POWER_TEST)

# $(call power_report,LAYOUT,VIEWS,SPEF,WORK)
power_report = POWER_LAYOUT=$(1) POWER_VIEWS=$(2) POWER_SPEF=$(3) POWER_SDC=$(POWER_SDC) \
                 POWER_ACTIVITY=$(4)/activity POWER_DIR=$(4)/report \
                 $(call layout_stage,flow/power_report.tcl,$(4)/report.log) > /dev/null \
               || { grep -E 'POWER FAIL|CHECK FAIL' $(4)/report.log || tail -5 $(4)/report.log; false; }

.PHONY: power power-placed power-check

power: THREADS := 4
power:
	tools/power_sim.sh $(POWER_LAYOUT)/final.v $(POWER_TEST) $(POWER_SEED) $(POWER_PERIOD) $(POWER_WORK)/activity
	$(call power_report,$(POWER_LAYOUT)/final.odb,$(POWER_LAYOUT)/views,$(POWER_LAYOUT)/spef/typical.spef,$(POWER_WORK))
	cat $(POWER_WORK)/report/summary.rpt

power-placed: THREADS := 4
power-placed:
	FLOW_DIR=$(dir $(POWER_DB)) tools/power_sim.sh $(POWER_DB) $(POWER_TEST) $(POWER_SEED) $(POWER_PERIOD) \
	  $(POWER_PLACED_WORK)/activity
	$(call power_report,$(POWER_DB),$(dir $(POWER_DB))views,none,$(POWER_PLACED_WORK))
	cat $(POWER_PLACED_WORK)/report/summary.rpt

# Power by unit and clock-tree level, and by clock gate, from make power.
# With no variables it writes the committed table of layout N4 again,
# from the report of a plain make power.
POWER_TABLE      ?= runs/power_table_n4.rst
POWER_TABLE_WORK ?= build/power/$(notdir $(POWER_LAYOUT))_hf_workload
power_table_inputs = $(POWER_TABLE_WORK)/report/instances.tsv $(POWER_TABLE_WORK)/activity/activity.saif \
                     $(POWER_TABLE_WORK)/report/summary.rpt

.PHONY: power-table

power-table:
	@for input in $(power_table_inputs); do \
	  test -f $$input || { echo "power-table: no $$input; run make power POWER_WORK=$(POWER_TABLE_WORK) first," \
	    "or give POWER_TABLE_WORK (a make power folder) and POWER_TABLE (the output)"; exit 1; }; \
	done
	python3 runs/power_table.py --netlist $(POWER_LAYOUT)/final.v --power $(POWER_TABLE_WORK)/report/instances.tsv \
	  --activity $(POWER_TABLE_WORK)/activity/activity.saif --summary $(POWER_TABLE_WORK)/report/summary.rpt \
	  --out $(POWER_TABLE)

# The report must fail on activity read under the wrong scope
power-check: THREADS := 4
power-check:
	@test -f $(POWER_WORK)/activity/activity.saif || { echo "power-check needs make power first"; false; }
	status=0; \
	POWER_SCOPE=TOP/umpqua_rlp_tb POWER_LAYOUT=$(POWER_LAYOUT)/final.odb POWER_VIEWS=$(POWER_LAYOUT)/views \
	  POWER_SPEF=$(POWER_LAYOUT)/spef/typical.spef POWER_ACTIVITY=$(POWER_WORK)/activity \
	  POWER_DIR=$(POWER_WORK)/scope_check \
	  $(call layout_stage,flow/power_report.tcl,$(POWER_WORK)/scope_check.log) > /dev/null || status=$$?; \
	test $$status -ne 0 || { echo "power-check: a report under the wrong scope passed"; false; }
	grep -q '^Error: .*POWER FAIL: the SAIF gives 0 of' $(POWER_WORK)/scope_check.log
	@echo "power-check: PASS"

# ===========================================================================
# Speed grades
# ===========================================================================

# The constraints set the 98.304 MHz grade (ref_hf at 10.172 ns). A part
# also runs at 81.92 MHz: make grade-timing copies the
# constraints with ref_hf at GRADE_PERIOD and times the routed layout with
# them in modes hf and lf at both corners, one session each. Every figure
# must be met. The copy may differ from constraints/ in that one line only.
HF_PERIOD     := 10.172
GRADE_PERIOD  ?= 12.207
GRADE_LAYOUT  ?= $(RELEASE_DIR)
GRADE_DIR     ?= build/grade_$(GRADE_PERIOD)
GRADE_SDC_DIR := $(GRADE_DIR)/constraints

.PHONY: grade-constraints grade-timing grade-timing-test

grade-constraints:
	rm -rf $(GRADE_SDC_DIR)
	mkdir -p $(GRADE_SDC_DIR)
	cp constraints/*.sdc $(GRADE_SDC_DIR)/
	for mode in hf lf; do \
	  sed -i 's/^create_clock -name ref_hf -period $(HF_PERIOD) /create_clock -name ref_hf -period $(GRADE_PERIOD) /' \
	    $(GRADE_SDC_DIR)/$$mode.sdc; \
	done
	for file in constraints/*.sdc; do \
	  changed=$$(diff $$file $(GRADE_SDC_DIR)/$$(basename $$file) | grep -c '^>' || true); \
	  case $$(basename $$file) in hf.sdc|lf.sdc) want=$(if $(filter $(HF_PERIOD),$(GRADE_PERIOD)),0,1);; *) want=0;; esac; \
	  test "$$changed" -eq "$$want" \
	    || { echo "grade-constraints: $$file changed in $$changed lines, not $$want"; false; }; \
	done

grade-timing: grade-constraints
	status=0; \
	for mode in hf lf; do \
	  for corner in slow fast; do \
	    GRADE_DB=$(GRADE_LAYOUT)/final.odb GRADE_SPEF=$(GRADE_LAYOUT)/spef/$$corner.spef \
	    GRADE_SDC=$(GRADE_SDC_DIR)/$$mode.sdc GRADE_CORNER=$$corner GRADE_OUT=$(GRADE_DIR)/$${mode}_$$corner.tsv \
	      $(call layout_stage,scripts/grade_timing.tcl,$(GRADE_DIR)/$${mode}_$$corner.log) > /dev/null || status=1; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "grade-timing: a timing session failed"; false; }
	$(PYTHON_EXE) scripts/grade_table.py --period $(GRADE_PERIOD) $(GRADE_DIR)/{hf,lf}_{slow,fast}.tsv | tee $(GRADE_DIR)/grade.rst

# The table must fail where a figure misses
grade-timing-test:
	mkdir -p $(GRADE_DIR)
	printf 'period_hf\t$(GRADE_PERIOD)\nsetup_all\t-0.0100\n' > $(GRADE_DIR)/bad.tsv
	for key in setup_registers setup_strip_inputs setup_strip_outputs hold_all hold_strip_inputs hold_strip_outputs; do \
	  printf '%s\t0.5000\n' $$key >> $(GRADE_DIR)/bad.tsv; \
	done
	printf 'setup_misses\t0\nhold_misses\t0\n' >> $(GRADE_DIR)/bad.tsv
	status=0; $(PYTHON_EXE) scripts/grade_table.py --period $(GRADE_PERIOD) $(GRADE_DIR)/bad.tsv \
	  > $(GRADE_DIR)/bad.txt || status=$$?; \
	test $$status -ne 0 || { echo "grade-timing-test: a missed figure passed"; false; }
	grep -qx 'GRADE FAIL: bad: setup_all -0.0100' $(GRADE_DIR)/bad.txt
	@echo "grade-timing-test: PASS"

# Setup violators of a routed layout at the slow corner of mode hf, binned
# by class, with the launch insertion and clock-to-pin time of every strip
# output. VIOL_SPEF names the parasitics (the layout's own, or sign-off's).
VIOL_LAYOUT ?= $(RELEASE_DIR)
VIOL_SPEF   ?= $(VIOL_LAYOUT)/spef/slow.spef
VIOL_SLACK  ?= 0
VIOL_DIR    ?= build/violators
VIOL_TITLE  ?= Setup violators

.PHONY: violators

violators:
	mkdir -p $(VIOL_DIR)
	VIOL_DB=$(VIOL_LAYOUT)/final.odb VIOL_SPEF=$(VIOL_SPEF) VIOL_MODE=hf VIOL_CORNER=slow \
	VIOL_SLACK=$(VIOL_SLACK) VIOL_OUT=$(VIOL_DIR) \
	  $(call layout_stage,scripts/violators.tcl,$(VIOL_DIR)/violators.log) > /dev/null \
	  || { tail -5 $(VIOL_DIR)/violators.log; false; }
	$(PYTHON_EXE) scripts/violators.py $(VIOL_DIR)/hf_slow.tsv --excerpt 6 --title "$(VIOL_TITLE)" \
	  --ports $(VIOL_DIR)/hf_slow_ports.tsv > $(VIOL_DIR)/table.rst
	head -60 $(VIOL_DIR)/table.rst

# ===========================================================================
# Register activity
# ===========================================================================

# The register activity table of runs/ from a dump of the RTL registers on
# the HF workload, with the register power of a power file (sign-off's
# power/instances.tsv or make power's report/instances.tsv). Release 1.2's
# table took --eco eco/release_1_2.eco for the spare registers of its metal
# change; a gated netlist takes its register record (--registers) and the
# clock-pin rates of a gate-level run (--activity).
ACTIVITY_NETLIST ?= $(RELEASE_NETLIST)
ACTIVITY_POWER   ?= $(SIGNOFF_OUT)/power/instances.tsv
ACTIVITY_OPTIONS ?=
ACTIVITY_OUT     ?= runs/register_activity.rst
ACTIVITY_DUMP    := build/activity/registers.vcd

.PHONY: register-activity

$(ACTIVITY_DUMP): $(ACTIVITY_NETLIST) $(RELEASE_RTL) $(wildcard tb/*.sv) \
                  tools/register_dump.sh runs/register_activity.py
	tools/register_dump.sh $(ACTIVITY_NETLIST)

register-activity: $(ACTIVITY_DUMP)
	$(PYTHON_EXE) runs/register_activity.py table --netlist $(ACTIVITY_NETLIST) \
	  --dump $(ACTIVITY_DUMP) --power $(ACTIVITY_POWER) $(ACTIVITY_OPTIONS) --out $(ACTIVITY_OUT)

# ===========================================================================
# Clock gate enables
# ===========================================================================

# Setup and hold into every clock gate of the routed layout, modes hf and
# lf, slow and fast corners. GATE_MARGIN=N asks for N ns of slack, and a
# margin of 5 ns must fail.
GATE_MARGIN ?= 0.0

.PHONY: gate-paths gate-paths-test

gate-paths:
	GATE_MARGIN=$(GATE_MARGIN) $(call layout_stage,scripts/gate_paths.tcl,$(LOG_DIR)/gate_paths.log) > /dev/null \
	  || { cat $(REPORT_DIR)/gate_paths.rpt 2>/dev/null || tail -3 $(LOG_DIR)/gate_paths.log; false; }
	cat $(REPORT_DIR)/gate_paths.rpt

gate-paths-test:
	status=0; $(MAKE) gate-paths GATE_MARGIN=5.0 > $(REPORT_DIR)/gate_paths_test.txt 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "gate-paths-test: a margin of 5 ns passed"; false; }
	grep -q '^GATE PATHS FAIL' $(REPORT_DIR)/gate_paths.rpt
	@echo "gate-paths-test: PASS"

# ===========================================================================
# Metal-only ECO
# ===========================================================================

# make metal-eco ECO_FILE=LIST applies an edit list to the routed layout of
# ECO_BASE and writes the result, its netlist, parasitics and GDS to
# ECO_DIR. The SRAM views are copied from the base, so that a later build
# of the flow cannot change them under the ECO's netlist and parasitics.
# These are written only when the touched nets meet their slew, load and
# slack limits at both corners.
ECO_FILE      ?=
ECO_BASE      ?= build/flow
ECO_DIR       ?= build/eco
ECO_HASH      := $(ECO_DIR)/hash/metal_eco.sha
ECO_DB        := $(ECO_DIR)/final.odb $(ECO_DIR)/final.def
ECO_CHECK_DIR := $(ECO_DIR)/check
ECO_CORNERS   := slow fast
ECO_MODES     := hf lf shift
ECO_OUTPUTS   := $(ECO_DIR)/final.v $(foreach c,$(RC_CORNERS),$(ECO_DIR)/spef/$(c).spef) $(ECO_DIR)/final.gds
ECO_GDS_LEFS  := $(subst $(FLOW_DIR)/views/,$(ECO_DIR)/views/,$(GDS_LEFS))

ifneq ($(filter $(abspath $(ECO_DIR)),$(abspath $(FLOW_DIR) $(ECO_BASE))),)
$(error ECO_DIR must differ from FLOW_DIR and ECO_BASE)
endif

# $(call eco_stage,SCRIPT,LOG): a layout stage in the ECO folder
eco_stage = FLOW_DIR=$(ECO_DIR) $(call layout_stage,$(1),$(ECO_DIR)/logs/$(2).log) > /dev/null \
              || { tail -20 $(ECO_DIR)/logs/$(2).log; false; }

# The base is hashed and not made a prerequisite, so that make never
# rebuilds a stage of the flow under an ECO
$(ECO_HASH): FORCE
	@test -n "$(ECO_FILE)" || { echo "ECO_FILE is not set"; false; }
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; openroad -version; echo "$(ECO_FILE) $(ECO_BASE)"; \
	   sha256sum flow/metal_eco.tcl flow/eco_timing.tcl flow/eco_check.tcl $(COMMON) $(SDC_INPUTS) $(ECO_FILE) \
	     $(ECO_BASE)/final.odb $(ECO_BASE)/views/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The reports are no targets, so that they stay when the stage fails. The
# edited layout waits in the check folder and is moved to final.odb and
# final.def only when the check passes at every corner. Each corner is
# timed in a session of its own, and both run even when the first fails.
$(ECO_DB) &: $(ECO_HASH)
	rm -rf $(ECO_DB) $(ECO_OUTPUTS) $(ECO_DIR)/views $(ECO_CHECK_DIR) $(ECO_DIR)/reports/eco_check_*.rpt
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	cp -r $(ECO_BASE)/views $(ECO_DIR)/views
	ECO_FILE=$(ECO_FILE) ECO_BASE=$(ECO_BASE) $(call eco_stage,flow/metal_eco.tcl,metal_eco)
	cat $(ECO_DIR)/reports/metal_eco.rpt
	status=0; \
	for corner in $(ECO_CORNERS); do \
	  for mode in $(ECO_MODES); do \
	    ECO_CHECK_CORNER=$$corner ECO_CHECK_MODE=$$mode FLOW_DIR=$(ECO_DIR) \
	      openroad -no_splash -no_init -threads 4 -exit flow/eco_timing.tcl \
	      > $(ECO_DIR)/logs/eco_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  done; \
	  ECO_CHECK_CORNER=$$corner FLOW_DIR=$(ECO_DIR) tclsh flow/eco_check.tcl \
	    > $(ECO_DIR)/logs/eco_check_$$corner.log 2>&1 || status=1; \
	  cat $(ECO_DIR)/reports/eco_check_$$corner.rpt 2>/dev/null || tail -20 $(ECO_DIR)/logs/eco_check_$$corner.log; \
	done; \
	exit $$status
	mv $(ECO_CHECK_DIR)/final.odb $(ECO_DIR)/final.odb
	mv $(ECO_CHECK_DIR)/final.def $(ECO_DIR)/final.def

$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb flow/netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(call eco_stage,flow/netlist.tcl,final_netlist)

$(ECO_DIR)/spef/%.spef: $(ECO_DIR)/final.odb flow/extract.tcl flow/settings.tcl flow/common.tcl
	EXTRACT_CORNER=$* $(call eco_stage,flow/extract.tcl,extract_$*)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(ECO_GDS_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --top $(DESIGN) --out $@ \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; false; }

.PHONY: metal-eco
metal-eco: $(ECO_OUTPUTS)

# ===========================================================================
# Base-layer compare
# ===========================================================================

# A metal-only change must leave every layer below mcon as it was:
# make base-compare BASE_REFERENCE=A.gds BASE_CANDIDATE=B.gds
BASECMP_DIR   := build/basecmp
base_compare   = $(PYTHON_EXE) scripts/compare_base_layers.py --top $(DESIGN) \
                   --reference $(1) --candidate $(2) --report $(BASECMP_DIR)/$(3).rpt

.PHONY: base-compare base-compare-test

base-compare:
	@test -n "$(BASE_REFERENCE)" -a -n "$(BASE_CANDIDATE)" \
	  || { echo "base-compare needs BASE_REFERENCE and BASE_CANDIDATE"; false; }
	mkdir -p $(BASECMP_DIR)
	$(call base_compare,$(BASE_REFERENCE),$(BASE_CANDIDATE),base_compare)

# The compare must pass final.gds against itself and fail it against a copy
# with one logic cell moved by one site. The GDS files of the flow are taken
# as they are, with no prerequisite that could rebuild them.
base-compare-test:
	@test -f $(FINAL_GDS) -a -f $(FLOW_DIR)/final.def \
	  || { echo "base-compare-test needs $(FINAL_GDS) and $(FLOW_DIR)/final.def"; false; }
	mkdir -p $(BASECMP_DIR)
	$(PYTHON_EXE) scripts/move_cell.py $(FLOW_DIR)/final.def $(BASECMP_DIR)/moved.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BASECMP_DIR)/moved.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --top $(DESIGN) --out $(BASECMP_DIR)/moved.gds \
	  > $(BASECMP_DIR)/moved_gds.log 2>&1 || { tail -20 $(BASECMP_DIR)/moved_gds.log; false; }
	$(call base_compare,$(FINAL_GDS),$(FINAL_GDS),self)
	status=0; \
	$(call base_compare,$(FINAL_GDS),$(BASECMP_DIR)/moved.gds,moved) || status=$$?; \
	test $$status -eq 1 || { echo "moved cell: exit $$status, not 1"; false; }
	tail -1 $(BASECMP_DIR)/moved.rpt | grep -qx 'BASE LAYERS DIFFER'
	awk '($$1 == "diff.drawing" || $$1 == "poly.drawing") && $$6 > 0 { found++ } END { exit found != 2 }' \
	  $(BASECMP_DIR)/moved.rpt || { echo "moved cell: no difference on diff and poly"; false; }
	@echo "base-compare-test: PASS"

# ===========================================================================
# Trial metal changes
# ===========================================================================

# Trials T1 and T2 on the layout of the flow, not released. Their edit
# lists are written from the base by scripts/eco_list.tcl, because the
# names of clock leaves, reset branches and synthesized cells change from
# one layout to the next. The base is taken as it is, with no prerequisite
# that could rebuild a stage of the flow under it.
TRIAL_BASE    ?= $(FLOW_DIR)
TRIAL_DIR     := build/eco_trials
TRIAL_SIGNOFF := $(TRIAL_DIR)/signoff

# $(call trial_list,NAME): edit list of eco/NAME.eco on the base, and the
# names that it took from the base
trial_list = mkdir -p $(TRIAL_DIR)/lists && \
  ECO_TEMPLATE=eco/$(1).eco ECO_BASE=$(TRIAL_BASE) ECO_LIST=$(TRIAL_DIR)/lists/$(1).eco \
  $(call layout_stage,scripts/eco_list.tcl,$(TRIAL_DIR)/lists/$(1).log) > /dev/null \
  || { grep 'ECO LIST' $(TRIAL_DIR)/lists/$(1).log; false; }; \
  sed -n '3,/^$$/p' $(TRIAL_DIR)/lists/$(1).eco

# $(call trial_signoff,LAYOUT,OUT): sign-off's electrical and slack checks.
# A FAIL (exit 1) is for the agreement script to read.
trial_signoff = signoff run $(SIGNOFF_CONFIG) --only electrical,slack -D layout=$(1) --out $(2) -j 4 \
  > $(2).log 2>&1 || test $$? -eq 1

.PHONY: eco-trial eco-trial-t2

eco-trial eco-trial-t2: THREADS := 4

# T1 must be judged alike by the ECO check and by sign-off on the edited
# layout, whether the check stops it or not. Sign-off runs on the base as
# well, so that what the base fails already is kept apart from the edit.
eco-trial:
	@test -f $(TRIAL_BASE)/final.odb || { echo "eco-trial: no layout at $(TRIAL_BASE)"; false; }
	$(call trial_list,trial_t1_1_4)
	status=0; \
	$(MAKE) metal-eco THREADS=$(THREADS) ECO_FILE=$(TRIAL_DIR)/lists/trial_t1_1_4.eco ECO_BASE=$(TRIAL_BASE) \
	  ECO_DIR=$(TRIAL_DIR)/t1 || status=$$?; \
	test $$status -eq 0 -o -f $(TRIAL_DIR)/t1/check/final.def \
	  || { echo "eco-trial: trial T1 stopped before its check"; false; }
	mkdir -p $(TRIAL_SIGNOFF)
	$(call trial_signoff,$(TRIAL_BASE),$(TRIAL_SIGNOFF)/base)
	$(PYTHON_EXE) scripts/eco_agree.py layout --eco $(TRIAL_DIR)/t1 --base $(TRIAL_BASE) --out $(TRIAL_DIR)/t1_layout
	$(call trial_signoff,$(TRIAL_DIR)/t1_layout,$(TRIAL_SIGNOFF)/t1)
	$(PYTHON_EXE) scripts/eco_agree.py compare --eco $(TRIAL_DIR)/t1 --signoff $(TRIAL_SIGNOFF)/t1 \
	  --base-signoff $(TRIAL_SIGNOFF)/base --report $(TRIAL_DIR)/t1_agree.rpt > $(TRIAL_DIR)/t1_agree.log \
	  || { grep -E '^(!|ECO AGREE)' $(TRIAL_DIR)/t1_agree.log | head -20; tail -1 $(TRIAL_DIR)/t1_agree.log; false; }
	grep -m1 'ECO check verdict' $(TRIAL_DIR)/t1_agree.rpt
	@echo "eco-trial: the ECO check and sign-off agree on trial T1"

# T2 loads a spare xor2 past its Liberty max_capacitance with input pins
# alone, so the check must stop it on load on any layout
eco-trial-t2:
	@test -f $(TRIAL_BASE)/final.odb || { echo "eco-trial-t2: no layout at $(TRIAL_BASE)"; false; }
	$(call trial_list,trial_t2)
	status=0; \
	$(MAKE) metal-eco THREADS=$(THREADS) ECO_FILE=$(TRIAL_DIR)/lists/trial_t2.eco ECO_BASE=$(TRIAL_BASE) \
	  ECO_DIR=$(TRIAL_DIR)/t2 || status=$$?; \
	test $$status -ne 0 || { echo "eco-trial-t2: the ECO check passed trial T2"; false; }
	test ! -e $(TRIAL_DIR)/t2/final.odb
	tail -1 $(TRIAL_DIR)/t2/reports/metal_eco.rpt | grep -qx PASS \
	  || { echo "eco-trial-t2: trial T2 stopped before its check"; false; }
	for corner in slow fast; do \
	  grep -E '^FAIL  trial_load: load [0-9.]+ pF on spare_12_xor2/X, limit' \
	    $(TRIAL_DIR)/t2/reports/eco_check_$$corner.rpt \
	    || { echo "eco-trial-t2: no load failure at the $$corner corner"; false; }; \
	done
	@echo "eco-trial-t2: the ECO check stopped trial T2 on load"

# The no-change list of the 1.4 layout reroutes the nets of the AHB
# register file. Synthesized names change from one layout to the next, so
# scripts/eco_list.tcl writes the list from the base. It must pass the
# check at both corners, give back the base netlist and leave every base
# layer of the GDS as it was. The flow's layout is brought up to date
# first, and any other base is taken as it is.
REFERENCE_BASE     ?= $(FLOW_DIR)
REFERENCE_TEMPLATE := eco/reference_1_4.eco
REFERENCE_DIR      := build/eco_reference
REFERENCE_LIST     := $(REFERENCE_DIR)/lists/reference_1_4.eco

.PHONY: eco-reference

eco-reference: THREADS := 4
eco-reference: $(if $(filter $(FLOW_DIR),$(REFERENCE_BASE)),$(FINAL_GDS) $(FLOW_DIR)/final.v)
	@test -f $(REFERENCE_BASE)/final.odb -a -f $(REFERENCE_BASE)/final.v -a -f $(REFERENCE_BASE)/final.gds \
	  || { echo "eco-reference: no layout, netlist and GDS at $(REFERENCE_BASE)"; false; }
	mkdir -p $(dir $(REFERENCE_LIST))
	ECO_TEMPLATE=$(REFERENCE_TEMPLATE) ECO_BASE=$(REFERENCE_BASE) ECO_LIST=$(REFERENCE_LIST) \
	  $(call layout_stage,scripts/eco_list.tcl,$(REFERENCE_LIST:.eco=.log)) > /dev/null \
	  || { grep 'ECO LIST' $(REFERENCE_LIST:.eco=.log); false; }
	sed -n '3,/^$$/p' $(REFERENCE_LIST)
	$(MAKE) metal-eco THREADS=$(THREADS) ECO_FILE=$(REFERENCE_LIST) ECO_BASE=$(REFERENCE_BASE) ECO_DIR=$(REFERENCE_DIR)
	grep -qx PASS $(REFERENCE_DIR)/reports/eco_check_slow.rpt
	grep -qx PASS $(REFERENCE_DIR)/reports/eco_check_fast.rpt
	cmp $(REFERENCE_BASE)/final.v $(REFERENCE_DIR)/final.v \
	  || { echo "eco-reference: the netlist differs from the base"; false; }
	mkdir -p $(BASECMP_DIR)
	$(call base_compare,$(REFERENCE_BASE)/final.gds,$(REFERENCE_DIR)/final.gds,eco_reference)
	@echo "eco-reference: the no-change list passed"

# ===========================================================================
# Release 1.3
# ===========================================================================

# The release is the flow's routed layout with its netlist and parasitics.
# Chains traced from it go beside the stitch stage's own chain file.
RELEASE_CHAINS  := $(RELEASE_DIR)/reports/scan_chains_traced.txt

.PHONY: release release-equivalence spare-map release-picture

release: $(FINAL_GDS) $(FLOW_DIR)/final.v $(foreach c,$(RC_CORNERS),$(FLOW_DIR)/spef/$(c).spef)

# The release netlist against the RTL, with the hints of synthesis for the
# registers behind its clock gates
release-equivalence: $(RELEASE_NETLIST)
	EQ_WORK=$(RELEASE_DIR)/eq tools/equivalence.sh $(RELEASE_NETLIST)

# The routed netlist against the RTL, with the scan lockup latches, which
# pass only scan data, bypassed on a copy of the netlist
.PHONY: equivalence-routed
equivalence-routed: $(RELEASE_DIR)/final.v
	EQ_WORK=$(RELEASE_DIR)/eq_routed EQ_HINTS=$(RELEASE_DIR)/synth/hints EQ_THREADS=6 EQ_BUDGET_S=1200 \
	  tools/equivalence.sh --routed $<

# The layout picture of the README, with the spare clusters in a second
# colour, 1,600 px wide and reduced to a palette of at most 216 colours
PICTURE_WIDTH  ?= 1600
PICTURE_LEVELS ?= 6
release-picture:
	FLOW_DIR=$(RELEASE_DIR) PICTURE_STAGE=final PICTURE_MARK="spare_*" PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(RELEASE_DIR)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/png_palette.py $(RELEASE_DIR)/final.png doc/layout.png $(PICTURE_LEVELS)

# The spare map of the integration notes, from the released layout
spare-map:
	SPARE_DB=$(RELEASE_DIR)/final.odb SPARE_MAP_OUT=$(RELEASE_DIR)/reports/spare_map.txt SPARE_MAP_RST=doc/spare_map.rst \
	  $(call release_stage,scripts/spare_map.tcl,spare_map)
	tail -3 $(RELEASE_DIR)/reports/spare_map.txt
