..
   ------------------------------------------------------------------
   r21_release.rst : release 1.0, make signoff from a clean checkout
   ------------------------------------------------------------------

###################################################
R21 Release 1.0, make signoff from a clean checkout
###################################################

1 Run
=====

Commit f531fd1 was cloned into an empty folder with ``build/`` linked to an
empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` ran once, end to end, with an empty environment but
for the tool paths. It built the layout from synthesis to the filled GDS,
ran the ECO stage, then ``signoff run signoff/das_chip.toml`` with every
group, func, capture and shift at slow, typical and fast, then the project's
own checks and the hand-off views. ``signoff run signoff/das_chip.toml
--release -j 4`` ran once on the same build, started once the GDS was
written. The wall time of each stage is listed below.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       27 s
Floorplan, scan, power grid     12 s
Global placement                75 s
Placement                       121 s
Clock tree and shift hold       272 s
Global route                    240 s
Detailed route                  898 s
ECO stage                       996 s
Final stage                     49 s
Stream, seal ring, fill         126 s
Sign-off run                    5,397 s
Own checks and hand-off         405 s
All                             8,624 s
==============================  ===========

2 Verdicts
==========

The ``--release`` run ended after 1,875 s with::

   SIGNOFF FAIL das_chip (not signed off): 25 passed; failed: routing, lvs, parasitics, slack, record; not applicable: lock, frozen, rebuilt, levels

and the whole run of ``make signoff`` with::

   SIGNOFF FAIL das_chip (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, slack; not applicable: lock, frozen, rebuilt, levels, record

Both read the same layout and failed the same items, but for the record
check, which the whole run renewed with ``--record`` and the release run
compared against R17's figures (cell area, core and die area, wire length
and the count of excepted endpoints moved with the new outline), and for
DRC. The release run skips the kit's extra rules on a design of over 10,000
cells and passed DRC, while the whole run ran them and failed on the stubs
of the open nets::

   fail rule/M2.d: 2 of 'Min. Metal2 area (µm²) = 0.144' at (1848.96, 2579.64) in das_chip, (1914.72, 1368.36) in das_chip
   fail rule/M3.d: 14 of 'Min. Metal3 area (µm²) = 0.144' at (1926.24, 2598.96) in das_chip, (1986.24, 2598.96) in das_chip, (1801.92, 2587.62) in das_chip and 11 more

3 Items that failed
===================

Setup missed by 0.030 ns at slow in func and capture, on two endpoints of
formatter 1's FIFO::

   fail setup/func/slow_1p08V_125C: -0.029857 ns (at least 0), u_core.u_fmt1.trunc_q$_DFF_PN0_/Q to u_core.u_fmt1.fifo_entry[2][8]$_DFFE_PP_/D; 2 of 19825 endpoints miss, by 0.04241 ns in all

The path read 0.120 ns before the ECO stage. The stage repaired setup only
below 0.05 ns, so it left the path alone, and its hold buffers and reroute
took 0.15 ns from it, mostly on two buf_1 fanout buffers of trunc_q
(0.98 and 0.91 ns).

Nine clock nets came out open, the same nine in the parasitics, routing and
LVS checks::

   fail opens: 9 of 54122 signal nets open: clk_core_balance_net5319 (clk_core_balance5371/A on Metal1 at 2272.365 1279.320 um does not reach clk_core_balance5319/X), ...
   fail opens: 9 opens: clk_core_rib_0_net5111 is in 2 pieces, the smallest with clk_core_rib_05111/X (1630.32, 425.25), ...

Every one is a rib net or a balance net under the ribs' double-width rule,
and none of them had a pin changed by the ECO stage. The routed database
before the stage had no open (its only unannotated net was the TopMetal1
spine, which the final stage draws). The ECO's detailed route ripped them
up with their neighbours and left them in pieces, with 16 Min_Area markers
on the stubs. The routing check's top-layer item stayed open as a fault of
the check (signoff/pending).

4 Items that passed
===================

Design, size, bench (16 of 16), structure, antenna, placement, equiv (6 of
6), grid (11 of 11), electrical (28 of 28), macros, corners, coverage
(98.7% lines, 98.0% branches), crossings (12 of 12), constrained, clocks (33
of 33), exceptions, sdc, gatesim (22 of 22), mutants (86.7% and 85%, the four
survivors of R18), power (118.5 mW on the sustained run), IR, RTL
equivalence, DRC with density in the release run (the whole run's extra
rules failed on the open nets' stubs; 1,065 Pad.fR markers inside the kit's
pads not counted), the goals (die area 9,127,166
um2 inside 8,996,000 to 9,261,000, throughput 100 bin updates per us) and
the fault patches. Hold was met everywhere, worst 0.058 ns. The DRC check
of the whole run failed only on the open nets' stubs (section 2).

5 Own checks and hand-off
=========================

The results of the project's own checks and of the hand-off in the same
``make signoff`` are listed below.

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift simulation           pass, 16 chains, 718 shift cycles; self-test
                                catches the cut in chain 5
Reset simulation                pass, 0 unknown; self-test catches the
                                missing reset
Clock insertion and skew        fail: insertion 2.754 ns (limit 3.5), skew
                                0.798 ns (limit 0.6); self-test passes
Floorplan, placed and routed    fail in the run: chain 11's scan-out path
                                deeper than the check's 6 cells; with 12
                                (commit cd1afa8) pass, placed 51.5%, routed
                                53.7% (1,067,145 um2 of cells)
Route layers                    pass; self-test catches a TopMetal2 segment
Supply EM at 1.25 x             pass, VDD margin 31.8%, VSS 9.5% (Metal1
                                rails); self-test passes
IR report                       VDD 7.865 mV at 1 x, 9.831 mV at 1.25 x,
                                54.5% margin to 2%; VSS 8.804 mV at 1.25 x,
                                59.2%; self-test passes
Hand-off views                  pass, 16 files; self-test catches a missing
                                LEF pin, a slow model as the fast one and an
                                empty netlist
==============================  =============================================

An excerpt of the IR report::

   power          81.19 mW, the core's share of 118.52 mW on test=sustained (func, slow_1p08V_125C)
   net     kind     terminals   at 1 x  at 1.25 x   limit  margin  of limit       x um      y um  layer      terminal
   VDD     drop        262748    7.865      9.831   21.60  11.769     54.5%   1635.360  1689.660  Metal1     FILLER_352_2666/VDD
   VSS     bounce      262736    7.043      8.804   21.60  12.796     59.2%   1177.397  1466.337  Metal1 (solver)clkbuf_3_4_0_clk_core_tap_2_1_net5125_regs/VSS

and of the supply EM report::

   net     layer         density   limit    margin  unit
   VDD     Metal1         0.2864   0.420     31.8%  mA/um
   VSS     Metal1         0.3801   0.420      9.5%  mA/um

The VDD drop map is runs/das_chip_ir_vdd.png, and the layout picture
runs/das_chip_route.png, both of this run.

6 What followed
===============

R22 rebuilt the ECO stage on R21's routed database with a setup margin of
0.15 ns, a second setup pass after hold repair, and the ribs' double-width
rule dropped before the reroute (commits 689d41a and 460eb27).
