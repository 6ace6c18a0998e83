..
   ------------------------------------------------------------------
   r13_edge_straps.rst : supply straps at the core edges
   ------------------------------------------------------------------

####################################
R13 Supply straps at the core edges
####################################

1 Cause
=======

The supply electromigration check on R11's currents failed on six VDD
follow-pin segments between the core ring and the core's west edge, worst
0.461 mA/um against 0.42. The TopMetal1 straps of VDD and VSS interleave at
half the 75.6 um pitch, so VDD's last strap stands 50 um inside the west edge
and VSS's 50 um inside the east edge. The rail ends there feed the dense ADC
logic of the west strip from the ring alone. R12's layout, without the ADC
port-balance chains, still failed at the same place (0.448 mA/um).

2 Fix
=====

One more TopMetal1 strap of the far net stands 4 um inside each such edge:
VDD at the west edge and VSS at the east edge (``tm1_edge_offset``).

3 Run
=====

``make gds NUM_THREADS=8`` at commit bd77ae4, in a build folder of its own,
then ``signoff run --only slack,clocks,electrical,ir`` and ``signoff run
--only drc,lvs,routing,antenna`` on that layout, and ``make supply-em`` on the
first run's currents. No whole sign-off ran on this layout. DRC found no
marker of the kit's rules (1,065 Pad.fR markers inside the kit's pads not
counted, 4,171 s), LVS passed 24 of 24, antennas passed, and routing failed
only its top-layer item on the 72 pad nets, while the project's route-layers
check passed. The supply check gave::

   VDD     Metal1         0.4051   0.420      3.5%  mA/um
   VSS     Metal1         0.3699   0.420     11.9%  mA/um
   supply em: PASS

4 Results
=========

The figures of the three layouts are compared below (sign-off, slow corner
unless stated, ns).

=====================================  ===============  ===============  ===============
Figure                                 R11              R12              R13
=====================================  ===============  ===============  ===============
Supply EM, worst Metal1 margin         -9.8% VDD        -6.6% VDD        3.5% VDD
Static IR drop, VDD                    0.72%            -                0.70%
clk_adc port skew                      1.05             passes           passes
Hold, ADC pad to scan-data pin         -1.82            -0.79            -0.83
Hold at fast, SRAM write data          -0.089           -0.107           -0.072
Setup, func                            -0.36            -0.23            -0.59
Setup, capture (rst_n paths)           -0.79            -1.03            -1.21
Capacitance misses at slow             42 pins          32 pins          31 pins
Slew misses at slow                    16 pins          16 pins          24 pins
Clock insertion / skew from the pad    2.390 / 0.370    2.328 / 0.411    2.390 / 0.482
Global route overflow, router markers  0, 0             0, 0             0, 0
Standard-cell area (um2)               994,750          990,700          990,936
=====================================  ===============  ===============  ===============

5 What failed or was not checked
================================

The edge straps settle the supply EM, but the placement they lead to moved
the setup misses: the func path from the capture start register into channel
1's phase accumulator and the capture-mode reset paths are worse than in R11.
Both are left to the scripted ECO on the routed database that comes next,
with the far-bank loads and the ADC scan-input hold. The bench, equivalence,
gate-level and power checks did not run on this layout, and the figures of
the README still come from R11.
