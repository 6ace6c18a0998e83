..
   ------------------------------------------------------------------
   r27_eco_slow_data.rst : ECO setup repair on R26's routing, sign-off
   ------------------------------------------------------------------

#################################################
R27 ECO setup repair on R26's routing, sign-off
#################################################

1 Change
========

R26 missed setup by 0.012 ns on one far-bank read path, and its record
names two faults of the ECO stage. Commit a35658a mends both in the
stage's repair session.

- The D pins of the lockup latches are left out of setup repair, because
  ``repair_timing`` reads their time borrowing as violations that it
  cannot mend and then repairs no endpoint under the margin. The measure
  sessions and sign-off time the latches as they are.
- A setup endpoint that repair leaves under the 0.15 ns margin, with a
  data slew above 0.40 ns at its pin, gets an sg13g2_buf_8 beside the
  driver of its net, which then drives the long wire.

2 Run
=====

R26's build folder was copied, with its stage stamps, into a checkout of
ceb5ee9 that carried the ECO script of a35658a, so that make reran only
the ECO stage, the final stage and the GDS; every other input has the
same content in a35658a, so the layout is the one that a35658a builds at
eight threads. Then ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` ran the whole sign-off run, the project's own
checks and the hand-off views, and runs/signoff.csv comes from this run.
The checkout stood outside the project's usual place, so the sign-off
run's lock item found no locked limits to compare and read not
applicable; the committed limits are the locked ones, and R26, from the
usual checkout, passed the lock item.

3 ECO stage
===========

The stage took 1,108 s. Its summary is listed below.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Setup WNS, slow (ns)            0.006             0.210
Hold WNS / TNS, slow (ns)       -0.097 / -0.458   0.071 / 0
Hold WNS / TNS, fast (ns)       -0.019 / -0.059   0.054 / 0
Shift hold WNS, fast (ns)       -0.019            0.054
Slew / capacitance violators    0 / 0             0 / 0
Fanout violators                4                 0
Cells added                     -                 1,391
Antenna diodes added            -                 45
Nets rerouted                   -                 2,781
Open nets routed again          -                 0
Router markers, antennas        -                 0, 0
==============================  ================  ================

The stage's log shows the repair finding the read path once the latches
were left out (one endpoint under the margin), and the slow data net
buffered::

   slow data nets: _02113_ buffered at _41421_, 1.022 ns at u_core.u_engine.acc_far_word1[24]$_DFF_P_/D

4 Sign-off
==========

The sign-off run ended with::

   SIGNOFF OPEN das_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, record

Routing is open on the top-layer item alone, the 72 signal pad nets that
the kit's bond pad joins to its I/O cell on TopMetal2 (pending, a fault of
the check). Slack passed 57 of 57 items: the worst clk_core setup
endpoints after the time-borrowing latch read 0.210 and 0.215 ns at slow,
and hold 0.054 ns at fast. DRC passed with density (deck 4,654 s), LVS 24
of 24, parasitics, antennas, the grid, IR (2 of 2), power (118.2 mW),
clocks (33 of 33), electrical (28 of 28), equivalence (6 of 6), gate-level
simulation (22 of 22), crossings (12 of 12), mutants, the goals (die area
9,127,166 um2, 100 bin updates per us) and the fault patches. Wire length
is about 3,637,000 um and standard-cell area 1,062,799 um2 (floorplan check).

5 Own checks and hand-off
=========================

The results of the project's own checks and of the hand-off in the same
``make signoff`` are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles; self-test
                                passes
Reset simulation                pass, no unknown output; self-test passes
Clock insertion and skew        pass: insertion 2.463 ns (limit 3.5), skew
                                0.465 ns (limit 0.6), falling-edge insertion
                                2.167 ns; self-test passes
Floorplan, placed and routed    pass: routed core utilization 53.7% (limit
                                53 +- 1), placed 51.5%
Route layers                    pass; self-test passes
Supply EM at 1.25 x             pass, VDD margin 30.2% (Metal1), VSS 11.7%
IR report                       VDD 7.831 mV, 9.789 mV at 1.25 x, 54.7%
                                margin to 2%; VSS 7.020 mV, 8.775 mV,
                                59.4%; self-test passes
Hand-off views                  pass, 16 files; self-tests pass
==============================  =============================================

Every own check passes on the layout that passes every sign-off item but
the top-layer item, a fault of the check.

6 Still open
============

- The routing top-layer item, a fault of the check (signoff/pending).
- The R27 layout comes from a copied build. A ``make signoff`` of a35658a
  from an empty build folder has not been run; R26 shows that the stages
  up to routing repeat at eight threads (its tree matched R25's
  experiment to the buffer).
- The capture register of acc_far_word1[24] stands in the engine band,
  about 640 um and two SRAM rows from its bank-select mux, against the
  specification's 50 um (section 10.2); the other far-bank bits were not
  measured. The buffer of the ECO stage mends
  the one path that missed; the placement that pulls such registers away
  is not changed.
