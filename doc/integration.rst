..
   ------------------------------------------------------------------
   integration.rst : das_chip board and chip integration notes
   ------------------------------------------------------------------

##############################
jatropha-das Integration Notes
##############################

``das_chip`` demodulates both channels of a 12-bit, 100 MSPS ADC for a
dual-pulse heterodyne DAS interrogator and streams the tracked 16-bit phase of
every 2 m range bin on two source-synchronous 16-bit buses. It is one flat
level in IHP SG13G2, running at 117.5 MHz, with twelve 512x64 SRAMs inside a
ring of 90 pads, and is configured through an SPI slave. The function is
described in the specification, and the ports and registers in the
interface specification. These notes cover revision C, release 2.0. Where
revision C has no measured figure yet, they give those of release 1.4
(section 7).

======
1 Pads
======

1.1 Pad order
-------------

The pads are listed below by side, west and east from south to north, north
and south from west to east. The slot counts from 1 at the start of each side.
Cell names drop their ``sg13g2_`` prefix. A signal pad instance is named
``u_pad_<port>`` or ``u_pad_<port>_<bit>``, and a supply pad
``u_pad_<supply>_<side><n>`` (specification, section 6).

=====  =====  ======================================  ===============
Side   Slot   Pad                                     Cell
=====  =====  ======================================  ===============
West   1-6    adc0_d[0] to adc0_d[5]                  IOPadIn
West   7      VDD (vdd_w0)                            IOPadVdd
West   8-13   adc0_d[6] to adc0_d[11]                 IOPadIn
West   14     adc_clk                                 IOPadIn
West   15-18  adc1_d[0] to adc1_d[3]                  IOPadIn
West   19     VSS (vss_w0)                            IOPadVss
West   20-23  adc1_d[4] to adc1_d[7]                  IOPadIn
North  1-4    adc1_d[8] to adc1_d[11]                 IOPadIn
North  5      pulse_clk                               IOPadOut16mA
North  6-7    pulse_gate[0], pulse_gate[1]            IOPadOut16mA
North  8      VDD (vdd_n0)                            IOPadVdd
North  9      IOVDD (iovdd_n0)                        IOPadIOVdd
North  10     VSS (vss_n0)                            IOPadVss
North  11-13  spi_sclk, spi_cs_n, spi_mosi            IOPadIn
North  14     spi_miso                                IOPadOut16mA
North  15-17  rst_n, test_mode, scan_en               IOPadIn
East   1-4    out0_d[0] to out0_d[3]                  IOPadOut16mA
East   5      VDD (vdd_e0)                            IOPadVdd
East   6      VSS (vss_e0)                            IOPadVss
East   7-10   out0_d[4] to out0_d[7]                  IOPadOut16mA
East   11     IOVSS (iovss_e0)                        IOPadIOVss
East   12-13  out0_clk, out0_valid                    IOPadOut16mA
East   14     IOVDD (iovdd_e0)                        IOPadIOVdd
East   15-18  out0_d[8] to out0_d[11]                 IOPadOut16mA
East   19     VDD (vdd_e1)                            IOPadVdd
East   20     VSS (vss_e1)                            IOPadVss
East   21-24  out0_d[12] to out0_d[15]                IOPadOut16mA
South  1      core_clk                                IOPadIn
South  2      VSS (vss_s0)                            IOPadVss
South  3      VDD (vdd_s0)                            IOPadVdd
South  4-7    out1_d[0] to out1_d[3]                  IOPadOut16mA
South  8      IOVSS (iovss_s0)                        IOPadIOVss
South  9-12   out1_d[4] to out1_d[7]                  IOPadOut16mA
South  13-14  out1_clk, out1_valid                    IOPadOut16mA
South  15     IOVDD (iovdd_s0)                        IOPadIOVdd
South  16-19  out1_d[8] to out1_d[11]                 IOPadOut16mA
South  20     IOVSS (iovss_s1)                        IOPadIOVss
South  21-24  out1_d[12] to out1_d[15]                IOPadOut16mA
South  25     VDD (vdd_s1)                            IOPadVdd
South  26     VSS (vss_s1)                            IOPadVss
=====  =====  ======================================  ===============

