..
   ------------------------------------------------------------------
   r22_eco_rebuilt.rst : ECO stage rebuilt on the release routing
   ------------------------------------------------------------------

######################################
R22 ECO stage rebuilt on R21's routing
######################################

1 Change
========

R21 called for two changes to the ECO stage. It repairs setup with 0.15 ns
of margin, and once more after hold repair, since the rerouted nets came out
0.15 ns worse on formatter 1's FIFO than the path read before the stage
(commit 689d41a). It drops the ribs' double-width rule before rerouting,
since every one of R21's nine open nets was under that rule (commit
460eb27).

2 Run
=====

R21's database up to detailed routing was copied, with its stage stamps,
into the build folder of a clean checkout of 460eb27, so that make reran
only the ECO stage, the final stage and the GDS. Then ``make signoff
NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran the whole sign-off
run, the project's own checks and the hand-off views. The ECO stage took
1,113 s of repair and routing (about 22 minutes with its measure sessions).

3 ECO stage
===========

The stage's summary is listed below.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Setup WNS, slow (ns)            0.120             0.129
Hold WNS / TNS, slow (ns)       -0.183 / -0.828   0.065 / 0
Hold WNS / TNS, fast (ns)       -0.125 / -1.010   0.063 / 0
Shift hold WNS, fast (ns)       -0.125            0.063
Slew / capacitance violators    0 / 0             0 / 0
Cells added                     -                 1,518
Antenna diodes added            -                 48
Nets rerouted                   -                 3,036
Router markers, antennas        -                 0, 0
==============================  ================  ================

4 Sign-off
==========

The whole run ended after 5,068 s with::

   SIGNOFF FAIL das_chip (not signed off): 25 passed; failed: routing, drc, lvs, parasitics; not applicable: lock, frozen, rebuilt, levels, record

Every failed item lies on the two open clock nets below, DRC included::

   fail rule/M2.d: 2 of 'Min. Metal2 area (µm²) = 0.144' at (1914.72, 1368.36) in das_chip, (2119.68, 1305.78) in das_chip

Slack passed 57 of 57 items. The worst setup endpoint is a far-bank read
path (u_sram_c1_a2 into acc_far_word1[29], 0.129 ns at slow), the worst
hold endpoint 0.063 ns at fast, the recovery of the forwarded-clock
registers 1.161 ns (R17 left 0.016 ns), and SRAM address and write-data
hold 0.085 ns at fast (R17 left 0.031 ns). Two clock nets stayed open::

   fail opens: 2 of 54122 signal nets open: clk_core_balance_net5446 (clk_core_balance5478/A on Metal1 at 1913.325 1339.800 um does not reach clk_core_balance5446/X), clk_core_rib_2_net5123 (clk_core_balance5319/A on Metal1 at 2271.405 1253.280 um does not reach clk_core_balance5313/A)

With formatter 1's output and forwarded-clock registers in the south strip
beside their pads, the worst out1 bus setup slack is 3.74 ns at slow (out1_d[4])
and out0's 3.63 ns, where R17, with formatter 1 in the east strip, had 3.58 ns
for the buses, and the worst port-register skew of the clocks check is
0.262 ns in R23 against 0.295 ns in R17.

The open nets fail the parasitics items, the routing check's opens and Min_Area/Metal2
items and one LVS item. The routed database before the stage has no open,
and no pin of either net changed in the stage. The incremental router had
ripped them up with their neighbours.

5 Reroute of the open nets
==========================

In a separate session on R22's ECO database, the two nets' wires were
destroyed and routed again between ``global_route -start_incremental`` and
``-end_incremental``. Detailed routing ended with no marker, and ``signoff
run --only routing,parasitics`` on that database left only the top-layer
item (a fault of the check) and the TopMetal1 spine, which only the final
stage draws. The ECO stage now lists the nets that its extraction finds
partly annotated after routing and reroutes them in a session of its own,
for up to two rounds (commit ccfd2ec), and on R21's routing again (run R23) its extraction found the same two
nets open after the functional round and none after one reroute round. The
stage then took 1,806 s in all, and its summary records 2 open nets routed
again and no router marker. The sign-off checks of R23 are in section 6.

6 Sign-off checks of R23
========================

R23 is the layout of R21's routing with the ECO stage of commit ccfd2ec,
built by ``make gds`` in a clean checkout with R21's stages copied, then
``signoff run signoff/das_chip.toml --only
routing,parasitics,slack,clocks,electrical,lvs -j 6``. Its results are
listed below.

==============  =======================================================
Check           Result
==============  =======================================================
parasitics      pass, 3 of 3
slack           pass, 57 of 57 (the flow's own worst setup 0.057 ns at
                slow after the open-net round, hold 0.063 ns at fast)
clocks          pass, 33 of 33 (port skew 0.262 ns)
electrical      pass, 28 of 28
routing         open, 5 of 6, only the top-layer item (pending, a fault
                of the check); no open, no Min_Area marker
LVS             pass, 24 of 24
==============  =======================================================

DRC, IR, power, the function checks, the goals and the project's own checks
did not run on R23.

7 Own checks and hand-off
=========================

The results of the project's own checks and of the hand-off in the same
``make signoff`` are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles; self-test
                                passes
Reset simulation                pass; self-test passes
Clock insertion and skew        fail: insertion 2.867 ns (limit 3.5), skew
                                0.972 ns (limit 0.6); self-test passes
Floorplan, placed and routed    fail on chain 11's scan-out depth, as in R21
                                (the check of 460eb27, before cd1afa8)
Route layers                    pass; self-test passes
Supply EM at 1.25 x             pass, VDD margin 31.9%, VSS 9.6%
IR report                       VDD 9.826 mV at 1.25 x, 54.5% margin to 2%;
                                VSS 8.804 mV, 59.2%
Hand-off views                  pass, 16 files; self-test passes
==============================  =============================================

The skew grew from R21's 0.798 ns, which the ribs' lost double-width rule
and their rerouting may explain; it was not analysed further.
