..
   ------------------------------------------------------------------
   r26_band_split_signoff.rst : whole run with the clock band split
   ------------------------------------------------------------------

###########################################
R26 Whole run with the clock band split
###########################################

1 Run
=====

Commit ceb5ee9, which brings the clock band split of R25, was built from
an empty build folder on a new machine: ``make place`` and ``make cts``,
then ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``,
which built global and detailed routing, the ECO stage, the final stage
and the filled GDS, ran ``signoff run signoff/das_chip.toml`` with every
group, func, capture and shift at slow, typical and fast, then the
project's own checks and the hand-off views. The wall time of each stage
is listed below.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       23 s
Floorplan, scan, power grid     9 s
Global placement                77 s
Placement                       110 s
Clock tree and shift hold       265 s
Global route                    219 s
Detailed route                  1,080 s
ECO stage                       1,167 s
Final stage                     43 s
Stream, seal ring, fill         128 s
Sign-off run                    about 4,580 s
==============================  ===========

2 Clock tree
============

The band split made the same two groups as experiment 2 of R25
(acc_far_clk1, 12 registers from band 1 to band 3; spi_sclk_core, 79
registers), and the subtree balance ended at the same latest subtree of
2.094 ns with 203 buffers. At global route the slow setup WNS was -0.499
ns, on the out0 and out1 bus ports alone (the several-corner reading of
the forwarded clocks), and the fast hold WNS 0.076 ns. Detailed routing
ended with no violation after three passes.

The project's clock insertion script, run by hand on the routed database
before the ECO stage, read a skew of 0.467 ns and an insertion of 2.297
ns; on the final layout ``make check-clock-insertion`` reads the figures
of section 5.

3 ECO stage
===========

The stage's summary is listed below.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Setup WNS, slow (ns)            0.006             -0.012
Hold WNS / TNS, slow (ns)       -0.097 / -0.458   0.071 / 0
Hold WNS / TNS, fast (ns)       -0.019 / -0.059   0.054 / 0
Shift hold WNS, fast (ns)       -0.019            0.054
Slew / capacitance violators    0 / 0             0 / 0
Fanout violators                4                 0
Cells added                     -                 1,390
Antenna diodes added            -                 45
Nets rerouted                   -                 2,779
Open nets routed again          -                 0
Router markers, antennas        -                 0, 0
==============================  ================  ================

4 Sign-off
==========

The sign-off run ended with::

   SIGNOFF FAIL das_chip (not signed off): 28 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, record

DRC passed with density (3 of 3 items, deck 4,565 s), LVS 24 of 24,
parasitics, antennas, IR (VDD 0.725%, 7.83 mV), power (118.2 mW), the
goals (die 9,127,166 um2) and every function check. Routing is open on
the top-layer item alone (pending, a fault of the check). Slack failed 2
of 57 items, on one path::

   fail setup/func/slow_1p08V_125C: -0.011978 ns (at least 0), u_core.u_sram_c1_a2.u_macro/A_DOUT[24] to u_core.u_engine.acc_far_word1[24]$_DFF_P_/D; 1 of 19824 endpoints miss, by 0.01198 ns in all

The path's report shows its cause. The bank-select mux _41421_
(sg13g2_mux2_2, the largest mux of the library) stands at (1968, 745) um
beside the SRAM pins, and its capture register at (1968, 1383) um in the
engine band, across two SRAM rows. The mux drives 313 fF at 1.0 ns of
slew: 0.82 ns of cell delay, and 0.56 ns of library setup time at the
register. The SRAM's clock arrived at 2.32 ns and the register's at 2.23
ns, so the lead of 0.30 ns, measured at the tree's estimate, was lost on
the routed layout. With the lead of 0.55 ns, R22 had 0.129 ns on the same
kind of path.

Two faults of the ECO stage let it through. In the stage's repair
session, which reads the same slack of 0.006 ns before the stage,
``repair_timing -setup_margin 0.15`` found only two endpoints with setup
violations, the D pins of two lockup latches that borrow time, could not
repair them, and stopped without touching the read path. A second run of
the same command in a separate session, with the latch D pins left out,
found the read path but neither sized nor buffered the mux. The fixes are
recorded in R27.

5 Own checks and hand-off
=========================

The results of the project's own checks and of the hand-off in the same
``make signoff`` are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles; self-test
                                passes
Reset simulation                pass; self-test passes
Clock insertion and skew        pass: insertion 2.462 ns (limit 3.5), skew
                                0.463 ns (limit 0.6), falling-edge insertion
                                2.167 ns; self-test passes
Floorplan, placed and routed    pass: routed core utilization 53.7%, placed
                                51.5%
Route layers                    pass; self-test passes
Supply EM at 1.25 x             pass, VDD margin 30.2% (Metal1), VSS 11.7%
IR report                       VDD 7.831 mV, 9.789 mV at 1.25 x, 54.7%
                                margin to 2%; VSS 7.020 mV, 8.775 mV,
                                59.4%; self-test passes
Hand-off views                  pass, 16 files; self-tests pass
==============================  =============================================

The core clock skew passes for the first time on the 53% outline (R24:
0.854 ns).
