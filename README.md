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

Revision C (release 2.0) is in progress, and its latest layout is run R46 (commit `ec0d293`). It is a full-mask revision that carries revision B's
function in the RTL, so gate 0 is held low in the last pair of every period and ID reads
0xDA53. Its power goal is a core share of the workload power at least 10% below the folded
baseline, the first routed build of the folded design (Revision C Power Change Plan,
[doc/revision_c_power.rst](doc/revision_c_power.rst)). Release 1.4 (commit `3662ac2`, run R39)
is the last release. It and every earlier release are described in the release notes,
[doc/release_notes.rst](doc/release_notes.rst).

![Routed das_chip](runs/das_chip_route.png)

The picture is revision C's routed layout from run R46 (commit `ec0d293`), whose two builds
were identical on every layer. Filler cells and signal wires are left out. It shows the 16 um
TopMetal2 supply straps (red) across the core, the SRAM columns (state banks left, accumulator
banks right) with the gap between them, the engine band between the two channels' macro rows,
the capture registers beside their macros, the ADC domain on the west, formatter 0 in the
south-east corner and formatter 1's output registers along the south macro row.

## 1 Targets and results

The targets are listed below with release 1.4's figures from run R39, which built the base
layout and revision B on it, and revision C's figures from R46, two identical builds of commit
`61772f8` and a whole `make signoff` on the first (commit `ec0d293`). Release 2.0 has not been
declared. The records of every run are in [runs/](runs/README.rst).

| Target | Limit | Revision C (R46) | Release 1.4 (R39) |
|---|---|---|---|
| Bench (RTL) | pass | 17 of 17 | 16 of 16; 17 of 17 on revision B |
| bin_updates_per_us (sustained run) | >= 100.0 | 100.0 | 100.0 |
| Mutants, all / control | 85% / 70% | 90% / 85% | 86.7% / 85% |
| Line / branch coverage | 90% / 90% | 98.6% / 98.0% | 98.7% / 98.0% |
| Gate-level bench | pass | 24 of 24 | 22 of 22; 24 of 24 on revision B |
| Equivalence, final netlist to synthesis and RTL | pass | 6 of 6, 7 of 7 | 6 of 6 |
| Clock-domain crossings | listed and structured | 15 of 15 | 12 of 12 |
| Guard mutant of the capture unit (formal proof) | equivalent or a bench case | equivalent in function mode, k-induction, k = 3 (`make formal-pair-last` in CI on commit `ec0d293`) | equivalent in function mode, k-induction, k = 3 |
| Die area, square at 53% | 8,996,000 to 9,261,000 um2 | 9,127,166 um2 (3,021.12 um) | 9,127,166 um2 (3,021.12 um) |
| Core utilization, routed | 53% +- 1 | 53.8% (placed 52.1%), spares counted | 53.8% (placed 51.8%), spares counted |
| Setup, all modes and corners | >= 0 | 0.153 ns (registers, ECO stage at slow); sign-off slack 57 of 57 | 0.205 ns (registers, ECO stage at slow); sign-off 57 of 57 |
| Hold, all modes and corners | >= 0 | 0.111 ns (sign-off); ECO stage 0.113 ns at slow, 0.111 ns at fast | 0.086 ns |
| Clocks: port skew, clock-pin slew | pass | 33 of 33 | 33 of 33 |
| Clock insertion / skew from the pad (own check) | 3.5 ns / 0.6 ns | 2.948 ns / 0.480 ns | 2.486 ns / 0.493 ns |
| Slew, capacitance, fanout | pass | 28 of 28 | 28 of 28 |
| Opens (routing, parasitics, LVS) | none | none | none |
| Signal routing on Metal2 to Metal5, trunk on TopMetal1 | pass | own check pass; sign-off's top-layer item open (tool) | own check pass; sign-off's top-layer item open (tool) |
| Core power, workload less pads, sustained run at slow | at least 10% below the folded baseline | 67.128 mW (104.449 mW in all), goal item passed; R41 81.711 mW | 118.88 mW in all, 81.56 mW in the core (Revision C Power Change Plan, section 1) |
| Static IR drop at workload power | 1.6% | 0.508% (VDD, 5.48 mV) | 0.616% (VDD, 6.66 mV) |
| Supply EM at 1.25x peak (own check) | 0.42 x LEF DC | pass, VDD margin 34.5%, VSS 46.1% | pass, VDD margin 10.2%, VSS 19.8% |
| Metal1 rails on their own metal at 1.25x (own check) | 0.42 mA/um | pass, VDD margin 51.5%, VSS 49.0% | pass, VDD margin 51.6%, VSS 45.3% |
| DRC with density | pass | pass, 3 of 3 (full deck) | pass, 3 of 3 in both layouts (full deck; release mode 3 of 3) |
| LVS | pass | 24 of 24 | 24 of 24 |
| Scan shift, every chain (own check) | shift | pass, 16 chains of 593 or 594, 722 shift cycles | pass, 16 chains, 718 shift cycles |
| Shift hold from scan-in pin to chain head (own check) | >= 0 at both corners | 2.948 ns at slow, 4.071 ns at fast, 16 of 16 heads timed | not checked (hold removed at the 10 heads on clk_core) |
| Four-state reset simulation (own check) | no unknown output | pass, ID 0xDA53 | pass; ID 0xDA53 on revision B |
| SRAM read capture register to its macro pins | 50 um (specification, section 10.2) | all 512 within 48.4 um | all 512 within 47.6 um |
| Worst SRAM read slack at slow | >= 0 | 0.610 ns at global route; not reported after detailed route | 0.597 ns at global route; the flow reports it after detailed route and the ECO stage no more |
| Spare cells for metal-only changes | in every band with logic | 1,107 in all 7 bands with logic; farthest register 242.7 um (section 2) | 1,126 in 87 groups, all 7 bands with logic; farthest register 142.4 um |
| Layout repeats: two builds of one commit | same checkpoints and layer digests | pass, R46's two builds equal at every checkpoint and on all 57 layers | pass, both levels, all 57 layers (R38's two builds and R39) |
| Rebuilt masks against the committed layer digests | equal | 1 of 1 | 1 of 1 |

