# ------------------------------------------------------------------------------
# config.mk : settings of the layout flow, by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_TOP             := dme_rp
export PLATFORM_DIR           := $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_REF                := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cell views of the flow's platform, which sign-off reads too; the SRAM's
# views come from the kit
export TECH_LEF               := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF               := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB               := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LEF               := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export SRAM_SLOW_LIB          := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export SRAM_MASTER            := RM_IHPSG13_1P_256x32_c2_bm_bist
export PLATFORM_RC_FILE       := $(PLATFORM_DIR)/setRC.tcl
export RC_FILE                := flow/rc.tcl

# Hold corner and the typical corner of the clock slew limit
export FAST_LIB               := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB          := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB                := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIB           := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export SIGNOFF_SDC_DIR        := /opt/signoff

export FUNC_SDC               := constraints/func.sdc
export THREADS                ?= 8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization is placed cell area over the core less the macros. Until the
# outline is frozen the core follows the synthesized area and this margin:
# the scan swap adds about 19% and placement repair about 7%, so the placed
# area came to 27% above the synthesized area at 13 lanes.
export CORE_UTILIZATION       := 59
export UTILIZATION_TOLERANCE  := 3
export PLACED_AREA_GAIN       := 28
export CORE_ASPECT            := 0.75
export CORE_MARGIN            := 12
# Outline frozen at RTL freeze, width and height of the core in um: the macro
# area and run 13's placed cell area (2,456,008 um2) at 59%, near 4:3
export CORE_SIZE              ?= 2583.36 1939.14

export CHANNEL_WIDTH          := 80
export MACRO_HALO             := 2
# Rows above and below a macro keep further off: with 2 um, the kit's rule
# NW.b1 (1.8 um of p-well between n-wells of different nets) failed at four
# macro edges on run 15, where a row of ties sat 2.18 um from the macro
export MACRO_HALO_Y           := 4
export SPINE_MIN_WIDTH        := 150
export SPINE_MAX_WIDTH        := 600
# The edge timer's sample times added about 140 registers to each tile. At
# 78% the west regions then took the whole width of their stripes, and the
# final global route left 34 gcell edges over the adjusted capacity at the
# west column's channel mouths, with recovery into lane 3's capture
# registers 0.201 ns short (run 50). At 84% the regions fill about 93% of
# the stripe width, as 78% did before.
export REGION_DENSITY         := 84
# The spine's vertical routes were full from 550 to 1,650 um on run 20: the
# association engine's own nets and the lanes' report and register buses that
# cross it share two vertical layers. The spine's width follows one over its
# density at the same region heights. At 68% the final global route left 2
# gcell edges over the adjusted capacity, at 56% 0 to 2 by the draw; at 50%,
# with the report arbiter in the middle spine, 0, and 0.8% of the die above
# what detailed routing can fill, against 2.3 to 3.2% (runs 21 to 28).
export SPINE_DENSITY          := 50
# The engine's own vertical routes left one gcell edge over the adjusted
# capacity in the middle spine at 50% (run 51), and a wider spine moved it
# into a west stripe (run 53). The middle region takes the spine's free
# height at a lower density instead, which keeps the spine's width.
export ENGINE_DENSITY         := 45
export REGION_GAP             := 10
export PIN_FILE               := flow/pins.txt
export PIN_LAYER              := Metal4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export RAIL_WIDTH             := 0.44
export STRAP_WIDTH            := 2.2
export STRAP_PITCH            := 75.6
export MACRO_STRAP_WIDTH      := 2.0
export MACRO_STRAP_PITCH      := 20.0
# The via stacks from the rails to a TopMetal1 strap block about ten of the
# 22 vertical tracks of a gcell on Metal2 and Metal4. At two via columns a
# stack, 3.5% more vertical tracks are left to the router (run 23).
export GRID_VIA_COLUMNS       := 2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS            := 8
export LOCKUP_CELL            := sg13g2_dllrq_1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      := Metal2
export MAX_ROUTING_LAYER      := Metal5
export PLACE_DENSITY          := 0.65
export PLACE_SEED             := 1
# Buffer at each port that buffer_ports leaves out
export PORT_BUFFER_CELL       := sg13g2_buf_4
export DONT_USE_CELLS         := sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp \
                                 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree, so no cluster is larger
export CTS_CLUSTER_SIZE       := 8
export CTS_BUFFER             := sg13g2_buf_8
export CLOCK_TRIM_CELLS       := sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
# Each SRAM clock pin leads its bank's registers by this much, within the
# tolerance, so that the read data reach their capture registers in time
export SRAM_CLOCK_ADVANCE     := 0.7
export SRAM_ADVANCE_TOLERANCE := 0.1
export HOLD_SLACK_MARGIN      := 0.1
export CLOCK_LEAF_SLEW        := 0.18
export SCAN_IN_DELAY_CELL     := sg13g2_dlygate4sd3_1
export SCAN_IN_DELAY_CELLS    := 2

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export ROUTE_MIN_LAYER        := Metal1
export ROUTE_MAX_LAYER        := Metal5
export LAYER_ADJUST_METAL2    := 0.35
export LAYER_ADJUST_METAL3    := 0.15
export LAYER_ADJUST_UPPER     := 0.05
export RCX_RULES              := $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTE_TIME_LIMIT       := 4500
export ANTENNA_CELL           := sg13g2_antennanp
export ANTENNA_MARGIN         := 30
export ECO_HOLD_MARGIN        := 0.03
# Last fixes on the routed database: delay cells added at each chain head,
# repair rounds, their margin on setup slack, slow stages, and sign-off's capacitance
# factors at the slow and fast corners
export FIX_SCAN_IN_CELLS      := 1
export FIX_ROUNDS             := 3
export FIX_SETUP_MARGIN       := 0.15
# A stage of a late path slower than this whose driver has no larger size is
# buffered beside its driver
export FIX_SLOW_STAGE         := 0.5
export FIX_STAGE_BUFFER       := sg13g2_buf_8
export SLOW_CAP_SCALE         := 1.12
export FAST_CAP_SCALE         := 0.88
# Plain fill only, because decap cells break the Metal1 spacing rule M1.b
export FILL_CELLS             := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

export KLAYOUT_TECH           := $(PLATFORM_DIR)/sg13g2.lyt
export CELL_GDS               := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                                 $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
