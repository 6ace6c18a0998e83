..
   ------------------------------------------------------------------
   interface.rst : jatropha-das ports, registers and protocols
   ------------------------------------------------------------------

####################################
jatropha-das Interface Specification
####################################

The chip takes two 12-bit ADC channels with their forwarded clock on the west
side and times two pulse gates for the optical front end. It returns the
tracked phase of every range bin on two 16-bit output buses, each with its own
forwarded clock, and the host configures it through an SPI slave. This
document gives everything that is seen at the pads. The design behind it is
described in the specification.

Three revisions are covered. Revision A is releases 1.0 to 1.2. Revision B is
releases 1.3 and 1.4, a change of revision A in the metal and via layers
alone. Revision C is release 2.0, a full-mask revision whose logic carries
revision B's function. In functional use it is the same as revision B at the
pads, so every rule given for revision B holds for revision C. Its scan chains
are longer (integration notes, section 10.3). Revisions B and C differ from
revision A at the pads in two points, the value of ID (section 3.1) and
``pulse_gate[0]`` when GATE_WIDTH is Pe or more (section 4.2). Every rule that
names no revision holds for all three.


=======
1 Ports
=======

Every port is a pad. The ports are listed below with their side, pad cell and
timing at the pins. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, and every output drives 10 pF.

================  ====  ================  =============  ============================================
Port              Dir   Side              Pad cell       Timing
================  ====  ================  =============  ============================================
core_clk          in    south, west end   IOPadIn        117.5 MHz (8.5106 ns)
adc_clk           in    west, middle      IOPadIn        100 MHz (10.0 ns)
adc0_d[11:0]      in    west              IOPadIn        Change 1.0 to 4.5 ns after rising adc_clk
adc1_d[7:0]       in    west              IOPadIn        As adc0_d
adc1_d[11:8]      in    north, west end   IOPadIn        As adc0_d
out0_d[15:0]      out   east              IOPadOut16mA   Valid 7.0 ns before and held 1.0 ns after
                                                         rising out0_clk
out0_valid        out   east              IOPadOut16mA   As out0_d
out0_clk          out   east              IOPadOut16mA   58.75 MHz (17.0212 ns)
out1_d[15:0]      out   south             IOPadOut16mA   Valid 7.0 ns before and held 1.0 ns after
                                                         rising out1_clk
out1_valid        out   south             IOPadOut16mA   As out1_d
out1_clk          out   south             IOPadOut16mA   58.75 MHz (17.0212 ns)
pulse_gate[1:0]   out   north             IOPadOut16mA   Valid 8.0 ns before and held 1.0 ns after
                                                         rising pulse_clk
pulse_clk         out   north             IOPadOut16mA   50 MHz (20.0 ns)
spi_sclk          in    north             IOPadIn        At most 25 MHz, only while spi_cs_n is low
spi_cs_n          in    north             IOPadIn        As spi_mosi, section 2.2
spi_mosi          in    north             IOPadIn        Change 0 to 18 ns after rising spi_sclk
spi_miso          out   north             IOPadOut16mA   Valid 16 ns after rising spi_sclk
rst_n             in    north             IOPadIn        Asynchronous, active low
test_mode         in    north             IOPadIn        Static, 0 in functional use
scan_en           in    north             IOPadIn        Static, 0 in functional use
================  ====  ================  =============  ============================================

``adc_clk`` sits in the middle of the ADC bus.

The core clock, the ADC clock and the SPI clock are asynchronous to each
other. ``test_mode`` and ``scan_en`` must both be 0 in functional use, because
``scan_en`` alone switches ``out0_d[7:0]`` and ``out1_d[7:0]`` to the scan
outputs. In scan shift, ``adc0_d[7:0]`` and ``adc1_d[7:0]`` carry the scan
inputs of the 16 chains and ``out0_d[7:0]`` and ``out1_d[7:0]`` their outputs,
while ``rst_n`` is held high.

=====
2 SPI
=====

2.1 Frames
----------

The SPI slave works in mode 0 (CPOL 0, CPHA 0), most significant bit first.
Every bit is sampled on the rising edge of ``spi_sclk``, and ``spi_miso`` is
updated after rising edges for the host to sample on the next one. A frame is
the time ``spi_cs_n`` is low, and its rising edges are counted from 1. A write
frame has 24 bits and a read frame 32, as listed below.

=========  ==============  ==========================  =========================
Edges      Write, MOSI     Read, MOSI                  Read, MISO
=========  ==============  ==========================  =========================
1          1               0                           0
2 to 8     addr[6:0]       addr[6:0]                   0
9 to 16    data[15:8]      ignored (turnaround byte)   0
17 to 24   data[7:0]       ignored                     D15 to D8 sampled
25 to 32   none            ignored                     D7 to D0 sampled
=========  ==============  ==========================  =========================