The ring holds 32 inputs, 40 outputs and 18 supply pads (6 VDD, 6 VSS,
3 IOVDD and 3 IOVSS). VDD and VSS feed the core, and IOVDD and IOVSS the pad
drivers. Each of the four supplies runs round the whole ring through the pad
cells, the ``sg13g2_Corner`` cells and the filler cells
(``sg13g2_Filler10000`` down to ``sg13g2_Filler200``) that close the gaps
between pads. All pads of one supply feed the same net.

1.2 Geometry
------------

The die and pad geometry of the present floorplan are listed below. Each
side is divided into equal slots between the corner cells, and each pad is
centred in its slot. The pitch differs by side.

==========================================  ===========================
Item                                        Value
==========================================  ===========================
Die                                         3,021.12 um square
Core                                        2,310.72 x 2,309.58 um
Core origin (lower left)                    355.20, 355.32 um
Die margin per side                         355 um
Seal-ring offset                            70 um
Bond pad, outside its pad cell              70 x 70 um
Pad cell, width x depth                     80 x 180 um
Core ring and clearance                     35 um
Corner cell                                 180 x 180 um
Span between corner cells                   2,381 um
Pad pitch, west (23 pads)                   103.52 um
Pad pitch, north (17 pads)                  140.06 um
Pad pitch, east (24 pads)                   99.21 um
Pad pitch, south (26 pads)                  91.58 um
==========================================  ===========================

Pad positions are rounded to 1 um, and the pitch between two neighbours may
differ from the figure above by up to 1 um.

1.3 Supplies and corners
------------------------

The design is timed and characterised at the three corners below.

======  ========  ========  ===========
Corner  VDD       IOVDD     Temperature
======  ========  ========  ===========
slow    1.08 V    3.0 V     125 C
typ     1.20 V    3.3 V     25 C
fast    1.32 V    3.6 V     -40 C
======  ========  ========  ===========

========
2 Clocks
========

The clocks are listed below. The three input clocks are asynchronous to each
other, and each crossing between them is synchronised on chip (specification,
section 4.2). The three output clocks come from flops on the inverted input
clock, so each rises after a falling edge of its source.

==========  ==========  ===  ======================  ==================================
Clock       Pin         Dir  Frequency (period)      Source and phase
==========  ==========  ===  ======================  ==================================
clk_core    core_clk    in   117.5 MHz (8.5106 ns)   Board
clk_adc     adc_clk     in   100 MHz (10.0 ns)       Board, forwarded by the ADC
clk_spi     spi_sclk    in   25 MHz at most (40 ns)  Host, only while spi_cs_n is low
clk_out0    out0_clk    out  58.75 MHz (17.0212 ns)  core_clk / 2, rises after a falling
                                                     core_clk edge
clk_out1    out1_clk    out  58.75 MHz (17.0212 ns)  As out0_clk
clk_pulse   pulse_clk   out  50 MHz (20.0 ns)        adc_clk / 2, rises on the falling
                                                     adc_clk edge before each pair
                                                     boundary
==========  ==========  ===  ======================  ==================================

The constraints take the input clocks at a 50% duty cycle, on which the
half-period figures below rest, and allow 3% of each period as setup
uncertainty and 50 ps for hold (specification, section 4.1). ``spi_sclk``
idles low.

The output buses and the pulse gates are timed against their forwarded
clocks at the pins, and a receiver should use that clock alone. The phase of
``out0_clk`` and ``out1_clk`` to ``core_clk`` at the pins, and of
``pulse_clk`` to ``adc_clk``, carries the clock tree and pad delays and is
not specified.

Each bus register loads on the rising ``core_clk`` edge that follows a rising
edge of its forwarded clock. Bus data therefore change half a core period
(4.26 ns) after ``outX_clk`` rises, stay for two core periods, and are sampled
by the receiver on the next rising edge of ``outX_clk``, 12.77 ns after the
launch. The pulse gates have the same shape in ``adc_clk`` periods. They
change about 5.0 ns after ``pulse_clk`` rises and are sampled on its next
rising edge, 15.0 ns after the launch (interface specification, sections 4.2
and 5.2).

