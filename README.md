# Deodar-CDCS

Deodar-CDCS is a chromatic-dispersion coefficient synthesizer for a coherent
DSP, built as one flat ASAP7 block at 1.41 GHz. Firmware writes a dispersion
value and a window over AHB-Lite. The block generates 2,048 quadratic-phase
weights, runs an inverse FFT, a raised-cosine truncation window and a forward
FFT in block floating point, commits the result into a shadow bank, and fades
it into the equalizer's coefficient store over a 512-bit valid/ready link in
16 steps, swapping banks on the equalizer's block-start strobe. It holds 24
SRAM macros and, at the default of four lanes, about 98,000 synthesized cells.

![Routed layout](doc/images/routed.png)

The routed layout: work buffers A and B in the west and centre, the bank
columns Y and X at the east edge, the PLL keep-out in the north-west corner.

## Status

The block is signed off. The whole sign-off run on route 04 (sign-off 03,
layout and configuration of commit 31a969a, run in a clean clone with the
locked limits beside it) ended in SIGNOFF PASS with 28 checks passed, lock
included, and frozen, antenna, rebuilt, levels, faults and record not
applicable (the run wrote `runs/signoff.csv` with `--record`). The
project's own checks pass on the same build: floorplan and keep-out, skew
plan, hold-buffer area, SLVT share, four-state reset, reset alignment, scan
shift, the equivalence of the routed netlist and the hand-off views.
`runs/signoff_03.rst` holds the verdict lines and figures.