In a read frame ``spi_miso`` shows D15 after rising edge 16, D14 after edge
17 and so on to D0 after edge 31, and the host samples D15 at edge 17 and D0
at edge 32. ``spi_miso`` is 0 at all other times, ``spi_cs_n`` high included.
Edges beyond the end of a frame are ignored. A frame cut short by
``spi_cs_n`` is abandoned and has no effect.

2.2 Bit timing
--------------

``spi_sclk`` idles low and has a period of at least 40 ns. ``spi_mosi`` and
``spi_cs_n`` change 0 to 18 ns after a rising edge of ``spi_sclk``.
``spi_cs_n`` must fall at least 22 ns before the first rising edge of a frame.
It may rise as early as the last rising edge, and must then stay high for at
least 40 ns before the next frame. ``spi_miso`` is valid 16 ns after each
rising edge.

A frame is complete at its last rising edge, and a write is executed even
when ``spi_cs_n`` rises at once after that edge (section 2.3).

2.3 Execution
-------------

The write flag, address and data of a write frame are loaded into a holding
register at edge 24. That register is reset by ``rst_n`` alone, and the core
executes the write within 6 core cycles of the edge.

A read frame passes its address to the core at edge 8. The core answers with
the current register value and an acknowledge, and the slave loads the value
at edge 16 if the acknowledge has arrived, otherwise it returns 0x0000. Reads
have no side effects.

Frames that complete while the core is in reset (section 8) are discarded.
Writes then do nothing and reads return 0x0000.

A frame is served only if ``spi_cs_n`` was high when ``rst_n`` rose or has been
high since. A frame in progress when ``rst_n`` rises is therefore ignored whole.
It changes no register, ``spi_miso`` stays 0 and a read returns 0x0000. A frame
whose ``spi_cs_n`` falls at or after the rise of ``rst_n`` is served.
``spi_cs_n`` is sampled on ``core_clk`` through a synchroniser that runs
through the reset, so a frame whose ``spi_cs_n`` fell less than two core cycles
before ``rst_n`` rose may be served or ignored. All edges of such a frame come
after the rise (section 2.2), and it is either served intact or ignored whole.

===========
3 Registers
===========

3.1 Register map
----------------

The address space is 7 bits wide and every register 16 bits. The registers
are listed below. W marks a working register, an ADC-domain setting that
reads back the written value and reaches the ADC domain only through APPLY
(section 6). Bits outside the fields listed read 0 and ignore writes, and so
do unused addresses and MEM_ADDR bit 11. Writes to ID have no effect, and
neither do COMMAND bits 15 to 7 or a 1 written to a STATUS bit that is not
sticky.

=============  ===========  ==========  ======================  ======
Address        Name         Access      Bits                    Reset
=============  ===========  ==========  ======================  ======
0x00           ID           RO          [15:0] revision code    fixed
0x01           COMMAND      WO          [6:0], reads 0          0x0000
0x02           STATUS       RO, W1C     [10:0]                  0x0000
0x08           CHAN_EN      W           [1:0]                   0x0000
0x09           PERIOD       W           [15:0] P, pairs         0x0040
0x0A           BIN_OFFSET   W           [11:0] O, pairs         0x0000
0x0B           BIN_COUNT    W           [10:0] N, bins          0x0010
0x0C           GATE_WIDTH   W           [7:0] W, pairs          0x0004
0x0D           GATE_DELAY   W           [15:0] D, pairs         0x0008
0x0E           NCO0_LO      W           [15:0] step0[15:0]      0x0000
0x0F           NCO0_HI      W           [15:0] step0[31:16]     0x0000
0x10           NCO1_LO      W           [15:0] step1[15:0]      0x0000
0x11           NCO1_HI      W           [15:0] step1[31:16]     0x0000
0x18           LOOP_KP      RW          [7:0] KP                0x0010
0x19           LOOP_KI      RW          [11:0]                  0x0204
0x1A           LOCK_THRESH  RW          [15:0]                  0x0400
0x1B           ACC_PULSES   RW          [15:0]                  0x0004
0x20           MEM_ADDR     RW          [13:12], [10:0]         0x0000
0x21 to 0x24   MEM_DATA0-3  RW          [15:0]                  0x0000
=============  ===========  ==========  ======================  ======

ID holds a fixed code by which the host tells the revisions apart. The codes
are listed below.

==========  ============  ======
Revision    Releases      ID
==========  ============  ======
A           1.0 to 1.2    0xDA52
B           1.3 and 1.4   0xDA53
C           2.0           0xDA53
==========  ============  ======

ID does not tell revision B from revision C, because the two are the same in
functional use.

Bit c of CHAN_EN enables channel c. A working register reads back exactly
the bits written. BIN_COUNT is clamped to 16 to 1536 when the ADC domain takes
it (below 16 becomes 16, above 1536 becomes 1536), while the register keeps
the written value, so BIN_COUNT written as 0x0003 reads 0x0003. The NCO step
of channel c is step_c = {NCOc_HI, NCOc_LO}, in units of 2^-32 turn per ADC
sample.

