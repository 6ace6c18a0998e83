..
   ------------------------------------------------------------------
   r12_port_balance_to_mean.rst : port registers balanced to the mean
   ------------------------------------------------------------------

##############################################
R12 Port registers balanced to the clock mean
##############################################

1 Cause
=======

Sign-off holds each clock's port registers within 0.5 ns of the mean arrival
at all registers of that clock. The port balance of R09 delayed every port
register to the latest one instead. On clk_adc the latest was a pulse-gate
register behind its clock gate, so in R11 the ADC capture registers moved
0.8 ns past the mean, the port skew reached 1.05 ns and hold from the ADC
pads to the scan-data pins missed by 1.82 ns.

2 Fix
=====

The port balance aims at each clock's mean register arrival and delays only
the port registers that come more than 0.2 ns before it. A port register of a
pad-rooted clock (clk_adc, clk_spi) that comes more than 0.2 ns after the mean
behind a clock gate or inverter has that cell fed from a buffer of its own at
the clock pad. In this run that was the inverter in front of the pulse_clk
divider. Fed straight from the pad's net, the divider's 1,500 um wire had
slowed the whole ADC tree by 0.4 ns, hence the buffer.

3 Run
=====

The tree stage of ``flow/cts.tcl`` with the fix, on the placed database of
R11, then the shift-hold, global-route, detailed-route and final stages at 4
threads, outside make. Sign-off ran with ``--only slack,clocks,electrical`` on
that layout, so this is no sign-off run and no GDS was made. The flow's tree
stage reported the lines below::

   port balance: clk_adc mean 2.268 ns, 1 entries fed from the pad (_50998_), 0 late registers with no gate or inverter in front
   port balance: clk_adc round 3, 27 registers, mean 2.282 ns, port registers 2.117 to 2.273 ns, 0 buffers

4 Results
=========

The sign-off figures of R11 and of this run are compared below (slow corner
unless stated, ns).

=====================================  ===============  ===============
Figure                                 R11              R12
=====================================  ===============  ===============
clk_adc port skew                      1.05             passes
Clock-pin slew at typical              261 ps, 1 pin    247 ps, 2 pins
Hold, ADC pad to scan-data pin         -1.82            -0.79
Hold at fast, SRAM write data          -0.089           -0.107
Setup, func                            -0.36            -0.23
Setup, capture (rst_n paths)           -0.79            -1.03
Capacitance misses at slow             42 pins          32 pins
Slew misses at slow                    16 pins          16 pins
Clock insertion / skew from the pad    2.390 / 0.370    2.328 / 0.411
Global route overflow, router markers  0, 0             0, 0
=====================================  ===============  ===============

5 What failed or was not checked
================================

The ADC pad hold now misses on the scan-data pin of a FIFO entry that begins
scan chain 4 (adc0_d[4]). The flow's hold repair left that path, and the
reason has not been read yet. The capture-mode reset paths got worse. No DRC, LVS or whole
sign-off ran on this layout, and the figures of the README still come from
R11.
