..
   ------------------------------------------------------------------
   r19_outline_53.rst : first layout on the 53% outline
   ------------------------------------------------------------------

################################
R19 First layout at 53% outline
################################

1 Change
========

The die grew from 2,966.28 to 3,021.12 um square, with a 2,310.72 x
2,309.58 um core, so that R17's routed cells and SRAMs fill 53% of it
(specification, section 7). The engine band grew from 610 to 716 um and the
channels from 58 to 73 um, the gap from 100 to 140 um, and the strips above
and below the SRAM field shrank to 136 and 138 um. Formatter 1's output and
forwarded-clock registers were seeded in the south strip below the middle of
their pads. Two causes of R17's thin margins were treated in the same run:

* The formatters' forwarded-clock registers take the falling edge, so their
  recovery check has half a cycle. Fanout repair had built the reset tree
  of buf_1 and buf_2 stages at about 0.4 ns each, six of them deep, which
  left 0.016 ns. Every buffer on a flop's reset pin is now sized to a buf_4
  at global route (488 of 493).
* The SRAM clock was held 0.15 ns ahead of the latest register, which still
  left it 0.10 ns after the engine register that launches its write data
  at fast, against the macro's 0.35 ns hold time. The lead became 0.30 ns.

The clock-slew repair of the tree stage also learned to size up a buffer
whose own slew is near the limit: on the new placement it had inserted a
buffer in front of the same three loads in every round, since their driver
(a buf_8 of a down-converter's output tree) was itself at 0.138 ns.

2 Run
=====

``make route`` and then ``make eco`` at eight threads, from synthesis, on the
floorplan of commit 24fecda with the post-route repair stage as it then
stood. The stage times were 83 s for global placement, 117 s for placement,
223 s for the tree, 228 s for global route, 930 s for detailed route and
812 s for the repair stage.

3 Results
=========

Global routing ended with no overflow (Metal2 26%, Metal3 21% used), and
detailed routing with no marker and no antenna violation. Cells and SRAMs
covered 2,844,451 um2, 53.3% of the core. The recovery path of R17 gained
about 1.1 ns::

   u_core.u_rst_core_sys.stage2_q to u_core.u_fmt1.out_clk RESET_B, slow: 1.13 ns slack (0.016 ns in R17)

On the routed and extracted design, at slow, five endpoints missed setup:
four far-bank read paths of u_sram_c1_a2 into acc_far_word1, by up to
0.12 ns, and one CORDIC stage of the engine by 0.10 ns. In both the
capture register's clock came 0.24 to 0.41 ns before the launching clock.
The SRAM clock stood at 2.32 ns and its capture register at 2.08 ns, so the
0.30 ns lead had not reached the read path after routing::

   u_core.u_sram_c1_a2.u_macro/A_CLK 2.32 -> A_DOUT[29] 9.11 -> acc_far_word1[29]/D 10.04, required 9.92, slack -0.12

The repair stage fixed every hold miss of func mode (-0.110 ns to +0.052 ns
at slow) but could not size its way out of the read path, and it stopped
in its shift-mode session: the shift hold repair left drivers partly
annotated and an SRAM address at -0.287 ns.

4 What followed
===============

R20 holds the SRAMs 0.55 ns ahead of the latest register, which the write
and address setup (5 ns of slack) can afford, and reruns from the tree.
R19 was not streamed and no sign-off check ran on it.
