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
export RC_FILE                := $(PLATFORM_DIR)/setRC.tcl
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
# Frozen outline, width and height of the core in um (empty until RTL freeze)
export CORE_SIZE              ?=

export CHANNEL_WIDTH          := 80
export MACRO_HALO             := 2
export SPINE_MIN_WIDTH        := 150
export SPINE_MAX_WIDTH        := 600
export REGION_DENSITY         := 78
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
export DONT_USE_CELLS         := sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp \
                                 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*
