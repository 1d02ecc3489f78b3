# Build of ttsw_slice: synthesis, floorplan, placement, global route and the early sign-off

BUILD     ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC   = constraints/ttsw_slice_func.sdc
SDC_FILES  = $(wildcard constraints/*.sdc)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

RESULTS = $(BUILD)/flow/results/asap7/ttsw_slice/base
NETLIST = $(BUILD)/synth/ttsw_slice.v

.PHONY: all synth floorplan place groute early picture clean FORCE
.DELETE_ON_ERROR:

all: groute

# Content keys
# A stage depends on the checksum of its inputs, not on their dates. The key file is
# rewritten only when that checksum changes, so a stage reruns only when the content of
# an input does.
define update_key
	@mkdir -p $(dir $@)
	@for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOOR_SCRIPTS = flow/config.mk flow/core_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/config.mk flow/lane_flops.tcl flow/scan_stitch.tcl flow/check_design.tcl \
                flow/write_def.tcl scripts/check_floorplan.tcl

$(BUILD)/keys/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(update_key)
$(BUILD)/keys/floorplan: $(NETLIST) $(SDC_FILES) $(FLOOR_SCRIPTS) tools/tools.mk FORCE
	$(update_key)
$(BUILD)/keys/place: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) FORCE
	$(update_key)
$(BUILD)/keys/groute: $(RESULTS)/3_place.def flow/global_route.tcl FORCE
	$(update_key)

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(BUILD)/keys/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(SDC_FUNC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	tclsh scripts/unit_cells.tcl $(NETLIST) > $(BUILD)/synth/unit_cells.txt
	@cat $(BUILD)/synth/unit_cells.txt

# Floorplan: core size, pins, macros, taps, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/keys/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC_FUNC))" > $(RESULTS)/1_2_yosys.sdc
	$(call flow_step,do-1_synth do-floorplan)

# Placement through global placement and detailed placement, with its checks
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(BUILD)/keys/place
	$(call flow_step,do-place)
	$(call flow_script,flow/write_def.tcl,3_write_def)
	$(call flow_script,flow/check_design.tcl,3_check_design)
	CHECK_MODE=shift $(call flow_script,flow/check_design.tcl,3_check_design_shift)
	$(call flow_script,scripts/check_floorplan.tcl,3_check_floorplan)

# Global route of the placed design, with the congestion report
groute: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(BUILD)/keys/groute
	$(call flow_script,flow/global_route.tcl,5_1_grt)

# Early sign-off on the placed DEF
early: $(RESULTS)/3_place.def
	signoff run signoff/ttsw_slice.toml --early $(RESULTS)/3_place.def

# Picture of the placed layout
picture: $(BUILD)/ttsw_slice_placed.png

$(BUILD)/ttsw_slice_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	$(call picture_script,flow/picture.tcl,3_picture)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/keys $(BUILD)/ttsw_slice_placed.png
