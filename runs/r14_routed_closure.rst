..
   ------------------------------------------------------------------
   r14_routed_closure.rst : timing and electrical closure on the routed layout
   ------------------------------------------------------------------

###########################################################
R14 Corner-scaled wire loads, prefix adders, whole sign-off
###########################################################

1 Cause
=======

R13 closed the supply EM but left sign-off misses that the flow did not
see: setup in capture mode on the reset paths from ``rst_n`` into the
register shadows (-1.21 ns), setup in func from the capture start register
into channel 1's NCO accumulator (-0.59 ns), hold at slow from the ADC pads
into the scan-data pins of the FIFO entries (-0.83 ns) and at fast on SRAM
write data (-0.072 ns), clock-pin slew at typical (265 ps against 150),
and 31 capacitance and 24 slew misses at slow. Three causes were found in
the flow:

* The flow's constraints set ``test_mode`` to 0 and disabled the
  clock-to-scan-data arcs, so the capture-mode reset bypass and the
  scan-input hold were never timed or repaired.
* Sign-off extracts the layout once and scales capacitance by 1.12 at slow
  and 0.88 at fast. The flow estimated and extracted at the nominal
  capacitance at both corners.
* Synthesis ran the stock generic ABC pass before mapping. Its area
  rewriting folded the Han-Carlson adders back into ripple chains: the
  32-bit NCO accumulator was 37 gates deep.

The clock-pin slew came from leaf nets of the tree builder that span 900
to 1,300 um over sparse registers.

2 Fixes
=======

* The flow's constraints time the capture-mode reset bypass and the
  scan-data hold: only ``scan_en`` is held at 0, and the clock-to-SCD arcs
  are out of setup alone (commit 0c9df61).
* Every stage loads the platform's layer RC once per corner with the
  sign-off's capacitance factors, and the final stage reads a scaled SPEF
  per corner. Global-route repair keeps a setup margin (commit fce9707).
* Synthesis leaves out the generic ABC pass: the NCO accumulator is 17
  gates deep (2.43 ns unloaded at slow) instead of 37 (4.65 ns), at 39,001
  cells instead of 35,732 (commit 1372197).
* The tree stage buffers clock inputs whose estimated slew on Metal3
  exceeds 0.13 ns at slow, in grid groups and halfway along long wires
  (commit 9c524c0).
* Global-route repair keeps wider slew and capacitance margins (commits
  9c524c0 and dd9708b).

3 Runs
======

Two layouts were built with ``make gds NUM_THREADS=8``, each from
synthesis, in a build folder of its own:

* commit fce9707, with the first two fixes alone, and ``signoff run --only
  slack,clocks,electrical`` on its final database;
* commit dd9708b, with all five fixes, and the whole ``signoff run
  signoff/das_chip.toml -j 12 --record`` on its routed database and filled
  GDS. The figures it recorded were not committed, because the layout
  failed a crossings item and was replaced (R15).

The stage times of the second layout are listed below.

==============  =========
Stage           Time
==============  =========
Global place    106 s
Placement       124 s
Clock tree      208 s
Shift hold      19 s
Global route    166 s
Detailed route  762 s
Final views     51 s
Stream, fill    122 s
==============  =========

4 Results
=========

On the layout of commit fce9707 the partial run passed every slack item in
all modes and corners. Its clocks check failed only the clock-pin slew, on
one register (273.7 ps at typical against 150), and its electrical check
found 14 capacitance misses at slow on far-bank capture registers (worst
359.8 fF against 300).

The layout of commit dd9708b routed without overflow or router marker. Its
whole sign-off run was stopped after LVS, when the next layout was ready.
The checks that had ended are listed below with their verdicts.

=============  ========  ==========================================================
Check          Verdict   Figure or first failing item
=============  ========  ==========================================================
lock, design   PASS      2 of 2, 14 of 14
size, bench    PASS      2 of 2, 16 of 16
structure      PASS      7 of 7
antenna        PASS      1 of 1
placement      PASS      3 of 3
parasitics     PASS      3 of 3
grid           PASS      11 of 11
equiv          PASS      6 of 6
macros         PASS      7 of 7
corners        PASS      15 of 15
coverage       PASS      3 of 3
constrained    PASS      26 of 26
exceptions     PASS      3 of 3
sdc            PASS      31 of 31
gatesim        PASS      22 of 22
power          PASS      5 of 5
mutants        PASS      2 of 2
ir             PASS      2 of 2
rtl            PASS      7 of 7
lvs            PASS      24 of 24
clocks         FAIL      33 of 34: only the pending row, which no longer failed
electrical     OPEN      19 of 28: 9 slew and 2 capacitance misses at slow
slack          OPEN      54 of 57: recovery -0.013 ns and setup -0.002 ns at slow
routing        OPEN      5 of 6: top_layer, the 72 pad nets on TopMetal2
crossings      FAIL      11 of 12: a synchroniser's first stage feeds a lockup latch
=============  ========  ==========================================================

The tool's lines for the misses were::

   fail recovery/func/slow_1p08V_125C: -0.013336 ns (at least 0), u_core.u_rst_core_sys.stage2_q$_DFF_PN0_/Q to u_core.u_fmt1.out_clk$_DFF_NN0_/RESET_B; 1 of 2751 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.002417 ns (at least 0), u_core.u_fifo0.rd_ptr_bin[2]$_DFFE_PN0P_/Q to u_core.u_scheduler.acc_count0[15]$_DFFE_PN0P_/D; 1 of 19824 endpoints miss
   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_core.u_ddc0.result_i_hold[13]$_DFF_P_/D 2.776 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst hold5531/X 362.4 fF (at most 300)
   fail synchroniser/u_core.u_fifo0.wr_ptr_gray: ... stage 1 of 2 (u_core.u_spi.u_sync_rd_ack.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_06_2, u_core.u_spi.u_sync_rd_ack.stage2_q

5 What failed or was not checked
================================

The crossings miss came from the scan stitch, which kept a first stage off
the chain's end but not off a change of clock. The slack and electrical
misses were all in the flow's own final report, which now reads the same
corner loads as sign-off, so they were taken into the margins of
global-route repair. DRC, the fault patches, the goals and the record did
not run on this layout, and its figures were not recorded. R15 carries the
fixes.
