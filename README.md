# jatropha-das

jatropha-das is the two-channel dual-pulse heterodyne DAS demodulator of a downhole fiber
interrogator, implemented as one flat level, `das_chip`, in IHP SG13G2 at 117.5 MHz. It takes
both channels of a 12-bit, 100 MSPS ADC, mixes each to baseband with an NCO, decimates by two
through a halfband filter, tracks the phase of every 2 m range bin with a second-order digital
PLL in one shared engine, and streams the 16-bit phase of each bin on two source-synchronous
16-bit buses. The core holds about 39,000 standard cells and twelve 512x64 SRAMs inside a
90-pad ring. The design is described in [doc/specification.rst](doc/specification.rst) and
its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed das_chip](runs/das_chip_route.png)

The picture shows the routed design of run R15 without its filler cells or signal wires: the
SRAM columns (state banks left, accumulator banks right), the engine band between the two
channels' macro rows, the ADC domain on the west strip, and both formatters in the east strip.

## 1 Status

The design is not signed off. It is specified, modelled, written and tested, the RTL is
frozen, and the layout is routed and streamed with seal ring and fill. The whole sign-off run
on that layout (R15) meets every setup, hold, recovery and clock target in all three modes at
every corner, and leaves two items open: eight SRAM write-data pins whose slew is up to 5.7%
over the macro's limit, and the routing check's top layer, which counts the kit's bond pads
(a fault of the check, listed as such). Both stand in [signoff/pending](signoff/pending) with
their figures. The run ended SIGNOFF FAIL on two pending rows, slack and clocks, that no longer
failed and have been removed since. The figures below come from commit `a814279` (R15: its flow from synthesis to
GDS, then the whole sign-off run and the project's own checks) unless the row names an earlier
run. Records of the runs are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all eleven runs (RTL) | pass | pass | R15 | closed |
| bin_updates_per_us (sustained run) | >= 100.0 | 100.0 | R15 | closed |
| Mutants, all / control | 85% / 70% | 86.7% / 85% | R15 | closed |
| Line / branch coverage | 90% / 90% | 98.7% / 98.0% | R15 | closed |
| Gate-level bench, synthesized and final netlists | pass | 22 of 22 | R15 | closed |
| Equivalence, final netlist to synthesis and to RTL | pass | pass, 40 outputs, 9,436 registers and 3,408 macro inputs proved | R15 | closed |
| Clock-domain crossings | listed and structured | pass, 12 of 12 | R15 | closed |
| Four-state reset simulation | no unknown output | pass, self-test catches a missing reset | R15 | closed |
| Scan shift through every chain, routed netlist | shift | pass, 16 chains of 589-590, self-test catches a cut chain | R15 | closed |
| Size (standard cells, synthesized) | nearest 32,000 | 38,971 at CORDIC_ITERATIONS = 10 | R15 | closed |
| Core utilization at placement | 53% | 53.9% (55.5% routed) | R15 | closed |
| Global route overflow, router DRC, antennas | 0 | 0, 0, 0 | R15 | closed |
| Routed setup / hold, all modes and corners | >= 0 | met, worst 0.087 ns (recovery, slow) / 0.003 ns (SRAM write data, fast) | R15 | closed |
| Clock insertion / skew from the pad | 3.5 ns / 0.6 ns | 2.401 ns / 0.416 ns | R15 | closed |
| Port-register skew, clock-pin slew | 0.5 ns, 150 ps | pass in every mode and corner | R15 | closed |
| Slew, capacitance, fanout | pass | 8 SRAM write-data pins up to 0.629 ns against 0.595 at slow | R15 | open |
| Signal routing on Metal1 to Metal5, trunk on TopMetal1 | pass | pass by the project's check; the sign-off check counts the kit's bond pads | R15 | open (tool) |
| Static IR drop at workload power | 1.6% | 0.71% (VDD, 7.65 mV) | R15 | closed |
| Supply EM at 1.25x peak | 0.42 mA/um | pass, VDD margin 8.5%, VSS 15.4% | R15 | closed |
| LVS | pass | pass, 24 of 24 | R15 | closed |
| DRC with density | pass | no marker, density passes (1,065 Pad.fR markers inside the kit's pads not counted) | R15 | closed |

The design is one flat level, so the project has no flat-timing script: the sign-off run
times the whole chip flat. The project's own checks are the reset and scan simulations, the
clock insertion script (`make check-clock-insertion`), the routing layer check
(`make route-layers`) and the supply electromigration check (`make supply-em`), each with a
self-test that must catch a bad input. `make signoff` builds the GDS, runs the sign-off command
and then all of these. The routing layer check stands in for the sign-off's top-layer item,
which fails on the 72 signal pad nets that the kit's bond pad joins to its I/O cell on
TopMetal2, and which no routing of the project can change.

Since R11 the flow times the capture-mode reset bypass and the scan-data hold, scales wire
capacitance by corner as the sign-off extraction does, keeps the prefix adders through
synthesis, repairs clock-pin slew in the tree stage, and repairs with wider margins after
global routing (records R14 and R15). The flow at the head of main (commit `af4efd7`) also
replaces the small buffers that drive long SRAM input nets by buf_8 and keeps 0.08 ns of hold
margin after global routing. A partial run of slack, clocks and electrical on its first form,
with the earlier hold margin, passed every electrical item and missed hold at fast by 0.002 ns
on one write-data pin. No whole sign-off has run on the head's layout, so the table stands on
R15.

## 2 RTL freeze

The RTL is frozen at commit `a5254ca`: `rtl/` and `design.json` are unchanged since, and no
routed run has called for a change to it. A later RTL change needs a reason from a report, a
review or a failing test. The routed design of R15 holds 1,024,523 um2 of standard cells (the
clock trees, repair buffers and antenna diodes included, filler cells and pads left out) and
1,801,229 um2 of SRAMs, 2,825,752 um2 in all. At 53% core utilization that takes a core of
5.332 mm2, about 2,309 um square, and a die of about 3,019 um (core + 710 um), where the
present floorplan has a 2,255.5 x 2,256.7 um core and a 2,966.3 um die at 55.5%.

## 3 Use

The project needs these tools on the path: `signoff` (the sign-off command, which judges
every check of the design), `yosys`, `openroad`, `verilator`, `iverilog`, `klayout` and
`python3`, with the IHP SG13G2 PDK in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files
in `$FLOW_HOME`. Only a `SIGNOFF PASS` of `signoff run signoff/das_chip.toml` counts as sign-off.

The test command, which `.ci/run` calls, is:

    make ci

It checks the model and the generated cases, runs `signoff run signoff/das_chip.toml --only
lock,design,bench,coverage,mutants,faults`, the reset simulation and its self-test, the flow
through global placement with its constraint and supply checks, `signoff run --early` on the
placed database, and the floorplan check with its self-test.

Other targets: `make place` builds through detailed placement, `make scan-sim` runs the scan
shift simulation on a stitched netlist, `make cases` regenerates the bench cases from the
model. `build/` is a link to a folder outside the checkout, made by hand.

## 4 Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate Python reference model and case generator |
| tests/cases/ | generated bench stimulus and expected words |
| tests/faults/ | deliberate-bug patches that the checks must catch |
| constraints/ | SDC by mode (func, capture, shift) and the flow's SDC |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check, reset and scan simulations |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout picture |