``out0_clk`` and ``out1_clk`` run whenever the core is out of pin reset, a
core soft reset included. ``pulse_clk`` is low while the ADC domain is in
reset. The clock insertion delay and skew from the ``core_clk`` pad are given
in section 7.

==============
3 Board timing
==============

The timing at the pins is listed below, taken from the interface
specification, section 1, and the functional constraints. Every output drives
10 pF. Input transitions are modelled by a ``sg13g2_buf_4`` driver on each
input pin.

==========================  ================  ====================================  ====================================
Pins                        Reference edge    At the pins                           Constraint
==========================  ================  ====================================  ====================================
adc0_d[11:0], adc1_d[11:0]  rising adc_clk    Change 1.0 to 4.5 ns after the edge   Input delay 1.0 min, 4.5 max
out0_d[15:0], out0_valid    rising out0_clk   Valid 7.0 ns before and held 1.0 ns   Output delay 7.0 max, -1.0 min,
                                              after the edge                        multicycle 2 setup, 1 hold (start)
out1_d[15:0], out1_valid    rising out1_clk   As out0_d                             As out0_d
pulse_gate[1:0]             rising pulse_clk  Valid 8.0 ns before and held 1.0 ns   Output delay 8.0 max, -1.0 min,
                                              after the edge                        multicycle 2 setup, 1 hold (start)
spi_mosi, spi_cs_n          rising spi_sclk   Change 0 to 18 ns after the edge      Input delay 0 min, 18.0 max
spi_miso                    rising spi_sclk   Valid 16 ns after the edge            Output delay 0 min, 16.0 max
rst_n                       none              Asynchronous, active low              At most 8.5106 ns into the reset
                                                                                    network, no hold check
test_mode, scan_en          none              Static, 0 in functional use           Held by case analysis
==========================  ================  ====================================  ====================================

The ADC data are sampled on each rising ``adc_clk`` edge, and the window
applies at all of them. The multicycles count in core periods for the buses
and in ADC periods for the gates, and give the 12.77 ns and 15.0 ns of
section 2. The budgets behind these windows are derived in the
specification, section 10.1, and the measured bus slack is given in
section 7.

The constraints time ``spi_miso`` with an output delay of 16 ns against the
40 ns period, which requires it to be valid within 24 ns of the rising edge.
The 16 ns of the interface specification is therefore not itself a timed
path. The specification, section 10.1, estimates the path at 5.5 ns from pad
to pad.

The delay tables of the output pad reach 15 pF, above the 2.1 pF limit of
its Liberty model at the slow corner, and each output pad pin is held to
those tables for the 10 pF board load (specification, section 11). A board
load above 15 pF is outside the model.

=======
4 Reset
=======

4.1 Pin reset and start-up
--------------------------

``rst_n`` is the only reset pin. It asserts all domains at once and
asynchronously, and each domain is released two cycles of its own clock
after ``rst_n`` rises, so ``core_clk`` and ``adc_clk`` must run across the
release. While ``rst_n`` is low all outputs are 0, ``outX_clk`` and
``pulse_clk`` included, and SPI frames are ignored. After the release the
registers hold their reset values and the first SPI frame is served.

A start-up takes these steps:

1. Hold ``rst_n`` low with ``test_mode`` and ``scan_en`` at 0 and
   ``core_clk`` and ``adc_clk`` running.
2. Release ``rst_n``. The ADC domain starts its first pulse Pe pairs after
   its release (interface specification, section 4.5).
3. Write the working registers (0x08 to 0x11) and the loop settings, then
   COMMAND.APPLY, and poll STATUS until APPLY_PENDING reads 0.
4. The first pulse start after the apply uses the new settings, and each
   enabled channel streams from that pulse on.

The registers and the apply protocol are given in the interface
specification, sections 3 and 6.

4.2 Domain resets
-----------------

Each domain has a reset net of its own, listed below from the specification,
section 4.3. Each core and ADC net comes from a reset synchroniser with
asynchronous assertion and a two-flop release. In ``test_mode`` the
synchroniser output is ``rst_n`` itself.