## 2 Status

The status of revision C and of release 2.0 is listed below. The figures come from run R46
(two builds of commit `61772f8`, `make signoff` at commit `ec0d293`) unless the row names
another run.

| Item | Status | Figures |
|---|---|---|
| Function at RTL: bench, mutants, coverage, faults | closed | 17 of 17, mutants 90% / 85%, coverage 98.6% / 98.0%, faults 4 of 4 |
| Directed defect bench, five tests, each failing on its own fault patches | closed | 5 of 5 on `rtl/`, self-test 6 of 6 (`make defect-bench defect-bench-selftest` at commit `4e05fac`) |
| Sign-off of the R46 layout | open (tool row) | `SIGNOFF OPEN das_chip (not signed off): 30 passed; open: routing`, the top-layer `tool:` row alone; DRC 3 of 3, LVS 24 of 24, slack 57 of 57, goals 4 of 4 |
| Routed utilization | closed | 53.8% against 53% +- 1 (placed 52.1%), cell area 1,068,555 um2 |
| Clock insertion and skew from the pad (own check) | closed | 2.948 ns against 3.50 ns, skew 0.480 ns against 0.60 ns, on extracted wires |
| Power goal, core share at least 10% below R41 | closed | core 67.128 mW (104.449 mW less 37.32 mW of pads) against at most 73.54 mW |
| Every other own check, with its self-test | closed | scan shift, reset simulation, chain heads, route layers, supply EM, rail EM, IR report, power split, hand-off |
| Simultaneous switching of the 40 outputs of 16 mA on 3 IOVDD and 3 IOVSS pads | open | not analysed (specification, section 11) |
| `signoff run --release` over R46's build | run | `SIGNOFF FAIL das_chip (not signed off): 31 passed; failed: routing`, the pending tool row counted as failed; record 18 of 18 |
| Release 2.0: one `make signoff` from an empty folder at the release commit, release notes, declaration | open | not made |

Release 1.4 (run R39) is described in the release notes, section 2.

The sign-off's routing check counts the 72 signal pad nets that the kit's bond pad joins to its
I/O cell on TopMetal2, which no routing of the project can avoid, so its top-layer item is a
`tool:` row in `signoff/pending`. The project's route-layers check stands in for it and passes.

