# ------------------------------------------------------------------------------
# cdcs_rounding.toml  Sign-off configuration of revision 1.1
# ------------------------------------------------------------------------------

include = ["signoff/cdcs.limits.toml", "signoff/cdcs_sources.toml", "signoff/cdcs_rounding_frozen.toml"]
name    = "cdcs-rounding"
design  = "build/rounding/design.json"

[files]
synth = "build/rounding/splice/reference.v"
def   = "build/rounding/eco/final.def"
gds   = "build/rounding/eco/final.gds"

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

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# Release 1.0's routed DEF is the start. Cells outside the change set keep
# their places; the dead gates of the old cones are removed.
[frozen]
start = "build/route/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ------------------------------------------------------------------------------
# Goals of the revision
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_max_coef_error_lsb"
max    = 5

[[goal]]
figure = "bench_max_bin0_error_lsb"
max    = 1

# Cells that the change should take, from the splice of the cones (see the
# ECO's run record): 170 cone cells and up to two repair cells for each of
# the 22 changed endpoints; 99 old gates and up to one layout buffer for
# each endpoint; no cell of release 1.0 resized or moved.
[[goal]]
figure = "cells_added"
max    = 214

[[goal]]
figure = "cells_removed"
max    = 121

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
