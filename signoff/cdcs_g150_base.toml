# ------------------------------------------------------------------------------
# cdcs_g150_base.toml  Sign-off configuration of the ECO-ready base of the
#                      1.50 GHz grade (clk_dsp 667 ps)
# ------------------------------------------------------------------------------
# The base is the grade's function, with the ID register's version bits on
# tie cells of their own, laid out anew in its copy (build/g150_base/src,
# made by make base-copy) with spare-cell clusters (specification, section
# 13). The spares need no entry here: their gates have tied inputs and open
# outputs, and their flip-flops, tied D and open outputs, are clock sinks.

include = ["signoff/cdcs_g150.limits.toml", "signoff/cdcs_sources.toml"]
name    = "cdcs-g150-base"
design  = "build/g150_base/design.json"

[files]
synth = "build/g150_base/src/build/flow/synth.v"
def   = "build/g150_base/src/build/route/final.def"
gds   = "build/g150_base/src/build/route/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints read clk_dsp's period from CDCS_DSP_PERIOD_PS, as the
# base flow gives it (grade/g150_base/block.mk).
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
# The base drops into release 1.2's place at the DSP top: its ports, pin
# shapes, pin order and outline are those of release 1.2's routed DEF, and
# so is all that M8, V8 and M9 carry, which is the supply grid alone.
[frozen]
start  = "build/g150/src/build/route/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "drop-in for release 1.2: same outline, pins and supply grid on M8 and M9"
