export DESIGN_NAME     = amc
export DESIGN_NICKNAME = amc
export PLATFORM        = ihp-sg13g2
export SKIP_REPORT_METRICS = 1

# Inputs are read from a content mirror under the work area, so that a stage is redone only
# when a file it reads has changed, not when a checkout has touched it.
AMC_INPUTS ?= $(WORK_HOME)/inputs
export AMC_INPUTS
export AMC_FLOW = $(AMC_INPUTS)/flow
export AMC_SDC  = $(AMC_INPUTS)/constraints/amc_func.sdc

# SYNTHESIS
export VERILOG_FILES      = $(sort $(wildcard $(AMC_INPUTS)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(AMC_INPUTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7300
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT       = $(AMC_FLOW)/synth.tcl

# SRAM views come from the kit, since the platform folder lacks the 256x32
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

export CORNERS = slow fast

# FLOORPLAN
export MAKE_TRACKS        = $(AMC_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(AMC_FLOW)/fastroute.tcl
export PRE_FLOORPLAN_TCL  = $(AMC_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(AMC_FLOW)/floorplan.tcl
export TAPCELL_TCL        = $(AMC_FLOW)/tapcell.tcl
export PDN_TCL            = $(AMC_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(AMC_FLOW)/rail_stacks.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# PLACEMENT
export PLACE_DENSITY                      = 0.62
export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(AMC_FLOW)/rules.tcl
export PRE_GLOBAL_PLACE_TCL         = $(AMC_FLOW)/pre_global_place.tcl
export PRE_RESIZE_TCL               = $(AMC_FLOW)/rules.tcl
export PRE_DETAIL_PLACE_TCL         = $(AMC_FLOW)/rules.tcl
export POST_GLOBAL_PLACE_TCL        = $(AMC_FLOW)/global_place.tcl
export POST_RESIZE_TCL              = $(AMC_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL        = $(AMC_FLOW)/place_repair.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 500
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(AMC_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(AMC_FLOW)/post_cts.tcl

# Repair margins cover the gap between the flow's parasitics and the sign-off extraction on the
# worst endpoints (runs/gap-1).
export SETUP_SLACK_MARGIN     = 0.3
export HOLD_SLACK_MARGIN      = 0.08

# Design repair keeps a fifth of each slew and capacitance limit in hand: route-2's routed nets
# came out up to 13% over the capacitance limit and its placement estimates had met it.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(AMC_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(AMC_FLOW)/padding.tcl
export PRE_DETAIL_ROUTE_TCL  = $(AMC_FLOW)/pre_route.tcl

# The router's last iterations only circle round a few shorts at SRAM pins under a rail's via
# stack, so detailed routing stops after 20 iterations and two antenna rounds (run route-2).
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
# Decaps are placed before detailed routing (decap.tcl), and the rest of each row is filled with
# filler cells. The GDS carries no metal fill, which the chip adds.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL   = 0
export PRE_FINAL_REPORT_TCL = $(AMC_FLOW)/extraction.tcl