The known weaknesses of the verification are listed below.

* The proof of the guard mutant holds `scan_en` low. With `scan_en` free the mutant differs at
  RTL, because scan enable opens the clock gates so that the settings reload between two pair
  edges, a mode in which the scan chains replace the function.
* The directed defect tests cover one setting each: one bin offset and period for the ADC
  reset sweep (21 offsets in whole core cycles), two registers read back after the frame
  across `rst_n`, the state word of one bin for each refused write, one period and one
  reset pattern for the sweep of two cleared applies (21 positions of the first reset), and
  for repeated accumulation ACC_PULSES = 3, arms in mid-period only, and the sums of bins 0, 7
  and 14 of each channel.
* The CORDIC stage gates (C3) were taken out after the gate-level runs of their netlist
  failed from random starts, and the cause was not found (Revision C Power Change Plan,
  section 2.3).
* The spare cover reached 38 of the 40 registers that lay farther than 140 um from a group at
  placement. On the routed layout the floorplan check reads the farthest register 242.7 um
  from a spare group, past the 150 um reach (specification, section 12.3). The registers are
  `u_core.u_engine.channel_at[30]` (242.7 um) and `sample_at[30]` (239.2 um), near (1572, 943)
  and (1672, 935) um, and three FIFO registers of formatter 1 lie 150.1 to 151.0 um away. The
  check reports the farthest figure and does not judge it.

## 3 RTL

Revision C carries revision B's function: `das_capture` holds gate 0 low whenever the next value
of `pair_last_q` is 1, and `das_regs` returns ID 0xDA53. Revision B's tests run on `rtl/`, with
the gate monitor (`tb/das_gate_monitor.sv`) in the locked testbench, twelve bench runs with the
cases `chip_id` and `gate_width_*`, and revision B's two fault patches in `tests/faults/` named
by the sign-off configuration. The power changes of the Revision C Power Change Plan are in
`rtl/`: the loop-state buffer (C1), the clock gates on load-enable registers (C2) and the buf_4
clock leaves without dummy loads (C4, in the flow).

The directed defect bench (`tb/das_defect_tb.sv`) times five behaviours that the bench does
not reach, each stated in the specification or the interface specification. Each test has one
or more patches in `tests/defects/` that put a fault into a copy of the RTL, an earlier form of
the RTL or, for `accumulate_twice`, an arm that leaves the pulse count of channel 0 or channel 1
as it was. `make defect-bench-selftest` requires each test to fail on each of its patches for
its own reason. The tests are listed below.

| Test | Behaviour | Document |
|---|---|---|
| adc_reset_first_pulse | pulse 0 after an ADC_RESET is sent whole, at 21 reset offsets | specification, section 4.3; interface, section 5.3 |
| frame_across_reset | an SPI frame in progress when `rst_n` rises is ignored | interface, sections 2.3 and 8 |
| write_after_lost_apply | MEM_WRITE refused while the channel streams after a CORE_RESET cleared the apply | interface, section 9 |
| write_after_two_lost_applies | MEM_WRITE refused after two CORE_RESETs cleared applies, at 21 positions of the first | interface, section 9 |
| accumulate_twice | both channels accumulate again after ACC_DONE, after a CORE_RESET and when armed while armed, with ACC_DONE at the fourth pulse start for ACC_PULSES = 3 and sums of zero input reading 0 | interface, sections 7 and 10; specification, section 3.6 |

The loop_ki_shift0 survivor of the mutant runs is an equivalent mutant (R18).

## 4 Use

The project needs these tools on the path: `signoff` (the sign-off command, which judges
every check of the design), `yosys`, `openroad`, `verilator`, `iverilog`, `klayout` and
`python3`, with SymbiYosys (`sby`) and Yices for the formal proof. The IHP SG13G2 PDK must be
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. Only a
`SIGNOFF PASS` of `signoff run signoff/das_chip.toml` counts as sign-off.

The test command, which `.ci/run` calls, is:

    make ci

