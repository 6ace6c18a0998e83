..
   ------------------------------------------------------------------
   r46_two_cleared_applies.rst : idle test mended, far clock groups
   ------------------------------------------------------------------

##################################################
R46 Idle Test Mended, Far Clock Groups, New Layout
##################################################

R46 is a new layout of revision C after the memory window's idle test was
mended in ``rtl/das_regs.v`` and the clock-tree stage was changed for the
per-pulse settings gates. Two builds of commit 61772f8 ran side by side at 8
threads, each in a clone of its own from an empty build folder (``make gds
layer-digest``). The first build was then moved to commit ec0d293, which
changes no layout input and carries the new layer digests, and ``make
signoff NUM_THREADS=8 SIGNOFF_JOBS=7 HANDOFF_RUN=R46 SIGNOFF_FLAGS=--record``
ran on it. No ECO or metal change was made for the fault, so no ECO script
was kept. It is not a release run.

1 Fault and fix
===============

After two CORE_RESETs that each cleared a pending apply, the idle test
counted the enables of the last acknowledged apply and the shadow of the
last cleared one. An earlier cleared apply that the ADC domain had taken
was in neither, so a MEM_WRITE was accepted on a channel that streamed. A
core reset that clears a pending apply now adds the shadow's enables to
those counted, until the next acknowledged apply or ADC reset.

The new test ``write_after_two_lost_applies`` sweeps SPI edge 24 of the
first CORE_RESET over 21 positions, 3 ns apart, from 30 ns before to 30 ns
after ADC edge E - 2 of the pulse start that takes the apply. Its results
on the RTL before the mend (restored by
``tests/defects/mem_write_two_lost_applies.patch``) and on ``rtl/`` are
listed below.

=================================  ========================================  ===================
Case                               Before the mend                           After
=================================  ========================================  ===================
Channel 0 streaming (14 trials)    write accepted at -9 to +3 ns (5 trials)  refused in all 14
Channel 0 off (7 trials)           write accepted in all 7                   refused in all 7
Word of bin 40 after the write     the host's pattern where accepted         unchanged
=================================  ========================================  ===================

With the reset at +6 ns or later the acknowledge had arrived before the
reset, and the write was refused before the mend too. The whole defect
bench passes 4 of 4 on ``rtl/`` (31 s for the new test), and its self-test
catches all 4 restored faults. ``signoff run --only
lock,design,bench,coverage,mutants,faults`` passed 6 of 6 groups on the
mended RTL.

2 Clock trees behind the per-pulse gates
========================================

R45's clock check failed on channel 1's per-pulse settings, behind
``u_core.u_engine.u_cg_pulse1``. Each channel's gate drives 36 loop
settings beside the engine and 27 header fields about 1.5 mm away beside
the formatter. The tree builder rooted the gated net's tree at the centre
of all 63 registers, 0.8 mm from the gate, and both clusters came 0.7 ns
after the bulk of the registers.

The clock-tree stage now clusters the registers of each gated net by
single linkage over 200 um. A cluster whose centre lies more than 800 um
from its gate gets a buf_16 at its centre, fed by a buf_16 beside the gate
that is put back on the gate's output after the tree builder. Only the two
per-pulse gates have such a cluster (1,621 and 1,554 um away). Three
further changes came from reading the balance on the same placement:

* A gate with a far group is balanced per branch, because its near
  registers came 1.0 ns before its far ones.
* The balance estimates clock wires with the platform's clock RC, as the
  insertion check does. On Metal5 the registers between the 5th and 99th
  percentile spread over 0.18 ns, and the check read 0.38 ns on the same
  tree.
* SRAMs are padded after the registers, in rounds of their own. An SRAM
  behind a tap that was still being padded took both paddings and came
  0.4 ns after the latest register. The rounds went from 16 to 24.

``make check-clock-insertion CLOCK_STAGE=4_cts`` on the clock-tree stage
read the figures below. The trial rows ran on R45's placement (3_place.odb
of b86e650).

=========================================  =========  ========  =======
Tree                                       Insertion  Skew      Check
=========================================  =========  ========  =======
R45                                        3.499 ns   0.808 ns  fail
Far groups, balance on Metal5              2.837 ns   0.607 ns  fail
Far groups, balance in the check's RC      3.278 ns   0.806 ns  fail
Same, SRAMs padded after the registers     2.907 ns   0.446 ns  pass
R46, new placement                         2.801 ns   0.379 ns  pass
=========================================  =========  ========  =======

Before its hold repair, the clock-tree stage of the same trial read a hold
TNS of -18.3 ns at slow against R45's -61.3 ns, and took 266 hold buffers
against 292.

3 Repeat and stage times
========================

``make compare-builds`` found both builds equal::

   compare builds: 6_final.odb same
   compare builds: das_chip.layers.txt same, 57 layers
   compare builds: PASS, 16 checkpoints equal

