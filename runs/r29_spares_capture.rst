..
   ------------------------------------------------------------------
   r29_spares_capture.rst : spare cells and capture-register seeds
   ------------------------------------------------------------------

#################################################
R29 Spare cells and capture registers beside SRAMs
#################################################

1 Change
========

Release 1.1 (R28) has no spare cells, and 315 of its 512 SRAM read capture
registers stand more than 50 um from their macro pins, the worst 706 um. The
cause was read from R28's global placement. A capture register's D net comes
from one macro pin, or from the bank-select multiplexer beside the pins, and
its Q net goes to one gate in the engine band. Every point on the line
between them is equally short for the placer, so density spreading decided
where each register went. Commits a061ede, 2d67aab and 9b46f29 change the
flow as follows.

- Before global placement each capture register is set at the x of its pins,
  a far-bank register in the middle rows of its channel, and held there
  while the placer runs (flow/lib/capture.tcl).
- After scan stitching, 892 spare cells in 69 groups are inserted, tied and
  kept from repair (flow/lib/spares.tcl, specification section 12).
- The floorplan check measures every capture register against the 50 um of
  specification section 10.2 and counts the spares per band. New self-tests
  show it failing on a far-bank register moved 300 um and on a placement
  without the south channel's spares.
- The worst SRAM read slack is reported at global route, after detailed
  routing and after the ECO stage (``make sram-read``).
- The ECO stage repairs the slew and load violators that its reroute leaves,
  on the extracted wires. In this run's first attempt an inv_1 drove 308 fF
  against 300 fF after the reroute, and repair_design changed nothing there.
  The stage now sizes such a driver up one step and routes it again.

2 Run
=====

The stages from global placement on ran from commit a061ede into the
development build, and the ECO stage was run again at 9b46f29 after the first
attempt failed the electrical item. Then the sign-off run ran with every
check except DRC, followed by the project's own checks. DRC was left out to
end the run inside the session, so this is not a whole sign-off run. The
wall time of the flow stages is listed below.

==============================  ===========
Stage                           Wall time
==============================  ===========
Global placement                180 s
Placement                       184 s
Clock tree and shift hold       373 s
Global route                    300 s
Detailed route                  1,286 s
ECO stage (9b46f29)             2,392 s
Final stage and GDS             226 s
==============================  ===========

3 SRAM read paths
=================

The worst SRAM read slack at slow is listed below before (R28) and after
the change.

==============================  ===================  ===================
Point                           R28                  R29
==============================  ===================  ===================
Global route                    0.05 ns              0.603 ns
After detailed route            0.006 ns             0.625 ns
After the ECO stage             0.210 ns             0.648 ns
Slow-data buffers of the stage  1                    0
Worst capture distance, placed  706 um               47.5 um
Worst capture distance, routed  706 um               47.6 um
==============================  ===================  ===================

The worst read path moved to u_sram_c0_s1 into state_far_word0, and the
ECO stage's log reads ``slow data nets: 0 buffered``.

4 Results
=========

The sign-off run without DRC ended with::

   SIGNOFF FAIL das_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels; not run: drc

Slack passed 57 of 57 (hold 0.088 ns at fast; the ECO stage's setup figure
without the lockup-latch pins is 0.160 ns at slow), electrical 28 of 28, LVS
24 of 24, equivalence, gate-level simulation and structure with the spares
in place. The record item failed on one figure, 24,396 excepted endpoints
against R27's 24,404, which a release run renews with ``--record``. The
own checks are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles
Reset simulation                pass
Clock insertion and skew        FAIL: insertion 2.492 ns, skew 0.658 ns
                                against 0.6 (R28: 0.465 ns)
Floorplan, placed and routed    pass: routed utilization 53.7%, placed
                                51.7%, 892 spares in every band with logic,
                                capture registers within 47.6 um
Route layers                    pass
Supply EM at 1.25 x             FAIL: VSS margin -0.6% on two Metal1 rail
                                segments at (1522.1, 1217.2) um; VDD 22.0%
                                (R28: 11.7% and 30.2%)
IR report                       VDD 7.90 mV (0.732%), VSS 7.19 mV
==============================  =============================================

5 Still open
============

- Clock skew rose to 0.658 ns. The latest sinks are formatter 0's FIFO
  registers at 2.492 ns (R28: 2.463 ns), and the earliest arrival is
  1.834 ns against R28's 1.998 ns. The clock pins of u_sram_c1_s2 and
  u_sram_c1_s1, whose south channel now holds their capture registers, read
  1.835 and 1.838 ns. The cause is not traced further in this run.
- Supply EM: a VSS rail in the engine band, at (1167, 862) um in the core
  beside the gap and 66 um above channel 1's bank-0 row, carries
  0.4224 mA/um against 0.420 mA/um. The cause was not traced in this run.
- At the routed stage the farthest register lies 185.7 um from a spare
  group, against the aim of about 150 um, because placement repair moves
  registers after the groups are chosen. The gap holds 139 logic cells after
  routing and no spare group, by design.
- DRC was not run on this layout, and no clean ``make signoff`` of it has
  been run. Release 1.2 is not declared.
