# ------------------------------------------------------------------------------
# cdcs_r14.toml  Sign-off configuration of release 1.4 (clk_dsp 667 ps)
# ------------------------------------------------------------------------------
# Release 1.4 is the base's function with the coefficient link's stall and
# the held STARTs mended and the version at 0x04, laid out anew in its copy
# (build/g150_r14/src, made by make r14-copy) with the base's spare-cell
# clusters (specification, section 14). The spares need no entry here.

include = ["signoff/cdcs_g150.limits.toml", "signoff/cdcs_sources.toml"]
name    = "cdcs-r14"
design  = "build/g150_r14/design.json"

[files]
synth = "build/g150_r14/src/build/flow/synth.v"
def   = "build/g150_r14/src/build/route/final.def"
gds   = "build/g150_r14/src/build/route/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints read clk_dsp's period from CDCS_DSP_PERIOD_PS, as the
# block setup gives it (grade/g150_r14/block.mk).
[[mode]]
name = "func"
sdc  = ["build/g150_r14/src/constraints/cdcs_func.sdc"]
vars = { CDCS_DSP_PERIOD_PS = "667" }

[[mode]]
name = "shift"
sdc  = ["build/g150_r14/src/constraints/cdcs_shift.sdc"]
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
          "u_crossfade.fade_active", "u_crossfade.set_valid", "u_reset_sync.aligned[1]",
          "u_cdc.queued"]
reason = "acknowledge, status levels, queued request and clk_dsp reset state into hclk, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.request_disp", "u_ahb_regs.request_flat", "u_ahb_regs.request_taper"]
reason = "snapshot held stable while the request is high or queued, captured on the synchronized request edge or at the queued request's start"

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
# Release 1.4 drops into release 1.3's place at the DSP top: its ports, pin
# shapes, pin order and outline are those of the base's routed DEF, and so
# is all that M8, V8 and M9 carry, which is the supply grid alone.
[frozen]
start  = "build/g150_base/src/build/route/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "drop-in for release 1.3: same outline, pins and supply grid on M8 and M9"
