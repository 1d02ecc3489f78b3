# Hand-off views of the routed slice, their manifest and their read-back

.PHONY: handoff handoff-check handoff-untimed handoff-cases handoff-liberty handoff-liberty-cases worst-paths gate-enables sram-hold gate-enables-case sram-hold-case \
        integration-tables clean-handoff

HANDOFF        = $(BUILD)/handoff
HANDOFF_LOGS   = $(BUILD)/handoff_logs
HANDOFF_SPEF   = $(SIGNOFF_OUT)/parasitics/TT.spef
SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json
HANDOFF_MODES  = func shift
STA           ?= sta
OPENROAD      ?= openroad

# Libraries
# The kit's views of one corner (SS, TT or FF) and the SRAMs' typical views. FF has two
# RVT views of the simple cells, and sign-off reads the older one, so the first in order
# is taken.
NLDM    = $(PLATFORM_DIR)/lib/NLDM
MACROS  = fakeram_256x128 fakeram_256x64 fakeram7_256x32
kit_lib = $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_2*.lib*)))

# OpenSTA passes no clock edge through an ICG cell whose enable or test enable is held at
# 1, so in shift mode the registers behind the clock gates would be untimed. As in
# sign-off, the timer reads copies of the SEQ views without the condition on the gate's
# clock arc.
GATED_LIBERTY = $(BUILD)/liberty
GATED_VIEWS   = $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,                   $(GATED_LIBERTY)/$(notdir $(call kit_lib,SEQ,$(vt),$(corner)))))

$(GATED_LIBERTY)/%.lib: $(NLDM)/%.lib
	@mkdir -p $(GATED_LIBERTY)
	awk '/timing_type : combinational/ {armed = NR} \
	     /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && armed && NR - armed <= 2 {sub(/when.*/, ""); armed = 0} \
	     {print}' $< > $@.new
	mv $@.new $@

corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(call kit_lib,$(group),$(vt),$(1))) \
                $(GATED_LIBERTY)/$(notdir $(call kit_lib,SEQ,$(vt),$(1)))) \
              $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/ttsw_slice,.odb .def .gds .v .lef .spef \
                  _slow.lib _typical.lib _fast.lib $(addprefix _,$(addsuffix .sdc,$(HANDOFF_MODES))))

handoff: $(HANDOFF)/MANIFEST.rst
	@cat $<
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-liberty

# Layout, netlist and parasitics as built and extracted
$(HANDOFF)/ttsw_slice.odb: $(FINAL)/ttsw_slice.gds
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.odb $@

$(addprefix $(HANDOFF)/ttsw_slice,.def .gds .v): $(HANDOFF)/%: $(FINAL)/ttsw_slice.gds
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/$* $@

$(HANDOFF)/ttsw_slice.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF)
	cp $< $@

# Timing models and abstract
# Each corner's model is written in a session of its own, because with several corners
# loaded a fast model can take the slow corner's clock-to-output. The abstract comes with
# the typical one.
$(HANDOFF)/ttsw_slice_%.lib: $(FINAL)/ttsw_slice.gds $(HANDOFF_SPEF) flow/handoff_views.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF)
	$(call flow_script,flow/handoff_views.tcl,6_handoff_$*) CORNERS=$* \
	  HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics \
	  HANDOFF_SDC=$(abspath $(SDC_FUNC)) > /dev/null

$(HANDOFF)/ttsw_slice.lef: $(HANDOFF)/ttsw_slice_typical.lib

# Constraints of each mode, with the port budgets resolved on the routed trees
$(HANDOFF)/ttsw_slice_%.sdc: constraints/ttsw_slice_%.sdc $(SDC_FILES) $(FINAL)/ttsw_slice.gds $(HANDOFF_SPEF) \
    flow/handoff_sdc.tcl $(GATED_VIEWS)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@echo "Resolving the $* constraints at SS, TT and FF, log in $(HANDOFF_LOGS)/sdc_$*.log"
	@HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_DIR=$(abspath $(HANDOFF)) \
	HANDOFF_NETLIST=$(abspath $(FINAL)/ttsw_slice.v) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS_SS="$(call corner_libs,SS)" \
	HANDOFF_LIBS_TT="$(call corner_libs,TT)" HANDOFF_LIBS_FF="$(call corner_libs,FF)" \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1)
	@test -s $@