The loop settings (LOOP_KP, LOOP_KI, LOCK_THRESH) are one set of registers
shared by both channels. Each channel takes them when the engine issues bin 0
of a pulse of that channel, and keeps them for every bin of that pulse.

3.2 COMMAND
-----------

Each COMMAND bit starts one action when written as 1. The bits are listed
below.

===  ==========  ============================================================
Bit  Name        Action
===  ==========  ============================================================
0    APPLY       Copy the working registers to the shadow (section 6)
1    CORE_RESET  Reset the core datapath and every crossing (section 8)
2    ADC_RESET   Reset the ADC domain and every crossing (section 8)
3    ACC_ARM0    Arm accumulation of channel 0 (section 7)
4    ACC_ARM1    Arm accumulation of channel 1
5    MEM_READ    Start a memory-window read (section 9)
6    MEM_WRITE   Start a memory-window write
===  ==========  ============================================================

Several bits may be set in one write, and they act together, with the
exceptions given in section 10.

3.3 STATUS
----------

The STATUS bits are listed below. Sticky bits are cleared by writing 1 to them
(W1C), and writing 0 has no effect. A bit that is set in the same cycle as it
is cleared stays set.

===  =============  ==========================================  ==========================================
Bit  Name           Set when                                    Cleared when
===  =============  ==========================================  ==========================================
0    APPLY_PENDING  APPLY is accepted                           the ADC domain has taken the shadow, or
                                                                by ``rst_n``, CORE_RESET or ADC_RESET
1    ACC_DONE0      accumulation of channel 0 is complete       ACC_ARM0, ``rst_n`` or CORE_RESET
2    ACC_DONE1      accumulation of channel 1 is complete       ACC_ARM1, ``rst_n`` or CORE_RESET
3    ACC_ARMED0     ACC_ARM0                                    ACC_DONE0 is set, ``rst_n`` or CORE_RESET
4    ACC_ARMED1     ACC_ARM1                                    ACC_DONE1 is set, ``rst_n`` or CORE_RESET
5    MEM_BUSY       MEM_READ or MEM_WRITE is accepted           the access is done or refused
6    MEM_REFUSED    a memory-window access is refused (sticky)  W1C or ``rst_n``
7    OVF0           bus 0 dropped a word (sticky)               W1C or ``rst_n``
8    OVF1           bus 1 dropped a word (sticky)               W1C or ``rst_n``
9    FIFO_OVF0      FIFO 0 dropped a sample (sticky)            W1C or ``rst_n``
10   FIFO_OVF1      FIFO 1 dropped a sample (sticky)            W1C or ``rst_n``
===  =============  ==========================================  ==========================================

OVFc is set by every word that the formatter of bus c drops. Each channel
FIFO holds its own overflow flag until its write side is reset (``rst_n``,
CORE_RESET or ADC_RESET), and FIFO_OVFc is set when that flag rises. After a
W1C clear, FIFO_OVFc is set again only by a drop that follows such a reset.
None of the overflow bits is set in any operation that this document allows
(section 5.4).

3.4 Loop and memory-window fields
---------------------------------

The registers with more than one field are listed below.

===========  ======  =========  ==============================================
Register     Bits    Field      Meaning
===========  ======  =========  ==============================================
LOOP_KI      [7:0]   KI         Integral gain, unsigned (reset 4)
LOOP_KI      [11:8]  KI_SHIFT   Integral shift (reset 2)
MEM_ADDR     [10:0]  bin        Bin 0 to 1535
MEM_ADDR     [12]    kind       0 loop state, 1 accumulator
MEM_ADDR     [13]    channel    Channel 0 or 1
===========  ======  =========  ==============================================

=======================================
4 Pulse timing and ADC samples
=======================================

4.1 Pulse period
----------------

The ADC domain counts time in pairs of two ``adc_clk`` cycles (20 ns). One pair
gives one bin. The effective period is Pe = max(P, O + N, 16) pairs, with P,
O and N from the configuration that the ADC domain holds. A pair counter k runs
from 0 to Pe - 1 and wraps, and k = 0 is a pulse start. Pair boundaries are
the rising ``adc_clk`` edges at which k advances.

4.2 Pulse gates and pulse_clk
-----------------------------

``pulse_clk`` is ``adc_clk`` divided by two. It toggles on falling ``adc_clk``
edges and rises on the falling edge just before each pair boundary. The gates
are registered and change only at pair boundaries, so at the pins they change
about 5 ns after ``pulse_clk`` rises, and a receiver samples them on the rising
edge of ``pulse_clk``. The gates follow the pair counter k, with W and D
from the configuration that the ADC domain holds in that period:

