..
   ------------------------------------------------------------------
   r25_clock_bands.rst : core clock skew, cause and band split
   ------------------------------------------------------------------

######################################
R25 Core clock skew: cause, band split
######################################

1 Question
==========

R24 met every sign-off item but one check of the project's own: the core
clock skew from the pad, 0.854 ns against 0.6 ns, with an insertion of
2.867 ns inside the 3.5 ns limit. This run finds why the sinks spread and
tries two fixes at global route.

2 Reading of the routed layout
==============================

The sink arrivals of R23's routed layout (extracted, slow corner, each sink
on its active edge) were dumped by a session script that is not part of the
repository. They fall as listed below.

===========================  ====================  =========================
Sinks                        Arrival (ns)          Remark
===========================  ====================  =========================
Bulk of the registers        2.30 to 2.55          -
Far-bank capture, ch. 1      up to 2.867           acc_far_word1, behind
                                                   the gate u_cg_acc_far_c1
Near-bank state, ch. 0       from 2.02             state_near_word0
SRAM clock pins              2.01 to 2.23          0.55 ns lead by design
Falling-edge dividers        2.16 to 2.26          pad's falling edge
===========================  ====================  =========================

Three causes were found.

- The tree builder moves a clock gate to the centre of its registers. The
  channel 1 far-bank gate stood at (2099, 737) um in the channel between
  two SRAM rows; the tree builder put it at (2101, 1060) um, over SRAM
  c1_a0, and legalisation left it at (2101, 1156) um, in the next band.
  The FIFO and down-converter gates moved 400 to 550 um.
- The SRAM rows block Metal1 to Metal4, so a clock net whose loads lie in
  two bands is routed round the end of a row. Routed against span:
  clknet_4_12 1,215 um for 414 um, clknet_3_6_0 1,103 for 497, clknet_3_7_0
  1,587 for 685, gate tap 1_0 2,559 for 1,831. Global-route lengths match
  the detailed-route lengths.
- The tree builder and the subtree balance estimate clock wires as
  straight Steiner trees on Metal5, which miss the detour: state_near_word0
  read 2.27 ns there and 1.83 ns routed. Global-route parasitics came
  within 0.1 ns of the routed figures on most subtrees and up to 0.24 ns
  off on a few.

With the SRAM lead of 0.55 ns the SRAMs are among the earliest sinks, so
the lead adds to whatever spread the registers have.

3 Experiment 1: balance at global route
=======================================

A band split (below) with the band buffer at the group's centre, the clock
gates held in place during tree building, a lead of 0.30 ns, and a
bottom-up balance of the subtrees on global-route parasitics. The balance
first stopped in ``insert_buffer`` (SIGFPE in the legaliser, which needs a
detailed placement first); a band buffer from the tree builder's own
buffer list made it skip that net and leave a tap of fanout 31. With both
fixed, the far-bank gate (an sg13g2_slgcp_1) drove the long band wire
itself (0.19 pF, 1.2 ns slew), its registers came at 3.14 ns, and the
balance padded every other subtree towards them: skew 1.186 ns and
insertion 3.36 ns at global route. Rejected.

4 Experiment 2: band split with a feed buffer
=============================================

Before the trees are built, each group of a leaf net's registers that lies
in another free band than the net's driver gets an sg13g2_buf_16 at the
group's centre, fed from an sg13g2_buf_16 beside the driver that drives the
long wire; the band buffer's net is built as a tree of its own. The clock
gates and band buffers are held (FIRM) while the trees are built. The SRAM
lead is 0.30 ns. No balance at global route. Two groups split:
acc_far_clk1 (12 registers from band 1 to band 3) and spi_sclk_core (79
registers). The subtree balance ended at a latest subtree of 2.094 ns with
203 buffers (R23: 225). The skew script's method on global-route
parasitics at slow gave the figures listed below.

========================  ===============  ================
Figure                    R23 at GRT       Experiment 2
========================  ===============  ================
Skew (ns)                 0.731            0.480
Insertion (ns)            -                2.413
Falling-edge insertion    -                2.072
Earliest SRAM clock (ns)  -                1.933
========================  ===============  ================

Timing at global route after repair: setup at slow was met on clk_core
(0.000 ns, a latch path), with the far-bank read path u_sram_c1_a2 into
acc_far_word1[24] at 0.08 ns; the only setup misses were the out0 and out1
bus ports (-0.531 ns), the several-corner forwarded-clock reading that the
flow's session shows and that sign-off, one corner at a time, does not
(R21, R22). Hold was met (0.075 ns at fast).

Experiment 2 was not routed. Its tree is the flow of the commit that
brings the band split, and run R26 builds it from synthesis to sign-off.
