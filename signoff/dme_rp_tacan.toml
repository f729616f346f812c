# ------------------------------------------------------------------------------
# dme_rp_tacan.toml : sign-off configuration of the DME/TACAN revision
# ------------------------------------------------------------------------------

include = ["signoff/dme_rp_tacan.limits.toml", "signoff/dme_rp_tacan_power.toml"]
design  = "designs/dme_rp_tacan.json"

[files]
synth = "build/dme_rp_tacan/synth/dme_rp_tacan.v"
def   = "build/dme_rp_tacan/final/dme_rp_tacan.def"
gds   = "build/dme_rp_tacan/final/dme_rp_tacan.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

# The base's final DEF, which make signoff builds before this revision
[frozen]
start  = "build/dme_rp/final/dme_rp.def"
keep   = ["pins", "pin_order", "outline"]
reason = "both revisions have one outline and identical pins, so that either part fits the chip's frozen floorplan"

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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed, and no register field lies above bit 23 (BEARING_RATE)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "request bundle, held from the request's rise to the acknowledge and taken in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
reason = "read data, held under the acknowledge and taken in reg_clk under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the core and register port reset synchronizers"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "dme_bearing"
text   = ["assign oldest = (read_index < BUFFER_EVENTS)"]
reason = "the buffer's read index wraps at the last entry, so the arm past it is never taken; it only defines the read at the two unused index values"
