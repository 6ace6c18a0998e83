..
   ------------------------------------------------------------------
   r33_topmetal2_width.rst : TopMetal2 strap width and the Metal1 rail EM
   ------------------------------------------------------------------

############################################
R33 TopMetal2 strap width and Metal1 rail EM
############################################

1 Purpose
=========

Release run R30 failed one of the project's checks: supply EM on a VSS
Metal1 rail, 0.4239 mA/um against 0.420 mA/um (margin -0.9%), on the rail
at y = 861.84 um in the core. Runs R31 and R32 traced the figure to the
sign-off solver's pin model, which makes a rail covered by cells a lateral
conductor, so that the rail takes a share of the mesh's east-west current
in proportion to the mesh's gradient (runs/r31_skew_em_trace.rst). R32
showed that the TopMetal1 strap pitch does not decide it. R33 asked whether
wider TopMetal2 straps, which carry most of the mesh's east-west current,
lower that gradient enough. It is a probe, not a build of the flow.

2 Method
========

The steps of the probe are listed below.

1. R30's final database (6_final.odb of commit 4e6b52c's build) was copied,
   and a short OpenROAD script widened each 6 um TopMetal2 core strap of VDD
   and VSS to 16 um about its centre line. The TopVia2 cuts were left as
   they were, so the probe has fewer cuts than a grid drawn at 16 um.
2. The grid script of the flow was run alone on R30's scan database with
   ``tm2_width`` at 16 um, to see where the power-grid generator puts the
   straps: it widens them about the same centre lines as step 1 (for
   example 48.4 to 54.4 um becomes 43.4 to 59.4 um), and the least
   TopMetal2 space between VDD and VSS shapes stays 2.0 um, at a ring
   corner beside a pad stub, as in R30.
3. Sign-off's IR item alone (``--only ir``, 4 jobs) ran on the widened
   database and, as a control, on R30's own final database.
4. The project's supply EM script read both runs' currents with R30's
   power figure (the power does not depend on the grid).

3 Results
=========

The figures of both solves are listed below. Currents are at 1.25 times
the workload power, as the supply EM check scales them.

=====================================  =====================  =====================
Figure                                 R30 database (6 um)    Widened (16 um)
=====================================  =====================  =====================
IR drop, VDD                           0.736% (7.95 mV)       0.610% (6.59 mV)
IR drop, VSS                           0.665% (7.18 mV)       0.552% (5.96 mV)
Worst VSS Metal1 piece                 0.4239 mA/um           0.3690 mA/um
Its margin to 0.42 mA/um               -0.9% (4 pieces over)  12.1%
Worst VDD Metal1 piece                 0.3281 mA/um           0.2598 mA/um
Supply EM verdict                      FAIL                   PASS
=====================================  =====================  =====================

The control reproduced R30's sign-off figures exactly. On the widened
grid the worst VSS piece stays on the same rail (y = 861.84 um), now at
x = 1069.9 um in the core. Every other layer and via of the supply EM check
passes on the widened grid; the least margin outside Metal1 is TopVia1's
(82.1% on VSS).

4 Decision
==========

Commit 1efa5c4 sets ``tm2_width`` to 16 um in the flow's configuration.
TopMetal2 carries no signal in this design, so the change is not expected
to move a cell or a signal wire; the clock trunk on TopMetal1 crosses wider
straps. The release run R34 builds the layout with it from an empty folder
(runs/r34_release_1_2.rst).