The RTL was frozen at commit 7523d8a and reopened once, for the reset
synchronizer (commit c868924): its asynchronous clear reached synchronous
reset inputs and clock-gate enables between clock edges, so two plain flops
now follow it. The outline did not change: a die of 206.928 x 268.920 um
(55,647 um2) with a core of 202.608 x 264.6 um, for 62% starting
utilization at 1:1.3.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/table.csv` and one record per deciding run). Timing figures are
extracted, at the corner named, and rest on the macros' typical-only timing
view, so paths through the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update time at four lanes | 13,000 cycles | 11,572 cycles (START to the first beat on the link) | bench `+test=workload`, sign-off 03 |
| Cross-fade step | 128 cycles | 128 cycles | bench `+test=workload`, sign-off 03 |
| Setup slack, func, SS / TT / FF | >= 0 | +30.0 / +132.0 / +178.2 ps | sign-off 03 |
| Hold slack, func, SS / TT / FF | >= 0 | +19.5 / +12.1 / +6.1 ps | sign-off 03 |
| Setup and hold slack, shift, SS / FF | >= 0 | +5,402.5 ps, hold +6.7 ps (FF) | sign-off 03 |
| clk_dsp insertion delay, SS / FF | 380 ps | 319.5 / 225.0 ps | route 04, `make skew-report` |
| clk_dsp skew, SS / FF | 60 ps | 26.9 / 26.5 ps | route 04, `make skew-report` |
| Macro offset, 24 macros, SS | -60 +- 15 ps | -57.4 to -53.8 ps | route 04, `make skew-report` |
| Macro offset, 24 macros, FF | -35 +- 15 ps | -48.4 to -44.0 ps | route 04, `make skew-report` |
| Port registers against the mean | 0 +- 15 ps | worst -6.9 ps SS, +8.2 ps FF (clk_dsp); -3.0 ps (hclk) | route 04, `make skew-report` |
| Port skew (sign-off's clocks check) | ASAP7: 5% or 30 ps | 7.2 ps SS, 8.3 ps FF (clk_dsp) | sign-off 03 |
| Hold buffers | 7% of cell area | 0.82% (1,665 buffers, 132.5 um2 of 16,151.7) | route 04, `make hold-area` |
| SLVT share of cells | 25% | 11.1% | route 04, `make vt-share` |
| Starting utilization at 1:1.3 | 62% | 61.9% at the floorplan | placement 05 |
| Static drop per rail | 3% | 1.69% VDD, 1.55% VSS (11.8 mV), fed at 654 points on every M9 strap at a 20 um pitch | sign-off 03 |
| Router violations, DRC, LVS | none | 0, 0 (stock markers only), LVS passed | sign-off 03 |
| Signals on M1 to M7, M8 and M9 power only | yes | passed | sign-off 03 routing, `make check-floorplan` |
| Equivalence of the routed netlist with the RTL | proved | passed (scan held off) | sign-off 03 equiv and rtl, `make routed-equivalence` |
| Coverage, lines and branches | 90% | 99.9%, 98.9% | sign-off 03 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off 03 |
| Power on the workload, TT | not limited | 269.3 mW | sign-off 03 |
| Coefficient error against double precision | not specified | at most 12 LSB (bin 0), 0.30 LSB RMS | model tests |

Synthesis gives 97,952 cells at four lanes (sign-off 03). The counts at 2,
4 and 8 lanes before the reset change were 69,992, 98,947 and 152,769
(`runs/sizing.rst`). Two lanes come nearest the planned 75,000 instances but
miss the update time, so LANES stays at 4.

The hand-off views are built by `make views` from the routed database:
`build/views/cdcs.lef` (abstract, 642 signal pins and the supply pins on M8
and M9) and `cdcs_ss.lib`, `cdcs_tt.lib` and `cdcs_ff.lib`, each written in a
session with only its own corner loaded and without the input driver in the
constraints. On route 04, coef_valid's clock-to-output rise at the views'
first table point is 450.5 / 345.9 / 289.5 ps at SS / TT / FF. The views are
for mode func only, the macros' arcs in the SS and FF views rest on their
typical view, the delay arcs carry no derate, and clock uncertainty is left
to the top.

## Open

* Mutant survivors in sign-off 03 (27 of 30 and 18 of 20 caught, above the
  limits): the cross-fade and lanes clock-gate enables stuck on (power only,
  no port shows them), an exponent above 35 held off (unreachable, since the
  exponent stays near 14), a constant 9 turned to 8 in the sequencer's word
  mapping (equivalent, because the branch before it already takes
  k = 9 - s, though sign-off did not prove it), and the exponent-update flag
  set instead of cleared in reset (believed unobservable, because the first
  pass of every update loads the exponent afresh, not proved).
* Two faults of the request crossing are not seen by the top-level bench,
  because RTL simulation has no crossing delay: a snapshot cleared
  synchronously by hresetn, and an arming flag kept through a clk_dsp reset
  of the minimum length. The design has neither (the snapshot has no reset,
  and the arming flag is cleared in reset); the handshake unit bench shows
  the second with a reset shorter than the minimum.
* sign-off's rtl check proves 17,252 of 18,666 registers' next states; the
  other 1,414, in the butterflies' product registers, rest on 64 random runs
  of 20,000 cycles.
* The commit rounds half up at every shift, which leaves up to 12 LSB of
  error at bin 0 for some settings. Elsewhere the error is 1 to 2 LSB.
* The global router reports 87 gcell edges over its 25% reserve at the
  work-buffer channel corners, none short of tracks.
* Paths through the macros are estimates, because their timing view is
  typical only.
* The cell count is about 30% over the plan's estimate, mostly in the bank
  memory and cross-fade holding registers and in the work memory's commit
  rounding.
* The timing views keep arcs to scan_out, which the func constraints cut,
  because the view writer passes by exceptions written with `-to`. Their
  minimum period for clk_dsp (709 ps at SS) reads higher than flat timing
  (681 ps), and the cause is not traced.
* hresetn must assert and release synchronously to hclk (interface,
  section 2). A system that asserts it asynchronously, as AMBA allows, must
  synchronize it first.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` holds every generated file and is not
committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, sign-off's function checks, the flow to GDS with the floorplan, skew, hold-buffer and Vt checks and their failing inputs, the four-state, reset-alignment and scan shift simulations, the hand-off views and their check, sign-off's early run and its layout and timing groups, and the equivalence of the routed netlist with the RTL |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make all` | Synthesis to detailed placement, timing reports and the floorplan check |
| `make finish` | Clock tree, routing, repair, fill and GDS |
| `make skew-report hold-area vt-share` | The skew plan, hold-buffer and SLVT checks on the routed layout |
| `make equivalence` | Equivalence of the placed netlist with the RTL (`EQ_DB` names another database) |
| `make fourstate scan-sim` | Four-state reset simulation, scan shift through every chain |
| `make reset-sync` | The clk_dsp reset changes only at a clock edge, within its edge counts (`reset-sync-fails` sees it reject an unaligned synchronizer) |
| `make views` | LEF abstract and SS, TT and FF timing views of the routed block in `build/views/`, checked against the RTL's ports (`views-fails` sees the check reject bad views) |
| `make sizing ir-drop` | Synthesis at 2 and 8 lanes; static drop on the floorplan |
| `python3 model/gen_cases.py` | Regenerates the expected sets in `tests/cases/` |

The documents are `doc/specification.rst` (the specification),
`doc/interface.rst` (ports, registers and protocols), `doc/skew_plan.rst`
(scheduled clock offsets and their achieved values) and
`doc/design_review.rst`.
