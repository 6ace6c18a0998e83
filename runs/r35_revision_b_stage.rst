..
   ------------------------------------------------------------------
   r35_revision_b_stage.rst : revision B stage probes on R34's layout
   ------------------------------------------------------------------

#############################################
R35 Revision B stage on release 1.2's layout
#############################################

1 Purpose
=========

Revision B holds ``pulse_gate[0]`` low in the last pair of every period and
reads 0xDA53 from ID, as a metal-only change through the spare cells of
release 1.2 (specification section 12.7). R35 developed its stage,
``eco/revision_b/metal_eco.tcl``, on the final database of R34's build (the
release 1.2 layout that commit 1efa5c4 builds) and ran revision B's sign-off
configuration on the result, before the whole flow was run from an empty
folder (R36). Every step ran at 8 threads.

2 Runs
======

The stage and sign-off runs of the probe are listed below in order.

======  ===============================================  ==============================================
Step    What ran                                         Outcome
======  ===============================================  ==============================================
1       Stage, first form (ID term through a nand2       0 router markers, 1 antenna violation on
        with the datapath reset net)                     ``net1354``, a scan net the change never
                                                         touched; TopMetal1 wire length 3,147 to
                                                         2,739 um
2       Stage with the clock spine drawn back as         0 markers, 0 antenna violations, 31 nets
        special wiring for the route                     rewired, 37 nets changed in all, 7 min
3       Sign-off of revision B on step 2, all checks     frozen failed 9 layer items; bench and
        (-j 10)                                          gatesim failed 2 runs on the old ID
                                                         cases; every timing, logic and layout
                                                         item but the routing top-layer item passed
4       Stage with the change routed on Metal2 to        stopped with DRT-0155
        Metal4 only
5       Sign-off ``--only frozen,goals`` on step 2 with  frozen 10 of 10, cells added, removed and
        the top metals held                              moved 0, 37 nets rerouted
6       Stage, final form (ID bit 0 takes bit 1's next   0 markers, 0 antenna violations, 30 nets
        state; design review finding B5)                 rewired, 7 min
7       Sign-off ``--only equiv,slack,frozen,goals,      equiv 6 of 6, slack 57 of 57, frozen 10 of
        crossings,structure`` on step 6                  10 with 34 nets rerouted, crossings 12 of
                                                         12, structure 7 of 7
======  ===============================================  ==============================================

3 Causes and fixes
==================

The final stage draws the TopMetal1 trunk and spine as the clock net's routed
wire at its drawn width (section 8 of the specification). The router of step
1 took that wire for its own, ripped it up and routed parts of it again, and
the neighbours it moved left one antenna fault. The stage now destroys the
spine's wire, draws it as special wiring with the clock-trunk procedure of
the flow before the route, and draws it again as the final stage does after
it. The TopMetal1 length after step 2 is the same as R34's, and the clock
net is unchanged.

The frozen table's ``layers`` names the layers that must stay unchanged. Step
3 listed the nine layers that the change uses, and each of them failed with
its changed wires (for example ``layer/Metal5: 8 changes``). The table now
holds TopVia1, TopMetal1, TopVia2 and TopMetal2. Step 4 tried to keep Metal5
and Via4 as well by routing the change on Metal2 to Metal4, and the router
stops at the routed database's Metal5 guides (DRT-0155), the limit that the
sign-off notes describe. The change therefore renews Metal1 to Metal5 and
Via1 to Via4.

The plan's review found that the ID term tapped ``u_core.core_dp_rst_n``,
the root of the datapath reset tree, whose net carries the capture mode's
worst maximum-delay path (finding B5 of the design review). On a read of
address 0x00 the next state of ``rd_data[1]`` equals that reset, because bit
1 of the ID is 1 in both codes, so bit 0 now takes bit 1's D net through its
mux, and an inv_1 replaces the nand2. Step 7 proves the final netlist equal
to the patched RTL's synthesis, and hold at fast stays 0.112 ns.

4 Figures
=========

The figures of step 2 and of the final form are listed below.

=======================================  ===================  ===================
Figure                                   Step 2 (first form)  Step 6 (final form)
=======================================  ===================  ===================
Spare gates used                         11                   11
Nets rewired by the stage                31                   30
Nets rerouted (sign-off frozen)          37                   34
Router markers, antenna violations       0, 0                 0, 0
Cells added, removed, moved              0, 0, 0              0, 0, 0
Slack items                              57 of 57             57 of 57
Hold at fast                             -                    0.112 ns
Equivalence to the patched RTL           6 of 6               6 of 6
=======================================  ===================  ===================

The own checks ran on step 2's layout: scan shift (16 chains, 718 cycles),
clock insertion 2.482 ns with skew 0.495 ns, route layers and its self-test,
and the reset simulation of the patched copy all passed. The mask comparison
of step 2's GDS against R34's found changes on Metal1 to Metal5 and Via1 to
Via4 alone, and every base layer, TopMetal1, TopMetal2 and their vias equal.

5 Sign-off of step 3
====================

Step 3 ended ``SIGNOFF FAIL das_chip_revision_b (not signed off): 24
passed; failed: bench, coverage, mutants, gatesim, frozen, routing, record``.
DRC passed 3 of 3 items in 5,806 s with no marker outside the kit's pads,
LVS 24 of 24, IR and power as in R34 (118.73 mW), slack 57 of 57, clocks 33
of 33, equivalence 6 of 6 and the RTL check 7 of 7. The bench and gate-level
runs that failed read 0xDA53 where release 1.2's cases expect 0xDA52
(``register 00 read da53, expected da52``), which shows the final netlist
carrying the new code before revision B's cases existed. Coverage and
mutants ended in errors, because the patched source copy was written again
while that run read it. The record item had no row for the new
configuration yet. The frozen failures are those of section 3, and the
routing failure is the top-layer item of signoff/pending.

6 Not run
=========

Steps 6 and 7, the final form, were not taken through DRC, LVS, IR or the
own checks. R36 runs every check on the final form from an empty folder.
