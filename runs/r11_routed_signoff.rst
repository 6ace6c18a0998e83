..
   ------------------------------------------------------------------
   r11_routed_signoff.rst : routed layout and whole sign-off run
   ------------------------------------------------------------------

######################################################
R11 Reworked clock tree routed, whole sign-off on GDS
######################################################

1 Cause
=======

R09 brought the formatter seeds, the per-gate and port-register clock
balance, the shift-mode hold stage and the TopMetal1 spine, but its layout
stopped at global route with 8,334 overflows next to formatter 1's seed block.
The fill of R08 left 20,475 GFil.j markers, because GatPoly fill crossed the
Activ fill without an end cap.

2 Fixes
=======

* Formatter 1 is left to the placer. Two seed blocks in the south strip were
  tried first, beside the out1 pads (R09) and centred under the gap between
  the SRAM columns; both overflowed global routing. Formatter 0 keeps its
  block in the east strip.
* Detailed routing marks the clock pad nets special, so the final stage takes
  the trunk as the one special clock net that carries special wiring.
* The fill draws Activ and GatPoly in one worker with a combined pattern, so
  that no GatPoly fill crosses Activ fill.
* A routing layer check of the project's own (``make route-layers``) holds
  every signal wire to Metal2 to Metal5 and the trunk alone to TopMetal1.

3 Run
=====

``make gds NUM_THREADS=8`` at commit 69fbc7f, from synthesis, and then
``signoff run signoff/das_chip.toml -j 12`` on the routed database and the
filled GDS, in func, capture and shift at the slow, typical and fast corners.
The stage times are listed below.

==============  =========
Stage           Time
==============  =========
Placement       259 s
Clock tree      289 s
Global route    151 s
Detailed route  893 s
Final views     30 s
Stream, fill    109 s
==============  =========

4 Layout results
================

Global routing ended without overflow::

   Metal2   418925   107257   25.60%   0 /  0 /  0
   Metal3   736014   150493   20.45%   0 /  0 /  0
   Metal4  1034456   112629   10.89%   0 /  0 /  0
   Metal5  1250463    88734    7.10%   0 /  0 /  0

Detailed routing ended with no router marker and no antenna violation (298
antenna diodes), at 3,350,849 um of signal wire. The routed design holds 2,795,979
um2 of cells and macros, 54.9% of the core. The project's checks on it gave
the lines below::

   insertion              2.390 ns  limit 3.50
   skew                   0.370 ns  limit 0.60
   clock insertion: PASS
   route layers: PASS
   scan-sim: PASS, 16 chains, 716 shift cycles

Each check's self-test failed its bad input as it should (a placed database
without a tree, a TopMetal2 segment added to a net, a cut chain).

The picture shows the routed design without its filler cells: the SRAM
columns, the engine band between the channels' macro rows, the ADC domain on
the west strip, and both formatters in the east strip.

.. image:: das_chip_route.png
   :width: 600

5 Sign-off results
==================

The verdict of each check is listed below with the tool's run time.

=============  ========  ==========================================================
Check          Verdict   Figure or first failing item
=============  ========  ==========================================================
lock           PASS      2 of 2
design         PASS      14 of 14
size           PASS      2 of 2
bench          PASS      16 of 16
structure      PASS      7 of 7 (three listed lockup latches)
antenna        PASS      1 of 1
placement      PASS      3 of 3
grid           PASS      11 of 11
parasitics     PASS      3 of 3
equiv          PASS      6 of 6, 6 of 31,965 points on random cycles
corners        PASS      15 of 15
macros         PASS      7 of 7
crossings      PASS      12 of 12
coverage       PASS      3 of 3
constrained    PASS      26 of 26
exceptions     PASS      3 of 3
sdc            PASS      31 of 31
gatesim        PASS      22 of 22
power          PASS      5 of 5, 78.5 mW
mutants        PASS      2 of 2
ir             PASS      2 of 2, VDD worst drop 7.77 mV (0.72%)
rtl            PASS      7 of 7, 636 s
lvs            PASS      24 of 24, 1,203 s
electrical     OPEN      16 of 28: 42 capacitance and 16 slew misses at slow
slack          OPEN      46 of 57: setup -0.79 ns capture, hold -1.82 ns func slow
clocks         OPEN      26 of 33: clk_adc port skew 1.05 ns, clock-pin slew 261 ps
routing        OPEN      5 of 6: top_layer, 72 pad nets on TopMetal2
drc            FAIL      3 of 4, 4,616 s: no marker of the kit's rules, density passes;
                         the one failing item asks to remove the pending row
