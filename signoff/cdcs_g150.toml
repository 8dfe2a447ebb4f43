# ------------------------------------------------------------------------------
# cdcs_g150.toml  Sign-off configuration of the 1.50 GHz grade (clk_dsp 667 ps)
# ------------------------------------------------------------------------------
# The grade is revision 1.1's function, laid out anew in its copy
# (build/g150/src, made by make g150-copy) with the grade's block setup.

include = ["signoff/cdcs_g150.limits.toml", "signoff/cdcs_sources.toml"]
name    = "cdcs-g150"
design  = "build/g150/design.json"

[files]
synth = "build/g150/src/build/flow/synth.v"
def   = "build/g150/src/build/route/final.def"
gds   = "build/g150/src/build/route/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints read clk_dsp's period from CDCS_DSP_PERIOD_PS, as the
# grade's flow gives it (grade/g150/block.mk).
[[mode]]
name = "func"
sdc  = ["constraints/cdcs_func.sdc"]
vars = { CDCS_DSP_PERIOD_PS = "667" }

[[mode]]
name = "shift"
sdc  = ["constraints/cdcs_shift.sdc"]
vars = { CDCS_DSP_PERIOD_PS = "667" }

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

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
# The grade drops into revision 1.1's place at the DSP top: its ports, pin
# shapes, pin order and outline are those of revision 1.1's routed DEF, and
# so is all that M8, V8 and M9 carry, which is the supply grid alone (signals
# and clocks stay on M2 to M7). The frozen pins item compares signal pins
# only; the grid's straps and vias on these layers are the feed points that
# the top connects to on every M9 strap.
[frozen]
start  = "build/rounding/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "drop-in for revision 1.1: same outline, pins and supply grid on M8 and M9"