================  =========  ======================================  ======================================
Reset             Clock      Asserted by                             Resets
================  =========  ======================================  ======================================
core_sys_rst_n    clk_core   rst_n                                   Register file, soft-reset counter,
                                                                     formatters and forwarded clocks
core_dp_rst_n     clk_core   rst_n, CORE_RESET                       Scheduler, engine
adc_rst_n         clk_adc    rst_n, ADC_RESET                        Capture, pulse gates and pulse_clk,
                                                                     down-converters
xing_core_rst_n   clk_core   rst_n, CORE_RESET or ADC_RESET          Core halves of every crossing
xing_adc_rst_n    clk_adc    rst_n, CORE_RESET or ADC_RESET          ADC halves of every crossing
SPI frame logic   clk_spi    rst_n low, or spi_cs_n high outside     Bit counter, shift registers
                             test_mode
SPI holding       clk_spi    rst_n                                   Write holding register and toggles
================  =========  ======================================  ======================================

The soft resets are COMMAND bits 1 (CORE_RESET) and 2 (ADC_RESET). Each holds
its domain in reset for exactly 16 core cycles, and the domain is released
two cycles of its own clock later. The port behaviour is listed below
(interface specification, section 8).

==========  ==============================================  ==============================================
Reset       During the reset                                After the release
==========  ==============================================  ==============================================
CORE_RESET  SPI frames are discarded and a memory-window    The FIFOs take samples from the next pulse
            access ends refused. Each bus pads its pulse    start, and every bin of that pulse starts from
            in progress. outX_clk, the gates and pulse_clk  zero state. APPLY_PENDING is 0.
            keep running.
ADC_RESET   The gates and pulse_clk are low and samples     The ADC domain loads the shadow, and the first
            are dropped. Each bus pads its pulse in         pulse starts Pe pairs later with pulse number
            progress. SPI frames are served.                0. APPLY_PENDING is 0.
==========  ==============================================  ==============================================

In ``test_mode`` the soft-reset requests are blocked and ``spi_cs_n`` does not
reset the frame logic, so ``rst_n`` is the only reset that reaches the flops.

============
5 SPI frames
============

The SPI slave works in mode 0 (CPOL 0, CPHA 0), most significant bit first.
A frame is the time ``spi_cs_n`` is low, and its rising ``spi_sclk`` edges are
counted from 1. A write frame has 24 bits and a read frame 32, as listed
below.

=========  ==============  ==========================  =========================
Edges      Write, MOSI     Read, MOSI                  Read, MISO
=========  ==============  ==========================  =========================
1          1               0                           0
2 to 8     addr[6:0]       addr[6:0]                   0
9 to 16    data[15:8]      ignored (turnaround byte)   0
17 to 24   data[7:0]       ignored                     D15 to D8 sampled
25 to 32   none            ignored                     D7 to D0 sampled
=========  ==============  ==========================  =========================

The framing rules are listed below (interface specification, section 2.2).

=================================================  ==============
Rule                                               Value
=================================================  ==============
spi_cs_n falling to the first rising edge          22 ns at least
spi_cs_n rising after the last rising edge         0 ns at least
spi_cs_n high between frames                       40 ns at least
=================================================  ==============

A frame is complete at its last rising edge. ``spi_miso`` shows D15 after
edge 16 and D0 after edge 31, and is 0 at all other times. A write is loaded
into a holding register at edge 24 and executed by the core within 6 core
cycles, even when ``spi_cs_n`` rises at once. A read passes its address to
the core at edge 8, and the slave loads the answer at edge 16, or 0x0000 if
the core has not answered by then. Edges beyond the end of a frame are
ignored, and a frame cut short by ``spi_cs_n`` is abandoned. Frames that
complete while the core is in reset are discarded. A write then does
nothing and a read returns 0x0000.

====================
6 Test mode and scan
====================

6.1 Modes
---------

The modes are set by two static pins, as listed below (specification,
section 5).