# Manifest
HANDOFF_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')

$(HANDOFF)/MANIFEST.rst: $(HANDOFF_VIEWS) scripts/handoff_manifest.tcl
	tclsh scripts/handoff_manifest.tcl $(HANDOFF) "$(RUN_NAME)" "$(HANDOFF_COMMIT)" > $@.new
	mv $@.new $@

# Read-back
# A fresh timer session for each mode and corner reads the hand-off netlist, SPEF and SDC
# with the kit's Liberty alone. It fails on an unread command, an unmatched object, an
# untimed port, a negative slack, or a worst slack more than CHECK_TOLERANCE_PS from
# sign-off's figure. The check then fails on an endpoint that neither mode times.
CHECK_TOLERANCE_PS ?= 2
CHECK_CORNERS       = SS TT FF
HANDOFF_CHECKS      = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)-,$(CHECK_CORNERS)))
HANDOFF_INPUTS      = $(HANDOFF)/ttsw_slice.v $(HANDOFF)/ttsw_slice.spef $(GATED_VIEWS) \
                      $(addprefix $(HANDOFF)/ttsw_slice_,$(addsuffix .sdc,$(HANDOFF_MODES)))

# mode, corner, SDC files, script, list of untimed endpoints
timing_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) TIMING_SDC="$(3)" TIMING_LIBS="$(call corner_libs,$(2))" \
  TIMING_NETLIST=$(HANDOFF)/ttsw_slice.v TIMING_SPEF=$(HANDOFF)/ttsw_slice.spef \
  SIGNOFF_REPORT=$(SIGNOFF_REPORT) CHECK_TOLERANCE_PS=$(CHECK_TOLERANCE_PS) CHECK_UNTIMED=$(5) \
  $(STA) -no_splash -threads 1 -exit $(4)

check_mode   = $(word 1,$(subst -, ,$(1)))
check_corner = $(word 2,$(subst -, ,$(1)))

handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
	@$(MAKE) --no-print-directory handoff-untimed

# Endpoints that the check sessions listed as untimed, in both modes at one corner
handoff-untimed:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    sort $(HANDOFF_LOGS)/untimed_$${mode}_$$corner.txt > $(HANDOFF_LOGS)/untimed_$${mode}_$$corner.sorted || failed=1; \
	  done; \
	  both=$(HANDOFF_LOGS)/untimed_both_$$corner.txt; \
	  comm -12 $(patsubst %,$(HANDOFF_LOGS)/untimed_%_$$corner.sorted,$(HANDOFF_MODES)) > $$both || failed=1; \
	  if [ -s $$both ]; then \
	    echo "handoff-check: $$(wc -l < $$both) endpoints untimed in both modes at $$corner, such as $$(head -3 $$both | tr '\n' ' ')"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ] && echo "handoff-check: every endpoint is timed in one mode or both, at $(CHECK_CORNERS)"

handoff-check-%: $(HANDOFF_INPUTS) scripts/check_handoff.tcl scripts/read_timing.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@log=$(HANDOFF_LOGS)/check_$*.log; \
	rm -f $(HANDOFF_LOGS)/untimed_$(subst -,_,$*).txt; \
	$(call timing_session,$(call check_mode,$*),$(call check_corner,$*),$(HANDOFF)/ttsw_slice_$(call check_mode,$*).sdc,scripts/check_handoff.tcl,$(HANDOFF_LOGS)/untimed_$(subst -,_,$*).txt) \
	  > $$log 2>&1; status=$$?; \
	grep -E '^(Error|[a-z]+ +(SS|TT|FF) )' $$log; tail -1 $$log; \
	[ $$status = 0 ] && tail -1 $$log | grep -q ': 0 faults$$'

# Broken constraints
# Each case in tests/cases is read after the functional hand-off SDC at TT, and must fail
# with the fault that its first line names.
HANDOFF_CASES = $(patsubst tests/cases/%.sdc,%,$(sort $(wildcard tests/cases/handoff_*.sdc)))

handoff-cases: $(addprefix handoff-case-,$(HANDOFF_CASES))

