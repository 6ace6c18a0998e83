..
   ------------------------------------------------------------------
   r15_routed_signoff.rst : routed layout and whole sign-off run
   ------------------------------------------------------------------

############################################
R15 Scan stitch and repair margins, sign-off
############################################

1 Cause
=======

The whole sign-off run of R14 failed one crossings item, because the scan
stitch let a synchroniser's first stage launch into a lockup latch at a
change of clock. The same run left one recovery and one setup endpoint a
few picoseconds short, and 11 slew and capacitance misses at slow, all of
which the flow's final report showed as well.

2 Fixes
=======

* A synchroniser's first stage that would launch into a lockup latch
  trades places with the nearest earlier register of its own clock and
  edge, and the stitch stops if there is none.
* Global-route repair keeps 0.15 ns of setup margin (0.10 before), 45% of
  capacitance margin (35%) and 55% of slew margin (40%).

3 Run
=====

``make gds NUM_THREADS=8`` at commit a814279, from synthesis, then
``signoff run signoff/das_chip.toml -j 14 --record`` on the routed database
and the filled GDS, in func, capture and shift at the slow, typical and fast
corners, and the project's own checks (``make -k scan-sim
scan-sim-selftest reset-sim reset-sim-selftest check-clock-insertion
check-clock-insertion-selftest route-layers route-layers-selftest`` and
``make supply-em supply-em-selftest SIGNOFF_RUN=build/signoff/r15``). The
stage times are listed below.

==============  =========
Stage           Time
==============  =========
Synthesis       35 s
Global place    102 s
Placement       125 s
Clock tree      230 s
Shift hold      21 s
Global route    198 s
Detailed route  813 s
Final views     40 s
Stream, fill    113 s
==============  =========

4 Layout results
================

Global routing ended without overflow::

   Metal2   417720   114118   27.32%   0 /  0 /  0
   Metal3   735924   152782   20.76%   0 /  0 /  0
   Metal4  1032087   119566   11.58%   0 /  0 /  0
   Metal5  1249241    91460    7.32%   0 /  0 /  0

Detailed routing ended with no router marker and no antenna violation (176
antenna diodes), at 3,485,909 um of signal wire. The tree stage added 65
clock-slew buffers in two rounds. The routed design holds 2,825,752 um2 of
cells and macros, 55.5% of the core. The project's checks gave the lines
below::

   insertion              2.401 ns  limit 3.50
   skew                   0.416 ns  limit 0.60
   clock insertion: PASS
   route layers: PASS
   scan-sim: PASS, 16 chains, 718 shift cycles
   reset-sim: PASS
   VDD     Metal1         0.3844   0.420      8.5%  mA/um
   VSS     Metal1         0.3551   0.420     15.4%  mA/um
   supply em: PASS

Each check's self-test failed its bad input as it should (a placed database
without a tree, a TopMetal2 segment added to a net, a cut chain, a missing
reset, a raised current).

The layout picture of R15 was replaced by R17's, which differs from it
only in the global and detailed route.

5 Sign-off results
==================

The verdict of each check is listed below with the tool's run time.

=============  ========  ==========================================================
Check          Verdict   Figure or first failing item
=============  ========  ==========================================================
lock, design   PASS      2 of 2, 14 of 14
size           PASS      2 of 2, 38,971 synthesized cells
bench          PASS      16 of 16
structure      PASS      7 of 7 (three listed lockup latches)
placement      PASS      3 of 3
antenna        PASS      1 of 1
parasitics     PASS      3 of 3
grid           PASS      11 of 11
equiv          PASS      6 of 6, every output, register and macro input proved
corners        PASS      15 of 15
coverage       PASS      3 of 3, 98.7% of lines and 98.0% of branches
macros         PASS      7 of 7
crossings      PASS      12 of 12
constrained    PASS      26 of 26
exceptions     PASS      3 of 3
sdc            PASS      31 of 31
mutants        PASS      2 of 2, 86.7% of all and 85% of control mutants caught
gatesim        PASS      22 of 22
power          PASS      5 of 5, 117.7 mW (sustained run, func, slow)
ir             PASS      2 of 2, VDD worst drop 7.65 mV (0.71%), 486 s
rtl            PASS      7 of 7, 620 s
lvs            PASS      24 of 24, 1,158 s
drc            PASS      3 of 3, 4,284 s, no marker of the kit's rules, density passes
goals, faults  PASS      1 of 1, 2 of 2
slack          FAIL      57 of 58: only the pending row, which no longer failed
clocks         FAIL      33 of 34: only the pending row, which no longer failed
electrical     OPEN      25 of 28: 8 SRAM write-data pins over their slew limit at slow
routing        OPEN      5 of 6: top_layer, the 72 pad nets on TopMetal2
record         N/A       15 figures written to runs/signoff.csv
=============  ========  ==========================================================

The run ended with these lines::

   FAIL  slack        57 of 58 items passed, 126 s
           fail pending/*: nothing fails under the pending row das_chip:slack: remove the row
   FAIL  clocks       33 of 34 items passed, 172 s
           fail pending/*: nothing fails under the pending row das_chip:clocks: remove the row
   OPEN  electrical   25 of 28 items passed, 117 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_core.u_sram_c1_s2.u_macro/A_DIN[40] 0.6294 ns (at most 0.5952)
   OPEN  routing      5 of 6 items passed, 503 s
           fail top_layer: 72 nets above TopMetal1: adc0_d[0] on TopMetal2 at 105.000 371.000 um, ...
   SIGNOFF FAIL das_chip (not signed off): 26 passed; failed: slack, clocks; open: routing, electrical

Both failures are of the project's bookkeeping: every slack and clock item
passed, in func, capture and shift at every corner. The two rows are gone
from the pending list. The worst margins, from the tool's timing tables,
are listed below (ns).

=====================================  ===============  ===============
Figure                                 R13              R15
=====================================  ===============  ===============
Setup, capture (rst_n paths)           -1.21            met
Setup, func, slow                      -0.59            0.293
Recovery, func, slow                   -                0.087
Hold, ADC pad to scan-data pin, slow   -0.83            met
Hold at fast, SRAM write data          -0.072           0.003
Clock-pin slew at typical              265 ps           under 150 ps
Capacitance misses at slow             31 pins          0
Slew misses at slow                    24 pins          8 pins
Clock insertion / skew from the pad    2.390 / 0.482    2.401 / 0.416
Supply EM, worst Metal1 margin         3.5% VDD         8.5% VDD
Static IR drop, VDD                    0.70%            0.71%
Standard-cell area (um2)               990,936          1,024,523
=====================================  ===============  ===============

6 What failed or was not checked
================================

The 8 slew misses are the write-data pins of the stacked channel-1 banks
(A_DIN 40 to 42 of u_sram_c1_s1 and u_sram_c1_s2, A_DIN 19 to 21 of
u_sram_c1_a1 and u_sram_c1_a2), up to 0.629 ns against 0.595. A buf_4 in
the engine band drives both banks' pins 410 to 465 um away through 260 fF
of wire, and no row nearer the pins can take a repair buffer. The routing
check's top-layer item is a fault of the check and stays listed as such.
