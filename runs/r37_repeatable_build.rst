..
   ------------------------------------------------------------------
   r37_repeatable_build.rst : why two builds differed, and the fix
   ------------------------------------------------------------------

################################################
R37 and R38 A repeatable build of the layout
################################################

1 Purpose
=========

R34 and R36 built release 1.2's layout from the same layout inputs at 8
threads and handed off different base layers. The figures of the two runs
that differ are listed below.

==========================================  ===============================  ===============================
Figure                                      R34                              R36
==========================================  ===============================  ===============================
Cell area                                   1,066,991 um2                    1,067,029 um2
Wire length                                 3,651,831 um                     3,648,695 um
Register setup at slow, worst endpoint      0.064 ns, CORDIC vector stage    0.134 ns,
                                            4 ``y_out[19]``                  ``u_fmt1.fifo_count[3]``
Hold at fast                                0.112 ns                         0.110 ns
==========================================  ===============================  ===============================

R37 finds the first stage at which they part and why, and R38 builds the
fixed flow twice, side by side, from empty folders at one commit.

2 First stage that differs (R34 against R36)
============================================

``scripts/compare_builds.sh`` compares two build folders checkpoint by
checkpoint; a database holds no date, so two runs of one input write the
same bytes. On R34's and R36's folders it prints::

   compare builds: 3_1_place_gp.odb same
   compare builds: 3_place.odb DIFFERS
   ...
   compare builds: 3_place.odb components differing: 18 lines, for example
       - _52072_ sg13g2_o21ai_1 + PLACED ( 2546880 801360 ) FN
       - _52072_ sg13g2_o21ai_1 + PLACED ( 2546880 801360 ) N
   compare builds: 3_place.odb nets differing: 0 lines
   compare builds: FAIL, first difference at 3_place.odb

Synthesis, floorplan, scan insertion, the grid and global placement wrote
the same bytes. The placement stage's databases differ in the orientation
of 9 cells alone, no cell in another place. The stage's log shows where::

   R34  [INFO DPL-0020] Mirrored 21080 instances
        [INFO DPL-0022] HPWL after           2680962.0 u
   R36  [INFO DPL-0020] Mirrored 21081 instances
        [INFO DPL-0022] HPWL after           2680958.6 u

Every later stage starts from a different database, so every later
checkpoint differs too.

3 Diagnosis
===========

``optimize_mirroring`` collects each net's box in a hash table keyed by the
net's address, sorts the boxes by length, and mirrors the cells on their
edges one after the other, each decision changing the boxes that the next
one sees. The sort does not order nets of equal length, so they keep the
table's order, which follows the addresses that the session's allocations
happened to give the nets. Nothing in the flow fixes those, and a mirrored
cell changes the next decision, so the count can differ by one cell.

The usual causes of a build that does not repeat were ruled in or out as
follows.

==============================================  =========================================================
Candidate                                       Finding
==============================================  =========================================================
Order of a hash table or a listing              In: ``optimize_mirroring`` (section 3)
A command with its own thread count             Out: every stage sets 8 through ``load_stage``; global
                                                placement, the clock tree, global and detailed route
                                                repeat byte for byte at 8 (section 4)
A cut-off by time or load                       Out: no stage script stops on time; the stage timers
                                                only print
A file written by two stages or two make jobs   Out for the layout: each stage writes its own
                                                checkpoint; revision B builds in a folder of its own
A checkout moved under a running make           Out for the base layout: R36's clone moved while make
                                                ran, after the base layout's stages and before revision
                                                B's, and changed no input of the base layout; a release
                                                run now starts and ends at one commit
==============================================  =========================================================

4 Stage reruns from R36's checkpoints (R37)
===========================================

Each stage ran again at 8 threads from a copy of R36's input checkpoint in a
folder of its own, while other runs loaded the machine, and its output was
compared byte for byte. The results are listed below.

=============================  ===============================  ==========================================
Stage                          Input                            Output against the reference
=============================  ===============================  ==========================================
Placement, twice, side by      R36 ``3_1_place_gp.odb``         both runs 21,080 mirrored, the same bytes
side (flow of commit a27e0bd)                                   as each other and as R34's; R36 had 21,081
Global placement, fixed flow   R36 ``2_3_pdn.odb``              spare cover on legal places, 17 groups
                                                                added for 26 registers