* ``pulse_gate[0]`` is 1 for pairs k from 0 to W - 1. In revisions B and C
  it is also held at 0 in the last pair of every period (k = Pe - 1), so its
  width is min(W, Pe - 1) pairs.
* ``pulse_gate[1]`` is 1 for pairs k from D to D + W - 1 that lie below Pe.
  It does not run into the next pulse.
* W = 0 keeps both gates low, with the timing unchanged.

``pulse_clk`` and both gates are 0 while the ADC domain is in reset.

The level of ``pulse_gate[0]`` in each pair k of a period is listed below. The
gate rises at a pulse start only when it was 0 in the last pair of the
period before. W at or above Pe needs Pe of 255 or less, because W has 8 bits.

===========  ========  ===========  ===========  ==========================================
W            Revision  Pairs at 1   Pairs at 0   Rises at the pulse start
===========  ========  ===========  ===========  ==========================================
0            A, B, C   none         0 to Pe - 1  never
1 to Pe - 2  A, B, C   0 to W - 1   W to Pe - 1  every pulse
Pe - 1       A, B, C   0 to Pe - 2  Pe - 1       every pulse
Pe to 255    A         0 to Pe - 1  none         only after a period that ended at 0
                                                 (sections 4.5 and 4.6)
Pe to 255    B, C      0 to Pe - 2  Pe - 1       every pulse
===========  ========  ===========  ===========  ==========================================

With W below Pe all revisions drive the same levels in every cycle. In
revision A ``pulse_gate[0]`` marks each pulse start for W from 1 to Pe - 1,
and in revisions B and C for every W from 1 to 255. GATE_WIDTH reads back
the value written in every revision, so the width driven at the pin is not
visible to the host.

``pulse_gate[1]`` is the same in all revisions. Its level in each pair k of
a period is listed below.

===========  ===========  ===========  ==========================================
D            D + W        Pairs at 1   Rises
===========  ===========  ===========  ==========================================
any          W = 0        none         never
0 to Pe - 1  below Pe     D to D+W-1   at pair D of every period
1 to Pe - 1  Pe or more   D to Pe - 1  at pair D of every period
0            Pe or more   0 to Pe - 1  only after a period that ended at 0
Pe or more   any          none         never
===========  ===========  ===========  ==========================================

With W at or above Pe and D from 1 to Pe - 1, ``pulse_gate[1]`` is
therefore 1 from pair D to the end of every period and falls at the pulse
start. With D = 0 it is 1 in every pair and has no edge after its first
rise, and with D at or above Pe it stays 0.

4.3 Sample indexing
-------------------

Let E be the rising ``adc_clk`` edge at which the ``pulse_gate[0]`` register
goes from 0 to 1, the pair boundary of k = 0. The sample on the ADC pins
captured at rising edge E + 1 + n is sample n of the pulse (n = 0, 1, 2 ...).
Pair k holds samples 2k and 2k + 1, and its boundary is edge E + 2k. The events
around a pulse start are listed below.

==================================  =============================================
adc_clk edge                        Event
==================================  =============================================
falling edge before E               ``pulse_clk`` rises
E (rising)                          ``pulse_gate[0]`` register rises, k = 0
E + 1                               sample 0 captured
E + 2                               sample 1 captured, boundary of pair 1
E + 1 + n                           sample n captured
==================================  =============================================

With W = 0, and in revision A with W at or above Pe, ``pulse_gate[0]`` does
not rise at every pulse start. The pulse starts then follow each other every
2Pe rising ``adc_clk`` edges from the last edge E or from the first pulse
start after a reset (section 4.5).

In a simulation without pad delays, ``pulse_gate[0]`` rises just after edge E
and sample 0 is driven before edge E + 1. The ADC data are sampled on every
rising ``adc_clk`` edge, so inputs must meet the window of section 1 on every
edge.

4.4 Bins and pulse descriptor
-----------------------------

Bin b (0 <= b < N) of a pulse is pair O + b of that pulse, computed from the
samples around sample 2(O + b). At each pulse start the ADC domain does the
following, in this order:

1. It takes the shadow into its configuration if an apply is pending.
2. It advances the pulse number (16 bits, wrapping). The first pulse after an
   ADC-domain reset is number 0.
3. It latches the pulse descriptor, which holds the pulse number, N, O, the
   channel enables and a zero flag per channel.

Every bin of the pulse carries this descriptor, so a header always describes
the words that follow it. The zero flag of channel c is set when this is the
first pulse after an ADC-domain reset, when channel c was not enabled in the
previous pulse, or when N or O differs from the previous pulse. With the zero
flag set, and on the first pulse of a channel after a core reset, the loop
state of every bin starts from zero (phase, frequency and lock count 0).

4.5 After an ADC-domain reset
-----------------------------

