..
   ------------------------------------------------------------------
   r24_signoff_r23_layout.rst : whole sign-off on the layout of 410c63f
   ------------------------------------------------------------------

############################################
R24 Whole sign-off on the layout of 410c63f
############################################

1 Run
=====

R24 is the whole sign-off of the layout that commit 410c63f builds: R21's
flow up to detailed routing and the ECO stage with its open-net reroute
(R23). A clean clone of 410c63f took R23's build folder with its stage
stamps; ``make`` found no stage whose inputs had changed, so the layout is
the one that the commit builds. ``signoff run signoff/das_chip.toml -j 6``
ran every group, func, capture and shift at slow, typical and fast, and the
project's own checks and the hand-off views ran on the same layout. The run
was made on a machine that has since been replaced; its figures below were
read off its reports at the time, and its logs are not kept.

2 Verdict
=========

The run failed only on the items of signoff/pending that it found closed
(the two open clock nets of R22 and their markers, which the ECO stage's
reroute removed) and on the routing top-layer item, a fault of the check.
Every other item passed. The results by check are listed below.

==============  =======================================================
Check           Result
==============  =======================================================
design, bench   pass; coverage and mutants pass (86.7% killed, limit 85%)
gatesim, equiv  pass
rtl, structure  pass
crossings       pass
placement       pass
macros, grid    pass
antenna         pass
power           pass, 118.55 mW
ir              pass, 0.728% (7.862 mV)
drc             pass, 0 violations on 863 rules and density (deck 4,487 s)
lvs             pass
corners         pass
parasitics      pass, 0 of 54,050 nets open
slack           pass; worst hold 0.0628 ns at fast
clocks          pass
electrical      pass
sdc             pass; constrained and exceptions pass
goals           pass; die 9,127,166 um2, core utilization 53.75%
faults          pass
routing         open on the top-layer item alone (72 signal pad nets,
                pending, a fault of the check); 0 opens, 0 rule markers,
                0 shorts; wire 3,670,136 um
==============  =======================================================

A second run with ``--record`` and the pending rows of the closed items
removed was started on the same layout and cut off when the machine was
shut down; runs/signoff.csv does not come from R24.

3 Own checks and hand-off
=========================

The project's own checks on the same layout are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles; self-test
                                passes
Reset simulation                pass; self-test passes
Clock insertion and skew        fail: insertion 2.867 ns (limit 3.5), skew
                                0.854 ns (limit 0.6), falling-edge insertion
                                2.264 ns; self-test passes
Floorplan, placed and routed    pass: routed core utilization 53.7% (limit
                                53 +- 1), placed 51.5%
Route layers                    pass; self-test passes
Supply EM at 1.25 x             pass, VDD margin 31.9% (Metal1), VSS 9.6%
IR report                       VDD 7.862 mV, 9.828 mV at 1.25 x, 54.5%
                                margin to 2%; VSS 7.045 mV, 8.806 mV,
                                59.2%; self-test passes
Hand-off views                  pass, 16 files; self-tests pass
==============================  =============================================

The clock skew is the one own check that fails. Its cause is found in R25.
