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

The routed layout of release 1.0 (sign-off 05): work buffers A and B in the
west and centre, the bank columns Y and X at the east edge, the PLL keep-out
in the north-west corner.

Five releases stand in this repository: 1.0 (tag `v1.0`), revision 1.1
with the butterflies' pre-shifts rounded half to even as a functional ECO
(tag `v1.1`), 1.2, the 1.50 GHz grade of revision 1.1 with clk_dsp at
667 ps (tag `v1.2`), 1.3, the grade's ECO-ready base with spare cells and a
metal-only ECO flow proved by a dry run (tag `v1.3`), and 1.4, the base with
the coefficient link's stall and the STARTs held after hresetn mended, laid
out anew (tag `v1.4`). `make signoff` rebuilds 1.0, 1.2, the base and 1.4
and signs off 1.0, the base and 1.4, as sign-off 10 did on a fresh clone of
commit 34e33e1 (`runs/signoff_10.rst`); revision 1.1's ECO, the grade's sign-off and the dry
run run at commit e7905b8 (`v1.3`), where sign-off 09 signed off all five
configurations of that time.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from sign-off 05
and release run 02 on commit cee4ae4, built from a fresh clone with an empty
build folder at eight threads (`runs/signoff_05.rst`). The tagged commit
differs from cee4ae4 only in the README, the run records and the datasheet's
references to the run. Both runs ended in SIGNOFF PASS with the locked
limits beside them, the goals judged and the record compared with
`runs/signoff.csv`, and the release run had nothing open. Every target in
"Targets and results" is met. What stays open is listed under "Open", and
`make handoff` builds the hand-off set from a clean checkout.

## Revision 1.1

Revision 1.1 rounds the butterflies' pre-shifts half to even, keeps the
commit's rounding half up, and reads 0x02 in the ID register's version field
(specification, sections 4.6, 4.8 and 4.10; interface, ID register). It is
made as a functional ECO on release 1.0's routed layout, which stays exactly
buildable: its RTL, tests, constraints and flow scripts are unchanged, and
the revision lives as patches in `eco/rounding/` that make applies to a copy
of the sources (`make rounding-copy`). Release 1.1 is the commit tagged
`v1.1`. The figures below come from ECO 01 and revision sign-off 01 on
commit 6fe2faf (`runs/eco_01.rst`), on release 1.0's build of the same
commit, and revision sign-off 03 on a fresh clone of commit e6ad82b gave
every one of them again (`runs/signoff_06.rst`). The ECO adds 197 cells,
removes 98, resizes and moves none, and keeps the wiring of all 477 clock
nets.

![Routed layout of revision 1.1](doc/images/routed_1_1.png)

| Figure | 1.0 | 1.1 | Run |
|---|---|---|---|
| Largest coefficient error, any part | 17.00 LSB | 5.65 LSB (bound 6 LSB) | accuracy sweep 01; for 1.1 the model at A = 0xFFFFF5367D96, N1 = 0, T = 1,951, near accuracy sweep 03's worst (4.10 LSB); largest found, not proved |
| Largest error at bin 0 | 17.00 LSB | 0.70 LSB | accuracy sweeps 01 and 03 |
| Worst set RMS error | 0.514 LSB | 0.473 LSB | accuracy sweeps 01 and 03 |
| Bench cases, any part / bin 0 | not measured | 1.40 / 0.05 LSB (goals 5 and 1) | revision sign-off 01 |
| Setup func SS / TT / FF | +30.0 / +132.0 / +178.2 ps | +33.2 / +135.8 / +178.4 ps | sign-off 05, revision sign-off 01 |
| Hold func SS / TT / FF | +19.5 / +12.1 / +6.1 ps | +19.5 / +12.1 / +6.1 ps | sign-off 05, revision sign-off 01 |
| Synthesized cells, cell area | 97,952, 16,151.7 um2 | 98,023, 16,161.5 um2 | sign-off 05, revision sign-off 01 |
| Power, drop | 269.3 mW, 1.69% | 269.2 mW, 1.69% | sign-off 05, revision sign-off 01 |
| Cells added / removed / resized / moved | | 197 / 98 / 0 / 0 (bounds 214 / 121 / 0 / 0) | revision sign-off 01, frozen |
| Nets rerouted | | 460 | revision sign-off 01, frozen |
| FF macro clock offsets | -48.4 to -44.0 ps | -48.4 to -44.0 ps (bound -50) | `make rounding-checks` on ECO 01 |

Revision sign-off 01 passed every check but record, which had no row for the
revision yet, with the frozen check on ports, pins, pin order, outline, clock
tree and placement (the 98 removed gates excepted). Revision sign-off 02, on
the same build with `--record`, ended in SIGNOFF PASS with 29 checks passed
and wrote the revision's rows into `runs/signoff.csv`. The datasheet's
section 10 gives the view figures of 1.1 that moved.

`make signoff HANDOFF_RUN=signoff_06` in a fresh clone of commit e6ad82b
with an empty build folder rebuilt release 1.0 and ended in SIGNOFF PASS
for both configurations with both records compared: sign-off 06 for
`signoff/cdcs.toml` (29 passed) and revision sign-off 03 for
`signoff/cdcs_rounding.toml` (30 passed, frozen included), and the project's
checks, proofs, views and hand-off sets of both layouts passed (exit 0,
61.3 minutes). Release 1.0's routed DEF came out byte-identical to sign-off
05's. On the same build, revision release run 02 (`--release`) ended in
SIGNOFF PASS with 30 checks passed and nothing unrun, and release run 03 of
release 1.0 in SIGNOFF PASS with 29 (`runs/signoff_06.rst`).

## Release 1.2: the 1.50 GHz grade