The pair counter and the pulse number restart at 0 and the gates are low.
The ADC domain is released at a rising ``adc_clk`` edge R, the second after
``rst_n`` rises or after the ADC_RESET pulse ends (section 8), and loads
the shadow, which sets Pe and W. The counter then runs through one period of Pe pairs
with both gates low, and the first pulse start is edge R + 2Pe, where the
``pulse_gate[0]`` register rises if W is 1 or more. After ``rst_n`` the
shadow holds its reset values (Pe = 64, W = 4), so in a simulation without
pad delays the gate first rises at the 130th rising ``adc_clk`` edge after
``rst_n`` rises. The end of an
ADC_RESET pulse is timed by ``core_clk``, so a testbench can place R only to
within one ``adc_clk`` cycle. Samples are dropped until the first pulse
start.

The first pulse after a reset is the same in all revisions up to pair
Pe - 2. With W at or above Pe, revisions B and C drive ``pulse_gate[0]`` to 0
in pair Pe - 1 and revision A keeps it at 1, as in every later period.

4.6 Settings changed by APPLY
-----------------------------

The ADC domain takes a pending apply only in the last pair of a period
(k = Pe - 1), and every setting changes at the pulse start E that ends that
pair. The apply request crosses from ``core_clk`` through a two-flop
synchroniser, and it is taken when the synchroniser output has changed by
edge E - 2, the boundary of pair Pe - 1. The ADC domain then copies the
shadow at edge E - 1 and returns the acknowledge, and the pulse that starts
at edge E is the first with the new settings. A request that leaves the
synchroniser later is taken in the last pair of the next period. The host
cannot time the request to an ``adc_clk`` edge, so for an APPLY that arrives
near the end of a period a testbench must accept either of the two pulse
starts.

P, O, N, W, D, the channel enables and the NCO steps all change together at E.
The gates of pair Pe - 1 before E still follow the old W, D and Pe, so
revisions B and C hold ``pulse_gate[0]`` at 0 there. Pair 0 at E follows the
new W and D, and the counter wraps at the new Pe from E on, so the first
period after the apply has exactly the new Pe pairs. An apply that shortens
the period never cuts one short, and this holds as well when the new Pe lies
below W.


The example below starts from P = 64, O = 0, N = 16, W = 40 and D = 8, and
applies P = 16 with the other settings unchanged, so Pe falls from 64 to 16,
below W.

=================  ====  ====================  ====================  ====================
Periods            Pe    pulse_gate[0], A      pulse_gate[0], B, C   pulse_gate[1]
=================  ====  ====================  ====================  ====================
Up to E            64    1 for k = 0 to 39     1 for k = 0 to 39     1 for k = 8 to 47
From E on          16    1 in every pair       1 for k = 0 to 14     1 for k = 8 to 15
=================  ====  ====================  ====================  ====================

In every revision ``pulse_gate[0]`` rises at E, because it is 0 in pair 63
before it. Revision A then holds it at 1 with no further edge, and revisions
B and C rise at every later pulse start, 32 ``adc_clk`` cycles apart. In the
reverse change, from W at or above Pe to W below it, revision A has no
rising edge at E because the gate is 1 in the pair before, and revisions B
and C rise there as usual.

4.7 Limit cases of the gate width
---------------------------------

The gate widths at the ends of the range give the ``pulse_gate[0]`` levels
listed below.

===================  ==========================================  ==========================================
Case                 Revision A                                  Revisions B and C
===================  ==========================================  ==========================================
W = 0                0 in every pair, no edge marks the pulse    as revision A
                     start
W = Pe - 1           1 for k = 0 to Pe - 2, 0 in pair Pe - 1     as revision A
                     (20 ns), rises at every pulse start
W = 255, Pe = 16     1 in every pair after the first rise        1 for k = 0 to 14 (300 ns), 0 in pair 15
                                                                 (20 ns), rises every 320 ns
===================  ==========================================  ==========================================

W = Pe - 1 is the widest gate on which the revisions agree, and the widest
that revisions B and C drive. Pe = 16 is the shortest period and needs P of
16 or less, O = 0 and N of 16 or less, since N below 16 is taken as 16. With
W = 255 at that period ``pulse_gate[1]`` is 1 for k from D to 15 in every
revision, in every pair for D = 0 and never for D of 16 or more.

==============
5 Output buses
==============

5.1 Words
---------

Each channel streams on its own bus, channel 0 on ``out0`` and channel 1 on
``out1``. Below, X stands for the bus and c for the channel number. For every pulse in which the channel is enabled, the bus carries
two header words and then one word per bin, bin 0 first. The words are listed
below.

=============  ============================================================
Word           Contents
=============  ============================================================
Header 0       pulse number [15:0]
Header 1       [15] trunc_prev, [14:11] 0000, [10:0] bin count N
Bin b          phase of bin b, P'[31:16] (specification, section 3.5)
Pad            0x0000
=============  ============================================================