handoff-case-%: tests/cases/%.sdc $(HANDOFF_INPUTS) scripts/check_handoff.tcl scripts/read_timing.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@log=$(HANDOFF_LOGS)/case_$*.log; \
	expected="$$(sed -n '1s/^# Fails with: //p' $<)"; \
	if [ -z "$$expected" ]; then echo "$*: the first line names no fault"; exit 1; fi; \
	if $(call timing_session,func,TT,$(HANDOFF)/ttsw_slice_func.sdc $<,scripts/check_handoff.tcl,$(HANDOFF_LOGS)/untimed_$*.txt) > $$log 2>&1; then \
	  echo "$*: passed, but must fail with '$$expected'"; exit 1; \
	fi; \
	if ! grep -q -- "$$expected" $$log; then \
	  echo "$*: failed without '$$expected'"; grep '^Error' $$log; exit 1; \
	fi; \
	echo "$*: failed as expected"; grep '^Error' $$log

# Liberty read-back
# Each corner's model is read as the one cell of a wrapper in a fresh timer session, with
# the functional hand-off SDC, and its worst slack at each interface is set beside that of
# a flat session of the final netlist with sign-off's SPEF of the same corner. The flat
# session runs first and hands over its figures and the arrival at each reference register.
# The views are read but are no prerequisites, so that a build folder linking views written
# elsewhere is checked without remaking them. A missing view fails its session.
# The tolerance covers the model's interpolation between table points and the derates,
# which fall on whole model arcs instead of on each cell and net, and it stays below the
# smallest hold slack that sign-off has reported. Both sides are compared without clock
# reconvergence pessimism removal, and a model may be pessimistic beyond the tolerance by
# the driver gap of its clock input, as the script explains.
LIBERTY_TOLERANCE_PS ?= 5
LIBERTY_CORNERS       = SS TT FF
LIBERTY_VIEW_SS       = slow
LIBERTY_VIEW_TT       = typical
LIBERTY_VIEW_FF       = fast

# side, corner, model
liberty_session = LIBERTY_SIDE=$(1) CHECK_CORNER=$(2) LIBERTY_MODEL=$(3) LIBERTY_WORK=$(HANDOFF_LOGS) \
  LIBERTY_FLAT=$(HANDOFF_LOGS)/liberty_flat_$(2).tcl LIBERTY_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) \
  TIMING_LIBS="$(call corner_libs,$(2))" TIMING_NETLIST=$(FINAL)/ttsw_slice.v \
  TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef TIMING_SDC=$(HANDOFF)/ttsw_slice_func.sdc \
  $(STA) -no_splash -threads 1 -exit scripts/check_liberty.tcl

# Every corner runs, and the target fails after the last if any failed.
handoff-liberty:
	@$(MAKE) --no-print-directory -k $(addprefix handoff-liberty-,$(LIBERTY_CORNERS))

# Flat figures, remade on every run of make
.PRECIOUS: $(HANDOFF_LOGS)/liberty_flat_%.tcl
$(HANDOFF_LOGS)/liberty_flat_%.tcl: scripts/check_liberty.tcl scripts/read_timing.tcl $(GATED_VIEWS) FORCE
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	@$(call liberty_session,flat,$*,) > $(HANDOFF_LOGS)/liberty_flat_$*.log 2>&1 \
	  || (grep '^Error' $(HANDOFF_LOGS)/liberty_flat_$*.log; tail -1 $(HANDOFF_LOGS)/liberty_flat_$*.log; exit 1)

handoff-liberty-%: $(HANDOFF_LOGS)/liberty_flat_%.tcl
	@log=$(HANDOFF_LOGS)/liberty_model_$*.log; \
	$(call liberty_session,model,$*,$(HANDOFF)/ttsw_slice_$(LIBERTY_VIEW_$*).lib) > $$log 2>&1; status=$$?; \
	grep -E '^(Error|cor |$* )' $$log; tail -1 $$log; \
	[ $$status = 0 ] && tail -1 $$log | grep -q ': 0 faults$$'

# Broken models
# Each case in tests/cases is an awk script that damages a copy of the typical model. The
# copy is read at TT and must fail with the fault that the case's first line names.
LIBERTY_CASES = $(patsubst tests/cases/%.awk,%,$(sort $(wildcard tests/cases/liberty_*.awk)))

