# Power: where it goes, the clock gates' activity, and the idle stretch of the workload

.PHONY: idle-window idle-power power-1.1 power-breakdown enable-activity gating-estimate

POWER_DIR = $(BUILD)/power

# Idle window
# The workload runs in the simulator with a probe of the pins beside the bench, which
# prints when frame traffic began and ended. signoff/ttsw_slice_idle.toml takes its window
# from there, and idle-power runs sign-off's power check on that window alone.
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

idle-window:
	@mkdir -p $(POWER_DIR)
	printf '%s\n' $(BENCH_FILES) $(RTL_FILES) $(sort $(wildcard tb/models/*.v)) tests/power/idle_probe.sv \
	  > $(POWER_DIR)/idle.f
	$(call simulate,$(POWER_DIR)/idle.f,ttsw_tb,--top idle_probe +test=workload) > $(POWER_DIR)/idle.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/idle.log; exit 1)
	grep -q "BENCH PASS" $(POWER_DIR)/idle.log
	grep "^IDLE_PROBE" $(POWER_DIR)/idle.log

idle-power: $(FINAL)/ttsw_slice.gds
	signoff run signoff/ttsw_slice_idle.toml --only power --out $(POWER_DIR)/idle -j $(SIGNOFF_JOBS)

# Release 1.1 from its commit, on the workload and on the idle window. Its tree has no idle
# configuration, so the committed one is copied there with release 1.1's configuration
# as its include.
power-1.1: $(FROZEN_START)
	@mkdir -p $(POWER_DIR)
	sed 's#^include = .*#include = "signoff/ttsw_slice_eco.toml"#' signoff/ttsw_slice_idle.toml \
	  > $(BUILD)/release-1.1/signoff/ttsw_slice_eco_idle.toml
	cd $(BUILD)/release-1.1 && signoff run signoff/ttsw_slice_eco.toml --only power \
	  --out $(abspath $(POWER_DIR))/release-1.1-workload -j $(SIGNOFF_JOBS)
	cd $(BUILD)/release-1.1 && signoff run signoff/ttsw_slice_eco_idle.toml --only power \
	  --out $(abspath $(POWER_DIR))/release-1.1-idle -j $(SIGNOFF_JOBS)

# Power by unit and kind of one power run: POWER_RUN names its folder, POWER_DEF the DEF
# that it read.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(FINAL)/ttsw_slice.def

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_DEF)

# Clock gates' activity on the workload
# The synthesized netlist runs the locked bench's workload with a probe of every gate's
# enable, and gating-estimate takes the expected saving per unit from it and from the
# power of each gated flop in the ungated layout (UNGATED_POWER: a power run of release 1.1).
ENABLE_DIR = $(BUILD)/enable
UNGATED_POWER ?= $(POWER_DIR)/release-1.1-workload

# ENABLE_TESTS names the bench's runs, or all of them; each run's log is sim_RUN.log.
ENABLE_TESTS ?= workload
ENABLE_RUNS   = $(if $(filter all,$(ENABLE_TESTS)),$(patsubst +test=%,%,$(shell python3 -c \
                  "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")),$(ENABLE_TESTS))

enable-activity: $(NETLIST) $(SCAN_DIR)/cells.v
	@mkdir -p $(ENABLE_DIR)
	python3 scripts/enable_probe.py $(NETLIST) $(BUILD)/synth/ttsw_slice.registers.tsv \
	  $(ENABLE_DIR)/enable_probe.sv $(ENABLE_DIR)/gates.tsv
	printf '%s\n' "-v $(abspath $(SCAN_DIR)/cells.v)" $(addprefix "-v ",$(abspath $(sort $(wildcard tb/models/*.v)))) \
	  $(abspath $(NETLIST)) $(abspath $(BENCH_FILES)) $(abspath $(ENABLE_DIR)/enable_probe.sv) > $(ENABLE_DIR)/sim.f
	@for run in $(ENABLE_RUNS); do \
	  $(call simulate,$(ENABLE_DIR)/sim.f,ttsw_tb,--top enable_probe -nospecify +test=$$run) \
	    > $(ENABLE_DIR)/sim_$$run.log 2>&1 && grep -q "BENCH PASS" $(ENABLE_DIR)/sim_$$run.log \
	    || { tail -20 $(ENABLE_DIR)/sim_$$run.log; exit 1; }; \
	  echo "enable-activity: $$run passed, $$(grep -c '^ENABLE ' $(ENABLE_DIR)/sim_$$run.log) gates reported"; \
	done
	@cat $(ENABLE_DIR)/sim_*.log | awk '/^ENABLE / {seen[$$2] = 1; if ($$4 > 0) open[$$2] = 1} \
	  END {shut = 0; for (gate in seen) if (!(gate in open)) shut++; print "enable-activity: " shut " gates never open"}'

gating-estimate:
	python3 scripts/gating_estimate.py $(UNGATED_POWER)/power/instances.tsv \
	  $(BUILD)/synth/ttsw_slice.registers.tsv $(ENABLE_DIR)/gates.tsv $(ENABLE_DIR)/sim_workload.log
