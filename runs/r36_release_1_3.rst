..
   ------------------------------------------------------------------
   r36_release_1_3.rst : release 1.3, revision B, clean make signoff
   ------------------------------------------------------------------

##########################################################
R36 Release 1.3: release 1.2 and revision B from one build
##########################################################

1 Run
=====

R36 built release 1.2's layout and revision B's metal-only change on it
from an empty build folder, with::

   make signoff NUM_THREADS=8 SIGNOFF_JOBS=7 HANDOFF_RUN=R36 REVB_HANDOFF_RUN=R36 SIGNOFF_FLAGS=--record

It began at commit 156905f in a clone of its own. Before the revision B stage
started, the clone was brought to commit f5ad976; the commits between change
signoff/pending, revision B's fault patches, the design review and revision
B's stage script (finding B5), and no input of release 1.2's layout. The
run took 11,592 s (3 h 13 min), beside the last steps of R35 and a CI test
for its first 40 minutes. The two sign-off runs went side by side at 7 jobs
each.

2 Stage times
=============

The wall time of each stage is listed below, from the stages' own time
files and the sign-off reports.

=====================================  ========  ==================================
Stage                                  Time (s)  Note
=====================================  ========  ==================================
Synthesis                              33
Floorplan, scan, grid                  12
Global placement                       122
Placement                              153
Clock tree and shift hold              292
Global route                           271
Detailed route                         1,224     R34: 924, alone on the machine
ECO stage                              1,629     R34: 1,158
Final views                            63
Stream, seal ring, fill                140
Revision B synthesis (patched RTL)     38
Revision B stage                       354       11 spares, 30 nets rewired
Revision B stream, seal ring, fill     146
Sign-off, release 1.2                  5,891     DRC 5,868 s of it
Sign-off, revision B                   5,589     DRC 5,568 s of it
Own checks and hand-off, both          1,510
=====================================  ========  ==================================

3 Sign-off
==========

Both runs end open on the routing top-layer item alone, the 72 signal pad
nets that the kit's bond pad joins to its I/O cell on TopMetal2 (a fault
of the check, in signoff/pending; tried again here with the same nets)::

   SIGNOFF OPEN das_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN das_chip_revision_b (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

The record item of each wrote its figures to runs/signoff.csv and compared
nothing. Revision B's frozen item passed 10 of 10 against R36's own release
1.2 database::

   PASS  frozen       10 of 10 items passed, 334 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s

Its bench passed 17 of 17 items with the eight new cases in one run, and
its gate-level simulation 24 of 24. The main figures of both layouts are
listed below.

=====================================  ====================  ====================
Figure                                 das_chip (1.2)        das_chip_revision_b
=====================================  ====================  ====================
Bench items                            16 of 16              17 of 17
Gate-level items                       22 of 22              24 of 24
Coverage, lines / branches             98.7% / 98.0%         98.7% / 98.0%
Mutants, all / control                 86.7% / 85%           86.7% / 85%
Equivalence, RTL check                 6 of 6, 7 of 7        6 of 6, 7 of 7
Register setup at slow                 0.134 ns              0.134 ns
Hold at fast                           0.110 ns              0.110 ns
Recovery at slow                       1.163 ns              1.162 ns
Power                                  118.71 mW             118.71 mW
IR drop, VDD                           0.612% (6.61 mV)      0.612% (6.61 mV)
DRC markers, LVS                       0, 24 of 24           0, 24 of 24
Wire length                            3,648,695 um          3,652,194 um
Vias                                   392,153               392,272
Cells added, removed, moved, resized   -                     0, 0, 0, 0
Nets rerouted                          -                     31 (target 40)
=====================================  ====================  ====================

The worst register setup is on ``u_core.u_fmt1.fifo_count[3]`` in both, and
a lockup latch's D reads 0 ns where the latch borrows. Release 1.2 as R36
builds it is not R34's layout to the wire: detailed route and the ECO stage
ran on a loaded machine and came out differently (wire length 3,651,831 um
and hold 0.112 ns in R34), and revision B is made on R36's own database.

4 Own checks
============

Every own check passed on release 1.2's layout: scan shift (16 chains, 718
cycles), reset simulation, clock insertion 2.473 ns and skew 0.487 ns,
floorplan (53.7% routed, 892 spares in all 7 bands, capture registers
within 47.6 um), route layers, supply EM (Metal1 margins 13.8% VDD and
14.3% VSS), rail EM (51.6% and 47.8%), IR report, and the hand-off with its
self-test (17 files).

On revision B's layout the scan shift (16 chains, 718 cycles), the reset
simulation of the patched copy (ID 0xDA53, no unknown output), clock
insertion 2.475 ns and skew 0.489 ns, route layers, supply EM (13.8% and
14.3%), rail EM (51.6% and 47.8%), IR report, the hand-off (17 files, with
its self-test) and the mask comparison passed. The mask comparison found
changes on Metal1 to Metal5 and Via1 to Via4 alone::

   mask diff: PASS, changed Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

The floorplan check failed on revision B with 11 items, one for each spare
in use::

   CHECK FAIL: spare cell spare_g009_nor2_0 is not dont_touch

The check held every combinational spare to dont_touch, which the metal
change clears on the cells it uses (specification section 12.5, step 1).
Commit 71994dc counts a combinational spare that drives a net as in use
and holds only the free ones to dont_touch. Run by hand on R36's databases
after the run, the check passes on both layouts (``CHECK INFO: 11 spare
cells in use by a metal change`` on revision B), and on a copy of revision
B's database with dont_touch cleared on one free spare it fails
(``CHECK FAIL: spare cell spare_g000_nor2_0 is not dont_touch``). The make
target therefore ended with status 2 on this check alone.

5 Not run
=========

``signoff run --release`` was not run on either configuration. The
self-tests of the clock insertion and floorplan checks need a placed
database and ran on release 1.2's only.
