..
   ------------------------------------------------------------------
   r16_sram_drivers.rst : stronger SRAM input drivers after global route
   ------------------------------------------------------------------

#########################################
R16 Stronger SRAM input drivers, sign-off
#########################################

1 Cause
=======

R15 left eight SRAM write-data pins of the stacked channel-1 banks up to
0.629 ns against their 0.595 ns slew limit at slow. Each net runs from a
buf_4 in the engine band to the pins of two banks, 410 to 465 um away,
where no row can take a repair buffer, and its routed slew came out about
twice the global-route estimate.

2 Fix
=====

Global-route repair replaces every buffer of 1x to 4x that drives an SRAM
input net longer than 250 um by a buf_8 (295 buffers), and keeps 0.08 ns of
hold margin instead of 0.05.

3 Run
=====

The layout was rebuilt from the global route of R15 with the fix, first
with the hold margin of R15 (a partial run of slack, clocks and electrical)
and then at commit af4efd7 with the whole ``signoff run signoff/das_chip.toml
-j 14 --record``. The whole run was stopped after its timing and function
checks, once their result had called for the next fix, and its figures
were not recorded. Detailed routing ended with no router marker, and the
project's scan, reset, clock insertion (2.402 ns, skew 0.422 ns) and route
layer checks passed.

4 Results
=========

Every electrical item passed, and so did every clock item. Hold at fast
missed on two write-data pins::

   fail hold/func/fast_1p32V_m40C: -0.004239 ns (at least 0), u_core.u_engine.acc_write_word[61]$_DFF_P_/Q to u_core.u_sram_c0_a1.u_macro/A_DIN[61]; 2 of 19658 endpoints miss, by 0.006531 ns in all

The partial run with the earlier hold margin had missed hold the same way
(-0.002 ns on A_DIN[18] of u_sram_c1_s0). The buf_8 drivers went in after
hold repair, which never saw their faster write data, so the wider margin
could not help.

5 What failed or was not checked
================================

IR drop, routing, RTL, LVS, DRC, power, the goals and the fault patches did
not run on this layout. R17 moves the sizing ahead of setup and hold repair.
