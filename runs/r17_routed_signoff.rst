..
   ------------------------------------------------------------------
   r17_routed_signoff.rst : routed layout and whole sign-off run
   ------------------------------------------------------------------

###################################################
R17 SRAM drivers sized before hold repair, sign-off
###################################################

1 Cause
=======

R16 closed every electrical item by replacing the small buffers that drive
long SRAM input nets with buf_8, but the replacement came after hold repair,
and two write-data pins missed hold at fast by up to 0.004 ns.

2 Fix
=====

The SRAM input drivers are sized up right after the first design repair on
the global route, so that setup and hold repair see the faster write data.

3 Run
=====

``make gds NUM_THREADS=8`` at commit c84d21b (from the global route, on the
placement and clock tree of R15, whose inputs are unchanged), then ``signoff
run signoff/das_chip.toml -j 14 --record`` on the routed database and the
filled GDS, in func, capture and shift at the slow, typical and fast
corners, and the project's own checks (``make -k scan-sim scan-sim-selftest
reset-sim reset-sim-selftest check-clock-insertion
check-clock-insertion-selftest route-layers route-layers-selftest`` and
``make supply-em supply-em-selftest SIGNOFF_RUN=build/signoff/r17``). The
stages that ran are listed below; placement and the clock tree are R15's.

==============  =========
Stage           Time
==============  =========
Global route    181 s
Detailed route  781 s
Final views     46 s
Stream, fill    132 s
==============  =========

4 Layout results
================

Global routing ended without overflow::

   Metal2   417720   114118   27.32%   0 /  0 /  0
   Metal3   735924   152782   20.76%   0 /  0 /  0
   Metal4  1032087   119566   11.58%   0 /  0 /  0
   Metal5  1249241    91460    7.32%   0 /  0 /  0

Global-route repair replaced 295 SRAM input drivers by buf_8. Detailed
routing ended with no router marker and no antenna violation (173 antenna
diodes), at 3,484,981 um of signal wire. The routed design holds 2,830,436
um2 of cells and macros, 55.6% of the core. The project's checks gave the
lines below::

   insertion              2.401 ns  limit 3.50
   skew                   0.426 ns  limit 0.60
   clock insertion: PASS
   route layers: PASS
   scan-sim: PASS, 16 chains, 718 shift cycles
   reset-sim: PASS
   VDD     Metal1         0.3849   0.420      8.3%  mA/um
   VSS     Metal1         0.3545   0.420     15.6%  mA/um
   supply em: PASS

Each check's self-test failed its bad input as it should (a placed database
without a tree, a TopMetal2 segment added to a net, a cut chain, a missing
reset, a raised current).

The picture shows the routed design without its filler cells or signal
wires.

.. image:: das_chip_route.png
   :width: 600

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
electrical     PASS      28 of 28
equiv          PASS      6 of 6
macros         PASS      7 of 7
slack          PASS      57 of 57
corners        PASS      15 of 15
coverage       PASS      3 of 3, 98.7% of lines and 98.0% of branches
crossings      PASS      12 of 12
clocks         PASS      33 of 33
constrained    PASS      26 of 26
exceptions     PASS      3 of 3
sdc            PASS      31 of 31
gatesim        PASS      22 of 22
mutants        PASS      2 of 2, 86.7% of all and 85% of control mutants caught
power          PASS      5 of 5, 117.9 mW (sustained run, func, slow)
ir             PASS      2 of 2, VDD worst drop 7.67 mV (0.71%), 532 s
routing        OPEN      5 of 6: top_layer, the 72 pad nets on TopMetal2, 551 s
rtl            PASS      7 of 7, 701 s
lvs            PASS      24 of 24, 1,317 s
drc            PASS      3 of 3, 4,712 s, no marker of the kit's rules, density passes
goals, faults  PASS      1 of 1, 2 of 2
record         N/A       15 figures written to runs/signoff.csv
=============  ========  ==========================================================

The run ended with these lines::

   OPEN  routing      5 of 6 items passed, 551 s
           fail top_layer: 72 nets above TopMetal1: adc0_d[0] on TopMetal2 at 105.000 371.000 um, ...
   PASS  drc          3 of 3 items passed, 4712 s
           note: not counted: 1065 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF OPEN das_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The worst margins, from the tool's timing tables, are compared with R15
below (ns).

=====================================  ===============  ===============
Figure                                 R15              R17
=====================================  ===============  ===============
Setup, func, slow                      0.293            0.317
Recovery, func, slow                   0.087            0.016
Hold at fast (SRAM write data)         0.003            0.031
Hold at slow                           0.108            0.104
Slew misses at slow                    8 pins           0
Clock insertion / skew from the pad    2.401 / 0.416    2.401 / 0.426
Supply EM, worst Metal1 margin         8.5% VDD         8.3% VDD
Static IR drop, VDD                    0.71%            0.71%
Standard-cell area (um2)               1,024,523        1,029,207
=====================================  ===============  ===============

6 What failed or was not checked
================================

Only the routing check's top-layer item is open, and it is a fault of the
check: the 72 signal pad nets reach TopMetal2 inside the kit's bond pad,
where the pad joins its I/O cell. The project's route-layers check stands
in and passes. The recovery margin of the formatter's forwarded-clock
register (0.016 ns) and the write-data hold margin at fast (0.031 ns) are
thin, and the flow has no post-route repair stage that could widen them.