Release 1.2 is the 1.50 GHz grade of revision 1.1 for the DSP's next speed
bin: revision 1.1's function with clk_dsp at 667 ps at SS (0.63 V, 100 C),
every other target of the 1.41 GHz block unchanged, laid out anew in the
same outline with the same pins, pin order and supply grid, so that the DSP
top swaps it in for revision 1.1 (specification, section 12). Its limits are
the locked `signoff/cdcs_g150.limits.toml`, and its sign-off configuration
is `signoff/cdcs_g150.toml` (name cdcs-g150). The grade lives in
`grade/g150/`: `make g150-copy` copies revision 1.1's patched copy into
`build/g150/src`, applies the grade's patches from `grade/g150/patches/`
(there are none), and the copy's own flow runs with `BLOCK=grade/g150`,
whose block setup gives the period (`block.mk`) and the grade's settings
(`settings.tcl`): the frozen die, a cell-area budget, and a buffer of its
own for each shared scan_out driver. The shared flow took four parameters
whose defaults keep release 1.0's behaviour: the period in the constraints,
the frozen die in the floorplan, the block setup in the settings, and the
scan_out buffer in the clock tree stage. Release 1.0's routed DEF still
rebuilds byte for byte (MD5 b1dc947c37a4fd25c524b7a75a28f471, sign-off 06's)
and revision 1.1's ECO DEF too (MD5 7b349b80437b36f60f2c093b06ad959a,
revision sign-off 03's); `make layout-checksums` compares both in
`make signoff`, and `make handoff-manifests` compares both hand-off sets
file by file with manifests recorded from a rebuild of v1.1
(`runs/handoff_1_0.manifest`, `runs/handoff_1_1.manifest`; the GDS files by
their content without the dates that each write stamps).

![Routed layout of the 1.50 GHz grade](doc/images/routed_1_2.png)

RTL changes: none. Revision 1.1's RTL, synthesized and placed at 667 ps
with the grade's constraints (the grade trial, `runs/g150_trial.rst`), left
no endpoint failing: +13.5 ps at SS before the clock tree, within the 5%
of the period that the plan asks for, in every class of path (register to
register +13.5 ps, macro read +199.7 ps, macro write +291.3 ps, port input
+41.2 ps at coef_ready, port output +81.5 ps). The plan's RTL changes are
for timing only and each needed a reason in that table, so none was made,
and the first attempt met 667 ps (`runs/g150_route.rst`). Latencies, link,
strobe, register map, ID and every cycle timing are revision 1.1's.

Release 1.2 is the commit tagged `v1.2`, which differs from commit 9b1337b
only in the README and the run records. The figures below come from grade
sign-off 01 and the project's checks on grade route 02 (`runs/g150_route.rst`),
against revision 1.1's from revision sign-off 03, and `make signoff
HANDOFF_RUN=signoff_07` in a fresh clone of commit 9b1337b with an empty build
folder gave every one of them again (`runs/signoff_07.rst`): its grade
sign-off 02 rebuilt grade route 02's routed DEF byte for byte (MD5
5fdf53a412a7bd214c5402a910322535).

| Figure | 1.1 (709 ps) | 1.2 grade (667 ps) | Run |
|---|---|---|---|
| Setup func SS / TT / FF | +33.2 / +135.8 / +178.4 ps | +20.9 / +109.1 / +147.7 ps | grade sign-off 01 |
| Hold func SS / TT / FF | +19.5 / +12.1 / +6.1 ps | +21.6 / +13.0 / +5.1 ps | grade sign-off 01 |
| Setup shift SS | +5,407.1 ps | +5,481.1 ps | grade sign-off 01 |
| Worst path at SS | | coef_ready to u_crossfade.coef_data[377] | grade sign-off 01 |
| Synthesized cells | 98,023 | 98,311 | grade sign-off 01 |
| Cell area, cells after scan at the floorplan | 16,161.5 um2, 15,466.9 um2 | 16,261.3 um2, 15,491.5 um2 (budget 15,930) | grade sign-off 01, grade route 02 |
| Utilization (sign-off, routed) | 62.3% (1.0) | 62.55% | grade sign-off 01 |
| SLVT share of cells (limit 25%) | 11.18% | 14.00% | `make g150-checks` |
| Hold buffers (limit 7%) | 0.82% | 1.21% | `make g150-checks` |
| Power on the workload, TT | 269.2 mW | 278.0 mW | grade sign-off 01 |
| Static drop VDD / VSS (limit 3%) | 1.69% / 1.55% | 1.60% / 1.51% | grade sign-off 01 |
| clk_dsp insertion SS / FF (limit 380 ps) | 319.5 / 225.0 ps | 337.9 / 234.1 ps | `make g150-checks` |
| clk_dsp skew SS / FF (limit 60 ps) | 26.9 / 26.5 ps | 24.1 / 25.1 ps | `make g150-checks` |
| Macro offsets SS / FF (plan -60 / -35 +- 15 ps) | -57.4 to -53.8 / -48.4 to -44.0 ps | -52.2 to -48.3 / -41.3 to -36.3 ps | `make g150-checks` |
| Global-route edges over reserve | 87, none short | 97, none short | grade route 02 |
| Frozen against 1.1: ports, pins, pin order, outline, M8, V8, M9 | | 0 changes each | grade sign-off 01 |
| Update time, fade step | 11,572 / 128 cycles | 11,572 / 128 cycles | grade sign-off 01 goals |
| Bench, any part / bin 0 | 1.40 / 0.048 LSB | 1.40 / 0.048 LSB | grade sign-off 01 goals |
| Mutants, all / control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | grade sign-off 01 |

Grade sign-off 01 passed 29 checks and failed record, for want of a row for
cdcs-g150 in `runs/signoff.csv`; grade sign-off 01r, on the same build with
`--record`, wrote the rows. In the fresh clone of 9b1337b, `make signoff`
ended in SIGNOFF PASS for all three configurations with their records
compared: sign-off 07 for `signoff/cdcs.toml` (29 passed), revision sign-off
04 for `signoff/cdcs_rounding.toml` (30 passed) and grade sign-off 02 for
`signoff/cdcs_g150.toml` (30 passed, frozen and record included), with every
project check, proof, view and hand-off set of the three layouts, both
earlier DEFs equal to their checksums and both earlier hand-off sets equal to
their recorded manifests (exit 0, 77.8 minutes). Its first call in that clone
ran with CI beside it and lost the sign-off runs of 1.1 and the grade to the
kernel's out-of-memory killer; it was called again with nothing beside it,
rebuilding nothing (`runs/signoff_07.rst`). Grade release run 01
(`signoff run signoff/cdcs_g150.toml --release` on the same build, 24.5
minutes) ended in SIGNOFF PASS with nothing unrun. The project's checks on the grade's layout
passed: floorplan and keep-out, skew plan, hold area, SLVT share,
four-state reset, gated-clock rule, reset alignment, scan shift through all
16 chains on the routed database, the routed netlist proved equal to the
grade's RTL, the feed points equal to revision 1.1's, the views and the
hand-off set (22 files). The grade's datasheet is
`doc/integration_g150.rst`, with tables generated from its layout
(`doc/g150/integration_tables.rst`), and its skew plan is in
`doc/skew_plan.rst`, section 4. The mutant survivors are revision 1.1's
(see "Open"); no new one needed a patch of the grade's bench, so the grade
has none. The DSP top must balance its clock tree again for the grade: its
port-budget mean arrival of clk_dsp is 14.6 ps later at SS and 6.5 ps later
at FF than revision 1.1's (datasheet, section 5).

## Release 1.3: the ECO-ready base

Release 1.3 is the commit tagged `v1.3`: the next base of the 1.50 GHz
grade, with spare cells so that a later fix can be made in the metal layers
alone, and a metal-only ECO flow proved by a dry run (specification,
section 13). Its figures come from sign-off 09, one call of `make signoff`
in a fresh clone of commit 400fec3 with an empty build folder
(`runs/signoff_09.rst`), and from base release run 01 on the same build.
Sign-off 09 ended in SIGNOFF PASS for 1.0, 1.1, 1.2, the base (base
sign-off 02) and the dry run (dry sign-off 03), each with its record
compared; every project check of the five passed; and the routed DEFs and
hand-off sets of 1.0, 1.1, 1.2 and the base equal their recorded checksums
and manifests. Base release run 01 (`make base-release`, 32.3 minutes)
ended in SIGNOFF PASS with 30 checks passed and nothing unrun. Base sign-off 02 gave every figure of
base sign-off 01 (`runs/base_signoff_01.rst`, in the working tree at
commit f8243cb) and dry sign-off 03 every figure of dry sign-off 02
(`runs/dry_run_01.rst`), but the simulator's run time; the figures below
name the first runs. The tagged commit differs from 400fec3 in the README,
the run records, the text of the specification and the base's datasheet,
the base's recorded manifest (now written from sign-off 09's build, with
the same files), and `make signoff-newest`, which now takes the base in
place of the grade, with a new `make g150-handoff` for the grade's hand-off
set, and is not part of `make signoff`.

The base lives in `grade/g150_base/`: `make base-copy` copies the grade's
copy into `build/g150_base/src` and applies the base's two patches (the ID
register's version bits on tie cells of their own, kept through synthesis,
and the hook that lays the spare clusters in the detailed placement stage),
and the copy's flow runs with `BLOCK=grade/g150_base`. Nothing of it is read
by release 1.0's rules or by the copies of revision 1.1 and the grade, and
the three earlier layouts and hand-off sets stay byte-identical to their
recorded checksums and manifests.

Each cluster holds two spare flip-flops, two AO32 (one for each flop's hold
and reset), AOI21, OAI21, NAND2, NOR2, two inverters, XOR2, XNOR2, a BUFx4,
two delay cells (two more near the macros) and a tie-high and a tie-low
cell; the mix follows the grade's netlist by function (specification,
section 13.3). There is no spare clock gate. The clk_dsp clusters stand on
a 21 um grid, moved off the macros and out of the crowded channel columns;
hclk clusters stand in the AHB-Lite region. The base has 115 clk_dsp and 4
hclk clusters, 2,133 cells and 244.1 um2, 1.49% of the cell area. Every
register has a spare flip-flop of its own domain within 21.3 um (clk_dsp,
95th percentile 16.8 um) and 16.8 um (hclk), and each version bit a spare
tie cell of the other value within 10.5 um (`make base-reach`, base checks
01).

The base against release 1.2 (base sign-off 01 and base checks 01 against
1.2's recorded sign-off figures and grade route 02):

| Figure | Base | Release 1.2 |
|---|---|---|
| Setup / hold slack, worst corner and mode | +1.5 / +4.2 ps | +20.9 / +5.1 ps |
| Power at TT on the workload | 278.6 mW | 278.0 mW |
| Static drop VDD / VSS at TT (limit 3%) | 1.75% / 2.27% | 1.60% / 1.51% |
| Standard-cell area, placed utilization | 16,376.0 um2, 63.06% | 16,261.3 um2, 62.57% |
| Hold buffers, SLVT share | 0.77%, 7.88% | 1.21%, 14.00% |
| gcell edges over the router's reserve | 141 (base trial 01) | 97 |
| clk_dsp insertion / skew, SS and FF | 314.9 / 24.4, 216.9 / 18.7 ps | 337.9 / 24.1, 234.1 / 25.1 ps |
| Macro offsets, least margin to the plan, SS / FF | 4.6 / 0.2 ps | 3.3 / 8.7 ps |

The base's datasheet is `doc/integration_g150_base.rst`, with its tables
and its drop, power and clock figures generated from base sign-off 01.

The metal-only ECO flow is `eco/metal.mk` (specification, section 13.6). It
synthesizes the patched copy, splices the changed cones into the base's
netlist as the reference, maps them by synthesis onto the spare gates'
functions and then onto the nearest free spares, edits the routed database
with no cell added, removed, resized or moved, routes only the nets whose
pins changed with every other wire held, and mends hold with spare delay
buffers. The dry run (`eco/dry_run/`) sets DONE only once BUSY has fallen
(hclk), guards the write enables of the three work-buffer macros whose
registers stand at the crowded channel corners (clk_dsp) and moves the
version to 0x03. It took 21 spares (2 flip-flops, 17 gates, a tie cell and
a delay buffer), rerouted 54 nets and left every clock wire as it was; dry
sign-off 02 ended in SIGNOFF PASS with cells added, removed, resized and
moved all 0, setup +1.2 ps and hold +4.1 ps, and the four-state, reset,
scan and skew-plan checks passed on its layout (`runs/dry_run_01.rst`).

![Routed layout of the base](doc/images/routed_1_3_base.png)
![Spare clusters of the base](doc/images/spares_1_3_base.png)

The base's routed layout, and its spare clusters over the die (blue
clk_dsp, red hclk; grey the macros; orange the crowded columns, which hold
none).

## Release 1.4: the link stall and the held STARTs mended

Release 1.4 is the base of release 1.3 with two mends of its function, laid
out anew in the same outline (specification, section 14). The cross-fade
pipeline stalls only in a cycle after one in which a beat was offered and
not taken, so a step whose beat 0 met coef_ready at 0 transfers its 128
beats on consecutive edges, and a sink that raises coef_ready one edge after
coef_valid gets a beat at every edge. A START held behind an update that
runs after hresetn keeps its request and a copy of its snapshot in clk_dsp,
whatever hresetn and later STARTs do; one more, accepted after a further
hresetn, is queued with its snapshot in hclk, and BUSY refuses any START
beyond those two with REFUSED_BUSY (interface, section 8.3). The ID reads
version 0x04. Both faults are rows DR-27 and DR-28 of the design review.

Release 1.4 lives in `grade/g150_r14/`: `make r14-copy` applies its three
patches (RTL, constraints, bench) to the base's copy in
`build/g150_r14/src`, and the copy's flow runs with `BLOCK=grade/g150_r14`,
the base's block setup with up to six hclk spare clusters in place of four
and a clock trim in the func repair round: the trunk's last buffer, which
drives the register tree and not the macro branch, takes the threshold
flavor of the same outline and pins that leaves the worst macro furthest
inside the skew plan (LVT in place of SLVT), so that no cell or wire moves.
The held snapshot alone adds
70 registers beside the snapshot register at the north edge, where only 16
of the base's 230 clk_dsp spare flip-flops stand within 50 um, so the
change is laid out again rather than mapped onto the spares.

The figures below come from 1.4 sign-off 06 (`signoff run -j 15
signoff/cdcs_r14.toml --record`) and 1.4 checks 06 (`make r14-sources
r14-checks r14-skew-plan r14-reach`) on the layout of 1.4 route 09
(routed DEF MD5 cb66a074), in the working tree at commit 1378c7a with the
changes of the commit after it, commit 34e33e1 (`runs/r14_signoff.rst`).
Release 1.4 is the commit tagged `v1.4`, which differs from 34e33e1 only in
the README, the run records, the recorded hand-off manifest and its guard.
Sign-off 10, `make signoff` on a fresh clone of 34e33e1, rebuilt route
09's DEF byte for byte, passed every project check of 1.4 and gave the
same figures in 1.4 sign-off 07, and 1.4 release run 01 on that build
ended in SIGNOFF PASS with the release bars and nothing open
(`runs/signoff_10.rst`). Sign-off 06
ended in SIGNOFF PASS with 29 checks passed, frozen against release 1.3's
routed DEF included (24.0 minutes, largest process 20.4 GB). Every
project check passed: the feed points, floorplan, skew plan, the skew-plan
comparison with the base, hold-buffer area, SLVT share, four-state reset,
gated-clock rule, reset alignment, scan shift, routed equivalence, views,
view comparison, the hand-off set and the spares' reach. Route 08, with
the SLVT trunk buffer, had left bank macro X4 and work-buffer macro B1
0.3 ps past the plan's -45 ps at SS (1.4 sign-off 05 and checks 05). The
base's figures are those of base sign-off 01 and base checks 01.

The figures of release 1.4 against the base's are listed below.

| Figure | Release 1.4 | Base (1.3) |
|---|---|---|
| Setup / hold slack, worst corner and mode | +31.6 ps (SS, func) / +6.0 ps (FF, func, hresetn to u_ahb_regs.error_second) | +1.5 / +4.2 ps |
| Setup func TT / FF, setup shift SS | +123.3 / +161.5 ps, +5,416.8 ps | |
| Power at TT on the workload | 279.3 mW | 278.6 mW |
| Static drop VDD / VSS at TT (limit 3%) | 1.15% / 1.32% | 1.75% / 2.27% |
| Standard-cell area, placed utilization | 16,574.3 um2, 63.16% | 16,376.0 um2, 63.06% |
| Synthesized cells | 98,189 | |
| Hold buffers, SLVT share | 0.94%, 18.57% | 0.77%, 7.88% |
| gcell edges over the router's reserve | 101 (1.4 route 09) | 141 (base trial 01) |
| clk_dsp insertion / skew, SS | 321.4 / 27.9 ps | 314.9 / 24.4 ps |
| clk_dsp insertion / skew, FF | 220.3 / 19.5 ps | 216.9 / 18.7 ps |
| Macro offsets, SS (plan -60 +- 15 ps) | -55.9 to -50.0 ps | -61.6 to -49.6 ps |
| Macro offsets, FF (plan -35 +- 15 ps) | -43.6 to -36.6 ps | -49.8 to -40.7 ps |
| hclk register mean against clk_dsp's, SS | -16.6 ps | |
| Worst clock-pin slew at SS (limit 320 ps) | 318.7 ps, scan-enable tree | |
| Spares | 115 clk_dsp and 6 hclk clusters, 2,167 cells, 248.1 um2, 1.50% | 115 and 4, 2,133 cells, 1.49% |
| Farthest register from a spare flip-flop, clk_dsp / hclk (limit 24 um) | 21.1 / 18.4 um | 21.3 / 16.8 um |
| Frozen against release 1.3: ports, pins, pin order, outline, M8, V8, M9 | 0 changes each | |
| Update time, fade step | 11,572 / 128 cycles | 11,572 / 128 cycles |
| Mutants, all / control | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 |

The bench's twelve runs pass on the patched copy. On the base's RTL,
ready_after_valid fails on the step timing ('expected E+1 and E+128', 255
and 129 edges) and held_starts on the lost STARTs ('never ran'), which
`make r14-bench-fails` checks in CI; `make r14-lanes` runs ready_beat0,
held_starts and the workload at 2 and 8 lanes, and they pass. Release 1.4's
datasheet is `doc/integration_r14.rst`, with its tables and its drop, power
and clock figures generated from 1.4 sign-off 06.

![Routed layout of release 1.4](doc/images/routed_1_4.png)

Revision 1.1's ECO, the sign-off of 1.1 and of the grade (whose frozen
check reads 1.1's ECO layout), the grade's layout and frozen checks, and
the metal-only ECO flow with its dry run (`eco/metal.mk`, `eco/dry_run/`)
are not needed by release 1.4's layout. They stay in the tree, outside
`make signoff` and CI, and run at commit e7905b8 (tag `v1.3`), where
sign-off 09 ran them all.

## Status

The block is signed off and released as 1.0 and as 1.1 (see "Revision
1.1"), its 1.50 GHz grade as 1.2 (see "Release 1.2"), and the grade's
ECO-ready base as 1.3 (see "Release 1.3"). Release 1.4 (see "Release 1.4")
is signed off and released as tag `v1.4` (1.4 sign-off 06 in the working
tree, 1.4 sign-off 07 and 1.4 release run 01 in sign-off 10). The figures
of this README come from the runs that each names; the latest, sign-off
10 and 1.4 release run 01, are of a fresh clone of commit 34e33e1, 1.4
sign-off 06 and 1.4 checks 06 of the working tree at commit 1378c7a with
the changes of commit 34e33e1, sign-off 09 and base release run
01 of commit 400fec3, and base sign-off 01 and dry run 01 of the working
tree at commit f8243cb. Sign-off 05 (`make signoff` in a fresh clone of commit cee4ae4)
and release run 02 on the same build ended
in SIGNOFF PASS with 29 checks passed, lock, goals and record included.
frozen, antenna, rebuilt, levels and faults had nothing to judge. The
project's own checks passed on the same build: floorplan and keep-out, skew
plan, hold-buffer area, SLVT share, four-state reset, the gated-clock rule,
reset alignment, scan shift, the equivalence of the routed netlist, the
views and the hand-off set (`runs/signoff_05.rst`). Sign-off 04 and release
run 01, on commit 6cb6b3f before the testbench and hand-off work, passed the
same way (`runs/signoff_04.rst`). Both rebuilt route 04's layout exactly.

The RTL was frozen at commit 7523d8a and reopened once, for the reset
synchronizer (commit c868924). The outline is a die of 206.928 x 268.920 um
(55,647 um2) with a core of 202.608 x 264.6 um, for 62% starting
utilization at 1:1.3.

## Targets and results

Each figure names the run that gave it, and every run is recorded in `runs/`
(`runs/table.csv` and one record per deciding run). Sign-off 05 and release
run 02 are of commit cee4ae4, whose flow rebuilt route 04's layout exactly,
so the figures named route 04 hold for release 1.0. Timing figures are
extracted at the corner named. Paths through the macros rest on their
typical-only timing view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline (die area) | 55,648 um2, 1:1.3 at 62% | 55,647 um2, 206.928 x 268.920 um | sign-off 05 goals |
| Starting utilization at 1:1.3 | 62% | 61.9% at the floorplan, 62.3% routed | placement 05, sign-off 05 |
| Update time at four lanes | 13,000 cycles | 11,572 cycles (START to the first beat on the link) | sign-off 05 goals, bench `+test=workload` |
| Cross-fade step | 128 cycles | 128 cycles | sign-off 05 goals, bench `+test=workload` |
| Setup slack, func, SS / TT / FF | >= 0 | +30.0 / +132.0 / +178.2 ps | sign-off 05 |
| Hold slack, func, SS / TT / FF | >= 0 | +19.5 / +12.1 / +6.1 ps | sign-off 05 |
| Setup and hold slack, shift | >= 0 | +5,402.5 ps (SS), hold +6.7 ps (FF) | sign-off 05 |
| Coefficient link outputs (coef_valid, coef_last, coef_data) | 280 ps output delay against clk_dsp | setup +141.3 / +287.0 ps, hold +95.0 / +41.3 ps (SS / FF) | hand-off set of sign-off 05 |
| Coefficient link input coef_ready | 320 ps input delay against clk_dsp | setup +34.7 / +177.0 ps, hold +61.7 / +27.7 ps (SS / FF) | hand-off set of sign-off 05 |
| Strobe eq_block_start | 320 ps input delay against clk_dsp | setup +120.6 / +240.6 ps, hold +87.6 / +28.7 ps (SS / FF) | hand-off set of sign-off 05 |
| AHB-Lite inputs and outputs, irq | 1,350 ps input and output delay against hclk | inputs setup +655.6 / +878.0 ps, hold +28.4 / +6.5 ps; outputs setup +610.9 / +844.7 ps, hold +172.3 / +78.8 ps (SS / FF) | hand-off set of sign-off 05 |
| clk_dsp insertion delay, SS / FF | 380 ps | 319.5 / 225.0 ps | sign-off 05, `make skew-report` |
| clk_dsp skew, SS / FF | 60 ps | 26.9 / 26.5 ps | sign-off 05, `make skew-report` |
| Macro offset, 24 macros, SS | -60 +- 15 ps | -57.4 to -53.8 ps | sign-off 05, `make skew-report` |
| Macro offset, 24 macros, FF | -35 +- 15 ps | -48.4 to -44.0 ps | sign-off 05, `make skew-report` |
| Port registers against the mean | 0 +- 15 ps | worst -6.9 ps SS, +8.2 ps FF (clk_dsp); -3.0 ps (hclk) | sign-off 05, `make skew-report` |
| Port skew (sign-off's clocks check) | ASAP7: 5% or 30 ps | 7.2 ps SS, 8.3 ps FF (clk_dsp) | sign-off 05 |
| Clock slew at registers, TT | 60 ps | 36.1 ps | sign-off 05 |
| Hold buffers | 7% of cell area | 0.82% (1,665 buffers, 132.5 um2 of 16,151.7) | sign-off 05, `make hold-area` |
| SLVT share of cells | 25% | 11.1% (11,680 of 105,176) | sign-off 05, `make vt-share` |
| Static drop per rail | 3% | 1.69% VDD, 1.55% VSS (11.8 mV), fed at 654 points on every M9 strap at a 20 um pitch | sign-off 05 |
| Router violations, DRC, LVS | none | 0, 0 (stock markers only), LVS passed | sign-off 05 |
| Signals on M1 to M7, M8 and M9 power only | yes | passed | sign-off 05 routing, `make check-floorplan` |
| Equivalence of the routed netlist with the RTL | proved | passed (scan held off) | sign-off 05 equiv and rtl, `make routed-equivalence` |
| Synthesized cells | 150,000 | 97,952 | sign-off 05 |
| Coverage, lines and branches | 90% | 99.9%, 98.9% | sign-off 05 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off 05 (`runs/mutants_04.rst` for the survivors) |
| Coefficient error against double precision, Q1.14 | 17 LSB per part, 0.52 LSB RMS per set (specification, section 4.10) | 17.00 LSB (A = 0x70, bin 0), 13.00 LSB for abs(A) > 4,096, worst set 0.514 LSB RMS, 0.336 LSB RMS over the sweep | accuracy sweep 01 (`runs/accuracy_01.rst`), model tests |
| Lane phase against the chirp phase | exact at all 2,048 bins | exact | model tests |
| Power on the workload, TT | not limited | 269.3 mW, 222.8 mW of it in the macros | sign-off 05 |

The port rows come from the hand-off timing reports, which use the flow's
own extraction and read up to about 5 ps worse at SS than sign-off's
(`runs/views_02.rst`). Synthesis gives 97,952 cells at four lanes. The
counts at 2, 4 and 8 lanes before the reset change were 69,992, 98,947 and
152,769 (`runs/sizing.rst`). Two lanes come nearest the planned 75,000
instances but miss the update time, so LANES stays at 4.

## Hand-off set

`make handoff` gathers in `build/handoff/` what the DSP top takes from the
block, from the routed database, and writes a manifest (`MANIFEST`) with the
run (`HANDOFF_RUN`), the commit and the SHA-256 of every file. A check holds
the set complete and every view's pins equal to the RTL's ports. For
release 1.0 it was built by sign-off 05 as run signoff_05 of commit cee4ae4.

| Files | Content |
|---|---|
| `database/cdcs.odb`, `database/cdcs.def`, `gds/cdcs.gds` | The routed database, its DEF and the merged GDS |
| `lef/cdcs.lef` | Abstract with the supply pins on M8 and M9, clock ports marked as clocks, SYMMETRY X Y |
| `lib/cdcs_func_ss.lib`, `cdcs_func_tt.lib`, `cdcs_func_ff.lib` | Timing views of mode func, without arcs to the scan ports |
| `lib/cdcs_shift_ss.lib`, `cdcs_shift_ff.lib` | Timing views of mode shift |
| `netlist/cdcs.v`, `netlist/cdcs_pg.v` | The routed netlist without and with supply pins |
| `spef/cdcs.spef` | Parasitics of the one extraction corner the rules hold |
| `sdc/cdcs_func.sdc`, `sdc/cdcs_shift.sdc` | The constraints of each mode |
| `reports/timing_{func,shift}_{ss,ff}.rpt` | Worst paths of each path group, the port paths of the coefficient link, the strobe and AHB-Lite, and the crossings' max-delay paths |
| `reports/skew.rpt`, `hold_area.rpt`, `vt_share.rpt` | Skew with the achieved offsets, hold buffers, SLVT share |
| `reports/views_vs_flat.rpt` | Each view's port timing against flat timing of the same database and corner |

Each view is written in a session with only its own mode and corner loaded
and without the input driver of the constraints. Clock-to-output and clock
tree arcs carry no derate, setup and hold arcs keep the block's derates, and
clock uncertainty is left to the top. Every arc through a macro at SS and FF
rests on the macros' typical view and is marked as an estimate in the view's
header. The views agree with flat timing of the same database and corner
(`runs/views_02.rst`): clk_dsp's minimum period in the SS view is 684.4 ps,
as in flat timing on the flow's extraction. On sign-off's extraction it is
679.3 ps, so the views' SS figures are up to 5 ps pessimistic. An earlier
reading of 709 ps for the view could not be reproduced, and 709 ps is the
constrained period. `doc/integration.rst` is the block's datasheet for the
top: pins, outline, keep-out, orientations, supply, clocks, port budgets,
resets and scan.

## Open

* Mutant survivors in sign-off 05 (28 of 30 and 18 of 20 caught, above the
  limits, `runs/mutants_04.rst`): the lanes clock-gate enable held on (no
  output differs at any clock edge of the 11 bench runs, `make
  mutant-compare`; the gated-clock probes of `make gate-rule` reject it, but
  the sign-off testbench may not reach inside the block, and no proof was
  tried), an exponent above 35 held off (the exponent is 12 or 13 in every
  case, no unit smaller than the block bounds it, and no proof was tried),
  and the exponent-update flag set in reset (believed unobservable, because
  the first pass of every update rewrites what it writes, but neither the
  unit's equivalence check nor three model checks finished). The constant 9
  turned to 8 in the sequencer's word mapping is proved equal at the
  sequencer (`make mutant-proofs`), though the mutant check, which proves on
  the whole block, still counts it. The cross-fade gate held on is now
  caught, because coef_data must hold between fades (interface,
  section 6.3).
* Two faults of the request crossing are not seen by the top-level bench,
  because RTL simulation has no crossing delay: a snapshot cleared
  synchronously by hresetn, and an arming flag kept through a clk_dsp reset
  of the minimum length. The design has neither (the snapshot has no reset,
  and the arming flag is cleared in reset). The handshake unit bench shows
  the second with a reset shorter than the minimum.
* sign-off's rtl check proves 17,252 of 18,666 registers' next states. The
  other 1,414, in the butterflies' product registers, rest on 20,000 random
  cycles (sign-off 05).
* Release 1.0 only: rounding half up at the butterflies' pre-shifts in
  passes 0 to 11 adds
  about +1/4 LSB to every point at each shift, and the forward transform
  sums this offset into the lowest bins: up to 13 LSB at bin 0 and 8 LSB at
  bins 1 to 7 for abs(A) > 4,096, and 16 and 17 LSB at bin 0 for A = 0x20
  and 0x70, whose sine parts are only a few LSBs (accuracy sweep 01,
  specification, section 4.10). The commit's own rounding adds only
  1/128 LSB. The RTL is not changed for it. Rounding half to even would
  leave at most 0.70 LSB at bin 0 and 4.04 LSB anywhere (accuracy sweep 02,
  model only). Revision 1.1 removes this bias (0.70 LSB at bin 0 in
  accuracy sweep 03). Its largest error found is 5.649 LSB, at a setting
  near sweep 03's worst (4.10 LSB) that the sweep missed, so its bound is
  6 LSB (specification, section 4.10). The accuracy bounds of both
  revisions rest on the largest errors found, not on a proof, and sweep
  03's search chased only the largest error of each set.
* Revision 1.1: release 1.0's netlist is proved different from the patched
  RTL only at hrdata[8] and hrdata[9], where the checker stops, so the 20
  registers of the change set rest on the reasoning in `runs/eco_01.rst` and
  on the proof that the reference netlist, with only those cones replaced,
  equals the patched RTL. `make rounding-bench-fails` runs only the workload
  run on release 1.0's rounding. The 1.1 hand-off set carries the run name
  given to make, and its manifest names the commit of the main tree.
* The global router reports 87 gcell edges over its 25% reserve at the
  work-buffer channel corners, none short of tracks (route 04).
* Paths through the macros are estimates, because their timing view is
  typical only. The macros' power in the drop and power figures is the
  limits' fixed figure on top of their typical view.
* sign-off's DRC deck ran on 114 of the die's 567 windows, which it draws,
  and the kit has no LVS deck, so LVS traced the metal to the cells' pins
  without extracting devices (sign-off 05).
* The cell count is about 30% over the plan's estimate, mostly in the bank
  memory and cross-fade holding registers and in the work memory's commit
  rounding.
* The views' timing rests on the flow's extraction, up to about 5 ps
  pessimistic at SS against sign-off's. The views turn rst_dsp_n's
  max-delay bound into a setup arc against clk_dsp, which the top must time
  as an asynchronous reset. Only six ports were compared with flat timing,
  at one table point (`runs/views_02.rst`).
* hresetn must assert and release synchronously to hclk (interface,
  section 2). A system that asserts it asynchronously, as AMBA allows, must
  synchronize it first.
* Release 1.2 (the 1.50 GHz grade): the worst path at SS is the coef_ready
  input into the cross-fade's output registers, with 20.9 ps left against
  the 320 ps input delay; a top whose coef_ready arrives later than the
  budget fails first there. The grade's datasheet repeats no section of the
  block's datasheet that holds as written; its tables, and since sign-off 08
  its drop, power and clock figures, are generated (the figures from grade
  sign-off 03 and revision sign-off 05). The grade's hand-off manifest names the main tree's
  commit, as revision 1.1's does. The grade carries the mutant survivors of
  revision 1.1, answered as above, and no bench patch of its own.
* CI (`.ci/run`, empty HOME) on a clean clone of commit e7905b8, the
  tagged commit of release 1.3, passed in 120.1 minutes with nothing beside
  it, at the bound of about 120 minutes. With revision 1.1's ECO, the
  grade's sign-off and the dry run out of it and release 1.4 in, CI on a
  clean clone of commit 1378c7a passed in 71.3 minutes, and on a clean
  clone of commit c2800b5 (`v1.4`), with an empty HOME and nothing else
  running, in 69.3 minutes. Its four routed DEFs equalled their checksums
  there, release 1.4's route 09 included. The commit after c2800b5
  changes only this README.
* Release 1.3, the ECO-ready base (`runs/base_signoff_01.rst`,
  `runs/signoff_09.rst`): setup at SS is +1.5 ps, against +20.9 ps for
  release 1.2; the worst VSS drop is 2.27%, which leaves the top's grid
  0.73% of the 3% (1.49% with 1.2); the latest macro clock at FF is 0.2 ps
  inside the skew plan; the spares take 1.49% of the cell area, against the
  planned 1%; the channel corners stand 141 gcell edges over the router's
  reserve (base trial 01), against 97 for 1.2. The spare flip-flops are
  untested by scan, and the spares' reach is measured between cell
  centres, not along wires. In the dry run, the write guard cannot be seen
  at the ports, DONE comes two to three hclk cycles later than the base's,
  and the guard's inputs come from taps up to 84.0 um away
  (`runs/dry_run_01.rst`); the dry run is no release.
* The unit benches of `tb/unit/` (`make unit-benches`) pass, six of six, in
  the main tree, which is release 1.0's RTL. In the copies of revision 1.1,
  the grade and the base two of them fail and stay as listed misses:
  `arith_tb` (2,121 errors against the vectors of release 1.0's rounding)
  and `periph_ahb_regs` (it expects ID 0xCDC50104 and reads 0xCDC50204);
  in the dry run's copy `arith_tb` fails the same way. Revision 1.1's
  bench patch changes only the top-level bench, and the base's patch only
  the unit benches' source lists, so these two benches were never brought
  to the new rounding and ID. CI runs the six in the main tree. Release
  1.4's bench patch brings periph_ahb_regs, periph_handshake and
  periph_fourstate to the new port and ID, and in its copy five of the six
  pass; `arith_tb` fails there the same way (`make unit-benches
  UNIT_ROOT=build/g150_r14/src`, run on the patched tree before its
  commit).
* `make signoff` with its five configurations took 149.7 minutes from a
  clean clone (sign-off 09). With four layouts and three sign-off runs it
  took 92.3 minutes (sign-off 10, peak memory in use 30.1 GB). That clone
  stood where the sign-off command finds no locked limits, so its three
  runs did not compare them (lock not applicable); 1.4 release run 01,
  on the same build moved to where the command finds them, did. `make
  signoff-newest` has not been run with release 1.4.
* Release 1.4 (`runs/r14_signoff.rst`): the worst clock-pin slew, 318.7 ps
  at the scan-enable tree at SS, leaves 1.3 ps to the limit of 320, and the
  worst hold is +6.0 ps at FF, on the hresetn input (1.4 sign-off 06). The
  skew plan holds with a least margin of 5.0 ps, through the trunk buffer's
  LVT flavor. That flavor also puts the clk_dsp registers 16.6 ps after the
  hclk registers at SS (11.3 ps with SLVT), where the tree stage aims at
  10 ps; no check holds that figure, and shift mode, which times the paths
  between the two trees, passed in sign-off 06.
* Release 1.4's mutant check caught 28 of 30 and 17 of 20 control
  mutants (1.4 sign-off 06), above the limits. Besides revision 1.1's
  survivors above, one new control mutant survives: the queued flag held
  at 0 in the start condition of a new request (cdcs_cdc, launch_new). A
  new request can meet a queued one only if a START is accepted while the
  queued flag has not yet reached BUSY, and hresetn's minimum of four hclk
  cycles covers that synchronizer, so no input within the specification
  reaches it; the RTL assertion on that state never fired, and no proof
  was tried.
* No limit of the specification is misstated in the locked limits, the
  grade's included, and `signoff/pending` is empty.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` holds every generated file and is not
committed.

`make signoff` needs, on PATH or at the path given:

| Needed | For |
|---|---|
| `signoff` | the sign-off runs |
| the synthesis, layout, simulation and equivalence tools (`tools/README.rst`, section Prerequisites) | every stage of the flow, the simulations and the proofs |
| OpenROAD (`openroad`) and KLayout (`klayout`) | the GDS merge and the layout picture |
| Python 3 (`python3`) with the modules pytest and NumPy | the model, its tests and the flow's scripts |
| git, rsync, patch, md5sum, cmp, sed, grep | the revision's patched copy and the stages' content stamps |
| GNU time at `/usr/bin/time` | the time of each stage |
| `FLOW_HOME` naming the flow scripts' folder with the ASAP7 platform | libraries, LEF and RC rules of the kit |

`make prerequisites` checks each of these, and `make signoff` runs it before
its first stage and stops at once with the names of what is missing
(`make prerequisites-fails` sees the check reject a missing Python module
and a PATH without the flow's tools). After each sign-off run every project
check runs, one after another, even when one fails; the summary names each
failed check, and the exit status is then non-zero. The pictures need
ImageMagick (`convert`) as well.

| Command | What it does |
|---|---|
| `make ci` | The test command: the prerequisites and their failing inputs, the model's tests, sign-off's function checks, the flow to GDS with the floorplan, skew, hold-buffer and Vt checks and their failing inputs, the four-state, reset-alignment and scan shift simulations, the unit benches and their failing input, the hand-off views, the hand-off set, the datasheet's tables, the gated-clock rule, the mutant answers and their checks, sign-off's early run and its layout and timing groups, and the equivalence of the routed netlist with the RTL, then `rounding-ci`, the layout checksums and the manifest check's failing inputs, `g150-ci`, `base-ci` and `r14-ci` |
| `make signoff` | The prerequisites, then the layouts of 1.0, 1.2, the base and 1.4 rebuilt from a clean checkout, and 1.0, the base and 1.4 signed off, in two phases: first the four flows, each one's project checks, views and hand-off set, and the checksums and manifests of the four layouts, two stages at a time; then the three whole sign-off runs one after another, each alone at 15 cores; each stage's log is in `build/signoff_logs/`, and the summary gives each stage's status, each run's verdict, each failed check, the wall time and the peak memory in use (`signoff-stages-fails` sees a failed run and a failed check named and the other stages run on) |
| `make signoff-newest` | The newest release alone: `make r14-signoff` (1.4's whole sign-off, feed points, checks, views, hand-off set, skew plan and the spares' reach), the checksums of all four layouts and the manifests of the four hand-off sets. It rebuilds the layouts and hand-off sets of 1.0, 1.2 and the base (`make g150-handoff` and `make base-handoff`) for their checksums and manifests, but leaves out their whole sign-off runs and project checks: `make signoff-release-1-0` and `make base-signoff`, or `make signoff`, run those |
| `make signoff-release-1-0` | Release 1.0 alone: its whole sign-off run and its project checks |
| `make all` | Synthesis to detailed placement, timing reports and the floorplan check |
| `make finish` | Clock tree, routing, repair, fill and GDS |
| `make skew-report hold-area vt-share` | The skew plan, hold-buffer and SLVT checks on the routed layout |
| `make equivalence` | Equivalence of the placed netlist with the RTL (`EQ_DB` names another database) |
| `make fourstate scan-sim` | Four-state reset simulation, scan shift through every chain |
| `make unit-benches` | The six unit benches of `tb/unit/`, each on its own, in the main tree or in the copy that `UNIT_ROOT` names (`unit-benches-fails` sees periph_ahb_regs reject an ID of version 0x7f) |
| `make gate-rule` | The lanes clock stops between syntheses and the cross-fade clock between fades, by probes on the gated clocks (`gate-rule-fails` sees it reject either gate held open) |
| `make bench-hold-fails` | The workload run fails on the RTL with the cross-fade clock gate held open |
| `make mutant-compare` | Every output at every clock edge of the bench runs, the design against a copy with the lanes clock gate held open (`mutant-compare-fails` sees the open cross-fade gate show) |
| `make mutant-proofs` | The word-bound mutant proved equal to the sequencer from reset (`mutant-proofs-fails` sees a bound that moves word bits proved different) |
| `make reset-sync` | The clk_dsp reset changes only at a clock edge, within its edge counts (`reset-sync-fails` sees it reject an unaligned synchronizer) |
| `make views` | LEF abstract, routed netlists and timing views of the routed block in `build/views/` (func at SS, TT and FF, shift at SS and FF), checked against the RTL's ports (`views-fails` sees the check reject bad views, a func view with scan_out arcs and an abstract without its symmetry among them) |
| `make views-compare` | Each view's port timing against flat timing of the same database and corner (`build/views/views_vs_flat.rpt`) |
| `make handoff` | The hand-off set in `build/handoff/` with its manifest (`HANDOFF_RUN` names the run), checked complete and against the RTL's ports (`handoff-fails` sees the check reject bad sets) |
| `make integration-tables RUN=NAME` | Regenerates the datasheet's tables (`doc/integration_tables.rst`) from the routed DEF, the abstract, the func views and the scan chains (`integration-tables-fails` sees the generator reject bad inputs) |
| `make rounding-eco` | At commit e7905b8 (release 1.3): revision 1.1's patched copy, its synthesis, the reference netlist of spliced cones and the ECO on release 1.0's routed layout, in `build/rounding/` |
| `make rounding-compare` | Cells added, removed, resized and moved, nets rerouted, and the clock nets' wiring against release 1.0's (fails if a clock wire moved) |
| `make rounding-signoff` | At commit e7905b8: the whole sign-off of `signoff/cdcs_rounding.toml`, then the revision's equivalence proofs, model tests and the project's checks, views and hand-off set on the ECO layout |
| `make rounding-ci` | The revision's part of `make ci`: model tests, bench on release 1.0's rounding and function checks. Its ECO, layout, frozen and equivalence checks run at commit e7905b8 |
| `make layout-checksums` | The routed DEFs of 1.0, 1.2, the base and 1.4 against their recorded MD5 sums (`layout-checksums-fails` sees each DEF with a changed die rejected). Revision 1.1's ECO DEF is compared at commit e7905b8 |
| `make handoff-manifests` | The hand-off sets of 1.0, 1.2, the base and 1.4 against the manifests recorded from rebuilds of v1.1 (1.0) and v1.2 (1.2) and from the clean builds of sign-off 09 (the base) and sign-off 10 (1.4), the GDS without its dates (`handoff-manifests-fails` sees a changed checksum and a moved GDS coordinate rejected for each) |
| `make g150-place`, `make g150-route` | Release 1.2: the grade's copy in `build/g150/src`, and its flow to placement with its reports, or to GDS, with `BLOCK=grade/g150` |
| `make g150-signoff` | At commit e7905b8, since its frozen check reads revision 1.1's ECO layout: the whole sign-off of `signoff/cdcs_g150.toml`, then the feed points against revision 1.1's (`g150-sources`) and every project check, the views and the hand-off set on the grade's layout (`g150-checks`) |
| `make g150-ci` | The grade's part of `make ci`: sign-off's function checks, the flow to GDS and the datasheet generator's failing inputs. Its layout and frozen checks (`make g150-layout`) run at commit e7905b8 |
| `make g150-integration-tables RUN=NAME`, `make g150-picture` | The grade's datasheet tables (`doc/g150/integration_tables.rst`) and its layout picture |
| `make g150-datasheet-figures RUN=NAME` | The grade datasheet's drop, power and clock figures (`doc/g150/datasheet_figures.rst`) from the grade's whole sign-off run, its skew report and revision 1.1's sign-off run (`datasheet-figures-fails` sees the generator reject seven damaged inputs) |
| `make base-place`, `make base-route` | Release 1.3: the base's copy in `build/g150_base/src` and its flow with the spare clusters, to placement or to GDS, with `BLOCK=grade/g150_base` |
| `make base-reach`, `make base-mix`, `make base-picture` | The spares' count, area, share and reach on the routed layout (`base-reach-fails` sees it reject a layout with a cluster taken out), the grade's cells by function, and the base's pictures |
| `make base-signoff` | The whole sign-off of `signoff/cdcs_g150_base.toml`, then the feed points (`base-sources`), every project check, the views and the hand-off set (`base-checks`), the skew plan against the grade's (`base-skew-plan`) and the spares' reach |
| `make base-integration-tables RUN=NAME`, `make base-datasheet-figures RUN=NAME` | The base datasheet's tables and its drop, power and clock figures (`doc/g150_base/`) |
| `make base-release` | The base's release run (`--release`) on the layout of `make base-route`, in `build/signoff/cdcs_g150_base_release` |
| `make base-ci` | The base's part of `make ci`: sign-off's function checks, its flow to GDS and the spares' reach with its failing input |
| `make base-handoff` | The base's views and hand-off set alone, for the manifests' comparison |
| `make r14-place`, `make r14-route` | Release 1.4: its copy in `build/g150_r14/src` (the base's copy with `grade/g150_r14/patches/`) and its flow with the base's block setup and spare clusters, to placement or to GDS |
| `make r14-signoff` | The whole sign-off of `signoff/cdcs_r14.toml`, then the feed points (`r14-sources`), every project check, the views and the hand-off set (`r14-checks`), the skew plan against the base's (`r14-skew-plan`) and the spares' reach (`r14-reach`) |
| `make r14-bench-fails`, `make r14-lanes` | The runs ready_beat0 and held_starts fail, each with its own message, on the base's RTL (the RTL patch taken back); the two runs and the workload pass at 2 and 8 lanes |
| `make r14-release` | Release 1.4's release run (`--release`) in `build/signoff/cdcs_r14_release` |
| `make r14-ci` | Release 1.4's part of `make ci`: sign-off's function checks, `r14-bench-fails`, `r14-lanes`, its flow to GDS and the spares' reach |
| `make r14-integration-tables RUN=NAME`, `make r14-datasheet-figures RUN=NAME`, `make r14-picture` | Release 1.4's datasheet tables and figures (`doc/g150_r14/`) and its layout picture |
| `make dry-eco`, `make dry-checks` | At commit e7905b8 (`eco/metal.mk` is not read by the Makefile since): the dry run: its patched copy and synthesis, the reference and cones (`dry-splice`), the metal-only ECO on the base's routed layout in `build/dry_run/eco/`, then its cells and clock wiring against the base (`dry-compare`), four-state, reset, scan and skew-plan checks |
| `make dry-ci` | At commit e7905b8, the dry run's part of that commit's `make ci`: sign-off's function checks, the ECO, the comparison with the base, and the failing inputs of the mapping (`dry-map-fails`, every spare out of reach) and of the wiring splice (`route-changed-fails`) |
| `make sizing ir-drop` | Synthesis at 2 and 8 lanes; static drop on the floorplan |
| `python3 model/gen_cases.py` | Regenerates the expected sets in `tests/cases/` |

One clean call of `make signoff` with its four layouts and three sign-off
runs, from a fresh clone of commit 34e33e1 with an empty build folder,
took 92.3 minutes (5,537 s) with a peak of 30.1 GB of memory in use and
passed: SIGNOFF PASS for 1.0, the base and 1.4 with their records
compared, every project check, and the four layouts and the hand-off sets
of 1.0, 1.2 and the base equal to their checksums and manifests; its first
phase took 25.3 minutes and the three runs 67.0 (sign-off 10,
`runs/signoff_10.rst`). Before release 1.4, one clean call with five
configurations, from a fresh clone of commit 400fec3
with an empty build folder and nothing else on the machine, took 149.7
minutes (8,984 s) with a peak of 30.6 GB of memory in use, 20.5 GB in its
largest process, and passed: SIGNOFF PASS for 1.0, 1.1, 1.2, the base and
the dry run with their records compared, every project check, and the four
released layouts and hand-off sets equal to their checksums and manifests
(sign-off 09, `runs/signoff_09.rst`). Its first phase, the flows, ECOs,
checks, views and hand-off sets two at a time, took 18.8 minutes, and the
five whole sign-off runs, one after another and each alone at 15 cores,
130.9 minutes; a whole run takes up to about 27 GB, so two do not fit side
by side. Sign-off 08, with three configurations, took 86.3 minutes
(`runs/signoff_08.rst`).
`make signoff-newest` signs off release 1.4 alone with the checksums and
manifests of the earlier layouts, and leaves out the sign-off runs and
checks of 1.0, 1.2 and the base; it has not been run with release 1.4.

`make ci` (through `.ci/run`, with an empty HOME) from a clean clone of
commit e7905b8 (release 1.3, with the unit benches and the base's guards)
took 120.1 minutes (7,204 s) and passed, with nothing beside it but
editing. `make ci` from a clean clone of
commit 8fe36ce, with the base's and the dry run's function checks and flows
included, took 109.9 minutes (6,593 s) and passed, with nothing beside it
but editing. Its base and dry-run layouts came out byte-identical to those
of base sign-off 01 and dry run 01 (routed DEF MD5 c02d3ef7 for the base,
d50fb079 for the dry run). `make ci` from a clean clone of commit ffa5806
took 84.5 minutes and passed, with a base route and a sign-off probe beside
it for its first 25 minutes. `make ci`
(through `.ci/run`, with an empty HOME) from a clean clone of
commit 9b1337b (revision 1.1 and the 1.50 GHz grade included) took 106.0
minutes on this machine at the pinned thread counts and passed, with the
first call of `make signoff` (sign-off 07) running beside it for its first 73
minutes, so it was not timed alone; the grade adds its function checks, its
flow to GDS and its layout and frozen checks. A clean clone of commit 08790e3,
before the grade, took 56.2 minutes with nothing beside it. A
clean clone of commit cf8338b took 62.7 minutes with a whole sign-off
running beside it.

The documents are `doc/specification.rst` (the specification),
`doc/interface.rst` (ports, registers and protocols), `doc/integration.rst`
(the datasheet for the DSP top), `doc/integration_g150.rst` (the 1.50 GHz
grade's datasheet), `doc/integration_g150_base.rst` (the base's datasheet), `doc/skew_plan.rst` (scheduled clock
offsets and their achieved values) and `doc/design_review.rst`.
