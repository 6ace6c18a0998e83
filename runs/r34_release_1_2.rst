..
   ------------------------------------------------------------------
   r34_release_1_2.rst : release 1.2, make signoff from an empty build
   ------------------------------------------------------------------

####################################################
R34 Release 1.2, make signoff from an empty build
####################################################

1 Run
=====

Commit 1efa5c4 was checked out in the project's usual place with
``build/`` linked to an empty folder, and ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=14 HANDOFF_RUN=R34 SIGNOFF_FLAGS=--record`` ran once, end to
end. It built the layout from synthesis through the ECO stage to the filled
GDS, ran ``signoff run signoff/das_chip.toml`` with ``--record``, the
project's own checks and the hand-off views. Commit 1efa5c4 differs from
R30's commit 4e6b52c in one input of the layout: the TopMetal2 straps are
16 um wide instead of 6 um (runs/r33_topmetal2_width.rst). The CI run of
1efa5c4 shared the machine for the first 23 minutes.

Commit afe0ae8 adds the figures that ``--record`` wrote, the pending list
and the spare map generated from this build (``make spare-map
SPARE_MAP_RUN=R34``); on it, over the same build, ``make handoff
handoff-selftest HANDOFF_RUN=R34`` ran again so that the manifest names it,
and then ``signoff run signoff/das_chip.toml --release -j 14`` into a
folder of its own. The wall time of each stage of the ``make signoff`` run,
read from the times of the files that each stage wrote, is listed below.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       36 s
Floorplan, scan, power grid     18 s
Global placement and spares     192 s
Placement                       147 s
Clock tree and shift hold       260 s
Global route                    263 s
Detailed route                  924 s
ECO stage                       1,158 s
Final stage                     10 s
Stream, seal ring, fill         182 s
Sign-off run                    4,864 s
Own checks and hand-off         453 s
All                             8,507 s
==============================  ===========

The DRC deck took 4,804 s of the sign-off run.

2 Layout
========

The placement after the placement stage is identical to R30's: every one of
the 48,882 instances has the same master and location in both 3_place
databases. The routed layouts differ: the ECO stage began from a setup WNS
of -0.516 ns here against -0.332 ns in R30. The cause of that difference
was not traced. The ECO stage's summary is listed below, at slow and fast,
before and after the stage.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Setup WNS at slow               -0.516 ns   0.064 ns
Setup TNS at slow               -3.565 ns   0
Hold WNS at fast                0.009 ns    0.112 ns
Max capacitance violators       0           0
Cells added / resized           -           1,577 / 7
Antenna diodes added            -           56
Nets rerouted                   -           3,175
Router markers                  -           0
==============================  ==========  ==========

The slow-data buffer of the ECO stage found nothing to do (``slow data
nets: 0 buffered``). The worst SRAM read slack at slow is listed below for
the three points of the flow, from ``make sram-read`` on this build.

==============================  =========  =====================================
Point                           Slack      Path
==============================  =========  =====================================
Global route                    0.598 ns   u_sram_c0_s1 into state_far_word0[10]
After detailed route            0.679 ns   u_sram_c0_s1 into state_far_word0[56]
After the ECO stage             0.675 ns   u_sram_c0_s1 into state_far_word0[42]
==============================  =========  =====================================

R30 read 0.598, 0.686 and 0.681 ns at the same points.

3 Verdicts
==========

The sign-off run of ``make signoff`` ended with::

   SIGNOFF OPEN das_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Routing is open on its top-layer item alone, the 72 signal pad nets that the
kit's bond pad joins to its I/O cell on TopMetal2 (signoff/pending, a fault
of the check); the item was tried again in this run with the same 72 nets.
The lock item passed. The record item wrote this run's figures to
runs/signoff.csv (``--record``) and compared nothing, so it is not
applicable here; the ``--release`` run compares against them. Slack passed
57 of 57 (worst register setup 0.0645 ns at slow, at
g_vector[4].u_stage.y_out[19], the endpoint of R30's 0.109 ns; a lockup
latch's D reads 0 ns where the latch borrows; hold 0.112 ns at fast;
recovery 1.084 ns at slow), DRC with density 3 of 3 (863 rules, 0 markers),
LVS 24 of 24, electrical 28 of 28, clocks 33 of 33, IR 2 of 2 (VDD 0.613%,
6.62 mV; VSS 0.533%) and power (118.7 mW).

The ``--release`` run on commit afe0ae8 ended with::

   SIGNOFF FAIL das_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

It took 1,643 s. The record item passed 17 of 17 against the figures of
commit afe0ae8. Under ``--release`` nothing may be open, so the pending
top-layer item counts as failed there; every other item passed, DRC without
the kit's extra rules, which a release run of over 10,000 cells leaves out
(the whole run ran them and passed).

4 Own checks and hand-off
=========================

The results of the project's own checks on this layout are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles; self-test
                                passes
Reset simulation                pass, no unknown output; self-test passes
Clock insertion and skew        pass: insertion 2.481 ns (limit 3.5), skew
                                0.494 ns (limit 0.6); self-test passes
Floorplan, placed and routed    pass: routed utilization 53.7%, placed
                                51.7%, 892 spares in each of the 7 bands
                                with logic, 512 capture registers within
                                47.6 um (limit 50)
Route layers                    pass; self-test passes
Supply EM at 1.25 x             pass: worst Metal1 rail piece VDD
                                0.3619 mA/um (margin 13.8%), VSS
                                0.3545 mA/um (15.6%); least margin off
                                Metal1 TopVia2 on VSS, 68.3%; self-test
                                passes
Rail EM at 1.25 x               pass: VDD margin 51.6%, VSS 47.7%;
                                self-test passes
IR report                       VDD 6.62 mV (0.613%), VSS 5.76 mV; self-test
                                passes
Hand-off views                  pass, 17 files, manifest names commit
                                afe0ae8 and run R34; self-tests pass
==============================  =============================================

The supply EM check passes on the sign-off solver's own currents, so the
rail check no longer stands in for it; both run and both reports are in
the hand-off.

The floorplan check reads the farthest register from a spare group at
185.7 um in the routed layout, as in R30, where that register was
g_vector[3].u_stage.y_out[8] in the central gap, where no group stands.
The check reports the distance, not the name, and the distances of the
other registers were not read out for this run.

5 Still open
============

- The routing top-layer item, a fault of the check (signoff/pending).
- One register in the central gap stands 185.7 um from a spare group,
  against the aim of about 150 um.
- Setup at slow is 0.0645 ns against R30's 0.109 ns on the same endpoint,
  with the same placement; the cause is not traced.