Placement, twice, fixed flow   the fixed global placement       the same bytes
Clock tree (``cts.tcl``)       R36 ``3_place.odb``              the same bytes as R36's ``4_1_cts.odb``
Global route                   R36 ``4_cts.odb``                the same bytes as R36's, guides too
Detailed route, 1,437 s        R36 ``5_1_grt.odb``              the same bytes as R36's ``5_2_route.odb``
=============================  ===============================  ==========================================

A rerun of ``optimize_mirroring`` alone on R34's placed database, twice,
visited its 46,602 candidates in the same order both times: the table's
order does not change from run to run on one allocation history, but R36,
which ran on a loaded machine, reached another.

5 Fix
=====

Commit cc04744 drops ``optimize_mirroring`` from the placement stage. Its
gain was 1.7% of the placed wire length (2,726,706 to 2,680,962 um in R34).
A layout that make repeats is worth more, and the detailed router and the
ECO stage see the unmirrored cells as they are. No stage needed another
thread count.

The same commit changes the spare insertion, since the placement changes
anyway (section 6).

6 Spare cells
=============

In R36 one register, ``g_vector[3].u_stage.y_out[8]``, lay 182.7 um from
every spare group after global placement and 185.7 um in the final layout.
The cover had been taken on global placement's own places; legalisation then
moved the register into the soft-blocked gap beside an SRAM row, where no
group may go. The insertion now takes its cover on legal places, and after
the last legalisation every register farther than ``spare_cover`` (140 um)
from every group gets a group at the free site nearest to it: 17 groups
for 26 registers in the fixed global placement, and the register of the gap
lies 142.1 um from the nearest group.

7 Two builds side by side (R38)
===============================

R38 built the layout twice from empty folders, each in a clone of its own
with ``build/`` linked to an empty folder, at the same time and at 8
threads::

   make NUM_THREADS=8 gds revision-b-gds

The two builds ran four times, each time from the stage whose inputs the
next commit had changed. Each time both stopped in the ECO stage at the same
point with the same message, which is itself a sign that they repeat.

=====  =========  =======================================================================
Try    Commit     Outcome in both builds
=====  =========  =======================================================================
1      cc04744    Every checkpoint from synthesis to detailed route the same bytes in
                  both. ECO stage stopped: ``eco func: 1 antenna violations left``, a
                  hold delay cell's input on ``u_core.sram_addr[100]``, Metal2 ratio 280
                  against 200 after three rounds of diodes
2      2487abd    Antenna repair again with a 20% margin and the net routed anew: 0
                  violations after one such round. ECO stage stopped: ``eco: 2 slew or
                  load violators still after 2 rounds`` (hold6425 and hold6759,
                  dlygate4sd3_1 at 0.33 and 0.31 pF against 0.30, no stronger cell),
                  and ``u_fmt1.fifo_count[2]`` at -0.009 ns setup at slow
3      779bb3b    Setup round on the extracted wires stopped: ``RSZ-0074 Failed to build
                  tree from global routes`` on ``out1_d_core[1]``, a forwarded bus net that
                  the functional round leaves out of repair
4      3cb271f    The setup round sizes and swaps pins only and leaves the forwarded
                  ports and lockup-latch D pins out: one cell resized, setup at slow
                  0.205 ns; two hold delay cells buffered; every stage through revision
                  B's GDS passed, 3,402 and 3,404 s from the ECO stage on
=====  =========  =======================================================================

The placement without mirroring and with the added spare groups changed
every later stage, and the ECO stage met three cases that R34's and R36's
layouts had not shown. Its fixes are general: an antenna repair with a
margin on a net that the plain rounds leave (the repair judges the global
route, which is shorter than the wire the router lays), a buffer beside a
violating driver that has no stronger cell, and setup rounds on the
extracted wires at a 0.05 ns margin.

The comparison of the last try, by ``scripts/compare_builds.sh`` on the two
build folders of each level, is below; the GDS files are compared by their
layer digests, since a GDS header holds the time of writing::

   compare builds: 1_synth.v same
   ...
   compare builds: 5_2_route.odb same
   compare builds: 5_3_eco.odb same
   compare builds: 6_final.odb same
   compare builds: 6_final.def same
   compare builds: 6_final.v same
   compare builds: das_chip.layers.txt same, 57 layers
   compare builds: PASS, 16 checkpoints equal

   (revision B)
   compare builds: 6_final.odb same
   compare builds: 6_final.def same
   compare builds: 6_final.v same
   compare builds: das_chip_revision_b.layers.txt same, 57 layers
   compare builds: PASS, 4 checkpoints equal

