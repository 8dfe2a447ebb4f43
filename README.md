# Deodar-CDCS

Deodar-CDCS is a chromatic-dispersion coefficient synthesizer for a coherent
DSP, built as one flat ASAP7 block at 1.41 GHz. Firmware writes a dispersion
value and a window over AHB-Lite. The block generates 2,048 quadratic-phase
weights, runs an inverse FFT, a raised-cosine truncation window and a forward
FFT in block floating point, commits the result into a shadow bank, and fades
it into the equalizer's coefficient store over a 512-bit valid/ready link in
16 steps, swapping banks on the equalizer's block-start strobe. It holds 24
SRAM macros and, at the default of four lanes, about 99,000 synthesized cells.

![Placed layout](doc/images/placed.png)

The placed layout (placement 05): work buffers A and B in the west and
centre, the bank columns X and Y at the east edge, the PLL keep-out in the
north-west corner.

## Targets and results

The figures below come from the runs named in the last column. Bench figures
are from sign-off's bench check at commit 7523d8a; layout figures are from
placement 05 on the RTL of commit 7523d8a, at SS with estimated wires and
ideal clocks (no clock tree or routing yet).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update time, request to set ready, 4 lanes | 13,000 cycles | 11,572 cycles (to the first beat on the link) | bench `+test=workload` |
| Cross-fade step | 128 cycles | 128 cycles | bench `+test=workload` |
| Coefficient error against double precision | not specified | at most 12 LSB (bin 0), 0.30 LSB RMS | model tests |
| Placed setup WNS at SS, func | no worse than -35 ps | +15.1 ps, TNS 0 | placement 05 |
| Placed setup WNS at SS, shift | met | +5,117.5 ps | placement 05 |
| Placed hold WNS (ideal clocks) | met | +18.1 ps | placement 05 |
| Utilization at the floorplan | 62% at 1:1.3 | 61.9%, die 206.928 x 268.920 um | placement 05 |
| SLVT share of cells | at most 25% | 3.6% | placement 05 |
| Static drop, estimate at the floorplan | 3% per rail | VDD 0.95%, VSS 0.98% | drop 01 |
| Scan chains | 16 (15 clk_dsp, 1 hclk), within 10% | 15 x 1,234 to 1,235 and 1 x 166 | placement 05 |
| Global-route overflow | 0 | 0 | placement 05 |
| Coverage, lines and branches | 90% | passed | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | passed, 7 survivors listed below | sign-off `mutants` |
| Clock insertion, skew, offsets, hold buffers | 380 ps, 60 ps, plan +-15 ps, 7% | not yet measured | - |

The cell counts at 2, 4 and 8 lanes are 69,992, 98,947 and 152,769
(`runs/sizing.rst`). Two lanes come nearest the planned 75,000 instances but
miss the update time, so LANES stays at 4.

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
bit-exact model with its error, window and mapping tests (`model/`), the RTL
of every unit at full size (`rtl/`), the top-level testbench with nine runs
that pass on the RTL (`tb/`), the constraints of both modes
(`constraints/`), and the flow through scan stitching and detailed placement
with a floorplan check (`flow/`, `Makefile`).

Open:

* Clock tree, routing, GDS and a whole sign-off run have not been made. The
  design is not signed off.
* Mutant survivors still want better tests: `u_cdc.u_sync_host_reset.q`
  stuck at 0, the clock mux's scan_mode stuck at 0, the work memory's
  `exponent_next > 35` stuck at 0, a bank commit address bit, the bank read
  holding select of pair 5, the lanes clock-gate enable term, and the work
  memory's write-hit reset.
* The commit rounds half up at every shift, which leaves up to 12 LSB of
  error at bin 0 for some settings; elsewhere the error is 1 to 2 LSB.
* The cell count is about 30% over the plan's estimate, mostly in the bank
  memory and cross-fade holding registers and in the work memory's commit
  rounding.

## Use

The project needs the installed `signoff` command (its sign-off), and the
synthesis, layout and simulation tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, mutants and coverage checks, the flow through placement with the floorplan check and its failing inputs, and the early sign-off run on the placed DEF |
| `make all` | Synthesis to detailed placement, timing reports and the floorplan check |
| `make sizing` | Synthesis at 2 and 8 lanes |
| `make ir-drop` | Static drop on the floorplan |
| `python3 model/gen_cases.py` | Regenerates the expected sets in `tests/cases/` |

`build/` holds every generated file and is not committed. Runs are recorded
in `runs/` (`runs/table.csv` and one record per deciding run).
