# Deodar-CDCS

Deodar-CDCS is a chromatic-dispersion coefficient synthesizer for a coherent
DSP, built as one flat ASAP7 block at 1.41 GHz. Firmware writes a dispersion
value and a window over AHB-Lite. The block generates 2,048 quadratic-phase
weights, runs an inverse FFT, a raised-cosine truncation window and a forward
FFT in block floating point, commits the result into a shadow bank, and fades
it into the equalizer's coefficient store over a 512-bit valid/ready link in
16 steps, swapping banks on the equalizer's block-start strobe. It holds 24
SRAM macros and, at the default of four lanes, about 99,000 synthesized cells.

![Routed layout](doc/images/routed.png)

The routed layout: work buffers A and B in the west and centre, the bank
columns Y and X at the east edge, the PLL keep-out in the north-west corner.

## Status

The design is not signed off yet. The RTL has been frozen at commit 7523d8a
since the first whole sign-off run, which called for no RTL change. The
outline for 62% starting utilization at 1:1.3 from the frozen netlist is a
die of 206.928 x 268.920 um (55,647 um2), with a core of 202.608 x 264.6 um.

The first whole sign-off run (sign-off 01, on route 01 at commit 32059dd)
passed 25 checks, among them slack in both modes at SS, TT and FF, clocks,
DRC, LVS, routing, drop, equivalence with the synthesized netlist and the
RTL, crossings and gate-level simulation. It failed on four: structure
(scan_out still driven by the constant's output buffers, htrans[0] unread),
electrical (26 output ports without a buffer, scan-enable slew 343 ps against
320), a stale pending row, and the missing run record. The fixes are in the
flow since commit d083fa2 (`runs/signoff_01.rst`), and CI's layout and timing
groups run on the fixed layout at every landing. A whole run on the fixed
layout has not completed in this state of the repository, so the block is
not signed off.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/table.csv` and one record per deciding run). Timing figures are
extracted, at the corner named, and rest on the macros' typical-only timing
view, so paths through the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update time at four lanes | 13,000 cycles | 11,572 cycles (START to the first beat on the link) | bench `+test=workload`, sign-off 01 |
| Cross-fade step | 128 cycles | 128 cycles | bench `+test=workload`, sign-off 01 |
| Setup slack, func, SS / TT / FF | >= 0 | +6.4 / +115.0 / +169.6 ps | sign-off 01 |
| Hold slack, func, SS / TT / FF | >= 0 | +18.2 / +11.2 / +6.0 ps | sign-off 01 |
| Setup and hold slack, shift, SS / FF | >= 0 | +5,483.6 ps, hold +6.0 ps (FF) | sign-off 01 |
| clk_dsp insertion delay, SS / FF | 380 ps | 303.7 / 211.1 ps | route 01, `make skew-report` |
| clk_dsp skew, SS / FF | 60 ps | 22.5 / 18.7 ps | route 01, `make skew-report` |
| Macro offset, 24 macros, SS | -60 +- 15 ps | -54.8 to -48.6 ps | route 01, `make skew-report` |
| Macro offset, 24 macros, FF | -35 +- 15 ps | -47.7 to -41.2 ps | route 01, `make skew-report` |
| Port registers against the mean | 0 +- 15 ps | +4.8 ps (clk_dsp), -1.3 ps (hclk) at SS | route 01, `make skew-report` |
| Port skew (sign-off's clocks check) | ASAP7: 5% or 30 ps | 23.9 ps | sign-off 01 |
| Hold buffers | 7% of cell area | 0.73% (1,454 buffers, 117.7 um2) | route 01, `make hold-area` |
| SLVT share of cells | 25% | 15.5% | route 01, `make vt-share` |
| Starting utilization at 1:1.3 | 62% | 61.9% at the floorplan, 62.4% placed | placement 05, sign-off 01 |
| Static drop per rail | 3% | 1.56% (fed over the M9 pins); 0.95% VDD, 0.98% VSS at the floorplan with 20 um feed points | sign-off 01; drop 01 |
| Router violations, DRC, LVS | none | 0, 0 (95,111 stock markers), LVS passed | sign-off 01 |
| Signals on M1 to M7, M8 and M9 power only | yes | passed | sign-off 01 routing, `make check-floorplan` |
| Equivalence of the routed netlist with the RTL | proved | passed (scan held off) | sign-off 01 equiv and rtl, `make eqcheck` |
| Coverage, lines and branches | 90% | 99.9%, 98.9% | sign-off 01 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off 01 |
| Power on the workload, TT | not limited | 269.2 mW (macros 222.9 mW) | sign-off 01 |
| Coefficient error against double precision | not specified | at most 12 LSB (bin 0), 0.30 LSB RMS | model tests |

The cell counts at 2, 4 and 8 lanes are 69,992, 98,947 and 152,769
(`runs/sizing.rst`). Two lanes come nearest the planned 75,000 instances but
miss the update time, so LANES stays at 4.

## Open

* The block is not signed off: a whole sign-off run on the layout with the
  fixes of sign-off 01 has not completed (see Status).
* Mutant survivors: the hclk reset-state synchronizer into clk_dsp (its
  qualification is redundant with the request level, so no port shows it),
  the cross-fade and lanes clock-gate enables stuck on (power only), an
  exponent above 35 (unreachable, since the exponent stays near 14), and the
  work memory's write-hit reset (believed unobservable, not proved).
* sign-off's rtl check proves all but 1,326 of 58,837 compare points; those,
  in the butterflies' product registers, rest on 20,000 random cycles.
* The commit rounds half up at every shift, which leaves up to 12 LSB of
  error at bin 0 for some settings. Elsewhere the error is 1 to 2 LSB.
* The macro offset at SS sits 5 to 11 ps short of the plan's -60 ps, inside
  its tolerance.
* The global router reports about 70 gcell edges over its 25% reserve at the
  work-buffer channel corners, none short of tracks.
* Paths through the macros are estimates, because their timing view is
  typical only.
* The cell count is about 30% over the plan's estimate, mostly in the bank
  memory and cross-fade holding registers and in the work memory's commit
  rounding.
* The hand-off views for the DSP top (LEF abstract, Liberty at each corner,
  pin order) are not built yet. The routed database, DEF, netlist and GDS are
  built by `make finish`, and sign-off extracts SPEF at both corners.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` holds every generated file and is not
committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, sign-off's function checks, the flow to GDS with the floorplan, skew, hold-buffer and Vt checks and their failing inputs, the four-state and scan shift simulations, sign-off's early run and its layout and timing groups, and the equivalence of the routed netlist with the RTL |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make all` | Synthesis to detailed placement, timing reports and the floorplan check |
| `make finish` | Clock tree, routing, repair, fill and GDS |
| `make skew-report hold-area vt-share` | The skew plan, hold-buffer and SLVT checks on the routed layout |
| `make eqcheck` | Equivalence of the placed netlist with the RTL (`EQ_DB` names another database) |
| `make fourstate scan-sim` | Four-state reset simulation, scan shift through every chain |
| `make sizing ir-drop` | Synthesis at 2 and 8 lanes; static drop on the floorplan |
| `python3 model/gen_cases.py` | Regenerates the expected sets in `tests/cases/` |

The documents are `doc/specification.rst` (the specification),
`doc/interface.rst` (ports, registers and protocols), `doc/skew_plan.rst`
(scheduled clock offsets and their achieved values) and
`doc/design_review.rst`.