trunc_prev is 1 when the previous pulse sent on this bus was padded (section
5.3). A pulse in which the channel is disabled sends nothing, and its pulse
number is skipped on that bus.

5.2 Bus timing
--------------

``outX_clk`` is ``core_clk`` divided by two and toggles on falling
``core_clk`` edges. It runs whenever the core is out of pin reset. The bus
registers (``outX_d`` and ``outX_valid``) change only on the rising
``core_clk`` edge that follows a rising edge of ``outX_clk``, the enabled
cycle. Data therefore change half a core cycle (4.26 ns) after ``outX_clk``
rises and stay stable for two core cycles, and the receiver samples them on
the rising edge of ``outX_clk``.

``outX_valid`` = 1 marks a word, and there is at most one word per
``outX_clk`` period (58.75 M words/s). While ``outX_valid`` is 0, ``outX_d``
holds the last word sent on the bus, a pad word included, and it is 0x0000
from ``rst_n`` until the first word. Core and ADC resets do not change it. At
16 bins and the shortest period (320 ns), the 18 words of a pulse take 306 ns
of the bus.

A bin word is driven on ``outX_d`` at most 60 core cycles after the rising
``adc_clk`` edge that captures the last sample of the bin (sample
2(O + b) + 7, section 4.3). This holds with both channels streaming at one bin
per pair and no reset, padding or overflow. The down-converter and the FIFO
write take 9 ``adc_clk`` cycles (10.6 core cycles), the FIFO synchroniser and
the wait for a slot of the channel up to 5 core cycles, the issue and the
31-cycle engine 34 from that slot to the output FIFO of the bus, and the output
FIFO up to 6 behind the two header words, 55.6 core cycles in all.

5.3 Truncation and padding
--------------------------

A pulse is open on a bus from the time its bin 0 reaches the formatter until
all its N words have reached it. An open pulse is padded in three cases:

* A core or ADC reset (section 8) is asserted.
* One of its words meets a full output FIFO and is dropped (section 5.4).
* Bin 0 of a new pulse reaches the formatter, which happens when the channel
  FIFO has dropped the rest of the open pulse.

The bus then keeps every word already queued, sends one 0x0000 pad word per
``outX_clk`` period until N words of the pulse have been sent, and sets
trunc_prev in the next header. Words of the cut pulse that reach the formatter
later are dropped, so no data word follows a pad word. A pulse whose bin 0
arrives while the bus is padding is discarded whole, without header or words,
and so is the new pulse of the third case. The same holds for a bin 0 that
arrives while the core or ADC reset is asserted, or in the 40 core cycles after
the 16 of an ADC reset (section 8). The bus takes the next pulse whose bin 0
arrives after the padding has ended.

``rst_n`` resets the formatters, so a pulse cut by ``rst_n`` is not padded and
the next header has trunc_prev 0.

5.4 Overflow
------------

Each bus has an 8-word output FIFO, and each channel an 8-entry FIFO into the
core. Neither can overflow at any configuration allowed here. A word that meets
a full output FIFO is dropped and sets OVFc. A dropped bin word pads its pulse
(section 5.3). A bin 0 that meets a full output FIFO, or the header of the
previous pulse still waiting, is dropped with its whole pulse and also sets
OVFc. A sample that meets a full channel FIFO is dropped with the rest of its
pulse and sets FIFO_OVFc, and the bus pads that pulse when bin 0 of a later
pulse arrives.

============================
6 Configuration apply
============================

The ADC-domain settings (registers 0x08 to 0x11) are written to working
registers in the core. They reach the ADC domain by this protocol:

1. The host writes the working registers.
2. The host writes COMMAND.APPLY. The core copies every working register to
   the shadow and sets APPLY_PENDING.
3. At its next pulse start the ADC domain copies the shadow into its own
   configuration, and that pulse is the first to use the new settings
   (section 4.6 gives the edges).
4. The ADC domain returns an acknowledge, which clears APPLY_PENDING. The host
   polls it before the next APPLY.

APPLY_PENDING is cleared at most Pe pairs of the old configuration plus 8
core cycles after the core executes the COMMAND write (section 2.3). The
request takes up to 3 ``adc_clk`` cycles through its synchroniser, the ADC
domain then waits up to Pe pairs for the middle of the last pair, and the
acknowledge takes up to 3 core cycles back, Pe pairs plus 6.5 core cycles in
all.

After any reset of the ADC domain, the ADC domain loads the shadow in the first
cycle after release, without an apply. Section 10 covers writes and commands
that meet a pending apply.

==============
7 Accumulation
==============

Each channel can sum its derotated samples per bin over ACC_PULSES pulses into
its accumulator words. The host writes ACC_PULSES and then COMMAND.ACC_ARMc,
which sets ACC_ARMEDc and clears ACC_DONEc. At the start of each later pulse of
the channel (the issue of its bin 0 in the engine), the engine checks the
count:

* While fewer than ACC_PULSES pulses have been taken, the pulse is summed. The
  first summed pulse replaces the old sums.
* When at least ACC_PULSES pulses have been taken, the next pulse start clears
  ACC_ARMEDc and sets ACC_DONEc, and the sums are held.

ACC_PULSES = 0 sets ACC_DONEc at the first pulse start after the arm, with
nothing summed. An arm written while channel c is disabled stays pending, and
the count starts with the first pulse of the channel after it is enabled.
ACC_PULSES is read at every pulse start, so a change takes effect at the next
one. The sums are read through the memory window once ACC_DONEc is 1.

===============
8 Resets
===============

``rst_n`` resets the whole chip, and COMMAND.CORE_RESET and COMMAND.ADC_RESET
reset one domain each. A soft reset holds its domain in reset for exactly 16
core cycles, and the domain is released two cycles of its own clock later.
``rst_n`` is asynchronous, and each domain is released two cycles of its clock
after ``rst_n`` rises. No port accepts a transfer while the logic behind it is
in reset, and an access in the first cycle after a release is served normally.
The behaviour at the ports is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the release
   * - ``rst_n``
     - All outputs are 0, ``outX_clk`` and ``pulse_clk`` included. SPI frames
       are ignored.
     - Registers hold their reset values. A frame in progress at the rise is
       ignored whole and the next frame is served (section 2.3). The first
       pulse starts Pe pairs after the ADC domain is released.
   * - CORE_RESET
     - SPI frames are discarded, and a memory-window access in progress ends
       refused. Samples in flight are lost. Each bus pads a pulse in progress
       and ``outX_clk`` keeps running. The gates keep running.
     - The FIFOs take samples again from the first bin 0 captured after the
       release, and that pulse is sent whole, every bin from zero state.
       Accumulation is disarmed and not done. APPLY_PENDING is 0.
   * - ADC_RESET
     - The gates and ``pulse_clk`` are low and samples are dropped. Each bus
       pads a pulse in progress, and a pulse whose bin 0 has not reached the
       formatter is not sent. SPI frames and memory-window accesses are
       served.
     - The ADC domain loads the shadow. The first pulse starts Pe pairs later
       with pulse number 0 and zero state for both channels, and is sent
       whole. APPLY_PENDING is 0.

The register file is reset only by ``rst_n``. CORE_RESET changes no register
and no STATUS bit except those named in section 3.3.

===================
9 Memory window
===================

The memory window gives the host the loop state and accumulator word of any
bin. The 64-bit word maps onto MEM_DATA0 to MEM_DATA3 as listed below.

==========  ==========  =======================  ================
Register    Word bits   State word               Accumulator word
==========  ==========  =======================  ================
MEM_DATA0   [15:0]      phase[15:0]              sumI[15:0]
MEM_DATA1   [31:16]     phase[31:16]             sumI[31:16]
MEM_DATA2   [47:32]     freq[15:0]               sumQ[15:0]
MEM_DATA3   [63:48]     {flags, freq[23:16]}     sumQ[31:16]
==========  ==========  =======================  ================

In the state word, bits [63:56] are the lock flags (bit 63 locked, bits 59:56
the lock count) and bits [55:32] the frequency integrator.

A read is made in four steps:

1. Write MEM_ADDR with the bin, kind and channel.
2. Write COMMAND.MEM_READ.
3. Poll STATUS until MEM_BUSY is 0.
4. Read MEM_DATA0 to MEM_DATA3.

A read is served in a free slot of its channel and never changes the memory. A
completed read overwrites MEM_DATA0 to MEM_DATA3. A read of bin 1536 or above
completes as usual and sets MEM_DATA0 to MEM_DATA3 to 0. A write, whether done
or refused, leaves MEM_DATA0 to MEM_DATA3 unchanged, and MEM_BUSY is 0
afterwards in both cases.

A write needs its channel idle: channel enable 0 in the applied
configuration, no apply pending, and no sample of the channel in flight. After
a CORE_RESET that cleared a pending apply, a channel counts as enabled if any
configuration since the last acknowledged apply or ADC_RESET enabled it, until
the next APPLY is taken or an ADC_RESET. A
channel disabled by an apply is idle at the latest 1 us after APPLY_PENDING
reads 0. A write is made in these steps:

1. Clear the enable bit of the channel in CHAN_EN, write APPLY, poll until
   APPLY_PENDING is 0, and wait 1 us.
2. Write MEM_ADDR and MEM_DATA0 to MEM_DATA3.
3. Write COMMAND.MEM_WRITE and poll STATUS until MEM_BUSY is 0.
4. Check that MEM_REFUSED is 0.

A write that does not find its channel idle and a write to bin 1536 or above
are refused. MEM_BUSY then clears, MEM_REFUSED is set and the memory is
unchanged. The engine takes the loop state as zero on the first pulse of a
channel after it is enabled again, so a state word written by the host is seen
by memory-window reads only.