handoff-liberty-cases: $(addprefix handoff-liberty-case-,$(LIBERTY_CASES))

handoff-liberty-case-%: tests/cases/%.awk $(HANDOFF_LOGS)/liberty_flat_TT.tcl
	@log=$(HANDOFF_LOGS)/case_$*.log; \
	expected="$$(sed -n '1s/^# Fails with: //p' $<)"; \
	if [ -z "$$expected" ]; then echo "$*: the first line names no fault"; exit 1; fi; \
	awk -f $< $(HANDOFF)/ttsw_slice_typical.lib > $(HANDOFF_LOGS)/$*.lib || exit 1; \
	if $(call liberty_session,model,TT,$(HANDOFF_LOGS)/$*.lib) > $$log 2>&1; then \
	  echo "$*: passed, but must fail with '$$expected'"; exit 1; \
	fi; \
	if ! grep -q -- "$$expected" $$log; then \
	  echo "$*: failed without '$$expected'"; grep '^Error' $$log; exit 1; \
	fi; \
	echo "$*: failed as expected"; grep '^Error' $$log

# Worst paths into core_clk, setup at SS and hold at FF, as RST tables for the run records
WORST_PATHS = $(BUILD)/worst_paths
WORST_RUNS  = $(foreach mode,$(HANDOFF_MODES),$(mode)-SS $(mode)-FF)

worst-paths: $(addprefix $(WORST_PATHS)/,$(addsuffix .rst,$(WORST_RUNS)))
	@for table in $^; do cat $$table; echo; done

$(WORST_PATHS)/%.rst: $(HANDOFF_INPUTS) scripts/worst_paths.tcl scripts/read_timing.tcl
	@mkdir -p $(WORST_PATHS)
	@echo "Worst paths, $*"
	@WORST_PATHS_OUT=$@.new \
	$(call timing_session,$(call check_mode,$*),$(call check_corner,$*),$(HANDOFF)/ttsw_slice_$(call check_mode,$*).sdc,scripts/worst_paths.tcl,) \
	  > $(WORST_PATHS)/$*.log 2>&1 || (grep -E '^Error' $(WORST_PATHS)/$*.log; exit 1)
	@mv $@.new $@

# Setup and hold of every clock gate's enable, both modes at SS, TT and FF, as one RST
# table for the run records. In func mode each enable must be timed, and any negative
# slack fails.
GATE_ENABLES = $(BUILD)/gate_enables
GATE_RUNS    = $(foreach mode,$(HANDOFF_MODES),$(mode)-SS $(mode)-TT $(mode)-FF)

gate-enables: $(addprefix $(GATE_ENABLES)/,$(addsuffix .rst,$(GATE_RUNS)))
	@printf '%s\n' ".. list-table:: Clock gates' enables" "   :header-rows: 1" \
	  "   :widths: 8 6 8 8 8 26 8 8 26" "" "   * - Mode" "     - Corner" "     - Gates" \
	  "     - Setup timed" "     - Worst setup (ps)" "     - Gate" "     - Hold timed" \
	  "     - Worst hold (ps)" "     - Gate"
	@cat $^

$(GATE_ENABLES)/%.rst: $(HANDOFF_INPUTS) scripts/gate_enables.tcl scripts/read_timing.tcl
	@mkdir -p $(GATE_ENABLES)
	@GATE_ENABLES_OUT=$@.new \
	$(call timing_session,$(call check_mode,$*),$(call check_corner,$*),$(HANDOFF)/ttsw_slice_$(call check_mode,$*).sdc,scripts/gate_enables.tcl,) \
	  > $(GATE_ENABLES)/$*.log 2>&1 || (grep -E '^Error' $(GATE_ENABLES)/$*.log; exit 1)
	@mv $@.new $@

# Hold at the SRAMs' inputs at FF in both modes, against the largest rise of a flop's data
# pin hold time from TT to FF in the kit, since the SRAMs have a typical view only
SRAM_HOLD = $(BUILD)/sram_hold
SRAM_HOLD_CELLS = DFFHQNx1 DFFHQNx2 SDFHx1 SDFHx2 SDFHx4

