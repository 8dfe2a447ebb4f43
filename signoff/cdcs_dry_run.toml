# ------------------------------------------------------------------------------
# cdcs_dry_run.toml  Sign-off configuration of the metal-only ECO dry run on
#                    the base of the 1.50 GHz grade
# ------------------------------------------------------------------------------
# The dry run is the base's function with the changes of its patches
# (eco/dry_run/README.rst), made on the base's routed layout in the metal
# layers alone (eco/metal.mk). Its reference netlist is the base's
# synthesized netlist with the patched copy's cones spliced in. It is not
# a release.

include = ["signoff/cdcs_g150.limits.toml", "signoff/cdcs_sources.toml"]
name    = "cdcs-dry-run"
design  = "build/dry_run/design.json"

[files]
synth = "build/dry_run/splice/reference.v"
def   = "build/dry_run/eco/final.def"
gds   = "build/dry_run/eco/final.gds"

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
# Frozen base
# ------------------------------------------------------------------------------
# A metal-only change: the base's cells in their places, fill included, and
# its ports, pins, pin order, outline and all that M8, V8 and M9 carry.
[frozen]
start  = "build/g150_base/src/build/route/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "metal-only ECO on the base: every cell stays, and the supply grid on M8 and M9 with it"

# ------------------------------------------------------------------------------
# Goals of the dry run
# ------------------------------------------------------------------------------
# Spares take the change, so no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
