# =============================================================================
# config.mk : OpenROAD-flow-scripts settings for cobar_mob on ASAP7
# =============================================================================
# Paths are relative to the repository root, where flow.mk runs the flow.

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME             = cobar_mob
export DESIGN_NICKNAME         = cobar_mob
export PLATFORM                = asap7
export VERILOG_FILES          ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = constraints/cobar_mob_flow.sdc
export COBAR_SDC               = constraints/cobar_mob_flow.sdc

# The RTL's own BANK_DEPTH applies unless one is given for a size count.
ifneq ($(BANK_DEPTH),)
export VERILOG_TOP_PARAMS      = BANK_DEPTH $(BANK_DEPTH)
endif

# -----------------------------------------------------------------------------
# Register-file macros
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY         = fake.*

# -----------------------------------------------------------------------------
# Corners and threshold voltages
# -----------------------------------------------------------------------------
# Synthesis maps at the slow corner. The register files have one typical
# view, which serves both corners. SLVT is read for the clock tree alone:
# flow.mk bars it from synthesis and repair, and the tree script places its
# buffers and gates by name.

export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT            = LVT RVT SLVT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS  = 1111
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_CANONICALIZE_TCL  = flow/synth_gating.tcl
export COBAR_CLOCK_GATING     ?= 1
export POST_SYNTH_TCL          = flow/synth_count.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is frozen: 52% of the frozen netlist at 1.6:1 gave 505 rows
# and a die of 222.48 x 139.05 um, with margins of five rows and forty sites.
# The pins go in through the footprint hook, before the macros are placed
# against them. Tapcell cuts the rows 2 um around each macro, which is the
# macro keep-out.

export COBAR_UTILIZATION       = 52
export COBAR_ASPECT_RATIO      = 1.6
export COBAR_DIE_AREA          = 0 0 222.48 139.05
export COBAR_CORE_AREA         = 2.16 1.35 220.32 137.70
export PRE_FLOORPLAN_TCL       = flow/floorplan.tcl
export FOOTPRINT_TCL           = flow/pins.tcl
export POST_FLOORPLAN_TCL      = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = flow/macros.tcl
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export PDN_TCL                 = flow/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.62
export PRE_GLOBAL_PLACE_TCL    = flow/set_rc.tcl
export PRE_RESIZE_TCL          = flow/set_rc.tcl
export PRE_DETAIL_PLACE_TCL    = flow/set_rc.tcl
export POST_GLOBAL_PLACE_TCL   = flow/scan_stitch.tcl
export POST_RESIZE_TCL         = flow/place.tcl
export POST_DETAIL_PLACE_TCL   = flow/place_report.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The clk tree is built by the pre-tree hook: trunk, H-tree, split register
# clock gates, leaf buffers and macro taps (specification, section 9). The
# tree builder is given the axi_clk net alone, and the post-tree hook reports
# the macro lead, delays axi_clk to clk and repairs timing, once the
# constraints are read again with the tree built.

export CTS_ARGS                = -clk_nets axi_clk -sink_clustering_enable -repair_clock_nets \
                                 -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 20 \
                                 -sink_clustering_max_diameter 40
export PRE_CTS_TCL             = flow/clock_prepare.tcl
export POST_CTS_TCL            = flow/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING  = 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Both corners are repaired, setup at the slow one and hold at both. The
# margins cover the gap between the placement estimate and extraction on the
# routed database of run 12: near-critical hold endpoints (under 20 ps) were
# up to 12.4 ps better in the estimate at the 99th percentile, and pins over
# 200 ps of slew up to 1.44 times worse once extracted, which a 30% slew
# margin covers.

export HOLD_SLACK_MARGIN       = 12
export SLEW_MARGIN             = 30

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Signals stop at M7. M8 and M9 carry only the supply mesh.

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_GLOBAL_ROUTE_TCL    = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = flow/global_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL    = flow/detail_route.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
# Rows are filled with filler cells only, because decaps placed after routing
# can break spacing to the wires.

export FILL_CELLS              = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL    = flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL   = flow/final_timing.tcl