The figures of the ECO stage's summary, the same in both builds, are
listed below against R36's.

=====================================  ==============  ==============
Figure                                 R36             R38
=====================================  ==============  ==============
Setup at slow after the stage          0.134 ns        0.205 ns
Hold at fast after the stage           0.110 ns        0.086 ns
Cells added by the stage               1,587           1,574
Antenna diodes added by the stage      44              42
Setup rounds on extracted wires        -               1
Slew and load violators mended         1               2
Spare cells                            892             1,126
Design area with the SRAMs             2,868,258 um2   2,872,137 um2
=====================================  ==============  ==============

Revision B's stage ran on the new base without a change to its script:
11 spare gates, 31 nets rewired and rerouted, 0 router markers, 0 antenna
violations.

8 Layer digests
===============

``scripts/layer_digest.py`` writes, for each layer and datatype of a GDS, a
SHA-256 hash tree over the hierarchy under the top cell: a cell's digest
hashes its own shapes on the layer, sorted, with the digests and
placements of its children that hold the layer. The digests of the two
R38 layouts, identical in both builds, are committed as
``signoff/das_chip.layers.txt`` and ``signoff/das_chip_revision_b.layers.txt``
and named in ``[[rebuilt]]`` of both configurations. On a copy of the base
GDS with one Metal3 wire of the top cell moved by 1 um, the digest differs
on ``Metal3.drawing`` alone, and the item prints::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail signoff/das_chip.layers.txt: differs from build/das_chip/das_chip.layers.txt

With R38's own digest in place it prints
``pass signoff/das_chip.layers.txt: equals build/das_chip/das_chip.layers.txt``.

9 Sign-off over the first build
===============================

Both configurations were judged over the first build of the pair after it
had finished, at commit 7d5d961 (the digests committed, no layout input
changed since 3cb271f), with DRC in a run of its own beside the other
checks::

   signoff run signoff/das_chip.toml --only <every check but drc> -j 5
   signoff run signoff/das_chip.toml --only drc -j 2
   (and the same for signoff/das_chip_revision_b.toml)

The lines that end the two runs without DRC are::

   SIGNOFF FAIL das_chip (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, levels; not run: drc
   SIGNOFF FAIL das_chip_revision_b (not signed off): 30 passed; failed: record; open: routing; not applicable: levels; not run: drc

The record item compares the figures with runs/signoff.csv, which R36
wrote, and failed on one count that moved with the layout::

   fail excepted_endpoints: 24400, recorded as 24412 (within 0.02)

A release run renews the file with ``--record``. The routing item is open
on the 72 signal pad nets of the top-layer tool row, as before. Rebuilt
passed 1 of 1 in both, frozen 10 of 10 on revision B against the new base,
and goals 7 of 7 with 32 nets rerouted.

DRC was not measured. With ``-j 2`` the command checked the kit's full rule
deck in one process on each layout, instead of the six parts it runs with
``-j 7``; both processes were still running after more than 90 minutes
and were stopped at the end of the session.

The own checks ran through their make targets over the same build; they
were not run inside a whole ``make signoff``. Their results are listed
below, the same on both layouts where one figure is given.

=================================  ==============================================
Check                              Result
=================================  ==============================================
Scan shift and self-test           pass, 16 chains, 718 shift cycles
Reset simulation and self-test     pass (ID 0xDA53 on revision B)
Clock insertion and self-test      2.486 ns insertion, 0.493 ns skew
Floorplan, placed and routed       pass, routed 53.8% (placed 51.8%), 1,126
                                   spares, farthest register 142.4 um; on
                                   revision B ``CHECK INFO: 11 spare cells in
                                   use by a metal change``
Route layers and self-test         pass
Supply EM and self-test            pass, Metal1 margins 10.2% VDD, 19.8% VSS
Rail EM and self-test              pass, margins 51.6% VDD, 45.3% VSS
IR report and self-test            written; self-test pass
Mask comparison (revision B)       pass, Metal1 to Metal5 and Via1 to Via4
Layer digest self-test             pass
=================================  ==============================================

10 Not run
==========

The clean ``make signoff`` of release 1.4's commit from an empty folder and
``signoff run --release`` on both configurations were not run, so release
1.4 is not declared. DRC of R38's layouts and their hand-off views were
not run to the end.