goals          PASS      1 of 1
faults         PASS      2 of 2
record         ERROR     runs/signoff.csv held no row for das_chip yet
=============  ========  ==========================================================

The run ended with these lines::

   FAIL  drc          3 of 4 items passed, 4616 s
           fail pending/*: nothing fails under the pending row das_chip:drc: remove the row
           note: not counted: 1065 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL das_chip (not signed off): 25 passed; failed: drc, record; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels

Both failures are of the project's bookkeeping: the GDS breaks no rule of the
kit's deck, and no run had been recorded. The DRC row is gone from the pending
list, and the figures of this layout were recorded afterwards with ``signoff
run --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` and committed in runs/signoff.csv.

The tool's lines for the open checks, slow corner::

   fail setup/capture/slow_1p08V_125C: -0.79351 ns (at least 0), rst_n to u_core.u_regs.shadow_gate_delay[12]$_DFFE_PN0P_/D; 43 of 19772 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.3621 ns (at least 0), u_core.u_capture.start_q$_DFF_PN0_/Q to u_core.u_ddc1.phase_acc[31]$_DFF_P_/D; 15 of 19766 endpoints miss
   fail hold/func/slow_1p08V_125C: -1.8183 ns (at least 0), adc0_d[0] to u_core.u_capture.adc0_q[1]$_DFF_P_/SCD; 8 of 19600 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_adc: 1.0507 ns (at most 0.5), u_core.u_capture.pulse_gate_q[0]$_DFF_PN0_/CLK at 3.389, mean 2.338; 27 of 31 port registers over
   fail capacitance/func/slow_1p08V_125C: 42 pins over; worst u_core.u_engine.acc_far_word1[30]$_DFF_P_/Q 401.2 fF (at most 300)
   fail top_layer: 72 nets above TopMetal1: adc0_d[0] on TopMetal2 at 105.000 371.000 um, ...

The project's supply electromigration check on this run's currents
(``make supply-em SIGNOFF_RUN=build/signoff/full2``) failed::

   VDD     Metal1         0.4611   0.420     -9.8%  mA/um
   VSS     Metal1         0.3798   0.420      9.6%  mA/um
   supply em: FAIL, 6 segments over the limit

The worst segment is the VDD follow-pin between the core ring and the core's
west edge at y = 1,228.5 um. VDD's first strap stands 50 um inside that edge,
so the rail ends there feed the dense ADC logic of the west strip from the
ring alone. The self-test, which must find one segment more with one current
raised a thousandfold, passed.

6 Diagnosis
===========

* Hold on the ADC inputs and the clk_adc port skew share one cause. The port
  balance delayed every port register of a clock to the latest of them, which
  on clk_adc is the pulse-gate register behind its clock gate. Sign-off
  measures port skew against the mean of all the clock's registers, so the
  ADC capture registers moved from near the mean to 0.8 ns past it and the
  pad-to-register hold went negative.
* The setup miss in capture mode runs from rst_n through the soft-reset
  logic and a chain of buf_1 fanout buffers. The func miss is a single path
  from the capture start register into channel 1's phase accumulator.
* The capacitance misses are the far-bank capture registers of the
  accumulator banks, whose nets came out a third above their global-route
  load, more than the repair margin of 20%.
* The flow's own timing of the forwarded-clock ports read up to -0.73 ns at
  slow, with both corners in one session. Sign-off, one corner at a time,
  finds no miss on those ports.

7 Also tried
============

The formatters' output registers were seeded one by one beside their pads.
Global route then stopped with GRT-0228 (an edge usage of 65,535) during
setup repair, and the idea was dropped, since sign-off finds no miss on the
bus ports.

8 Next
======

R12 balances the port registers to each clock's mean, and R13 adds a supply
strap at each core edge for the EM miss. The capture-mode reset path, the func
path into the phase accumulator, the ADC scan-input hold, the SRAM write-data
hold and the far-bank loads are next, by a scripted ECO on the routed
database. Every open item stands in signoff/pending with its figure.