MEM_BUSY returns to 0 at most 40 core cycles after the core executes the
COMMAND write (section 2.3), on an idle channel and on a streaming one. The
access is issued in the first slot of its channel with an empty FIFO, at most 3
cycles after the write on an idle channel and at most 21 on a streaming one,
where at one bin per pair no more than nine slots in a row find the FIFO
occupied. It then ends 5 cycles after its issue for a state read, 18 for an
accumulator read, 21 for an accumulator write and 34 for a state write. A write
to a streaming channel is refused 2 cycles after the COMMAND write.

A MEM_READ or MEM_WRITE written while the core is in reset is discarded with
its frame (section 8). It starts no access and does not set MEM_REFUSED.

======================
10 Concurrent requests
======================

The outcome wherever two requests can meet on one address or resource is
listed below. Where the order is free, either outcome is correct and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Host read and engine update of the same bin in one pulse
     - Order free. The read returns the word before or after the update of
       that bin in that pulse. The token and the engine never meet on a macro.
   * - Host write to a channel that is not idle
     - Refused, MEM_REFUSED set, memory unchanged (section 9).
   * - Host read of a channel that streams
     - Served in the first slot of the channel with an empty FIFO, within the
       time given in section 9.
   * - Host access to one channel while the other streams
     - Served as usual. Each channel has its own slots.
   * - MEM_READ or MEM_WRITE while MEM_BUSY is 1
     - Ignored. The access in progress continues.
   * - MEM_READ and MEM_WRITE in one COMMAND write
     - The read is started and the write ignored.
   * - APPLY and MEM_WRITE in one COMMAND write
     - The apply is started and the write is refused (MEM_REFUSED set, memory
       unchanged). With ADC_RESET in the same write, the reset clears the
       apply at once, and the write is judged against the channel enables
       held before the reset (section 9).
   * - Memory access in progress when CORE_RESET is written
     - The access ends as refused (MEM_BUSY 0, MEM_REFUSED 1). A write may or
       may not have reached the memory.
   * - Read of MEM_DATA0 to MEM_DATA3 while a read completes
     - Order free. Each register returns its old or its new value.
   * - Write of MEM_ADDR or MEM_DATA while MEM_BUSY is 1
     - Ignored. The access in progress keeps its address and data.
   * - Write to a working register while APPLY_PENDING is 1
     - Only the working register changes. The shadow keeps the values of the
       pending apply, and the new value needs another APPLY.
   * - APPLY while APPLY_PENDING is 1
     - Ignored. The shadow is not copied again.
   * - Working register changed in mid-pulse, then APPLY
     - The pulse in progress keeps its settings. The new settings take effect
       at the first pulse start after the apply reaches the ADC domain.
   * - Loop setting (LOOP_KP, LOOP_KI, LOCK_THRESH) changed in mid-pulse
     - The pulse in progress keeps its settings in both channels. Each channel
       takes the new value when the engine issues its next bin 0.
   * - ACC_PULSES changed during accumulation
     - Taken at the next pulse start of each channel.
   * - ACC_ARMc at the pulse start of channel c
     - Order free. The accumulation starts with this pulse or with the next.
   * - ACC_ARMc while ACC_ARMEDc is 1
     - The count restarts at 0 and the next summed pulse replaces the sums.
   * - ACC_ARMc while channel c is disabled
     - ACC_ARMEDc is set at once and the count starts with the first pulse of
       the channel after it is enabled.
   * - CORE_RESET with any other COMMAND bit
     - The core reset is carried out and every other bit, ADC_RESET included,
       is ignored. An ignored MEM_READ or MEM_WRITE starts no access, so
       MEM_DATA0 to MEM_DATA3 keep their values and MEM_REFUSED is not set.
   * - ADC_RESET with APPLY in one write, or APPLY during an ADC reset
     - The shadow takes the working registers and APPLY_PENDING stays or
       returns to 0. The ADC domain loads the shadow at its release, and the
       first pulse after the reset uses the new settings. An APPLY that meets
       the release itself is taken at the release or at the first pulse start,
       and the first pulse uses the new settings in both cases.
   * - APPLY after an ADC reset is released and before the first pulse
     - The apply stays pending and is taken at the first pulse start, up to Pe
       pairs after the release, and that pulse uses the new settings.
   * - CORE_RESET while APPLY_PENDING is 1
     - APPLY_PENDING returns to 0 and the apply may or may not have been taken.
       The host writes APPLY again to be sure of the settings.
   * - SPI frame completing while the core is in reset
     - Discarded. A write does nothing and a read returns 0x0000.
   * - SPI frame during an ADC reset
     - Served as usual.
   * - Sticky STATUS bit set in the cycle it is cleared by W1C
     - The bit stays set.
