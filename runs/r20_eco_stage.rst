..
   ------------------------------------------------------------------
   r20_eco_stage.rst : earlier SRAM clocks and the post-route ECO stage
   ------------------------------------------------------------------

#############################################
R20 Earlier SRAM clocks, post-route ECO stage
#############################################

1 Change
========

R19's far-bank read paths missed setup because the SRAM clock arrived
0.24 ns after its capture register's at slow once routed. The SRAMs are now
held 0.55 ns ahead of the latest register instead of 0.30 ns, which only the
write and address setup pay for, and they have 5 ns. The post-route ECO
stage (``make eco``, flow/eco.tcl) ran for the first time inside the flow,
with its hold margin raised to 0.15 ns after R19 and its shift-mode session
reduced to a measurement (section 4).

2 Run
=====

``make gds`` at eight threads on commit b2fe5c9, from the tree stage of R19,
then ``signoff run signoff/das_chip.toml --only slack,clocks,electrical -j 4``
on the final database. The stage times were 302 s for the tree, 272 s for
global route, 1,025 s for detailed route, 1,087 s for the ECO stage, 45 s for
the final stage and 115 s for stream, seal ring and fill.

3 ECO stage
===========

Detailed routing ended with no marker. The ECO stage timed the routed
design one corner at a time on its own extraction, repaired it in a
two-corner session, routed the changes and timed it again. Its summary is
listed below.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Setup WNS, slow (ns)            0.079             0.088
Hold WNS / TNS, slow (ns)       -0.189 / -0.689   0.063 / 0
Hold WNS / TNS, fast (ns)       -0.132 / -1.008   0.050 / 0
Shift hold WNS, fast (ns)       -0.132            0.050
Slew / capacitance violators    0 / 0             0 / 0
Cells added                     -                 1,607
Antenna diodes added            -                 55
Nets rerouted                   -                 3,212
Router markers, antennas        -                 0, 0
==============================  ================  ================

The hold misses before the stage were SRAM write data at fast (up to
-0.13 ns, acc_write_word into A_DIN of the channel-0 accumulator banks,
whose clocks still came 0.15 ns after the launching register at fast) and
reset removal into the ADC-side FIFO entries at slow. The read paths now
pass: the worst setup endpoint of the flow's own timing is 0.088 ns at slow.
Cells and SRAMs cover 2,868,027 um2 after the stage, 53.7% of the core.

4 Sign-off items
================

Electrical passed 28 of 28 and clocks 33 of 33. Slack passed 51 of 57 items,
all six misses on one path::

   fail setup/func/slow_1p08V_125C: -0.40461 ns (at least 0), adc0_d[2] to u_core.u_capture.pulse_clk_q$_DFF_NN0_/SCD; 1 of 19824 endpoints miss, by 0.4046 ns in all

The falling-edge pulse_clk_q register is the first flop of scan chain 2,
so its scan-data pin takes the scan-in pad adc0_d[2] at half an ADC cycle
in func and capture mode. Global-route hold repair had put a 0.81 ns delay
cell (sg13g2_dlygate4sd3_1) on the pad net ahead of a wire buffer that feeds
both this pin and an ADC capture register, which needed the hold. The flow's
constraints cut the setup check of every scan-data pin, so no stage saw the
cost, while sign-off reads that check in every mode::

   adc0_d[2] 4.75 -> u_pad_adc0_d_2/p2c 5.56 -> hold6904 6.36 -> wire6669 6.60 -> pulse_clk_q/SCD 6.71, required 6.30

The flow's SDC now keeps the scan-data setup check (commit f531fd1), so
hold repair sees it. The earlier shift round of the ECO stage, which
repaired shift hold and rerouted a second time, had stopped R19 with partly
annotated drivers. The stage now measures shift hold only, since the flow
constraints time the scan-data pins in the functional round as well.

5 What was not checked
======================

R20 was streamed, but no other sign-off group ran on it, and the project's
own checks did not run. The release run R21 rebuilds the layout from a clean
checkout with the constraint fix.
