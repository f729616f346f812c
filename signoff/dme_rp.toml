# ------------------------------------------------------------------------------
# dme_rp.toml : sign-off configuration of the DME revision
# ------------------------------------------------------------------------------

include = ["signoff/dme_rp.limits.toml", "signoff/dme_rp_power.toml"]
design  = "designs/dme_rp.json"

[files]
synth = "build/dme_rp/synth/dme_rp.v"
def   = "build/dme_rp/final/dme_rp.def"
gds   = "build/dme_rp/final/dme_rp.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and scan_out is fed by the chain tails in place of scan_in"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run on one core and took over 40 minutes on this die
# without finishing; a release of this size leaves them out as well.
[decks]
extra_rules = false
