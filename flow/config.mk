# -----------------------------------------------------------------------------
# config.mk: ORFS settings of the beam refinement engine
# -----------------------------------------------------------------------------

# The hook scripts find each other and the constraints through these.
export FLOW_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CONSTRAINTS_DIR := $(abspath $(FLOW_DIR)/../constraints)
PROJECT_ROOT           := $(abspath $(FLOW_DIR)/..)
PLATFORM_LIB            = $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF            = $(PLATFORM_DIR)/lef

export PLATFORM         = asap7
export DESIGN_NAME      = beam_refine
export DESIGN_NICKNAME  = beam_refine

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT is the base flavour; the flops and clock buffers take the first one.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC

export ADDITIONAL_LEFS  = $(PLATFORM_LEF)/fakeregfile_128x64.lef \
                          $(PLATFORM_LEF)/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_LIB)/fakeregfile_128x64.lib \
                          $(PLATFORM_LIB)/fakeram_256x128.lib

# Repair sees the slow and the fast corner. The SRAM views are typical only and
# serve both.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ORFS drops SDC_FILE after synthesis; the tree step reads it again by the
# second name.
export SDC_FILE         = $(FLOW_DIR)/beam_refine_flow.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(PROJECT_ROOT)/rtl/beam_refine_pkg.sv \
                                $(filter-out %/beam_refine_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# The reciprocal square root seed table (64 words) is a constant table that
# becomes logic; the default memory limit of 4096 bits would stop on it.
export SYNTH_MEMORY_MAX_BITS  = 8192

# Full adders from the platform map and the generic ABC pass cost about 160 ps
# on the multipliers, so both are left out.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The lanes and the normalizer keep their boundaries, which keeps the lane
# copies apart and times the multipliers better than a flat netlist.
export SYNTH_HIERARCHICAL     = 1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# flow/floorplan.py writes these from the synthesized netlist.
FLOORPLAN_OUT                 = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_OUT)/outline.mk

export FOOTPRINT_TCL          = $(FLOORPLAN_OUT)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOORPLAN_OUT)/macros.tcl
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export PDN_TCL                = $(FLOORPLAN_OUT)/pdn.tcl
export POST_PDN_TCL           = $(FLOORPLAN_OUT)/blockages.tcl

export MAX_ROUTING_LAYER      = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# One strong buffer drives every level. The tree builder no longer balances
# gated branches by level (CTS-0132), so the clock gates stay on their own
# short tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_pre.tcl

# The register files ship an empty layout, like the RAMs.
export GDS_ALLOW_EMPTY        = fake.*

# The final report's drop analysis needs a resistance on the M8 and M9 straps.
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report_pre.tcl
