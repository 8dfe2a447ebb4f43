# ------------------------------------------------------------------------------
# cdcs.toml  Sign-off configuration of the flat block cdcs
# ------------------------------------------------------------------------------

include = ["signoff/cdcs.limits.toml", "signoff/cdcs_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/route/final.def"
gds   = "build/route/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cdcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdcs_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
modes  = ["func"]
reason = "asynchronous reset input, into the clears of the two-flop reset synchronizer, followed by two plain flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.request", "u_cdc.host_in_reset"]
reason = "request level and hclk reset state into clk_dsp, each through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.dsp_acknowledge", "u_sequencer.synth", "u_sequencer.commit_wait",
          "u_crossfade.fade_active", "u_crossfade.set_valid", "u_reset_sync.aligned[1]"]
reason = "acknowledge, status levels and clk_dsp reset state into hclk, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.request_disp", "u_ahb_regs.request_flat", "u_ahb_regs.request_taper"]
reason = "snapshot held stable while the request is high, captured on the synchronized request edge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite: the subordinate treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] is read"
