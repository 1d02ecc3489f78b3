# Scan shift of the placed netlist and the four-state check of the RTL

include tools/simulator.mk

.PHONY: scan-sim ci-xcheck clean-scan

# Scan shift
# Cell models are written from the PDK's Liberty functions at run time. Tap cells have no
# Liberty entry and get an empty module. read_liberty leaves the clock gate out, so the
# project's own model of ICGx1 stands in for it, as in the bench.
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_DIR      = $(BUILD)/scan
CELL_GROUPS   = AO INVBUF OA SIMPLE SEQ
CELL_LIBERTY  = $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS), \
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
MACRO_MODELS  = $(sort $(wildcard tb/models/*.v))
CELL_MODELS   = $(sort $(wildcard tb/*_ASAP7_75t_*.v))

$(RESULTS)/3_place.v: $(RESULTS)/3_place.def

$(SCAN_DIR)/cells.v:
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	echo 'module TAPCELL_ASAP7_75t_L; endmodule' >> $@.new
	mv $@.new $@

# A chain that the trace finds broken is given length 0, and the shift still runs, so that
# both views of the fault are printed before the target fails.
scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	printf '%s\n' "-v $(abspath $(SCAN_DIR)/cells.v)" "-v $(abspath tb/ICGx1_ASAP7_75t_L.v)" \
	  $(addprefix "-v ",$(abspath $(MACRO_MODELS))) $(abspath $(SCAN_NETLIST)) \
	  $(abspath tests/cases/scan_shift_tb.sv) > $(SCAN_DIR)/scan_shift.f
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/chains.hex > $(SCAN_DIR)/chains.txt; \
	  traced=$$?; cat $(SCAN_DIR)/chains.txt; \
	  $(call simulate,$(SCAN_DIR)/scan_shift.f,scan_shift_tb,+chains=$(abspath $(SCAN_DIR)/chains.hex)) \
	    > $(SCAN_DIR)/scan_shift.log 2>&1; shifted=$$?; \
	  grep -v '^ ' $(SCAN_DIR)/scan_shift.log | tail -20; \
	  [ $$traced = 0 ] && [ $$shifted = 0 ]

# Four-state check of the RTL
XCHECK_DIR = $(BUILD)/xcheck

xcheck: $(RTL_FILES) tests/cases/xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) $(addprefix "-v ",$(abspath $(CELL_MODELS))) \
	  $(addprefix "-v ",$(abspath $(MACRO_MODELS))) $(abspath tests/cases/xcheck_tb.sv) > $(XCHECK_DIR)/xcheck.f
	$(call simulate,$(XCHECK_DIR)/xcheck.f,xcheck_tb) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -v '^ ' $(XCHECK_DIR)/xcheck.log | tail -20; exit $$status

# The check takes seconds and needs no placed design, so CI runs it right after the bench.
CI_STEPS := $(patsubst bench,bench xcheck,$(CI_STEPS))

ci-xcheck: xcheck

clean: clean-scan

clean-scan:
	rm -rf $(SCAN_DIR) $(XCHECK_DIR)