=======  =========  =======  ===========================================================
Mode     test_mode  scan_en  Clocks and resets
=======  =========  =======  ===========================================================
func     0          0        Functional periods, reset synchronisers in use
capture  1          0        Functional periods, reset synchronisers bypassed by rst_n
shift    1          1        core_clk, adc_clk and spi_sclk at 40 ns, no forwarded clocks
=======  =========  =======  ===========================================================

``scan_en`` alone switches ``out0_d[7:0]`` and ``out1_d[7:0]`` to the scan
outputs, so both pins must be 0 in functional use. Capture runs at the
functional periods and is timed at all three corners like func.

6.2 Chains
----------

Scan is full scan with 16 chains, inserted by the flow, on the pins listed
below. A board that runs scan must let the tester drive ``adc0_d[7:0]`` and
``adc1_d[7:0]``.

=======  ========================  ========================
Chain    Scan input                Scan output
=======  ========================  ========================
0 to 7   adc0_d[0] to adc0_d[7]    out0_d[0] to out0_d[7]
8 to 15  adc1_d[0] to adc1_d[7]    out1_d[0] to out1_d[7]
=======  ========================  ========================

The scan outputs pass through a 2:1 multiplexer ahead of each pad, selected
by ``scan_en``. Within a chain the three falling-edge divider flops come
before the rising-edge flops. A chain changes clock domain only through a
lockup latch ``sg13g2_dllrq_1`` with its reset tied inactive, which holds the
data for half a shift cycle. The clock gates take ``scan_en`` on its test
enable and are open during shift. The dividers behind ``out0_clk``,
``out1_clk`` and ``pulse_clk`` are chain members, and those pins show
shifted data during shift. The chain lengths and the latch count of release
1.4 are given in section 7, and those of revision C in section 10.3. A load
of release 1.4's chains takes about 590 shift cycles, or 23.6 us at 40 ns.

6.3 Shift timing
----------------

The shift constraints are listed below. The three clocks are timed as one
waveform, rising together.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Shift clocks                             core_clk, adc_clk, spi_sclk, 40 ns (25 MHz)
Scan inputs, spi_mosi, spi_cs_n          Driven 5 to 10 ns after the rising edge
Outputs                                  Strobed 5 ns before the next rising edge
rst_n                                    Held high, bounded by one shift period
Setup / hold uncertainty                 1.20 ns / 0.05 ns
=======================================  ==========================================

==================
7 Measured figures
==================

Revision C is a new layout, and its figures will come from its release run,
release 2.0, which has not been made. Until then the figures below are those
of release 1.4. They were measured on the routed and filled layout of run
R39 (commit 3662ac2 builds it by ``make signoff`` from an empty build
folder, and two earlier builds of the same layout inputs in R38 gave the
same layout), by its sign-off run and the project's checks. Revision B, made
on that layout, gave the same figures within 0.01 mW of power. Power is the
power of the sustained workload, both channels streaming at 100 M bin
updates/s, in func at the slow corner. The electromigration figures scale
the currents of that workload by 1.25.

===========================================  ========================  ===========================  =====
Figure                                       Limit                     Measured                     Run
===========================================  ========================  ===========================  =====
Workload power, func, slow                   none                      118.9 mW                     R39
Static IR drop, VDD, at 1 x power            1.6% (17.3 mV)            0.616% (6.66 mV)             R39
Static IR drop, VDD, at 1.25 x power         2% (21.6 mV)              8.32 mV, margin 61.5%        R39
Supply EM, worst VDD segment (Metal1 rail)   0.42 mA/um                0.3770 mA/um, margin 10.2%   R39
Supply EM, worst VSS segment (Metal1 rail)   0.42 mA/um                0.3369 mA/um, margin 19.8%   R39
Metal1 rails on their own metal, VDD / VSS   0.42 mA/um                margins 51.6% / 45.3%        R39
Clock insertion from the core_clk pad        3.5 ns                    2.486 ns                     R39
Clock skew from the core_clk pad             0.6 ns                    0.493 ns                     R39
Worst register setup slack, slow             0 ns                      0.205 ns                     R39
Worst SRAM read slack, slow                  0 ns                      0.671 ns                     R39
Worst recovery slack, func, slow             0 ns                      1.154 ns                     R39
Worst hold slack, fast                       0 ns                      0.086 ns                     R39
Output setup slack, slow                     0 ns                      3.50 ns                      R39
Scan chains                                  within 10% of equal       16 of 589 to 590 flops       R39
Lockup latches                               none                      3                            R21
===========================================  ========================  ===========================  =====