vt_suffix = $(patsubst %VT,%,$(1))
sram_spread = python3 scripts/hold_spread.py $(call kit_lib,SEQ,$(1),TT) $(call kit_lib,SEQ,$(1),FF) D \
                $(addsuffix _ASAP7_75t_$(call vt_suffix,$(1)),$(SRAM_HOLD_CELLS)) | tail -1

sram-hold: $(HANDOFF_INPUTS) scripts/sram_hold.tcl scripts/hold_spread.py
	@mkdir -p $(SRAM_HOLD)
	@{ $(call sram_spread,LVT) && $(call sram_spread,RVT) && $(call sram_spread,SLVT); } > $(SRAM_HOLD)/spread.txt
	@cat $(SRAM_HOLD)/spread.txt
	@margin=$$(sed -n 's/^largest rise: +\([0-9.]*\) ps.*/\1/p' $(SRAM_HOLD)/spread.txt | sort -g | tail -1); \
	if [ -z "$$margin" ] || [ $$(grep -c '^largest rise' $(SRAM_HOLD)/spread.txt) != 3 ]; then \
	  echo "sram-hold: the spread of hold times was not read"; exit 1; \
	fi; \
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  SRAM_HOLD_MARGIN_PS=$$margin \
	  $(call timing_session,$$mode,FF,$(HANDOFF)/ttsw_slice_$$mode.sdc,scripts/sram_hold.tcl,) \
	    > $(SRAM_HOLD)/$$mode.log 2>&1 || failed=1; \
	  grep -E '^(Error|sram hold)' $(SRAM_HOLD)/$$mode.log; \
	done; \
	[ $$failed = 0 ]

# Broken cases: the enables without their checks must fail gate-enables, and a margin far
# above any slack must fail sram-hold.
gate-enables-case: $(HANDOFF_INPUTS) scripts/gate_enables.tcl tests/cases/gate_enables_untimed.sdc
	@mkdir -p $(GATE_ENABLES)
	@if GATE_ENABLES_OUT=$(GATE_ENABLES)/case.rst \
	    $(call timing_session,func,TT,$(HANDOFF)/ttsw_slice_func.sdc tests/cases/gate_enables_untimed.sdc,scripts/gate_enables.tcl,) \
	    > $(GATE_ENABLES)/case.log 2>&1; then \
	  echo "gate-enables-case: passed with the enables untimed"; exit 1; \
	fi; \
	grep '^Error' $(GATE_ENABLES)/case.log; echo "gate-enables-case: failed as expected"

sram-hold-case: $(HANDOFF_INPUTS) scripts/sram_hold.tcl
	@mkdir -p $(SRAM_HOLD)
	@if SRAM_HOLD_MARGIN_PS=1000 \
	    $(call timing_session,func,FF,$(HANDOFF)/ttsw_slice_func.sdc,scripts/sram_hold.tcl,) \
	    > $(SRAM_HOLD)/case.log 2>&1; then \
	  echo "sram-hold-case: passed a margin of 1000 ps"; exit 1; \
	fi; \
	grep 'missed' $(SRAM_HOLD)/case.log | head -2; echo "sram-hold-case: failed as expected"

# Tables of the integration notes
# They need a sign-off run, make skew-table and make handoff-check on the same layout. Power
# and drop come from POWER_REPORT, a whole sign-off run where SIGNOFF_OUT holds a timing-only
# one. The chains are traced from the final netlist here.
INTEGRATION   = $(BUILD)/integration
POWER_REPORT ?= $(SIGNOFF_REPORT)

integration-tables: $(FINAL)/ttsw_slice.gds scripts/integration_tables.tcl scripts/scan_chains.tcl
	@mkdir -p $(INTEGRATION)
	tclsh scripts/scan_chains.tcl $(FINAL)/ttsw_slice.v $(INTEGRATION)/chains.hex > $(INTEGRATION)/chains.txt
	tclsh scripts/integration_tables.tcl $(SIGNOFF_REPORT) $(POWER_REPORT) $(REPORTS) $(INTEGRATION)/chains.txt \
	  $(HANDOFF_LOGS) "$(RUN_NAME)" > $(INTEGRATION)/tables.rst
	@cat $(INTEGRATION)/tables.rst

clean: clean-handoff

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) $(WORST_PATHS) $(GATE_ENABLES) $(INTEGRATION) $(GATED_LIBERTY)