It checks the model and the generated cases and runs `signoff run signoff/das_chip.toml
--only lock,design,bench,coverage,mutants,faults`, the reset simulation, the directed defect
bench (`make defect-bench`) and the proof of the guard mutant (`make formal-pair-last`), each
with its self-test, and the layer digest's self-test. It then runs the flow through global
placement with its constraint and supply checks, `signoff run --early` on the placed database,
and the floorplan and shift-mode chain-head checks with their self-tests.

`make signoff` rebuilds `das_chip` from committed files, from synthesis through the ECO stage
to the filled GDS, and runs the whole sign-off on it, then the project's own checks and the
hand-off views. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves
the figures, and `HANDOFF_RUN` names the run in the hand-off manifest. Each stage can be run
alone (`make place`, `make route`, `make eco`, `make gds`), and a stage reruns only when the
content of its inputs changes.

`build/` is a link to a folder outside the checkout, made by hand. A release run links it to
an empty folder and goes from one commit, start to end, in a clone of its own, so that the
checkout never moves under a running make. An earlier release is built from its own commit as
section 8 of the release notes describes.

The layout repeats exactly at `NUM_THREADS=8`, the only count tried (R38 and R39, and for
revision C R44, R45 and R46).
`make layer-digest` writes the geometry digest of each GDS layer beside the build, and
`make signoff` makes it before the sign-off run, whose rebuilt item compares it with
`signoff/das_chip.layers.txt`. A change to the layout is therefore a new base, with new
digests and a new release. `make compare-builds OTHER=FOLDER` names the first checkpoint at
which two build folders differ.

The project's own checks cover what the sign-off command does not measure, and each has a
self-test that must catch a bad input. They are the scan shift simulation (`make scan-sim`),
the four-state reset simulation (`make reset-sim`), the floorplan check on the placed and on
the routed design (`make check-floorplan`, `make check-floorplan-routed`), the core clock
insertion and skew (`make check-clock-insertion`), the shift-mode setup and hold from each
scan-in pin to its chain head at both corners (`make check-shift-heads`), the routing layers
(`make route-layers`),
supply electromigration (`make supply-em`), the Metal1 rails solved on their own metal
(`make rail-em`) and the IR report (`make ir-report`).

`make power-split` splits the sign-off power of each instance by unit and cell kind into
`build/das_chip/reports/power_split.rst`, and `make signoff` runs it after the sign-off run.

`make spare-map` writes the spare cell map and list of the routed design into
`doc/spare_cells.rst` and `runs/das_chip_spares.png`. The design is one flat level, so there
is no flat-timing script, and the sign-off run times the whole chip flat.

## 5 Hand-off views

`make handoff` builds the hand-off views of the routed and filled chip into
`build/das_chip/handoff/` from `6_final.odb`, `6_final.gds` and the final stage's parasitics.
`make handoff-selftest` shows that its checks catch a missing LEF pin, a fast model no faster
than the slow one, and an empty view. The folder holds the files listed below.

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

In release 1.4 both manifests name run R39 and commit `a6d4b3f`, on which they were written
again over R39's build. The manifests of earlier releases are listed in section 7 of the
release notes.

## 6 Layout of the repository

The folders of the repository are listed below.

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench with its bus and gate monitors, directed defect testbench |
| model/ | bit-accurate Python reference model and case generator |
| tests/cases/ | generated bench stimulus and expected words |
| tests/faults/ | deliberate-bug patches that the checks must catch |
| tests/defects/ | patches that restore each mended fault or put in a named fault, for the defect bench's self-test |
| tests/formal/ | proof of the guard mutant of the capture unit |
| constraints/ | SDC by mode (func, capture, shift) and the flow's SDC |
| flow/ | Yosys and OpenROAD scripts, one per stage, the ECO stage included |
| scripts/ | floorplan check, reset, scan and defect simulations, shift-mode chain-head check, IR and EM reports, layer digests, hand-off views |
| signoff/ | sign-off configuration of das_chip, its shared part, locked limits, layer digests, pending items |
| doc/ | specification, interface, integration notes, design review, spare cells, revision C power plan (`revision_c_power.rst`), release notes (`release_notes.rst`) |
| runs/ | run table, run records, recorded figures, layout pictures, IR drop map |