The supply EM figures on the Metal1 rails come from the sign-off solver,
whose model joins each cell's supply pin to every rail node under it at
1 mOhm and so puts lateral current on the rails that their metal does not
carry (specification, section 10.4). Both they and the rail check, which
solves each rail on its own metal, meet the limit; every other layer and
via of the supply EM check passes on the solver's currents.

The workload power is above the estimate of 80 to 100 mW in the
specification, section 10.4, from which the grid was first sized. The IR and
EM figures above are computed from the measured power.

================
8 Hand-off views
================

``make handoff`` builds the views from the routed design into
``build/das_chip/handoff/``, as listed below.

===================================  ==========================================================
File                                 Contents
===================================  ==========================================================
das_chip.gds                         Layout with seal ring and fill
das_chip.lef                         Abstract view
das_chip_{slow,typ,fast}.lib         Functional timing models of the routed design, each corner
                                     written in a separate timing session
das_chip.v                           Timing netlist
das_chip.lvs.v                       Netlist with supply pins and physical cells, for LVS
das_chip.{slow,typ,fast}.spef        Extracted parasitics by corner
das_chip_{func,capture,shift}.sdc    Constraints by mode
reports/                             Static IR drop and supply electromigration reports of the
                                     workload
README.txt                           Manifest of the hand-off
===================================  ==========================================================

``make signoff`` rebuilds everything from a clean checkout, from synthesis to
the filled GDS, then runs the sign-off command and the project's checks.
Only a ``SIGNOFF PASS`` of the sign-off command counts as sign-off.

=============
9 Spare cells
=============

The core carries groups of spare cells for a change in the metal and via
masks alone. The specification, section 12, gives their contents, ties and
the steps of such a change. Release 1.4's base carries 1,126 spare cells in
87 groups (R38 and R39), and release 1.2 carried 892 in 69. Revision C's
layout gets its groups by the same rules, and its counts will come from its
release run. ``make spare-map`` reads the routed database and writes the map
and list of every group into the document das_chip spare cells, with a
picture of the core. The list gives the band, the centre and the cells of
each group, and the count of each cell type in each band. Every spare
instance and net is named ``spare_`` and its group, so a group's cells can
be found in the database and in the netlist by name.

============
10 Revisions
============

Three revisions share the die, pads, pinout, clocks and board timing of
sections 1 to 3. Revision A is releases 1.0 to 1.2. Revision B is revision A's
layout changed in the metal and via layers alone, through its spare cells
(specification, section 12.7). Release 1.3 made it on release 1.2's layout as
R36 built it, and release 1.4 on the base that ``make`` repeats layer for
layer (R38, R39). Revision C, release 2.0, is a full mask set. Its RTL carries
revision B's function and adds clock gating to lower the core's clock power
(specification, sections 2.5 and 8), and it keeps revision B's ID code,
register map and outputs. At the pins revisions B and C differ from revision A
in the ID register and in ``pulse_gate[0]``.

10.1 Identification
-------------------

The host tells revision A from the later revisions by reading ID (address
0x00) once the start-up of section 4.1 has released the core, before it
writes the working registers. The codes are listed below.

========  ===========================  ===========================  =======
Revision  Releases                     Layout                       ID read
========  ===========================  ===========================  =======
A         1.0 to 1.2, and 1.4's base   Full mask set                0xDA52
B         1.3 and 1.4                  Metal and via change of A    0xDA53
C         2.0                          Full mask set                0xDA53
========  ===========================  ===========================  =======

A read of 0x0000 means that the core was in reset and did not answer. Any
other value points to a fault of the SPI link. ID does not tell revision B
from revision C (section 10.3).

