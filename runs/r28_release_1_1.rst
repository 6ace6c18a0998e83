..
   ------------------------------------------------------------------
   r28_release_1_1.rst : release 1.1, make signoff from an empty build
   ------------------------------------------------------------------

####################################################
R28 Release 1.1, make signoff from an empty build
####################################################

1 Run
=====

Commit 095521b was checked out in the project's usual place with
``build/`` linked to an empty folder, and ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=14 HANDOFF_RUN=R28`` ran once, end to end. It built the layout
from synthesis through the ECO stage to the filled GDS, ran ``signoff run
signoff/das_chip.toml``, the project's own checks and the hand-off views.
Then ``signoff run signoff/das_chip.toml --release -j 14`` ran once on the
same build, into a folder of its own. A development run of the next layout
shared the machine during most of the sign-off run, which is why the DRC
deck took 7,027 s against R27's 4,654 s. The wall time of each stage is
listed below.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       37 s
Floorplan, scan, power grid     14 s
Global placement                132 s
Placement                       195 s
Clock tree and shift hold       389 s
Global route                    313 s
Detailed route                  1,285 s
ECO stage                       1,591 s
Final stage                     66 s
Stream, seal ring, fill         178 s
Sign-off run                    7,044 s
Own checks and hand-off         448 s
All                             11,700 s
==============================  ===========

2 Layout
========

Commit 095521b differs from a35658a only in documents and in the hand-off
manifest, which now names its sign-off run, so it builds R27's layout. The
ECO stage's summary equals R27's line for line: setup at slow from 0.006 to
0.210 ns, hold at fast from -0.019 to 0.054 ns, 1,391 cells and 45 antenna
diodes added, 2,781 nets rerouted, no router marker, and the slow-data
buffer on the one far-bank read path::

   slow data nets: _02113_ buffered at _41421_, 1.022 ns at u_core.u_engine.acc_far_word1[24]$_DFF_P_/D

The worst SRAM read slack at slow is listed below for the three points of
the flow. The global-route figure is the worst SRAM read path among the five
worst clk_core paths of that stage's report; the other two come from
``scripts/sram_read_slack.tcl`` of the next commit, run on R28's routed
database with the ECO stage's own extractions.

==============================  =========  =====================================
Point                           Slack      Path
==============================  =========  =====================================
Global route                    0.05 ns    u_sram_c1_a2 into acc_far_word1
After detailed route            0.006 ns   u_sram_c1_a2 into acc_far_word1[24]
After the ECO stage             0.210 ns   u_sram_c1_a2 into acc_far_word1[27]
==============================  =========  =====================================

3 Verdicts
==========

The whole run of ``make signoff`` ended with::

   SIGNOFF OPEN das_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

Routing is open on its top-layer item alone, the 72 signal pad nets that the
kit's bond pad joins to its I/O cell on TopMetal2 (signoff/pending, a fault
of the check). The lock item passed against the locked limits, and the
record item passed 17 of 17 against runs/signoff.csv of R27, which therefore
stands unchanged. Slack passed 57 of 57, DRC with density 3 of 3, LVS 24 of
24, electrical 28 of 28, clocks 33 of 33, IR 2 of 2 and power (118.2 mW).

The ``--release`` run ended after 2,091 s with::

   SIGNOFF FAIL das_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

It judged the same items with the same results. Under ``--release`` nothing
may be open, so the pending top-layer item counts as failed there. Its DRC
passed without the kit's extra rules, which a release run of over 10,000
cells leaves out; the whole run ran them and passed.

4 Own checks and hand-off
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
                                0.465 ns (limit 0.6); self-test passes
Floorplan, placed and routed    pass: routed utilization 53.7% (limit
                                53 +- 1), placed 51.5%
Route layers                    pass; self-test passes
Supply EM at 1.25 x             pass, VDD margin 30.2% (Metal1), VSS 11.7%
IR report                       VDD 7.83 mV (0.725%), VSS 7.02 mV; self-test
                                passes
Hand-off views                  pass, 16 files, manifest names commit
                                095521b and run R28; self-tests pass
==============================  =============================================

5 Still open
============

- The routing top-layer item, a fault of the check (signoff/pending).
- The far-bank capture register of acc_far_word1[24] stands about 640 um
  from its bank-select multiplexer, against the 50 um of specification
  section 10.2, and the path meets setup only through the ECO stage's
  buffer. In this layout 315 of the 512 SRAM read capture registers stand
  more than 50 um from their pins, the worst (acc_far_word1[24]) 706 um;
  the floorplan check of the next commit, run on R28's placed and routed
  databases, reads the same on both and fails them.
- The layout has no spare cells.
