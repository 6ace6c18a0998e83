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

The picture shows the routed design of run R17 without its filler cells or signal wires: the
SRAM columns (state banks left, accumulator banks right), the engine band between the two
channels' macro rows, the ADC domain on the west strip, and both formatters in the east strip.

## 1 Status

The design is not signed off. It is specified, modelled, written and tested, the RTL is
frozen, and the layout is routed and streamed with seal ring and fill. The whole sign-off run
on that layout (R17) ends SIGNOFF OPEN: it passes every check but one item, the routing check's top layer, which
counts the 72 signal pad nets that the kit's bond pad joins to its I/O cell on TopMetal2. No
routing of the project can change that, so the item stands in [signoff/pending](signoff/pending)
as a fault of the check, and the project's routing layer check stands in for it. Every setup,
hold, recovery, clock and electrical target is met in func, capture and shift at every corner.
The figures below come from commit `c84d21b` (R17: its flow from synthesis to GDS, then the
whole sign-off run and the project's own checks). Records of the runs are in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all eleven runs (RTL) | pass | pass | R17 | closed |
| bin_updates_per_us (sustained run) | >= 100.0 | 100.0 | R17 | closed |
| Mutants, all / control | 85% / 70% | 86.7% / 85% | R17 | closed |
| Line / branch coverage | 90% / 90% | 98.7% / 98.0% | R17 | closed |
| Gate-level bench, synthesized and final netlists | pass | 22 of 22 | R17 | closed |
| Equivalence, final netlist to synthesis and to RTL | pass | pass, 6 of 6 | R17 | closed |
| Clock-domain crossings | listed and structured | pass, 12 of 12 | R17 | closed |
| Four-state reset simulation | no unknown output | pass, self-test catches a missing reset | R17 | closed |
| Scan shift through every chain, routed netlist | shift | pass, 16 chains of 589-590, self-test catches a cut chain | R17 | closed |
| Size (standard cells, synthesized) | nearest 32,000 | 38,971 at CORDIC_ITERATIONS = 10 | R17 | closed |
| Core utilization at placement | 53% | 53.9% (55.6% routed) | R17 | closed |
| Global route overflow, router DRC, antennas | 0 | 0, 0, 0 | R17 | closed |
| Routed setup / hold, all modes and corners | >= 0 | met, worst 0.016 ns (recovery, slow) / 0.031 ns (SRAM write data, fast) | R17 | closed |
| Clock insertion / skew from the pad | 3.5 ns / 0.6 ns | 2.401 ns / 0.426 ns | R17 | closed |
| Port-register skew, clock-pin slew | 0.5 ns, 150 ps | pass, 0.295 ns and 101 ps worst | R17 | closed |
| Slew, capacitance, fanout | pass | pass, 28 of 28 | R17 | closed |
| Signal routing on Metal1 to Metal5, trunk on TopMetal1 | pass | pass by the project's check; the sign-off check counts the kit's bond pads | R17 | open (tool) |
| Static IR drop at workload power | 1.6% | 0.71% (VDD, 7.67 mV) | R17 | closed |
| Supply EM at 1.25x peak | 0.42 mA/um | pass, VDD margin 8.3%, VSS 15.6% | R17 | closed |
| LVS | pass | pass, 24 of 24 | R17 | closed |
| DRC with density | pass | no marker, density passes (1,065 Pad.fR markers inside the kit's pads not counted) | R17 | closed |

The design is one flat level, so the project has no flat-timing script: the sign-off run
times the whole chip flat. The project's own checks are the reset and scan simulations, the
clock insertion script (`make check-clock-insertion`), the routing layer check
(`make route-layers`) and the supply electromigration check (`make supply-em`), each with a
self-test that must catch a bad input. `make signoff` builds the GDS, runs the sign-off command
and then all of these.

Since R11 the flow times the capture-mode reset bypass and the scan-data hold, scales wire
capacitance by corner as the sign-off extraction does, keeps the prefix adders through
synthesis, repairs clock-pin slew in the tree stage, sizes up the long SRAM input drivers and
repairs with wider margins after global routing (records R14 to R17).

## 2 RTL freeze

The RTL is frozen at commit `a5254ca`: `rtl/` and `design.json` are unchanged since, and no
routed run has called for a change to it. A later RTL change needs a reason from a report, a
review or a failing test. The routed design of R17 holds 1,029,207 um2 of standard cells (the
clock trees, repair buffers and antenna diodes included, filler cells and pads left out) and
1,801,229 um2 of SRAMs, 2,830,436 um2 in all. At 53% core utilization that takes a core of
5.340 mm2, about 2,311 um square, and a die of about 3,021 um (core + 710 um), where the
present floorplan has a 2,255.5 x 2,256.7 um core and a 2,966.3 um die at 55.6%.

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