10.2 Pulse gate 0
-----------------

With GATE_WIDTH (W) from 1 to Pe - 1 all revisions drive the same gates in
every cycle, so a host that keeps W below the effective period Pe sees no
difference. With W at or above Pe, revisions B and C hold ``pulse_gate[0]``
at 0 in the last pair of every period (20 ns, one ``pulse_clk`` sample) and
raise it again at every pulse start, which gives a gate of Pe - 1 pairs.
Revision A holds the gate at 1 for such a W and gives no rising edge after
the first. A front end that fires on the rising edge of ``pulse_gate[0]``
therefore gets one edge per period from revisions B and C for any W from 1
to 255. A front end that relied on revision A to hold the gate high without
a break must keep W below Pe, or accept the low pair in revisions B and C.

GATE_WIDTH reads back the value written in every revision, so the width
driven at the pin is not read from the chip but follows from ID, W and Pe.
``pulse_gate[1]`` is the same in all revisions, and with D = 0 and W at or
above Pe it stays high without an edge. W = 0 keeps both gates low in all
revisions. The low pair changes the gate at a pair boundary like any other
gate edge, so it lies within the board timing of section 3. The levels in
each pair, the first pulse after a reset and the pair at which an APPLY
takes effect are given in the interface specification, sections 4.2 and
4.5 to 4.7.

10.3 Revisions B and C
----------------------

To the host, revisions B and C are the same part. ID reads 0xDA53 in both,
the registers and their reset values are the same, every output word and
gate level is the same in every cycle, and both are held to the board
timing of section 3. Software needs no change between them.

The test floor tells them apart by the package marking and by a flush test
of the scan chains. Revision C adds registers, so its chains are longer than
revision B's. The flush test shifts a marker in at each scan input in shift
mode (section 6) and counts the shift cycles until it leaves the matching
scan output. A rising-edge flop adds one cycle, a falling-edge flop adds one
only behind another falling-edge flop, and a lockup latch adds none, so the
expected count of each chain follows from the chain listing of the release's
build. A part is revision B when every chain gives revision B's count, and
revision C when every chain gives revision C's. A part that matches neither
fails. Revision C's chain lengths below come from the two builds of R46,
which stitched 9,495 registers into 9 chains of 593 and 7 of 594. Its flush
counts come from its release run, and the table is completed when that run
is made.

======================  ==========================  ==========================
Figure                  Revision B (release 1.4)    Revision C (release 2.0)
======================  ==========================  ==========================
Scan chains             16                          16
Flops in each chain     589 or 590 (R39)            593 or 594 (R46)
Longest flush           590 shift cycles (R39)      from the release 2.0 run
======================  ==========================  ==========================

The project's shift simulation runs 128 cycles beyond the longest chain, so
the 718 cycles that it reports for release 1.4 are not a chain length.

=============
11 Open items
=============

Revision C's latest layout, R46, has not been through a release run. The
items below stayed open after run R39, release 1.4's clean ``make signoff``
of its base and revision B, and after R46's ``make signoff``, and stay on the
list until a run closes them.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and state
     - Kind
   * - Routing check, top layer
     - The check counts 72 nets above TopMetal1, the 72 signal pad nets that
       the kit's bond pad joins to its I/O cell on TopMetal2 inside the pad
       ring. No routing of the project can avoid them. The project's routing
       layer check stands in and passes, with all signal wires on Metal2 to
       Metal5 and the clock trunk alone on TopMetal1.
     - Fault of the check
   * - Gate 0 guard mutant
     - A hand-made mutant that holds the guard of ``pair_last_next`` at 1
       survives the bench. The project's formal check proves it equivalent
       to the capture unit of the RTL in func mode (``scan_en`` low) by
       k-induction, as it was proven on revision B's patched sources. With
       ``scan_en`` free it differs at RTL, a mode the bench does not run.
     - Verification
   * - Simultaneous switching in the I/O ring
     - The 40 outputs of 16 mA share 3 IOVDD and 3 IOVSS pads, and their
       simultaneous switching is not analysed (specification, sections 6 and
       11).
     - Not analysed
