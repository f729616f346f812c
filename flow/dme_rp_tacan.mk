# ------------------------------------------------------------------------------
# dme_rp_tacan.mk : settings of the DME/TACAN revision, by stage
# ------------------------------------------------------------------------------

# Read after config.mk, whose settings these replace for this revision only.
# The outline, pins, macro columns, grid and every stage script are shared.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The specification's target for the final drop in the base's frozen core
export CORE_UTILIZATION       := 64

# The correlator gets a region of its own
export BEARING_UNITS          := g_bearing\.u_bearing

# The tiles' event words reach the correlator on registered chains along the
# stripes. Each tile's stage joins the tile's region, and the west chain's hop
# across the spine joins the north spine. With the words ORed without a
# register, about 390 nets crossed into the correlator's region at its
# south-west corner, and the final global route left 18 gcell edges over
# capacity there (run 38).
export CHAIN_UNITS            := g_bearing\.g_chain
export HOP_UNITS              := g_bearing\.u_hop

# Each region's flops without a reset take a tie cell in the region. With the
# one tie net of synthesis, repair's buffer tree entered the correlator's
# region along the east column's SRAM edge, where the last gcell edge over
# capacity stood (run 39).
export TIE_BY_REGION          := 1

# The spine's density, at which the correlator's 129,500 um2 of cells take
# 618 of the 644 um above the east column
export BEARING_DENSITY        := 50

# In the spine south of the engine, the correlator widened the spine to
# 453 um, which left the west stripes too narrow for their tiles at 78% (up
# to 84.5%). Placement then fell 6,354 sites short, its second slew repair
# added 18,034 buffers and setup ended at -39.4 ns. Over the lower column
# top (the east one) it leaves the spine as the base has it.
export BEARING_PLACE          := column_top

# The tiles grew to 162,000 um2 of cells each. At the base's 78% the west
# regions took the whole width of their stripes and left no strip at the
# channel mouths. The final global route then left 77 gcell edges over the
# adjusted capacity, and 52 of the 61 places in its congestion report lay at
# the west column's channel mouths and in its channels. At 82% the stripes
# were filled to 90% of their width, as in the base, and 10 edges were left.
# The edge timer's sample times then added about 140 registers to each tile,
# and at 82% the regions again took the whole width of their stripes: 67
# edges were left, 50 of the 56 places along the east column's inner edge and
# at the die's east edge (run 50). At 88% each region fills about 96% of its
# stripe, as 82% did before.
export REGION_DENSITY         := 88

# At 78% the spine's width rule gave 331 um for the larger tiles, at 82% it
# gives 348 um. Run 28's middle spine at 343 um carried a mean of 15.7
# vertical routes per gcell edge with no overflow, so the spine never goes
# below that width. At 325 um the middle spine left 2 edges (run 52).
export SPINE_MIN_WIDTH        := 344

# The engine's region spread to 45% over the spine's free height moved the
# report arbiter away from the south reset synchronizer, whose recovery path
# into it then missed by 0.999 ns after global routing (run 54). At the
# spine's 344 um the engine keeps the spine's density.
export ENGINE_DENSITY         := 50

# The test-mode mux behind lane 2's reset synchronizer, left free, was placed
# in the spine 300 um from its lane, and recovery into lane 2's capture
# registers missed by 2.43 ns after 40 buffers of slew repair. Each such mux
# joins the region of its synchronizer.
export RESET_MUX_JOIN         := 1

# ------------------------------------------------------------------------------
# Fix stage
# ------------------------------------------------------------------------------

# Run 35's fix stage read -0.029 ns after its first round and -0.153 ns after
# its third: every round buffered the engine's command nand2 again, so five
# buffers stood in a row beside it, and two log capture registers, which keep
# their size in the channel, drove 316 fF to the log readout against a limit
# of 300. Each slow stage is now buffered once, the capture registers' loads
# get a buffer, and a fourth round follows.
export FIX_ROUNDS             := 4
export FIX_SLOW_STAGE_ONCE    := 1
export FIX_LIMIT_BUFFER       := 1

# Run 36 signed off at -0.036 ns on one event word from lane 0 to the
# correlator, where setup repair had left two inv_1 on 2 mm of wire (1.2 and
# 1.7 ns). A slow stage that has a larger size now takes it.
export FIX_SLOW_STAGE_SIZE    := 1

# ------------------------------------------------------------------------------
# Gate-level checks
# ------------------------------------------------------------------------------

# Chain lengths of the scan shift check: 30,340 scan flops in eight chains
SCAN_LENGTHS                  := 3792 3793

# ------------------------------------------------------------------------------
# Open items and sign-off
# ------------------------------------------------------------------------------

# The own checks' open items of this revision carry this prefix in
# signoff/pending, so that the base's rows never cover them
PENDING_PREFIX                := tacan_

# The base's final DEF, from which [frozen] compares pins and outline
FROZEN_BASE                   := dme_rp
FROZEN_START                   = $(BUILD_ROOT)/$(FROZEN_BASE)/final/$(FROZEN_BASE).def
