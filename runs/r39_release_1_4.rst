..
   ------------------------------------------------------------------
   r39_release_1_4.rst : release 1.4, clean make signoff and --release
   ------------------------------------------------------------------

################################################################
R39 Release 1.4: the repeatable base and revision B from one run
################################################################

1 Run
=====

R39 built release 1.4's base layout and revision B's metal-only change on
it from an empty build folder, in a clone of commit 3662ac2 with
``build/`` linked to an empty folder, with::

   make signoff NUM_THREADS=8 SIGNOFF_JOBS=7 HANDOFF_RUN=R39 REVB_HANDOFF_RUN=R39 SIGNOFF_FLAGS=--record

The checkout stayed at 3662ac2 from start to end; nothing else ran on the
machine during the layout stages. The run took 11,476 s (3 h 11 min),
from 02:48 to 06:00 UTC, and ended with make's status 0. Commits after 3cb271f, the commit that R38 built twice,
change the layer digests, the sign-off configurations' comments and
documents, and no layout input.

2 Stage times
=============

The wall time of each stage is listed below, from the stages' own time
files and the sign-off reports.

=====================================  ========  ==========================================
Stage                                  Time (s)  Note
=====================================  ========  ==========================================
Synthesis                              29
Floorplan, scan, grid                  12
Global placement                       136
Placement                              132
Clock tree and shift hold              250
Global route                           204
Detailed route                         980       R36: 1,224 on a loaded machine
ECO stage                              2,221     1 setup round on extracted wires
Final views                            44
Stream, seal ring, fill                124
Revision B synthesis (patched RTL)     25
Revision B stage                       291       11 spares, 31 nets rewired
Revision B stream, seal ring, fill     148
Sign-off, release 1.4 base             5,097     with the layer digest; DRC passed at 5,031
Sign-off, revision B                   5,486     from its GDS; DRC passed at 5,405
Own checks and hand-off, both          1,335
=====================================  ========  ==========================================

3 Repeat
========

Every checkpoint of R39 equals the one of R38's first build, which was
made at commit 3cb271f, and both layer digests equal the committed ones,
so release 1.4's base has now been built three times with the same
result. ``scripts/compare_builds.sh`` on the two build folders prints::

   compare builds: 1_synth.v same
   compare builds: 2_1_floorplan.odb same
   ...
   compare builds: 5_2_route.odb same
   compare builds: 5_3_eco.odb same
   compare builds: 6_final.odb same
   compare builds: 6_final.def same
   compare builds: 6_final.v same
   compare builds: das_chip.layers.txt same, 57 layers
   compare builds: PASS, 16 checkpoints equal

   (revision B)
   compare builds: 1_synth.v same
   compare builds: 6_final.odb same
   compare builds: 6_final.def same
   compare builds: 6_final.v same
   compare builds: das_chip_revision_b.layers.txt same, 57 layers
   compare builds: PASS, 5 checkpoints equal

The ECO stage's summary is R38's: setup at slow 0.205 ns, hold at fast
0.086 ns, 1,574 cells added, 42 antenna diodes, one setup round on the
extracted wires, two slew and load violators mended, 0 router markers.

4 Sign-off
==========

Both runs end open on the routing top-layer item alone, the 72 signal pad
nets that the kit's bond pad joins to its I/O cell on TopMetal2 (a fault
of the check, in signoff/pending; tried again here with the same nets)::

   SIGNOFF OPEN das_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   SIGNOFF OPEN das_chip_revision_b (not signed off): 31 passed; open: routing; not applicable: levels, record

The rebuilt item passed in both, against the digests committed from R38::

   PASS  rebuilt      1 of 1 items passed, 0 s

Revision B's frozen item passed 10 of 10 against R39's own base database,
goals 7 of 7 and faults 2 of 2. The record item of each wrote its figures
to runs/signoff.csv and compared nothing; the file in the repository is
R39's. The main figures of both layouts are listed below.

=====================================  ====================  ====================
Figure                                 das_chip (1.4)        das_chip_revision_b
=====================================  ====================  ====================
Bench items                            16 of 16              17 of 17
Gate-level items                       22 of 22              24 of 24
Equivalence, RTL check                 6 of 6, 7 of 7        6 of 6, 7 of 7
Slack items, all modes and corners     57 of 57              57 of 57
Register setup at slow (ECO stage)     0.205 ns              0.205 ns
Hold at fast                           0.086 ns              0.086 ns
Recovery at slow                       1.154 ns              1.154 ns
Power                                  118.88 mW             118.89 mW
IR drop, VDD                           0.62% (6.66 mV)       0.62% (6.66 mV)
DRC items, LVS                         3 of 3, 24 of 24      3 of 3, 24 of 24
Cell area                              1,070,908 um2         1,070,908 um2
Wire length                            3,662,441 um          3,665,208 um
=====================================  ====================  ====================

