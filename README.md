# jatropha-das

jatropha-das is the two-channel dual-pulse heterodyne DAS demodulator of a downhole fiber
interrogator, implemented as one flat level, `das_chip`, in IHP SG13G2 at 117.5 MHz. It takes
both channels of a 12-bit, 100 MSPS ADC, mixes each to baseband with an NCO, decimates by two
through a halfband filter, tracks the phase of every 2 m range bin with a second-order digital
PLL in one shared engine, and streams the 16-bit phase of each bin on two source-synchronous
16-bit buses. The core holds about 39,000 standard cells and twelve 512x64 SRAMs inside a
90-pad ring on a 3,021 um square die. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and its board and chip integration in
[doc/integration.rst](doc/integration.rst).

![Routed das_chip](runs/das_chip_route.png)

The picture shows the routed layout of revision B in run R38 (commit `3cb271f`, on the base
that `make` repeats; R39, release 1.4's run, built the same layout), without its filler cells or signal wires: the 16 um TopMetal2 supply
straps (red) across the core, the SRAM columns (state banks left, accumulator banks right) with
the gap between them, the engine band between the two channels' macro rows, the capture
registers in the channels beside their macros, the ADC domain on the west, formatter 0 in the
east strip and formatter 1's output registers in the south strip. Revision B's cells stand where
the base placed them, so the base looks the same at this scale.

## 1 Releases

### 1.1 Release 1.4, the base that make repeats

Release 1.4 is commit `3662ac2`: release 1.2's RTL, constraints and floorplan, built so that
`make` repeats the layout exactly, with revision B applied to it by release 1.3's stage script.
Both layouts are built by one `make signoff NUM_THREADS=8 SIGNOFF_JOBS=7 HANDOFF_RUN=R39
REVB_HANDOFF_RUN=R39 SIGNOFF_FLAGS=--record` in a clone of that commit with `build/` linked to an
empty folder (run R39, [runs/r39_release_1_4.rst](runs/r39_release_1_4.rst)), in 11,476 s (3 h
11 min), with make's status 0. The checkout did not move during the run. The commit after it
adds R39's recorded figures (`runs/signoff.csv`) and its records, and no layout input; on it,
`a6d4b3f`, both hand-off manifests were written again over the same build. Neither layout is signed off,
because only a `SIGNOFF PASS` is.

* Sign-off in R39, as the run ends: `SIGNOFF OPEN das_chip (not signed off): 30 passed; open:
  routing; not applicable: frozen, levels, record` and `SIGNOFF OPEN das_chip_revision_b (not
  signed off): 31 passed; open: routing; not applicable: levels, record`. The routing item is
  open on its top-layer tool row alone (the same 72 pad nets, tried again). Rebuilt passed 1 of
  1 in both, against the layer digests committed from R38; revision B's frozen item passed 10
  of 10 on base layers and top metals against R39's own base, its goals 7 of 7. DRC with the
  kit's full deck passed 3 of 3 in both (5,031 and 5,405 s), LVS 24 of 24, slack 57 of 57.
* `signoff run --release` on both configurations over the same build, after the run had
  written `runs/signoff.csv`: `SIGNOFF FAIL das_chip (not signed off): 31 passed; failed:
  routing; not applicable: frozen, levels` and `SIGNOFF FAIL das_chip_revision_b (not signed
  off): 32 passed; failed: routing; not applicable: levels`. Under `--release` nothing may be
  open, so the pending top-layer tool row counts as failed; the record item passed 17 of 17 in
  both.
* Every own check passed inside the run on both layouts, each with its self-test: scan shift
  (16 chains, 718 cycles), reset simulation (ID 0xDA53 on revision B), clock insertion 2.486 ns
  and skew 0.493 ns, floorplan (routed 53.8%, placed 51.8%; 1,126 spares in all 7 bands with
  logic, farthest register 142.4 um; on revision B 11 spares counted in use, the spare rule
  inside a whole `make signoff` for the first time), route layers, supply EM (Metal1 margins
  10.2% VDD and 19.8% VSS), rail EM (51.6% and 45.3%), the IR report, the layer digest's
  self-test, revision B's mask comparison (`mask diff: PASS, changed Metal1, Metal2, Metal3,
  Metal4, Metal5, Via1, Via2, Via3, Via4`) and the hand-off of both (17 files each).
* Repeat: every checkpoint of R39, from synthesis to the final database of both levels, is the
  same bytes as in the first of R38's two side-by-side builds of commit `3cb271f`, and both GDS
  files carry the same geometry on all 57 layers (`compare builds: PASS, 16 checkpoints equal`
  and `PASS, 5 checkpoints equal`). Release 1.4's base has been built three times with one
  result.
* Release 1.2's layout as R34 built it cannot be rebuilt by `make`. R34 and R36 built it from
  the same layout inputs at 8 threads and got different base layers (cell area 1,066,991
  against 1,067,029 um2, wire length 3,651,831 against 3,648,695 um, register setup at slow
  0.064 against 0.134 ns, hold at fast 0.112 against 0.110 ns), and release 1.3's revision B
  was made on R36's base, not on the base that R34 handed off.
* The cause (R37, [runs/r37_repeatable_build.rst](runs/r37_repeatable_build.rst)): synthesis,
  floorplan, scan, grid and global placement wrote the same bytes in R34 and R36, and the
  placement stage's databases differ in the orientation of 9 cells. `optimize_mirroring`
  visits nets of equal length in the order of a hash table keyed by object address and
  mirrored 21,080 cells in R34 and 21,081 in R36. Commit `cc04744` drops it (its gain was 1.7%
  of the placed wire length). The clock tree, global route and detailed route, rerun from
  R36's checkpoints on a loaded machine, wrote R36's bytes again, and placement rerun without
  mirroring wrote the same bytes twice; no stage needed another thread count.
* The spare insertion takes its cover on legal places, and each register left farther than 140
  um from every group gets a group at the free site nearest to it (17 groups for 26 registers):
  the central-gap register that R36 left 182.7 um from every group after global placement lies
  142.1 um from one.
* The ECO stage met three cases on the new placement and was made general for them (commits
  `2487abd`, `779bb3b`, `3cb271f`): an antenna violation that three rounds of diodes leave is
  repaired with a 20% margin and its net routed anew; a slew or load violator whose driver has
  no stronger cell gets a buffer beside it; setup is repaired again on the extracted wires,
  sizing and pin swaps only, where the repair on the estimate leaves an endpoint short.
* R38 built the layout twice from empty folders, side by side, at 8 threads, at commit
  `3cb271f` (the last try, from the ECO stage on, took 3,402 and 3,404 s): every checkpoint
  from synthesis to the final database is the same bytes in both, and both GDS files carry the same geometry on all 57
  layers, for release 1.4's base and for revision B (`scripts/compare_builds.sh`, `make
  compare-builds OTHER=...`: `compare builds: PASS, 16 checkpoints equal` and `PASS, 4
  checkpoints equal`). Revision B's stage ran on the new base unchanged: 11 spare gates, 31
  nets rewired and rerouted, 0 router markers.
* `scripts/layer_digest.py` writes a digest of each GDS layer's geometry (a hash tree over the
  hierarchy, not the file's bytes). The digests of R38's two layouts are committed as
  `signoff/das_chip.layers.txt` and `signoff/das_chip_revision_b.layers.txt`, and both sign-off
  configurations name them in `[[rebuilt]]`, so every later `make signoff` compares the rebuilt
  masks with them; `make signoff` makes each level's digest before its run. On a copy of the
  GDS with one Metal3 wire moved by 1 um the item fails with
  `fail signoff/das_chip.layers.txt: differs from build/das_chip/das_chip.layers.txt`, and the
  digest file differs on `Metal3.drawing` alone.
* The hand-made mutant of revision B that holds the `~pair_last_q` guard of `pair_last_next` at
  1 is proven equivalent to revision B's capture unit by k-induction (`make formal-pair-last`,
  k = 3 half-cycle steps, with the register settings, APPLY and data free and `scan_en` low);
  the self-test sees a non-equivalent mutant fail with a counterexample. With `scan_en` free
  as well the two differ at RTL (scan enable opens the clock gates so that the settings reload
  between two pair edges), a mode in which the silicon's scan chains replace the function.

Each figure that moved is listed below, for release 1.2 as R34 handed it off, as R36 rebuilt it,
and release 1.4 as R39 built it (R38's two builds gave the same figures).

| Figure | Release 1.2 (R34) | Release 1.2 rebuilt (R36) | Release 1.4 base (R39) | Revision B on it (R39) |
|---|---|---|---|---|
| Register setup at slow (ECO stage, registers) | 0.064 ns | 0.134 ns | 0.205 ns | 0.205 ns |
| Hold at fast | 0.112 ns | 0.110 ns | 0.086 ns | 0.086 ns |
| Recovery at slow | 1.084 ns | 1.163 ns | 1.154 ns | 1.154 ns |
| Power | 118.73 mW | 118.71 mW | 118.88 mW | 118.89 mW |
| IR drop, VDD | 0.613% (6.62 mV) | 0.612% (6.61 mV) | 0.616% (6.66 mV) | 0.616% (6.66 mV) |
| Cell area | 1,066,991 um2 | 1,067,029 um2 | 1,070,908 um2 | 1,070,908 um2 |
| Wire length | 3,651,831 um | 3,648,695 um | 3,662,441 um | 3,665,208 um |
| Excepted endpoints (sign-off) | 24,416 | 24,412 | 24,400 | 24,400 |
| Spare cells | 892 in 69 groups | 892 in 69 groups | 1,126 in 87 groups | 1,115 free, 11 in use |
| Farthest register from a spare group | 185.7 um | 185.7 um | 142.4 um | - |
| Nets rerouted by revision B | - | - | - | 32 (R36: 31) |
| Clock insertion / skew | 2.481 / 0.494 ns | 2.473 / 0.487 ns | 2.486 / 0.493 ns | 2.486 / 0.493 ns |
| Supply EM margin, Metal1 VDD / VSS | 13.8% / 15.6% | 13.8% / 14.3% | 10.2% / 19.8% | 10.2% / 19.8% |
| Rail EM margin, VDD / VSS | 51.6% / 47.7% | 51.6% / 47.8% | 51.6% / 45.3% | 51.6% / 45.3% |
| Make signoff wall time | 2 h 22 min (base alone) | 3 h 13 min | 3 h 11 min, both layouts | - |

The supply EM margin on VDD fell from 13.8% to 10.2% with the new placement; it passes. The
flow's own final timing report times all corners in one session and reads -0.441 ns setup and
-1.822 ns hold on the forwarded clocks' output ports, as R34's and R36's did; sign-off times one
corner a session and passes them (runs/r39_release_1_4.rst, section 7).

### 1.2 Release 1.3, revision B

Release 1.3 is commit `71994dc`, revision B of `das_chip`: a metal-only change on release 1.2's
routed layout through its spare cells (specification section 12.7). It holds `pulse_gate[0]`
low in the last pair of every period, so that gate 0 rises at every pulse start whatever
GATE_WIDTH holds, and ID reads 0xDA53 (0xDA52 in releases 1.0 to 1.2); with a gate width below
the period every output is the same as release 1.2's in every cycle (interface specification,
sections 3.1, 4.2, 4.6 and 4.7). `rtl/` stays at release 1.2, and the change is kept as patches
in `eco/revision_b/` that `make` applies to a copy, with the stage script
`eco/revision_b/metal_eco.tcl`, which finds the registers, nets and nearest free spares by query
and routes the touched nets incrementally on a copy of release 1.2's final database. Revision B
has its own sign-off configuration, `signoff/das_chip_revision_b.toml`, with the same locked
limits, a frozen table and its own targets.

Both layouts are built by one `make signoff NUM_THREADS=8 SIGNOFF_JOBS=7 HANDOFF_RUN=R36
REVB_HANDOFF_RUN=R36 SIGNOFF_FLAGS=--record` with `build/` linked to an empty folder (run R36,
[runs/r36_release_1_3.rst](runs/r36_release_1_3.rst)), in 11,592 s (3 h 13 min). The run began at commit
`156905f`, and the checkout was brought to `f5ad976` before the revision B stage started; the
commits between change the pending list, revision B's fault patches, the design review and
revision B's stage script, and no input of release 1.2's layout. Commit `71994dc` adds the
recorded figures and the spare map, and changes the floorplan check's spare rule in
`flow/lib/spares.tcl`, a file that global placement also reads for its spare insertion, which
the change leaves as it was; on it both hand-off manifests were written again over the same
build. Neither layout is signed off, because only a `SIGNOFF PASS` is.

* Passed in R36, revision B (`signoff/das_chip_revision_b.toml`): every item but the routing
  top-layer item, `SIGNOFF OPEN das_chip_revision_b (not signed off): 30 passed; open: routing;
  not applicable: rebuilt, levels, record`. Among them: frozen 10 of 10 (ports, pins, pin order,
  outline, clock tree, base layers, and TopMetal1, TopMetal2 and their vias unchanged), the goals
  (cells added, removed and moved 0; 31 nets rerouted against 40), the bench 17 of 17 with the
  eight new cases (`chip_id` and seven `gate_width_*` cases), gate-level simulation 24 of 24,
  coverage 98.7% and 98.0%, mutants 86.7% and 85%, the two revision B faults, equivalence of the
  final netlist to the patched RTL's synthesis 6 of 6, the RTL check against the patched RTL 7 of
  7, crossings 12 of 12, slack 57 of 57, clocks 33 of 33, DRC (0 markers), LVS 24 of 24, IR and
  power.
* Passed in R36, release 1.2 rebuilt in the same run: `SIGNOFF OPEN das_chip (not signed off):
  29 passed; open: routing; not applicable: frozen, rebuilt, levels, record`, with the
  unpatched bench 16 of 16.
* Own checks on revision B's layout: scan shift (16 chains, 718 cycles), the reset simulation of
  the patched copy (ID 0xDA53, no unknown output), clock insertion 2.475 ns and skew 0.489 ns,
  route layers, supply EM (Metal1 margins 13.8% VDD and 14.3% VSS), rail EM (51.6% and 47.8%),
  IR report, the hand-off (17 files, manifest naming R36) and the new mask comparison against
  release 1.2's GDS, which finds changes on Metal1 to Metal5 and Via1 to Via4 alone. Every own
  check passed on release 1.2's layout too.
* Failed in R36, then fixed: the floorplan check failed on revision B with one item for each of
  the 11 spares in use (`spare cell spare_g009_nor2_0 is not dont_touch`), because it held every
  spare to dont_touch, which the metal change clears on the cells it uses. Commit `71994dc`
  counts a spare that drives a net as in use; run by hand on R36's databases after the run, the
  check passes on both layouts and still fails a free spare without dont_touch. The fixed check
  has not yet run inside a whole `make signoff`.
* Open, a fault of the check: the routing check's top-layer item, on the same 72 signal pad nets
  in both layouts (signoff/pending). The project's route-layers check stands in and passes.
* Open, a weakness: a hand-made mutant of revision B's logic survives, the guard `~pair_last_q`
  of `pair_last_next` held at 1. It is the only one of nine hand-made mutants of the changed
  logic that the bench does not catch. The reason held is that `period_last` changes only at
  the pair edge where `pair_last_q` falls, so that the guarded term never differs in function
  mode; this is an argument, not a proof. Sign-off's own mutant draw picked no mutant in the
  changed logic.
* Open, a weakness: one register in the central gap stands 185.7 um from a spare group against
  the aim of about 150 um.

Each figure that moved from release 1.2 (R34) to revision B (R36) is listed below. Release 1.2
as R36 rebuilds it differs from R34 in its detailed route and ECO repairs, which ran on a loaded
machine, and revision B is made on R36's own release 1.2 database.

| Figure | Release 1.2 (R34) | Release 1.2 rebuilt (R36) | Revision B (R36) |
|---|---|---|---|
| Register setup at slow | 0.064 ns | 0.134 ns | 0.134 ns |
| Hold at fast | 0.112 ns | 0.110 ns | 0.110 ns |
| Power | 118.73 mW | 118.71 mW | 118.71 mW |
| IR drop, VDD | 0.613% (6.62 mV) | 0.612% (6.61 mV) | 0.612% (6.61 mV) |
| Supply EM margin, Metal1 VDD / VSS | 13.8% / 15.6% | 13.8% / 14.3% | 13.8% / 14.3% |
| Rail EM margin, VDD / VSS | 51.6% / 47.7% | 51.6% / 47.8% | 51.6% / 47.8% |
| Clock insertion / skew | 2.481 / 0.494 ns | 2.473 / 0.487 ns | 2.475 / 0.489 ns |
| Spare cells free / in use | 892 / 0 | 892 / 0 | 881 / 11 |
| Nets rerouted by the change | - | - | 31 |
| Masks renewed | - | - | Metal1 to Metal5, Via1 to Via4 |
| ID | 0xDA52 | 0xDA52 | 0xDA53 |

The revision B hand-off views are in `build/das_chip_revision_b/handoff/` beside release 1.2's in
`build/das_chip/handoff/`, and each manifest names run R36. Run R35
([runs/r35_revision_b_stage.rst](runs/r35_revision_b_stage.rst)) developed the stage on R34's
database: the clock spine's wire, the frozen table's layers, the Metal2-to-Metal4 route that
stops at DRT-0155, and the review finding B5 that moved ID bit 0 off the reset tree. The spare map
and list of revision B's layout are in [doc/spare_cells.rst](doc/spare_cells.rst), and the host
tells the revisions apart by ID ([doc/integration.rst](doc/integration.rst), section 10).

### 1.3 Release 1.2

Release 1.2 is commit `afe0ae8`. Its layout is built by commit `1efa5c4`, once, by
`make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 HANDOFF_RUN=R34 SIGNOFF_FLAGS=--record` in the
project's usual place with `build/` linked to an empty folder (run R34,
[runs/r34_release_1_2.rst](runs/r34_release_1_2.rst)), in 8,507 s. Commit `afe0ae8` changes
no input of the layout: it adds the figures that `--record` wrote, the pending list and the
spare map, and on it the hand-off ran again over the same build. It is not signed off, because
only a `SIGNOFF PASS` is. Its whole sign-off run ends `SIGNOFF OPEN das_chip (not signed off):
29 passed; open: routing; not applicable: frozen, rebuilt, levels, record`, with the lock item
passed and the record item writing the figures. `signoff run signoff/das_chip.toml --release`
on `afe0ae8` over the same build ends `SIGNOFF FAIL das_chip (not signed off): 30 passed; failed:
routing; not applicable: frozen, rebuilt, levels` in 1,643 s, with the record item passed 17 of
17 against the recorded figures: under `--release` nothing may be open, so the pending
top-layer item counts as failed there. What is signed off and what stays open is listed below.

* Passed in R34: every item of the sign-off run but the routing top-layer item, among them the
  bench (16 of 16), coverage (98.7% lines, 98.0% branches), mutants (86.7% and 85%), gate-level
  simulation (22 of 22), equivalence (6 of 6), crossings (12 of 12), slack (57 of 57: register
  setup 0.064 ns at slow, hold 0.112 ns at fast), electrical (28 of 28), clocks (33 of 33), DRC
  with density (863 rules, 0 markers), LVS (24 of 24), IR (VDD 0.613%), power (118.7 mW) and
  the goals. The own checks: scan shift (16 chains, 718 cycles), reset, clock insertion
  2.481 ns and skew 0.494 ns, floorplan (routed utilization 53.7%, 892 spares in every band
  with logic, all 512 SRAM read capture registers within 47.6 um of their macro pins), route
  layers, supply EM (margins 13.8% VDD and 15.6% VSS, Metal1 rails), the rail check (51.6% and
  47.7%), IR report and the hand-off (17 files, the manifest naming `afe0ae8` and R34).
* Open, a fault of the check: the routing check's top-layer item counts the 72 signal pad nets
  that the kit's bond pad joins to its I/O cell on TopMetal2 (tried again in R34). The
  project's route-layers check stands in for it and passes.
* Open, a weakness: one register, which legalisation put in the central gap, stands 185.7 um
  from a spare group against the aim of about 150 um (in R30, of the same placement, every
  other register lay within 146.3 um).

Run R30 (commit `4e6b52c`, [runs/r30_release_1_2.rst](runs/r30_release_1_2.rst)) built the
same design with 6 um TopMetal2 straps and failed the project's supply EM check on one VSS
Metal1 rail (0.4239 mA/um against 0.420). The sign-off solver joins each cell's supply pin to
every rail node under it, so a rail takes a share of the mesh's east-west current; R33
([runs/r33_topmetal2_width.rst](runs/r33_topmetal2_width.rst)) showed on R30's layout that
16 um straps bring it to 0.369 mA/um, and commit `1efa5c4` sets that width. R34 places every
cell where R30 did. What changed from release 1.1 to release 1.2 is listed below, with each
figure that moved.

* Spare cells (specification section 12): 892 in 69 groups, 1.6% of the logic cells as gates and
  flops and 2.3% with their ties, all present in the routed layout. The map and list for a
  metal-only change are generated into [doc/spare_cells.rst](doc/spare_cells.rst) with the
  picture [runs/das_chip_spares.png](runs/das_chip_spares.png) (`make spare-map`).
* SRAM read capture registers are seeded beside their macro pins before global placement
  (section 7.2): worst distance 706 um to 47.6 um. The worst SRAM read slack at slow went from
  0.006 to 0.679 ns after detailed routing and from 0.210 to 0.675 ns after the ECO stage, whose
  slow-data buffer now finds nothing to do.
* The SRAM clock lead is 0.20 ns with a buffer once half a step past it (section 8): skew
  0.465 ns to 0.494 ns (R29, with the old lead: 0.658 ns); insertion 2.463 to 2.481 ns.
* TopMetal2 straps 6 to 16 um (section 9): IR drop 0.725% to 0.613%; supply EM margins on the
  Metal1 rails 30.2% to 13.8% (VDD) and 11.7% to 15.6% (VSS).
* Setup at slow 0.210 to 0.064 ns, now on a CORDIC stage register instead of the SRAM read
  path (R30, with the same placement and 6 um straps: 0.109 ns; the cause of the difference is
  not traced); hold at fast 0.054 to 0.112 ns; power 118.2 to 118.7 mW; standard-cell area
  1,062,799 to 1,066,991 um2; placed utilization 51.5% to 51.7%.
* The rail check is new (`make rail-em`), and the hand-off's reports folder also holds its
  report; both EM reports carry their verdicts (17 files against 16).

### 1.4 Release 1.1

Release 1.1 is commit `095521b`, built once by `make signoff NUM_THREADS=8 SIGNOFF_JOBS=14`
in the project's usual place with `build/` linked to an empty folder (run R28,
[runs/r28_release_1_1.rst](runs/r28_release_1_1.rst)), in 11,700 s. It is not signed off,
because only a `SIGNOFF PASS` is. Its whole sign-off run ends
`SIGNOFF OPEN das_chip (not signed off): 30 passed; open: routing; not applicable: frozen,
rebuilt, levels`, with the lock and record items passed, and every own check and the hand-off
pass on the same layout. `signoff run signoff/das_chip.toml --release` on the same build ends
`SIGNOFF FAIL das_chip (not signed off): 30 passed; failed: routing; not applicable: frozen,
rebuilt, levels` in 2,091 s, the same items with the same results, since under `--release`
nothing may be open and the pending top-layer item counts as failed. What is signed off and
what stays open is listed below.

* Passed in R28: every item of the sign-off run but the routing top-layer item, among them the
  bench (16 of 16), coverage (98.7% lines, 98.0% branches), mutants (86.7% and 85%), gate-level
  simulation (22 of 22), equivalence (6 of 6), crossings (12 of 12), slack (57 of 57: setup
  0.210 ns at slow, hold 0.054 ns at fast), electrical (28 of 28), clocks (33 of 33), DRC with
  density, LVS (24 of 24), IR (VDD 0.725%), power (118.2 mW) and the goals (die area
  9,127,166 um2, 100 bin updates per us). The own checks: scan shift (16 chains, 718 cycles),
  reset, clock insertion 2.463 ns and skew 0.465 ns, floorplan (routed utilization 53.7%),
  route layers, supply EM (margins 30.2% and 11.7%), IR report and the hand-off (16 files).
* Open, a fault of the check: the routing check's top-layer item counts the 72 signal pad nets
  that the kit's bond pad joins to its I/O cell on TopMetal2. The project's route-layers check
  stands in for it and passes (signoff/pending).
* Open, a weakness of the placement: 315 of the 512 SRAM read capture registers stand more than
  the 50 um of specification section 10.2 from their macro pins, the worst (acc_far_word1[24])
  706 um, about 640 um from its bank-select multiplexer. That read path meets setup only through
  the ECO stage's buffer (0.006 ns after routing, 0.210 ns after the stage).
* Open: the layout has no spare cells, so no later fix can be made in metal alone.

R28 builds the layout of run R27 (commit `a35658a`, R26's routing with the ECO stage's
slow-data repair, built from a copied folder): `095521b` changes only documents and the
hand-off manifest, and the ECO stage's summary and every sign-off figure of R28 equal R27's.

### 1.5 Release 1.0

Release 1.0 is commit `f531fd1`, built once by `make signoff` from a clean checkout into an
empty build folder (run R21, [runs/r21_release.rst](runs/r21_release.rst)). It did not close.
Its whole sign-off run ends SIGNOFF FAIL with 24 checks passed and routing, DRC, LVS, parasitics and slack failed, and `signoff run signoff/das_chip.toml
--release` on the same build ends SIGNOFF FAIL with 25 checks passed and routing, LVS,
parasitics, slack and record failed. Both trace to two causes in the ECO stage, which the
commits after the release treat. What it passed and what stayed open is listed below.

* Passed in R21: the bench (16 of 16), coverage (98.7% lines, 98.0% branches), mutants (86.7%
  and 85%), gate-level simulation (22 of 22), equivalence (6 of 6), crossings (12 of 12),
  structure, placement, antennas, the power grid (11 of 11), electrical (28 of 28), clocks (33
  of 33), constraints, static IR drop, the goals (die area 9,127,166 um2,
  100 bin updates per us) and the fault patches. Hold is met in every mode and corner (worst
  0.058 ns).
* Open in R21, setup: 2 endpoints of formatter 1's FIFO miss by up to 0.030 ns at slow in func
  and capture, after the ECO stage's hold buffers and reroute took 0.15 ns from a path that it
  did not repair.
* Open in R21, opens: the ECO stage's detailed route left 9 clock nets (ribs and balance nets
  under the ribs' double-width rule) in pieces, which fails the parasitics check, the routing
  check's opens and Min_Area items, one LVS item, and the Metal2 and Metal3 minimum-area rules
  of DRC on their stubs (2 and 14 markers). The release run, which skips the kit's extra rules,
  passed DRC.
* Open in R21, the project's clock insertion check: insertion is 2.754 ns against 3.5 ns, but
  the skew from the pad is 0.798 ns against 0.6 ns. The registers alone spread from 2.016 to
  2.754 ns, the far-bank capture registers latest, and the SRAMs' deliberate lead of 0.55 ns
  adds to the spread.
* Failed in R21's run and passed on its databases after a fix: the floorplan check traced each
  scan chain's last flop to its pad through at most 6 cells, and placement repair had put more
  on chain 11's scan-out path. The scan shift simulation passed on the same netlist. With a
  depth of 12 (commit `cd1afa8`) the check passes on R21's placed (51.5%) and routed (53.7%)
  databases.
* Open, a fault of the check: the routing check's top-layer item counts the 72 signal pad nets
  that the kit's bond pad joins to its I/O cell on TopMetal2. The project's route-layers check
  stands in for it.

Run R22 rebuilt the ECO stage on R21's routing and R23 added its reroute of open nets; run
R24, the whole sign-off of that layout (commit `410c63f`), passed every item but the routing
top-layer item, a fault of the check, and failed only the project's clock skew check (0.854 ns).
Run R25 traced the skew to clock gates that the tree builder moved and to leaf nets routed
round the SRAM rows, and commit `ceb5ee9` splits such nets by band. Its whole run R26 passed
the skew (0.463 ns) and missed setup by 0.012 ns on one SRAM read path, which the ECO stage of
commit `a35658a` mends.

## 2 Status

The targets are listed below against release 1.0 (run R21, commit `f531fd1`), release 1.1
(run R28, commit `095521b`), release 1.2 (run R34, commit `afe0ae8`, whose layout commit
`1efa5c4` builds), release 1.3, revision B (run R36, commit `71994dc`, whose layout commit
`f5ad976` builds), and release 1.4, the base that make repeats and revision B on it (run R39,
commit `3662ac2`; R38's two side-by-side builds of commit `3cb271f` gave the same layout and
figures). Records of every run are in [runs/](runs/README.rst).

| Target | Limit | R21 (release 1.0) | R28 (release 1.1) | R34 (release 1.2) | R36 (release 1.3, revision B) | R39 (release 1.4, base and revision B) | State |
|---|---|---|---|---|---|---|---|
| Bench, all eleven runs (RTL) | pass | 16 of 16 items | 16 of 16 | 16 of 16 | 17 of 17 (twelve runs, eight new cases) | 16 of 16; 17 of 17 on revision B | closed |
| bin_updates_per_us (sustained run) | >= 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | closed |
| Mutants, all / control | 85% / 70% | 86.7% / 85% | pass | 86.7% / 85% | 86.7% / 85% | 86.7% / 85% | closed, four survivors listed (R18) |
| Line / branch coverage | 90% / 90% | 98.7% / 98.0% | pass | 98.7% / 98.0% | 98.7% / 98.0% | 98.7% / 98.0% | closed |
| Gate-level bench | pass | 22 of 22 | 22 of 22 | 22 of 22 | 24 of 24 | 22 of 22; 24 of 24 | closed |
| Equivalence, final netlist to synthesis and RTL | pass | 6 of 6 | 6 of 6 | 6 of 6 | 6 of 6, to the patched RTL | 6 of 6 | closed |
| Clock-domain crossings | listed and structured | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | closed |
| Die area, square at 53% | 8,996,000 to 9,261,000 um2 | 9,127,166 um2 (3,021.12 um) | same | same | same | same | closed |
| Core utilization, routed | 53% +- 1 | 53.7% (placed 51.5%) | 53.7% (placed 51.5%) | 53.7% (placed 51.7%), spares counted | 53.7%, spares counted | 53.8% (placed 51.8%), spares counted | closed |
| Setup, all modes and corners | >= 0 | -0.030 ns (formatter 1 FIFO, slow) | 0.210 ns (R26: -0.012 ns) | 0.064 ns (CORDIC stage 4 register, slow; R30: 0.109 ns) | 0.134 ns (formatter 1 FIFO count, slow) | 0.205 ns (registers, ECO stage at slow); sign-off 57 of 57 | closed |
| Hold, all modes and corners | >= 0 | 0.058 ns | 0.054 ns | 0.112 ns | 0.110 ns | 0.086 ns | closed |
| Clocks: port skew, clock-pin slew | pass | 33 of 33 | 33 of 33 | 33 of 33 | 33 of 33 | 33 of 33 | closed |
| Clock insertion / skew from the pad (own check) | 3.5 ns / 0.6 ns | 2.754 ns / 0.798 ns | 2.463 ns / 0.465 ns | 2.481 ns / 0.494 ns (R29: 0.658 ns) | 2.475 ns / 0.489 ns | 2.486 ns / 0.493 ns, the same on revision B | closed |
| Slew, capacitance, fanout | pass | 28 of 28 | 28 of 28 | 28 of 28 | 28 of 28 | 28 of 28 | closed |
| Opens (routing, parasitics, LVS) | none | 9 clock nets open | none | none | none | none | closed |
| Signal routing on Metal2 to Metal5, trunk on TopMetal1 | pass | own check pass; sign-off counts the kit's bond pads | same | same, tried again | same, tried again | same, tried again | open (tool) |
| Static IR drop at workload power | 1.6% | 0.73% (VDD, 7.87 mV) | 0.725% (VDD, 7.83 mV); 9.79 mV at 1.25x, 54.7% margin to 2% | 0.613% (VDD, 6.62 mV); 8.27 mV at 1.25x, 61.7% margin to 2% | 0.612% (VDD, 6.61 mV); 8.27 mV at 1.25x, 61.7% margin to 2% | 0.616% (VDD, 6.66 mV) | closed |
| Supply EM at 1.25x peak (own check) | 0.42 x LEF DC | pass, VDD margin 31.8%, VSS 9.5% | pass, VDD 30.2%, VSS 11.7% | pass, VDD margin 13.8%, VSS 15.6% (R30, 6 um TopMetal2 straps: VSS -0.9%) | pass, VDD margin 13.8%, VSS 14.3% | pass, VDD margin 10.2%, VSS 19.8%, the same on revision B | closed |
| Metal1 rails on their own metal at 1.25x (own rail check) | 0.42 mA/um | not run | not run | pass, VDD margin 51.6%, VSS 47.7% | pass, VDD margin 51.6%, VSS 47.8% | pass, VDD margin 51.6%, VSS 45.3% | closed |
| DRC with density | pass | M2.d 2, M3.d 14 on the open nets' stubs (release mode: pass) | pass | pass, 863 rules, 0 markers | pass, 0 markers | pass, 3 of 3 in both (full deck; release mode 3 of 3) | closed |
| LVS | pass | 23 of 24 (opens) | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | closed |
| Scan shift, every chain (own check) | shift | pass, 16 chains, 718 shift cycles | same | same | same | pass, 16 chains, 718 shift cycles | closed |
| Four-state reset simulation (own check) | no unknown output | pass | pass | pass | pass, patched copy (ID 0xDA53) | pass | closed |
| SRAM read capture register to its macro pins (specification section 10.2) | 50 um | not measured | 315 of 512 past, worst 706 um | all 512 within 47.6 um | all 512 within 47.6 um | all 512 within 47.6 um | closed |
| Worst SRAM read slack at slow: after detailed route / after the ECO stage | >= 0 | not measured | 0.006 ns / 0.210 ns | 0.679 ns / 0.675 ns | not measured on revision B | 0.597 ns at global route; the flow reports it after detailed route and the ECO stage no more | closed |
| Revision B frozen layout: ports, pins, outline, clock tree, base layers, top metals | unchanged | - | - | - | 10 of 10 | 10 of 10, against the new base | closed |
| Revision B cells added, removed, moved / nets rerouted | 0 / 40 | - | - | - | 0, 0, 0 / 31 | 0, 0, 0 / 32 | closed |
| Revision B masks against release 1.2's GDS (own mask comparison) | Metal1 to Metal5, Via1 to Via4 only | - | - | - | pass | pass, Metal1 to Metal5 and Via1 to Via4 | closed |
| Floorplan check on revision B (own check) | pass | - | - | - | failed in R36 on the spares in use; pass after commit 71994dc, by hand on R36's database | pass inside make signoff, 11 spares in use counted | closed |
| Spare cells for metal-only changes | in every band with logic | none | none | 892 in 69 groups, all 7 bands with logic | 881 free, 11 in use by revision B | 1,126 in 87 groups, all 7 bands with logic; farthest register 142.4 um; revision B: 1,115 free, 11 in use | closed |
| Layout repeats: two builds of one commit side by side | same checkpoints and layer digests | - | - | - | R34 and R36 differ from placement on | pass, both levels, all 57 layers (R38's two builds and R39) | closed |
| Rebuilt masks against the committed layer digests (sign-off) | equal | - | - | - | not applicable | 1 of 1 in both configurations | closed |
| Guard mutant of revision B (formal proof) | equivalent or a bench case | - | - | - | survives, argued | equivalent in function mode, k-induction, k = 3 | closed |
| Release 1.4: clean make signoff with status 0, and --release on both | run | - | - | - | - | status 0, both SIGNOFF OPEN on the routing tool row alone; --release: both SIGNOFF FAIL on that row alone | closed |

The routing check's top-layer item counts the 72 signal pad nets that the kit's bond pad joins
to its I/O cell on TopMetal2; it stays open in signoff/pending as a fault of the check, and the
project's route-layers check stands in for it and passes. The supply EM check reads its
currents from the sign-off run's static solver, whose model joins each cell's supply pin to
every rail node under it at 1 mOhm, so the Metal1 rails carry a share of the mesh's lateral
current (runs/r31_skew_em_trace.rst); with 16 um TopMetal2 straps those currents meet the
limit (runs/r33_topmetal2_width.rst), and the rail check, which solves each rail on its own
metal, passes as well.

## 3 RTL freeze

The RTL is frozen at commit `a5254ca`: `rtl/` and `design.json` are unchanged since, and no
routed run or test has called for a change to it. Revision B's two function changes are kept
as patches in `eco/revision_b/` that `make` applies to a copy, so that `rtl/` still builds
release 1.2's layout. The loop_ki_shift0 survivor of the mutant
runs was traced to an equivalent mutant, not to an RTL fault (R18). The routed design of R39
holds 1,070,908 um2 of standard cells, spares included, and 1,801,229 um2 of SRAMs on a
5,336,793 um2 core.

## 4 Use

The project needs these tools on the path: `signoff` (the sign-off command, which judges
every check of the design), `yosys`, `openroad`, `verilator`, `iverilog`, `klayout` and
`python3`, with SymbiYosys (`sby`) and Yices for the formal proof, and the IHP SG13G2 PDK in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files
in `$FLOW_HOME`. Only a `SIGNOFF PASS` of `signoff run signoff/das_chip.toml` counts as sign-off.

The test command, which `.ci/run` calls, is:

    make ci

It checks the model and the generated cases, runs `signoff run signoff/das_chip.toml --only
lock,design,bench,coverage,mutants,faults` and, on the patched copy that `make revision-b-src`
writes, `signoff run signoff/das_chip_revision_b.toml --only lock,design,bench`, the reset simulation and its self-test, the flow
through global placement with its constraint and supply checks, `signoff run --early` on the
placed database, and the floorplan check with its self-test. It also runs the layer digest's
self-test and the proof of revision B's guard mutant with its self-test (`make
formal-pair-last formal-pair-last-selftest`, SymbiYosys with Yices).

`make signoff` rebuilds every result from committed files: release 1.4's base layout (release 1.2's RTL) from synthesis
through the ECO stage to the filled GDS and its whole sign-off run, and beside that run the
synthesis of revision B's patched RTL, its metal-only stage on the base's final database, its
GDS and its whole sign-off run, then the project's own checks and the hand-off views of both
layouts. It took 2 h 24 min in R21, 3 h 15 min in R28 (beside another run), 2 h 56 min in R30
(beside two development runs) and 2 h 22 min in R34 (beside the CI run for its first 23 minutes)
at `NUM_THREADS=8 SIGNOFF_JOBS=14` for release 1.2 alone, and 3 h 13 min in R36 for both
layouts at `NUM_THREADS=8 SIGNOFF_JOBS=7` (two sign-off runs of 7 jobs side by side, beside
development runs), and 3 h 11 min in R39, release 1.4, alone on the machine until its sign-off
runs ended. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves
the figures, and `REVB_HANDOFF_RUN` names the run in revision B's hand-off manifest. Each
stage can be run alone (`make place`, `make route`, `make eco`, `make gds`), and a stage reruns
only when the content of its inputs changes. `build/` is a link to a folder outside the
checkout, made by hand.

The layout repeats exactly at `NUM_THREADS=8`: two builds of one commit write the same
checkpoints and the same GDS geometry (R38, and R39 again). `make layer-digest` and `make
revision-b-layer-digest` write the geometry digest of each GDS layer beside each level's
build, and `make signoff` makes them before each sign-off run, whose rebuilt item compares them
with `signoff/das_chip.layers.txt` and `signoff/das_chip_revision_b.layers.txt`. A change to
the layout is therefore a new base, with new digests and a new release. `make compare-builds
OTHER=FOLDER` names the first checkpoint at which two build folders differ. A release run
goes from one commit, start to end, in a clone of its own: the checkout never moves under a
running make.

The project's own checks cover what the sign-off command does not measure, each with a
self-test that must catch a bad input: the scan shift simulation (`make scan-sim`), the
four-state reset simulation (`make reset-sim`), the floorplan check on the placed and on the
routed design (`make check-floorplan`, `make check-floorplan-routed`), the core clock insertion
and skew (`make check-clock-insertion`), the routing layers (`make route-layers`), supply
electromigration (`make supply-em`), the Metal1 rails solved on their own metal (`make
rail-em`) and the IR report (`make ir-report`). For revision B, `make revision-b` runs the
metal-only stage on the base's final database, `make revision-b-gds` streams it,
`make revision-b-checks` runs the same own checks on its layout together with the mask
comparison against release 1.2's GDS (`make revision-b-mask-diff`, with a self-test), and
`make revision-b-handoff` builds its hand-off views in `build/das_chip_revision_b/handoff/`.
`make spare-map` writes the spare cell map and
list of the routed design into `doc/spare_cells.rst` and `runs/das_chip_spares.png`. The design is one
flat level, so there is no flat-timing script: the sign-off run times the whole chip flat.

## 5 Hand-off views

`make handoff` builds the hand-off views of the routed and filled chip into
`build/das_chip/handoff/` from `6_final.odb`, `6_final.gds` and the final stage's parasitics,
and `make handoff-selftest` shows that its checks catch a missing LEF pin, a fast model no
faster than the slow one, and an empty view. The folder holds the files listed below.

| File | Contents |
|---|---|
| das_chip.gds | layout with seal ring and fill, as signed off |
| das_chip.lef | abstract: die outline, the bond pad of each port as its pin, every used layer obstructed inside the seal ring |
| das_chip_slow.lib, das_chip_typ.lib, das_chip_fast.lib | func-mode timing models, each written in a session with only that corner's libraries and parasitics, ideal inputs, forwarded clocks left to the integrator |
| das_chip.v | timing netlist without supplies or physical-only cells (antenna diodes kept) |
| das_chip.lvs.v | netlist with supplies, core and pad fillers, corners, bond pads and diodes |
| das_chip.slow.spef, das_chip.typ.spef, das_chip.fast.spef | routed parasitics, capacitance scaled by 1.12 at slow and 0.88 at fast |
| das_chip_func.sdc, das_chip_capture.sdc, das_chip_shift.sdc | each mode's constraints as the final stage applies them |
| reports/ | IR drop report with the VDD drop map, supply EM report and rail EM report, each with its verdict |
| README.txt | every file with its size, SHA-256 and contents, the commit of the hand-off scripts and the sign-off run (`make handoff HANDOFF_RUN=R39`) |

In release 1.4 both manifests name run R39 and commit `a6d4b3f`, which records it and at which
they were written again over R39's build. In release 1.3 both manifests, release 1.2's and revision B's (`make revision-b-handoff`, in
`build/das_chip_revision_b/handoff/`), name commit `71994dc` and run R36. In release 1.2 the
manifest named commit `afe0ae8` and run R34; in release 1.1 it named `095521b` and R28.

## 6 Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate Python reference model and case generator |
| tests/cases/ | generated bench stimulus and expected words |
| tests/faults/ | deliberate-bug patches that the checks must catch |
| constraints/ | SDC by mode (func, capture, shift) and the flow's SDC |
| flow/ | Yosys and OpenROAD scripts, one per stage, the ECO stage included |
| eco/revision_b/ | revision B: RTL, model, testbench and reset-simulation patches, the metal-only stage script, its design description, make rules and fault patches |
| scripts/ | floorplan check, reset and scan simulations, IR and EM reports, hand-off views |
| signoff/ | sign-off configurations of release 1.2 and revision B, their shared part, locked limits, revision B's targets, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout picture, IR drop map |