The stage times of the first build are listed below, from the stages' own
time files.

=====================================  ========
Stage                                  Time (s)
=====================================  ========
Synthesis                              31
Floorplan, scan, grid                  10
Global placement                       135
Placement                              151
Clock tree and shift hold              417
Global route                           337
Detailed route                         948
ECO stage                              1,976
Final views                            71
Stream, seal ring, fill                115
Sign-off, longest group (DRC)          4,991
=====================================  ========

4 Route and ECO stage
=====================

Global route had no overflow (15.05% of the resources used), and its
setup WNS at slow was -0.706 ns against R45's -0.963 ns. The ECO stage's
summary is listed below.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Setup at slow (ns)                     -0.374      0.153
Hold at slow (ns)                      -0.155      0.113
Hold at fast (ns)                      0.017       0.111
Shift hold at slow (ns)                0.073       0.353
Cells added / resized                  -           538 / 10
Antenna diodes                         -           28
Setup rounds on extracted wires        -           1
=====================================  ==========  ==========

The design area after the ECO stage is 2,869,783 um2 (R45 2,882,435 um2).

5 Sign-off
==========

The run ends open on the routing top-layer item alone, the 72 signal pad
nets that the kit's bond pad joins to its I/O cell on TopMetal2 (a fault of
the check, in signoff/pending, tried again here with the same nets)::

   SIGNOFF OPEN das_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The main figures are listed below with R45's.

=====================================  ====================  ====================
Figure                                 R46                   R45
=====================================  ====================  ====================
Bench, gate-level bench                17 of 17, 24 of 24    17 of 17, 24 of 24
Mutants, all / control                 90% / 85%             90% / 85%
Equivalence, RTL check                 6 of 6, 7 of 7        6 of 6, 7 of 7
Crossings                              15 of 15              15 of 15
Slack items, all modes and corners     57 of 57              57 of 57
Hold, sign-off (ns)                    0.111                 0.028
Power, core less pads (mW)             104.449, 67.128       105.909, 68.588
IR drop, VDD                           0.51% (5.48 mV)       0.50% (5.44 mV)
DRC, LVS                               3 of 3, 24 of 24      3 of 3, 24 of 24
Goals, faults, rebuilt, all passed     4, 4 and 1 items      4, 4 and 1 items
Cell area (um2)                        1,068,555             1,081,206
Synthesized cells                      39,880                40,602
=====================================  ====================  ====================

6 Own checks
============

``make signoff`` ended with status 0. Every own check passed with its
self-test. The figures are listed below.

=====================================  ==============================  ==============================
Check                                  R46                             R45
=====================================  ==============================  ==============================
Routed floorplan, utilization          53.8% (placed 52.1%), pass      54.01%, fail
Clock insertion / skew from the pad    2.948 / 0.480 ns, pass          3.761 / 1.026 ns, fail
Chain heads, worst hold slow / fast    2.948 / 4.071 ns                2.521 / 3.894 ns
Scan shift                             16 chains of 593 or 594, 722    16 chains of 593 or 594, 722
Supply EM margin, VDD / VSS            34.5% / 46.1%                   20.2% / 42.5%
Rail EM margin, VDD / VSS              51.5% / 49.0%                   47.3% / 44.5%
Reset simulation, route layers         pass, pass                      pass, pass
Hand-off                               17 files, manifest naming R46   17 files, manifest naming R45
=====================================  ==============================  ==============================

The clock check's latest sinks are now loop entry 4's registers
(``u_core.u_engine.g_loop_entry[4].value[50]`` at 2.948 ns), and channel
1's far group of per-pulse settings is among the earliest (2.503 ns).

The floorplan check reads the farthest register 242.7 um from a spare
group (R45 146.5 um), past the 150 um reach of specification section
12.3; the placement's cover reached 38 of the 40 registers that lay
farther than 140 um from a group. The check reports the figure without
judging it. A session of its own with the check's distance procedures on
the final database names the registers past the reach::

   242.7 u_core.u_engine.channel_at[30]  (1572, 943)
   239.2 u_core.u_engine.sample_at[30]   (1672, 935)
   151.0 u_core.u_fmt1.fifo_entry[6][5]  (2130, 738)
   150.7 u_core.u_fmt1.fifo_entry[7][5]  (2124, 727)
   150.1 u_core.u_fmt1.fifo_entry[5][6]  (2127, 701)

7 Release mode
==============

After ``make signoff`` had written ``runs/signoff.csv``, ``signoff run
signoff/das_chip.toml --release -j 6`` ran over the same build, in the same
clone, with an output folder of its own. Nothing may be open under
``--release``, so the pending top-layer tool row counts as failed. Every
other group passed, the record item 18 of 18::

   SIGNOFF FAIL das_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

R46 is not a release run: its layout was built by ``make gds layer-digest``
at 61772f8 and signed off after the move to ec0d293, not by one ``make
signoff`` from an empty folder at one commit.
