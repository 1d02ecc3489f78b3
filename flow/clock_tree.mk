# Clock tree settings of ttsw_slice, read by flow/config.mk

# Corners
# From the tree on, every step times the slow and the fast corner (the Makefile passes
# CORNERS). The SRAMs have a typical view only, which every corner takes.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow drops SDC_FILE before the tree step, which reads the constraints again.
export TREE_SDC_FILE = $(SDC_FILE)

# Tree
# SLVT buffers take about 130 ps off the insertion delay at SS against the RVT ones that
# the tree builder picks by itself. The builder's own limits on skew and slew are left
# out: with a skew limit of 40 ps it spent the room on skew, and the balanced tree came out
# at 22 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

export PRE_CTS_TCL  = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl

# Repair after the tree
# Repair runs in POST_CTS_TCL, after the constraints have been read again with the tree
# built. Hold keeps 15 ps at FF, because global route after the tree took up to 15 ps of
# it (a ring input) and 7 ps on hclk.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
