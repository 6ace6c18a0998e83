..
   ------------------------------------------------------------------
   r45_revision_c_mends.rst : revision C with three faults mended
   ------------------------------------------------------------------

#################################################
R45 Revision C with Mended Faults, New Layout
#################################################

R45 is a new layout of revision C after three functional faults were
mended in ``rtl/`` and the shift-mode constraints were corrected. Two
builds of commit b86e650 ran side by side at 8 threads, each in a clone of
its own from an empty build folder (``make gds layer-digest``). The first
build was then moved to commit 386aad1, which changes no layout input and
carries the new layer digests, and ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=7 HANDOFF_RUN=R45 SIGNOFF_FLAGS=--record`` ran on it. No ECO
or metal change was made for the faults. It is not a release run.

1 Faults and fixes
==================

Each fault has a directed test in ``tb/das_defect_tb.sv``. The results on
the RTL before the mend (commit 4bf7da8) and after it are listed below.

==============================  ===========================================  ===============
Test                            Before the mend                              After
==============================  ===========================================  ===============
adc_reset_first_pulse           fail, 16 of 21 reset offsets lose pulse 0    pass, 0 of 21
frame_across_reset              fail, NCO0_HI reads 0xFFFF                   pass
write_after_lost_apply          fail, MEM_WRITE accepted, word written       pass
==============================  ===========================================  ===============

ADC_RESET leaves the scheduler and engine running, and a word issued before
the reset reaches the formatter up to 31 core cycles later, after the
truncation had already ended. A bin 0 among those words opened a pulse whose
other bins the FIFO had dropped, and the next bin 0 then padded that stale
pulse and discarded pulse 0. The truncation now holds for 40 core cycles
after the ADC reset request ends, and a core reset clears the hold.

The SPI frame logic was released by ``rst_n`` in the middle of a frame and
counted a later edge as edge 1, so a read frame could become a write. A
frame is now served only if the core saw ``spi_cs_n`` high when ``rst_n``
rose or since. The flag is taken into the frame through a synchroniser and
judged at edge 8, before the frame's first action.

The memory window's idle test took the channel enable from the shadow,
which no longer matched the ADC domain after a CORE_RESET cleared a pending
apply. It now reads the enables of the last acknowledged apply, or of the
shadow at an ADC reset, and the union of old and new after such a CORE_RESET.

In shift mode the scan-in pins carried an input delay against ``clk_adc``
only, so the hold check from a pin to a chain head on ``clk_core`` was
removed by the ADC-to-core false path. The pins now also carry the same
delay against ``clk_core``. ``make check-shift-heads-selftest`` shows 10 of
the 16 heads untimed for hold with the old constraints.

2 Repeat and stage times
========================

``make compare-builds`` found both builds equal::

   compare builds: 5_3_eco.odb same
   compare builds: 6_final.odb same
   compare builds: das_chip.layers.txt same, 57 layers
   compare builds: PASS, 16 checkpoints equal

The stage times of the first build are listed below, from the stages' own
time files.

=====================================  ========
Stage                                  Time (s)
=====================================  ========
Synthesis                              38
Floorplan, scan, grid                  11
Global placement                       132
Placement                              148
Clock tree and shift hold              390
Global route                           553
Detailed route                         1,514
ECO stage                              1,437
Final views                            81
Stream, seal ring, fill                150
Sign-off, longest group (DRC)          5,312
=====================================  ========

3 Route and ECO stage
=====================

Global route had no overflow (15.4% of the resources used). The ECO stage's
summary is listed below.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Setup at slow (ns)                     -1.042      0.021
Hold at slow (ns)                      -0.256      0.028
Hold at fast (ns)                      -0.047      0.059
Shift hold at slow (ns)                -0.256      0.028
Cells added / resized                  -           757 / 16
Antenna diodes                         -           25
Setup rounds on extracted wires        -           0
=====================================  ==========  ==========

The design area after the ECO stage is 2,882,435 um2 (R44 2,885,447 um2).

4 Chain heads in shift mode
===========================

``make check-shift-heads`` on the final database, with extracted wires and
propagated clocks, times all 16 chain heads from their pins. Ten heads are
on ``clk_core``, six on ``clk_adc``. The worst figures are listed below.

=====================================  ==========  ==========
Figure                                 Slow        Fast
=====================================  ==========  ==========
Worst hold, heads on clk_core (ns)     2.521       3.894
Worst hold, heads on clk_adc (ns)      4.445       4.752
Worst setup, all heads (ns)            26.616      28.515
=====================================  ==========  ==========

The worst head is ``u_core.u_engine.g_loop_entry[12].value[33]`` on chain
13 (pin ``adc1_d[5]``). Before the shift hold repair at the clock-tree
stage every head already had at least 3.338 ns of hold at slow on estimated
wires, so the repair had nothing to mend at a head.

5 Sign-off
==========

The run ends open on the routing top-layer item alone, the 72 signal pad
nets that the kit's bond pad joins to its I/O cell on TopMetal2 (a fault of
the check, in signoff/pending, tried again here with the same nets)::

   SIGNOFF OPEN das_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The main figures are listed below with R44's where it measured them.

=====================================  ====================  ====================
Figure                                 R45                   R44
=====================================  ====================  ====================
Bench, gate-level bench                17 of 17, 24 of 24    17 of 17, 24 of 24
Equivalence, RTL check                 6 of 6, 7 of 7        6 of 6, 7 of 7
Crossings                              15 of 15              12 of 12
Slack items, all modes and corners     57 of 57              57 of 57
Hold at slow / fast (ns)               0.028 / 0.059         0.180 / 0.103
Power, core less pads (mW)             105.909, 68.588       105.788, 68.464
IR drop, VDD                           0.50% (5.44 mV)       passed, not read
DRC, LVS                               3 of 3, 24 of 24      not ended
Goals, faults, rebuilt, all passed     4, 4 and 1 items      -
Cell area                              1,081,206 um2         -
Utilization                            54.01%                54.07%
=====================================  ====================  ====================

6 Own checks
============

``make signoff`` ended with status 2 because two own checks failed. Both
failures were open before the mends and are not caused by them:

* The routed floorplan check: utilization 54.01% against 53% +- 1.0.
* The clock insertion and skew check: 3.761 ns against 3.50 ns and
  1.026 ns against 0.60 ns (R44 3.778 ns and 0.973 ns).

The clock check's latest sinks were traced in its own session (slow,
extracted wires). They are channel 1's per-pulse loop settings
(``u_core.u_engine.pulse_num1[5]`` at 3.761 ns) behind the clock gate
``u_core.u_engine.u_cg_pulse1``. The gate is placed at (1517, 1459) um
beside the gate taps, and its registers at x 2286 to 2525 um, y 684 to
854 um. Its output net ``u_core.u_engine.pulse_clk1`` also reaches the
register tap buffer ``clkbuf_regs_2_`` at (2015, 1164) um, so its
sg13g2_slgcp_1 drives 0.17 pF at 1.10 ns of slew and 0.89 ns of delay, and
the clock to these registers then crosses through a band feed
(``clk_band_feed5622``, ``wire5626``, ``clk_band5621``, 0.67 ns together).

Every other own check passed with its self-test: scan shift (16 chains of
593 or 594 registers, 722 shift cycles), reset simulation, chain heads,
route layers, supply EM (margin VDD 20.2%, VSS 42.5%), rail EM (VDD 47.3%,
VSS 44.5%), the IR report, the layer digest self-test, the power split and
the hand-off views (17 files, manifest naming R45). The run did not include
``signoff run --release``.
