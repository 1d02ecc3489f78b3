# Build of ttsw_slice: synthesis, floorplan, placement, global route and the early sign-off

BUILD     ?= build

# Sources
# The tree holds the sources of the current release. Releases 1.0 and 1.1 are built from
# their commits (make release-tree, below).
RTL_FILES  = $(sort $(wildcard rtl/*.v))
SIGNOFF_CONFIG ?= signoff/ttsw_slice.toml
SDC_FUNC   = constraints/ttsw_slice_func.sdc
SDC_LAYOUT = constraints/ttsw_slice_layout.sdc
SDC_FILES  = $(wildcard constraints/*.sdc)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Bank count: empty keeps the top's default. Every key holds it, so a change rebuilds all.
BANKS ?=

include tools/tools.mk

RESULTS = $(BUILD)/flow/results/asap7/ttsw_slice/base
REPORTS = $(BUILD)/flow/reports/asap7/ttsw_slice/base
NETLIST = $(BUILD)/synth/ttsw_slice.v

.PHONY: all fifo-reset-sim fifo-reset-cases release-tree frozen-reference frozen-case gate-test-enable-case drc-tally drc-rest synth floorplan place floorplan-check equiv groute cts clock-report cts-groute route eco final signoff drc-draws lane-spread early picture picture-routed clean FORCE
.DELETE_ON_ERROR:

all: final

# Earlier releases, each from its commit: make release-tree RELEASE=1.1 writes commit
# 3e18891 into build/release-1.1, where its own make builds and signs it off as it did
# then (README, Releases).
RELEASE_COMMIT_1.0 = ed66b34
RELEASE_COMMIT_1.1 = 3e18891
RELEASE ?= 1.1
RELEASE_TREE = $(BUILD)/release-$(RELEASE)

release-tree:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || (echo "release-tree: no release $(RELEASE)"; exit 1)
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_TREE)

# Frozen reference
# Release 1.2 keeps the outline, pin shapes and pin order of release 1.1. Sign-off compares
# the final layout with release 1.1's final DEF, which frozen-reference builds from commit
# 3e18891 in build/release-1.1 (9 minutes; r14 and r15 built the same DEF, MD5 3f476d02).
# The release's make runs without this make's variables, so that it builds as it did then.
# frozen-case moves one pin of the final layout by half a pin pitch in a copy and fails
# unless sign-off's frozen check fails on it.
FROZEN_START = $(BUILD)/release-1.1/build/final/ttsw_slice.def

frozen-reference: $(FROZEN_START)

$(FROZEN_START):
	$(MAKE) --no-print-directory release-tree RELEASE=1.1
	cd $(BUILD)/release-1.1 && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) final > release-1.1.log 2>&1 \
	  || (tail -20 $(BUILD)/release-1.1/release-1.1.log; exit 1)
	md5sum $@

FROZEN_CASE = $(BUILD)/frozen-case

frozen-case:
	@test -f $(FINAL)/ttsw_slice.def -a -f $(FINAL)/ttsw_slice.gds || (echo "frozen-case: no final layout in $(FINAL)"; exit 1)
	rm -rf $(FROZEN_CASE)
	mkdir -p $(FROZEN_CASE)
	python3 scripts/move_pin.py 'ahb_haddr[0]' 456 $(FINAL)/ttsw_slice.def \
	  > $(FROZEN_CASE)/ttsw_slice.def
	ln -s $(abspath $(FINAL))/ttsw_slice.gds $(FROZEN_CASE)/ttsw_slice.gds
	@if signoff run $(SIGNOFF_CONFIG) --only frozen -D layout=$(FROZEN_CASE) --out $(FROZEN_CASE)/signoff \
	      > $(FROZEN_CASE)/signoff.log 2>&1; then \
	  tail -5 $(FROZEN_CASE)/signoff.log; echo "frozen-case: the frozen check passed on a moved pin"; exit 1; \
	fi; \
	grep -E "frozen|SIGNOFF" $(FROZEN_CASE)/signoff.log; \
	grep -q "SIGNOFF FAIL" $(FROZEN_CASE)/signoff.log \
	  || (echo "frozen-case: sign-off did not fail"; exit 1); \
	echo "frozen-case: the frozen check fails on the moved pin, as it should"

# Content keys
# A stage depends on the checksum of its inputs, not on their dates. The key file is
# rewritten only when that checksum changes, so a stage reruns only when the content of
# an input does.
define update_key
	@mkdir -p $(dir $@)
	@{ echo "BANKS=$(BANKS)"; for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOOR_SCRIPTS = flow/config.mk flow/core_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/config.mk flow/lane_flops.tcl flow/scan_stitch.tcl flow/repair_timing.tcl \
                flow/clock_slack.tcl flow/check_design.tcl flow/write_def.tcl
CTS_SCRIPTS   = flow/config.mk flow/clock_tree.mk flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl
ROUTE_SCRIPTS = flow/config.mk flow/clock_tree.mk flow/route_layers.tcl
ECO_SCRIPTS   = flow/config.mk flow/clock_tree.mk flow/extract.tcl flow/eco.tcl

$(BUILD)/keys/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk scripts/gate_test_enable.py FORCE
	$(update_key)
$(BUILD)/keys/floorplan: $(NETLIST) $(SDC_FILES) $(FLOOR_SCRIPTS) tools/tools.mk FORCE
	$(update_key)
$(BUILD)/keys/place: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) FORCE
	$(update_key)
$(BUILD)/keys/groute: $(RESULTS)/3_place.def flow/global_route.tcl FORCE
	$(update_key)
$(BUILD)/keys/cts: $(RESULTS)/3_place.def $(SDC_FILES) $(CTS_SCRIPTS) FORCE
	$(update_key)
$(BUILD)/keys/route: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) FORCE
	$(update_key)
$(BUILD)/keys/eco: $(RESULTS)/5_route.odb $(SDC_FILES) $(ECO_SCRIPTS) FORCE
	$(update_key)
$(BUILD)/keys/final: $(RESULTS)/6_1_fill.odb flow/config.mk flow/final_report.tcl FORCE
	$(update_key)

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(BUILD)/keys/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(SDC_FUNC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 scripts/gate_test_enable.py $(BUILD)/synth/ttsw_slice.synth.v $@
	tclsh scripts/unit_cells.tcl $(NETLIST) > $(BUILD)/synth/unit_cells.txt
	@cat $(BUILD)/synth/unit_cells.txt

# The test enable script on a netlist whose gate has SE on a data net must fail.
gate-test-enable-case:
	@mkdir -p $(BUILD)/synth
	@if python3 scripts/gate_test_enable.py tests/cases/gate_se_on_data.v $(BUILD)/synth/case.v; then \
	  echo "gate-test-enable-case: passed a gate with SE on a data net"; exit 1; \
	fi; \
	echo "gate-test-enable-case: failed as expected"

# Floorplan: core size, pins, macros, taps, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/keys/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC_LAYOUT))" > $(RESULTS)/1_2_yosys.sdc
	$(call flow_step,do-1_synth do-floorplan)

# Placement through global placement and detailed placement, with its checks
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(BUILD)/keys/place
	$(call flow_step,do-place)
	$(call flow_script,flow/write_def.tcl,3_write_def)
	$(call flow_script,flow/check_design.tcl,3_check_design)
	CHECK_MODE=shift $(call flow_script,flow/check_design.tcl,3_check_design_shift)
	CHECK_MODE=layout $(call flow_script,flow/check_design.tcl,3_check_design_layout)

# Floorplan and scan targets of the placed design
floorplan-check: $(RESULTS)/3_place.def
	$(call flow_script,scripts/check_floorplan.tcl,3_check_floorplan)

# Equivalence of the placed netlist with the RTL
equiv: $(RESULTS)/3_place.def
	$(call equivalence,$(BUILD)/equiv,$(RESULTS)/3_place.v,$(BUILD)/synth/hints,$(RTL_FILES))

# Global route of the placed design, with the congestion report
groute: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(BUILD)/keys/groute
	$(call flow_script,flow/global_route.tcl,5_1_grt)

# Clock trees, with setup and hold repair at the slow and fast corners
TREE_CORNERS = slow fast

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(BUILD)/keys/cts
	$(call flow_step,do-cts CORNERS="$(TREE_CORNERS)")

# Skew, insertion delay and lane spreads of the trees, one session for each corner
# because a forwarded clock's latency mixes corners in a session that holds several.
CLOCK_REPORT_DB ?= 4_cts.odb

clock-report: $(RESULTS)/4_cts.odb
	@failed=0; \
	for corner in slow typical fast; do \
	  report=$(REPORTS)/clock_report_$(basename $(CLOCK_REPORT_DB))_$$corner.txt; \
	  rm -f $$report; \
	  $(call flow_script,scripts/clock_report.tcl,clock_report_$(basename $(CLOCK_REPORT_DB))_$$corner) \
	    CORNERS=$$corner CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) > /dev/null || failed=1; \
	  cat $$report || failed=1; \
	done; \
	[ $$failed = 0 ]

# Global route after the clock trees, for congestion and timing at both corners
cts-groute: $(RESULTS)/5_1_4_cts_grt.odb

$(RESULTS)/5_1_4_cts_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl
	$(call flow_script,flow/global_route.tcl,5_1_4_cts_grt) ROUTE_INPUT=4_cts CORNERS="$(TREE_CORNERS)"

# Routing: global route with repair at both corners, detailed route and filler cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(BUILD)/keys/route
	$(call flow_step,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc CORNERS="$(TREE_CORNERS)")

# Post-route ECO
# Setup, slew and load are repaired at SS and hold at FF, on the flow's own extraction and
# each in a session that loads one corner. Only nets on changed cells are routed again. A
# last session reads SS on the result. The tables and the stage's time go to 5_eco.txt.
# A session that changes nothing copies its input, date included, so the result is touched.
ECO_REPORTS = $(addprefix $(REPORTS)/,5_4_eco_setup.txt 5_5_eco_hold.txt 5_6_eco_check.txt)

eco: $(RESULTS)/6_1_fill.odb

$(RESULTS)/6_1_fill.odb: $(BUILD)/keys/eco
	@mkdir -p $(REPORTS)
	@rm -f $(ECO_REPORTS)
	@date +%s > $(REPORTS)/5_eco_start.txt
	$(call flow_script,flow/extract.tcl,5_4_extract) EXTRACT_DB=5_route
	$(call flow_script,flow/eco.tcl,5_4_eco_setup) CORNERS=slow ECO_REPAIR=setup \
	  ECO_INPUT=5_route ECO_OUTPUT=5_4_eco_setup
	$(call flow_script,flow/eco.tcl,5_5_eco_hold) CORNERS=fast ECO_REPAIR=hold \
	  ECO_INPUT=5_4_eco_setup ECO_OUTPUT=6_1_fill
	$(call flow_script,flow/eco.tcl,5_6_eco_check) CORNERS=slow ECO_REPAIR=none ECO_INPUT=6_1_fill
	@{ cat $(ECO_REPORTS); echo; \
	   echo "ECO stage: $$(( $$(date +%s) - $$(cat $(REPORTS)/5_eco_start.txt) )) s"; } > $(REPORTS)/5_eco.txt
	@cat $(REPORTS)/5_eco.txt
	@touch $@

# Final database, netlist, DEF and GDS from the ECO's database, copied where sign-off reads them
FINAL = $(BUILD)/final

final: $(FINAL)/ttsw_slice.gds

$(FINAL)/ttsw_slice.gds: $(BUILD)/keys/final
	$(call flow_step,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds CORNERS="$(TREE_CORNERS)")
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/ttsw_slice.def
	cp $(RESULTS)/6_final.v $(FINAL)/ttsw_slice.v
	cp $(RESULTS)/6_final.gds $(FINAL)/ttsw_slice.gds

# Bump sites for the IR analysis, from the floorplan's M9 straps. The committed sign-off
# configuration must hold the same list.
bump-sources: $(RESULTS)/2_floorplan.odb
	$(call flow_script,scripts/bump_sources.tcl,2_bump_sources)
	@grep -qxF -f $(REPORTS)/bump_sources.toml signoff/ttsw_slice_common.toml \
	  && [ $$(grep -c -xF -f $(REPORTS)/bump_sources.toml signoff/ttsw_slice_common.toml) = 2 ] \
	  || (echo "bump sources: signoff/ttsw_slice_common.toml differs from $(REPORTS)/bump_sources.toml"; exit 1)

# Sign-off
# The whole command on the final layout in both modes, then the project's own checks:
# bump sites, the floorplan, scan and threshold targets of the final database, the skew
# table from sign-off's extraction, the scan shift of the final netlist and the
# four-state check. Each failure is counted, and the target fails at the end.
SIGNOFF_OUT  = $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# --record for a run whose figures are committed, --release for the release bars
SIGNOFF_FLAGS ?=
# The own checks stay off .PHONY, so that a check whose rule is lost stops make with no
# rule to make it, where a phony target without a rule would pass in silence.
OWN_CHECKS   = bump-sources final-floorplan-check skew-table final-scan-sim xcheck

signoff: frozen-reference final
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed failed"; \
	[ $$failed = 0 ]

# More DRC windows
# Sign-off's deck runs on a draw of a fifth of the die's windows, which favours windows
# with many wires. More draws, each in a folder of its own, run side by side on the final
# layout, and the tally counts the distinct windows of all of them with sign-off's own
# draw, lists those that no draw reached in $(BUILD)/drc-missed.txt, and fails below
# DRC_MIN_PERCENT of the die. The windows over the SRAMs hold few wires and are drawn about
# a hundred times less often, so the share stays near 70% and make drc-rest checks the rest.
DRC_SEEDS       ?= 1 2 3 4 5 6 7
DRC_PARALLEL    ?= 7
DRC_MIN_PERCENT ?= 60

drc-draws: $(FINAL)/ttsw_slice.gds
	@failed=0; \
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	  'signoff run $(SIGNOFF_CONFIG) --only drc --seed SEED --out $(BUILD)/drc-seed-SEED -j 2 > $(BUILD)/drc-seed-SEED.log 2>&1' \
	  || failed=1; \
	tail -q -n 1 $(addsuffix .log,$(addprefix $(BUILD)/drc-seed-,$(DRC_SEEDS))); \
	$(MAKE) --no-print-directory drc-tally || failed=1; \
	[ $$failed = 0 ]

drc-tally:
	$(PYTHON_EXE) scripts/drc_windows.py --min-percent $(DRC_MIN_PERCENT) --missed $(BUILD)/drc-missed.txt \
	  $(SIGNOFF_OUT) $(addprefix $(BUILD)/drc-seed-,$(DRC_SEEDS))

# The flow's own deck on each window that no draw reached, run by run beside each other,
# against the rules that the draws found on the same layout
DRC_REST_JOBS ?= 8

drc-rest: $(FINAL)/ttsw_slice.gds
	$(PYTHON_EXE) scripts/drc_rest.py --gds $< --out $(BUILD)/drc-rest --jobs $(DRC_REST_JOBS) --cpus $(DRC_REST_JOBS) \
	  $(SIGNOFF_OUT) $(addprefix $(BUILD)/drc-seed-,$(DRC_SEEDS))

# Clock report on the final layout with sign-off's extraction
skew-table: $(FINAL)/ttsw_slice.gds
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=6_final.odb \
	  CLOCK_REPORT_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics

# One lane's receive spread bit by bit, stage by stage, with sign-off's parasitics
LANE ?= 0
LANE_CORNERS ?= slow typical fast

lane-spread: $(FINAL)/ttsw_slice.gds
	@failed=0; \
	for corner in $(LANE_CORNERS); do \
	  report=$(REPORTS)/lane_spread_lane$(LANE)_$$corner.txt; \
	  rm -f $$report; \
	  $(call flow_script,scripts/lane_spread.tcl,lane_spread_lane$(LANE)_$$corner) \
	    CORNERS=$$corner LANE=$(LANE) LANE_SPREAD_DB=$(abspath $(RESULTS))/6_final.odb \
	    LANE_SPREAD_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics > /dev/null || failed=1; \
	  cat $$report || failed=1; \
	done; \
	[ $$failed = 0 ]

final-floorplan-check: $(FINAL)/ttsw_slice.gds
	CHECK_DB=$(abspath $(RESULTS))/6_final.odb $(call flow_script,scripts/check_floorplan.tcl,6_check_floorplan)

final-scan-sim: $(FINAL)/ttsw_slice.gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL)/ttsw_slice.v

# Early sign-off on the placed DEF
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# Pictures of the placed layout and its congestion, with the run beside them
RUN_NAME ?= $(notdir $(or $(realpath $(BUILD)),$(abspath $(BUILD))))

picture: $(RESULTS)/3_place.def flow/picture.tcl
	$(call picture_script,flow/picture.tcl,3_picture)
	convert $(BUILD)/layout_placed_full.png -resize 480x -colors 64 doc/layout_placed.png
	convert $(BUILD)/congestion_placed_full.png -resize 480x -colors 64 doc/congestion_placed.png
	echo "Placed design of RTL $$(git log -1 --format=%h -- rtl tools/synth.tcl)$$(git diff --quiet HEAD -- rtl tools/synth.tcl || echo ' with uncommitted changes'), BANKS=$(or $(BANKS),$$(sed -n 's/^ *parameter BANKS = \([0-9]*\).*/\1/p' rtl/ttsw_slice.v)), run $(RUN_NAME)." > doc/placed_run.txt

# Picture of the routed layout, with the run and RTL beside it
picture-routed: $(FINAL)/ttsw_slice.gds flow/picture.tcl
	PICTURE_ROUTED=1 $(call picture_script,flow/picture.tcl,6_picture)
	convert $(BUILD)/layout_routed_full.png -resize 480x -colors 64 doc/layout_routed.png
	echo "Routed design of RTL $$(git log -1 --format=%h -- rtl tools/synth.tcl)$$(git diff --quiet HEAD -- rtl tools/synth.tcl || echo ' with uncommitted changes'), BANKS=$(or $(BANKS),$$(sed -n 's/^ *parameter BANKS = \([0-9]*\).*/\1/p' rtl/ttsw_slice.v)), run $(RUN_NAME)." > doc/routed_run.txt

# Crossing FIFO against resets
# The FIFO runs alone in both of its uses, with a synchronizer model whose bits arrive
# after random delays below one core period, and with resets of either side at random
# phases between bursts of tagged words. The bench of the slice has no delays, so it cannot
# show a pointer that crosses ahead of its side's reset request. A seed passes only with
# exit status 0 and its closing line.
FIFO_RESET_DIR   = $(BUILD)/fifo_reset
FIFO_RESET_SEEDS ?= 1 2 3

fifo-reset-sim: rtl/cdc_fifo.v tb/cdc_fifo_reset_tb.sv
	@mkdir -p $(FIFO_RESET_DIR)
	printf '%s\n' $(abspath rtl/cdc_fifo.v tb/cdc_fifo_reset_tb.sv) > $(FIFO_RESET_DIR)/fifo_reset.f
	@failed=0; \
	for seed in $(FIFO_RESET_SEEDS); do \
	  log=$(FIFO_RESET_DIR)/seed$$seed.log; \
	  $(call simulate,$(FIFO_RESET_DIR)/fifo_reset.f,cdc_fifo_reset_tb,+seed=$$seed) > $$log 2>&1; status=$$?; \
	  grep -E "^FAULT|FIFO:|^CDC FIFO" $$log | tail -12; \
	  if [ $$status != 0 ] || [ "$$(grep -E '^CDC FIFO (PASS|FAIL)' $$log)" != "CDC FIFO PASS" ]; then \
	    echo "fifo-reset-sim: seed $$seed failed, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed = 0 ]

# Bad inputs
# Each case runs the bench on a patched copy of the RTL, and every seed must fail it on
# faults of the receive FIFO. A compile error, a crash or the watchdog is not that failure,
# so it stops make, as does a seed that passes. The cases run more trials than the plain
# simulation, because the short settle shows only in the few trials where a read side
# request crosses the write side's first edge out of its own reset.
FIFO_RESET_CASES        = fifo_short_settle
FIFO_RESET_CASE_SEEDS  ?= 1 2 3
FIFO_RESET_CASE_TRIALS ?= 2000

fifo-reset-cases: $(addprefix $(FIFO_RESET_DIR)/cases/,$(addsuffix .log,$(FIFO_RESET_CASES)))

$(FIFO_RESET_DIR)/cases/%.log: tests/cases/%.patch rtl/cdc_fifo.v tb/cdc_fifo_reset_tb.sv
	rm -rf $(basename $@)
	mkdir -p $(basename $@)
	cp -r rtl $(basename $@)/
	patch -s -p1 -d $(basename $@) < $<
	printf '%s\n' $(abspath $(basename $@)/rtl/cdc_fifo.v tb/cdc_fifo_reset_tb.sv) > $(basename $@)/fifo_reset.f
	@rm -f $@.tmp; \
	for seed in $(FIFO_RESET_CASE_SEEDS); do \
	  log=$(basename $@)/seed$$seed.log; \
	  $(call simulate,$(basename $@)/fifo_reset.f,cdc_fifo_reset_tb,+seed=$$seed +trials=$(FIFO_RESET_CASE_TRIALS)) > $$log 2>&1; status=$$?; \
	  if ! grep -qE '^receive FIFO: .* faults$$' $$log || ! grep -qE '^transmit FIFO: .* faults$$' $$log \
	     || ! grep -qE '^CDC FIFO (PASS|FAIL)$$' $$log || grep -q 'at the watchdog' $$log; then \
	    tail -20 $$log; echo "fifo-reset-cases: $*, seed $$seed did not run to its end, see $$log"; exit 1; \
	  fi; \
	  if [ $$status = 0 ] || ! grep -q '^CDC FIFO FAIL' $$log || ! grep -qE '^receive FIFO: .* [1-9][0-9]* faults$$' $$log; then \
	    grep -E "FIFO:|^CDC FIFO" $$log; echo "fifo-reset-cases: $*, seed $$seed did not fail on the receive FIFO"; exit 1; \
	  fi; \
	  { echo "seed $$seed"; grep -m1 '^FAULT receive' $$log; grep -E '^receive FIFO:' $$log; } >> $@.tmp; \
	done
	mv $@.tmp $@
	@cat $@

# Continuous integration
# Each step counts once. A step whose placed design is missing fails without running.
CI_STEPS = lock bench fifo-reset-sim place equiv early floorplan-check
.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if [ $$placed = 0 ] && [ $$step != lock ] && [ $$step != bench ]; then \
	    echo "ci: $$step failed, there is no placed design"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step failed"; failed=$$((failed + 1)); \
	    [ $$step = place ] && placed=0; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-lock:
	signoff lock

# Mutants and coverage run with the bench.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8

ci-fifo-reset-sim: fifo-reset-sim

ci-place: synth place

ci-equiv: equiv

ci-early: early

ci-floorplan-check: floorplan-check

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/keys $(BUILD)/equiv $(BUILD)/final $(BUILD)/*.png

include model.mk
include formal.mk
include scan.mk
include handoff.mk
include power.mk
