# Tools behind each step of the Makefile

# Synthesis
SYNTH ?= gatesyn
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) BANKS=$(BANKS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# Place and route: the OpenROAD flow with the router as its OpenROAD
PNR  ?= /usr/local/bin/laypnr
ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/flow) \
        BUILD_DIR=$(abspath $(BUILD)) OPENROAD_EXE=$(PNR)
flow_step   = $(ORFS) $(1)
flow_script = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Pictures come from OpenROAD itself, which reads the router's layout as DEF.
VIEWER ?= openroad
picture_script = QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$$(command -v $(VIEWER)) \
                 run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Equivalence of the placed netlist with the RTL, guided by the synthesis stages and the
# hints that tie each gated register to its clock gate
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) BANKS=$(BANKS) tools/equivalence.sh $(1) $(2) $(3) $(4)