5 Release runs
==============

After the two sign-off runs had written runs/signoff.csv, each
configuration was run again over the same build with ``--release``, four
jobs each, side by side with the own checks::

   signoff run signoff/das_chip.toml --release -j 4 --out build/signoff/release_das_chip
   signoff run signoff/das_chip_revision_b.toml --release -j 4 --out build/signoff/release_das_chip_revision_b

Their last lines are::

   SIGNOFF FAIL das_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
   SIGNOFF FAIL das_chip_revision_b (not signed off): 32 passed; failed: routing; not applicable: levels

Under ``--release`` nothing may stay open, so the pending top-layer tool
row counts as failed there, as in R28 and R34. The record item passed 17
of 17 in both against the figures that the run had just written, rebuilt
1 of 1, and DRC 3 of 3 in release mode, in which the sign-off command leaves out the
kit's extra rules for a release of over 10,000 cells (1,557 and 2,007 s).
Every other item passed; the only failed item is routing's top_layer, on
the same 72 pad nets.

6 Own checks
============

Every own check passed inside the run, on both layouts, each with its
self-test, and make ended with status 0. The results are listed below,
the same on both layouts where one figure is given.

=================================  ==============================================
Check                              Result
=================================  ==============================================
Scan shift and self-test           pass, 16 chains, 718 shift cycles
Reset simulation and self-test     pass (patched copy on revision B)
Clock insertion and self-test      2.486 ns insertion, 0.493 ns skew
Floorplan, placed and routed       pass, routed 53.8% (placed 51.8%), 1,126
                                   spares in all 7 bands with logic, capture
                                   registers within 47.6 um, farthest register
                                   142.4 um from a spare group; on revision B
                                   ``CHECK INFO: 11 spare cells in use by a
                                   metal change``
Route layers and self-test         pass
Supply EM and self-test            pass, Metal1 margins 10.2% VDD, 19.8% VSS
Rail EM and self-test              pass, margins 51.6% VDD, 45.3% VSS
IR report and self-test            VDD 0.616% (6.66 mV), VSS 0.525% (5.68 mV)
Layer digest self-test             pass
Mask comparison (revision B)       ``mask diff: PASS, changed Metal1, Metal2,
                                   Metal3, Metal4, Metal5, Via1, Via2, Via3,
                                   Via4``, and its self-test
Hand-off, both layouts             17 files each, with the self-test
=================================  ==============================================

The floorplan check's spare rule, which failed on revision B in R36 and
was mended by commit 71994dc, passed here inside a whole ``make signoff``
for the first time. The hand-off manifests of the run name run R39 and
``3662ac2-dirty``, since the record item had rewritten runs/signoff.csv in
the checkout before the hand-off step; they were written again at the
commit that holds that file, from the same databases (section 8).

7 Flow reports against sign-off
===============================

The flow's final report of each level (``6_final_groups.rpt``) times all
corners in one session and shows the forwarded clocks' output ports at
-0.441 ns setup at slow and -1.822 ns hold at fast. In one session with
several corners, a generated clock's latency mixes the corners; sign-off
times each corner in a session of its own and passes all 57 slack items,
and the ECO stage's summary, also one corner a session, counts pad pins
apart. The same groups, and only they, read negative in R34's and R36's
final reports (setup -0.339 and -0.207 ns, hold -1.888 and -2.033 ns).
These lines of the flow's report are therefore not a sign-off figure;
the flow's own report was not changed to time one corner a session.

8 Hand-off views
================

The manifests that the run wrote name run R39 and ``3662ac2-dirty``
(section 6). They were written again over the same build, in the same
clone brought to commit a6d4b3f, which adds this record and no layout
input, by::

   make handoff handoff-selftest HANDOFF_RUN=R39
   make revision-b-handoff REVB_HANDOFF_RUN=R39

Only the manifest step ran again; the views were left as the run wrote
them. Both end ``handoff: PASS, 17 files`` with the three self-test cases
caught, and both manifests now read ``by the hand-off scripts at commit
a6d4b3f`` and ``Sign-off run: R39``. ``make revision-b-spare-map
REVB_HANDOFF_RUN=R39`` wrote the spare map again from R39's revision B
database: the picture is the same bytes as R38's, and the list differs
in the run it names alone.

9 Not run
=========

The proof of revision B's guard mutant (``make formal-pair-last`` and its
self-test) is not part of ``make signoff`` and did not run in R39; it runs
in ``make test`` on every commit. The flow's final timing report was not
changed to time one corner a session (section 7). The routing top-layer
item stays a tool row in signoff/pending, tried again here.
