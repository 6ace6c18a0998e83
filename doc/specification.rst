..
   ------------------------------------------------------------------
   specification.rst : jatropha-das design specification
   ------------------------------------------------------------------

##########################
jatropha-das Specification
##########################

========
1 Design
========

jatropha-das demodulates the two channels of a dual-pulse heterodyne
distributed acoustic sensing (DAS) interrogator. It takes both channels of a
12-bit, 100 MSPS ADC with a forwarded clock. For every 2 m range bin of every
pulse, a second-order digital PLL tracks the phase of the beat carrier, and the
16-bit tracked phase is streamed to the host on one of two 16-bit
source-synchronous buses, channel 0 on the east side and channel 1 on the
south.

The design is one flat level, ``das_chip``, in IHP SG13G2. A ring of 90 pads
surrounds ``das_core`` (instance ``u_core``), which holds about 35,600
standard-cell instances and twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs.
The ports, registers and host protocol are given in the interface
specification.

This specification describes revision C, release 2.0, a full-mask revision.
Its RTL carries the function of revision B (section 12.7), so the ID code
0xDA53, the register map and every output are those of revision B. Compared
with release 1.4, it holds the engine's loop state in a buffer of gated
entries and gates the registers that load only on an event (sections 2.5
and 8), to lower the core's clock power.

1.1 Data flow
-------------

Samples enter on the west side. The capture unit registers both ADC buses on
every rising ``adc_clk`` edge, counts the pulse period in pairs of samples,
drives the two pulse gates and tags each sample with its pulse and bin. Each
down-converter mixes its channel to baseband with a 32-bit NCO and decimates
by two through a 15-tap halfband filter, which gives one complex sample (16-bit
I and Q) per bin. The bins of an enabled channel cross into the core clock
domain through an 8-entry FIFO.

The scheduler issues channel 0 in even and channel 1 in odd core cycles. Each
issue reads the loop state of the bin, and the engine derotates the sample by
the stored phase, measures the remaining phase error with a second CORDIC,
updates the PI loop filter and the lock flags, and writes the state back 31
cycles after the read. While accumulation is on, the derotated sample is also
added to the accumulator word of the bin. The new phase goes to the formatter
of the channel, which sends a two-word header and one word per bin on its
output bus.

The engine load follows from the rates. Each channel delivers 50 M bins/s
(100 MSPS decimated by two), so the engine must sustain 100 M bin updates/s.
At 117.5 MHz it offers 117.5 M issue slots/s, a load of 85.1%, and each
channel owns 58.75 M slots/s against its 50 M/s.

1.2 Units
---------

The units, their clocks and the first instance estimates are listed below.
Every module is one file, and SRAMs, clock gates and synchronisers are used
only through the wrappers named in the table.

=================  ================  ==========  ==========  ============================================
Unit               Module            Clock       Instances   Function
=================  ================  ==========  ==========  ============================================
Capture            das_capture       clk_adc     1,200       ADC capture registers, pulse counter, pulse
                                                             gates and pulse_clk, sample tags, ADC copy
                                                             of the configuration
Down-converter     das_ddc           clk_adc     5,000 each  NCO and sine table, complex mixer, halfband
                                                             decimator, tag delay
Channel FIFO       das_cdc_fifo      clk_adc,    800 each    8 entries of sample, bin, flags and pulse
                                     clk_core                descriptor, Gray pointers
Scheduler          das_scheduler     clk_core    600         Issue slots, state reads, host memory tokens
Engine             das_engine        clk_core    15,000      Read capture, bank select, both CORDICs,
                                                             loop-state buffer, loop filter, lock
                                                             flags, accumulators, write-back
Formatter          das_formatter     clk_core    1,200 each  Header, 8-word output FIFO, padding, bus
                                                             registers, forwarded clock
SPI and registers  das_spi,          clk_spi,    1,800       SPI slave, register file, shadow, memory
                   das_regs          clk_core                window, soft resets
SRAM wrapper       das_sram_512x64   clk_core    few each    Macro u_macro and its tie-offs
Wrappers           das_clock_gate,   all         small       sg13g2_slgcp_1 clock gate, two-flop
                   das_sync,                                 synchroniser, reset synchroniser with test
                   das_reset_sync                            bypass
Pad ring           das_chip          none        90 pads     I/O cells, scan-out multiplexers
=================  ================  ==========  ==========  ============================================

The instances in ``u_core`` are ``u_capture``, ``u_ddc0``, ``u_ddc1``,
``u_fifo0``, ``u_fifo1``, ``u_scheduler``, ``u_engine``, ``u_fmt0``,
``u_fmt1``, ``u_spi``, ``u_regs``, the twelve ``u_sram_c<c>_<s|a><b>`` and the
reset synchronisers ``u_rst_core_sys``, ``u_rst_core_dp``, ``u_rst_adc``,
``u_rst_xing_core`` and ``u_rst_xing_adc``.

The estimates sum to about 32,600 instances, and the synthesized netlist has
38,899 standard cells, which the sign-off run reports as 38,971 synthesized
cells (section 1.3). Hold repair of the SRAM inputs adds about 900 delay
cells (section 10.3).

1.3 Size
--------

The size of the design is the number of standard-cell instances in the
synthesized netlist of ``das_chip``, scan flops and clock gates included,
pads and SRAMs excluded. The target is about 32,000.

The parameter ``CORDIC_ITERATIONS`` of ``das_engine`` sets the iteration count
n of both CORDICs, and it moves the size more than any other choice. It may be
set from 10 to 12. The pipeline is laid out for 12 iterations, which fill the
31-cycle state latency exactly, and a stage without an iteration stays as a
plain delay register. Every latency of section 2.2 is therefore kept at any n
in the range, every SRAM edge stays where it is, and throughput does not
depend on n. Thirteen iterations would need two iterations in one stage,
which does not fit 8.51 ns at the slow corner, so 13 needs a new latency plan.

The design uses n = 10. The first synthesis, at 12 iterations and with
buffers inserted by synthesis, came well above the target. The count was then
measured at 12, 11 and 10 iterations with parallel-prefix adders and no
buffering in synthesis, and 10 comes nearest to 32,000 within the allowed
range. The generic ABC pass of the stock synthesis script was then left
out, because its area rewriting folded the parallel-prefix adders back into
ripple chains: the 32-bit NCO phase accumulator came out 37 gates deep
(4.65 ns at the slow corner) and failed setup after routing, and mapping
alone keeps it 17 gates deep (2.43 ns), for about 3,300 more cells and 1%
more cell area. The results are listed below; the first two counts are
standard cells without buffers and ties, and the third is the size item of
the sign-off run.

================================================  ==  ==============  ======
Synthesis                                         n   Standard cells  Run
================================================  ==  ==============  ======
First, with buffers inserted by synthesis         12  about 45,600    R03
Parallel-prefix adders, no synthesis buffering    10  35,612          R04
Prefix adders kept, generic ABC pass left out     10  38,971          R28
================================================  ==  ==============  ======

The sign-off figure of 38,971 is the size item of run R28, release 1.1, and
of run R27 before it. The netlist holds 38,899 standard cells (20 buffers and
two tie cells among them) and 90 pad cells, and the sign-off figure exceeds
the standard-cell count by 72, the number of signal pads. The same run
reports 38,877 logic cells, which leave out the buffers and ties as the R04
count did, so the growth from R04 is 3,265 cells. The sign-off figure is 1.22
times the planned 32,000, inside the sign-off bound of 1.5 times.

The netlist at n = 10 holds about 9,400 flops. After n iterations the
residual angle of either CORDIC is at most atan(2^-(n-1)). At n = 10 this is
atan(2^-9), about 20 units of 2^-16 turn (0.11 degrees), which is the angular
resolution of the derotation and of the phase error.

=====================
2 Engine and memories
=====================

2.1 Issue slots
---------------

A free-running parity flop, reset by ``core_dp_rst_n``, divides the core
cycles into slots. Channel 0 owns
the even cycles and channel 1 the odd ones. In its slot a channel issues, in
this order of priority:

1. the head of its FIFO, if the FIFO is not empty,
2. else a pending host memory token of that channel,
3. else nothing.

A sample or token issued in slot t has its state read at edge t, the
``clk_core`` edge at which the state bank samples the read address. All
edges below are counted from it.

2.2 Pipeline
------------

The stages are listed below by clock edge for n CORDIC iterations. Stages that
n leaves without an iteration are delay registers.

================  ==============================================================
Edge              Stage
================  ==============================================================
t                 State bank of the bin samples the read address (bank =
                  bin[10:9])
t+1               Read data captured next to the macro pins. S0 and A0 each have
                  their own register. S1 and S2 of a channel share one register
                  behind a 2:1 multiplexer in the far channel, and so do A1 and
                  A2, because their pin rows face each other 60 um apart
t+2               Near or far select, engine input register, the sample joins
                  from the scheduler
t+3               Quadrant pre-rotation by P[31:30], old loop state written to
                  the loop-state buffer
t+4 to t+3+n      Derotation iterations 0 to n-1
t+13              Accumulator bank samples the read address (accumulating pulse
                  or host accumulator token)
t+14              Accumulator read data captured
t+15              Derotated sample (xd, yd) final
t+16 to t+15+n    Vectoring iterations 0 to n-1, the first with the half-plane
                  pre-step
t+17              Accumulator write register holds the new sums
t+18              Accumulator bank samples the write
t+28              Gain products of the phase error
t+29              Frequency integrator, phase and lock-flag update on the old
                  loop state from the buffer
t+30              Write register drives data and address to the state bank
t+31              State bank samples the write
================  ==============================================================

A bin must be written back within 31 cycles of its read. At the shortest range
(16 bins) with both channels at full rate, the same bin is read again 32
cycles after the first read, and there is no bypass. Every bank has a state
latency of exactly 31, which is odd, so the state banks of a channel are read
in one slot parity and written in the other. The accumulator latency of 5 is
odd as well, and the derotated sample of t+15 meets the old sum without a
64-bit delay line. The resulting parities are listed below.

=======  ==========  ===========  ================  =================
Channel  State read  State write  Accumulator read  Accumulator write
=======  ==========  ===========  ================  =================
0        even        odd          odd               even
1        odd         even         even              odd
=======  ==========  ===========  ================  =================

No macro is ever read and written at the same edge. The bin (11 bits) and
the sample, channel, first-bin, zero, accumulate and accumulate-first flags
travel with each sample through shift registers. The old loop state (phase,
frequency integrator and lock count) waits from t+3 to t+29 in the loop-state
buffer (section 2.5). The loop settings, pulse number and bin count are held
per channel from the issue of bin 0 of each pulse.

The engine drives ``fmt_valid``, ``fmt_word[15:0]`` (P'[31:16]),
``fmt_first`` (bin 0), ``fmt_pulse_num[15:0]`` and ``fmt_bin_count[10:0]`` to
the formatter of the channel from edge t+30, and the formatter takes them at
t+31. ``fmt_pulse_num`` and ``fmt_bin_count`` are valid with ``fmt_first``.
The formatter frames the words as the interface specification, section 5,
describes. Its ``ovf`` output is a one-cycle pulse for every word that it drops
for want of room, and ``das_regs`` holds the sticky OVFc bit of STATUS.

2.3 Memories
------------

Each channel has six macros, listed below. The bank of a bin is bin[10:9] and
its address within the bank is bin[8:0].

==========  ===================  ==========================  =====================================
Banks       Instances            Bins                        Word [63:0]
==========  ===================  ==========================  =====================================
S0, S1, S2  u_sram_c<c>_s<b>     0-511, 512-1023, 1024-1535  {flags[7:0], freq[23:0], phase[31:0]}
A0, A1, A2  u_sram_c<c>_a<b>     0-511, 512-1023, 1024-1535  {sumQ[31:0], sumI[31:0]}
==========  ===================  ==========================  =====================================

The wrapper ``das_sram_512x64`` ties ``A_DLY`` to 1 and ``A_BM`` to all ones,
holds every BIST input inactive (``A_BIST_EN`` and the other BIST inputs 0,
``A_BIST_CLK`` 0), and asserts ``A_MEN`` only for an access, with ``A_REN`` for
a read and ``A_WEN`` for a write.

The memories are never cleared. The loop state of a bin is taken as zero on
its first pulse after enable, after any reset and after any change of bin
count or offset (section 3.7), and accumulation replaces the old sum on its
first pulse, so no unwritten word is ever used.

2.4 Host memory tokens
----------------------

``das_regs`` passes a memory-window access to the scheduler as a token:
``mem_req`` for one cycle with ``mem_write``, ``mem_ch``, ``mem_kind`` (0 state,
1 accumulator), ``mem_bin[10:0]`` and ``mem_wdata[63:0]``. The scheduler holds
the token until an empty slot t of its channel, a slot in which the FIFO of the
channel is empty. The token then uses each macro at the edge at which a sample
issued in slot t would use it, so it can never meet the engine on a macro. The
edges are listed below.

=================  ================================  ==================
Access             Macro edge                        Response
=================  ================================  ==================
State read         read t, data from t+1             mem_done near t+3
Accumulator read   read t+13, data from t+14         mem_done near t+16
Accumulator write  write t+18                        mem_done after t+18
State write        read t (data unused), write t+31  mem_done after t+31
=================  ================================  ==================

``das_engine`` samples the ``issue_*`` inputs at edge t-1, indexes the 12
entries of each SRAM bus as channel x 6 + kind x 3 + bank (S0 to S2, then A0
to A2), and takes a write token's ``mem_wdata`` into its write register at
t+17 or t+30, so ``das_regs`` holds MEM_DATA0 to MEM_DATA3 until
``mem_done``.

Reads never write. A write is accepted only while its channel is idle: the
channel enable that the ADC domain holds (``adc_chan_en``) is 0, no apply is
pending, the FIFO of the channel is empty and no sample of the channel is in
the pipeline. ``das_regs`` takes that enable from the shadow when an apply is
acknowledged, and follows the shadow during an ADC reset request and for 8
core cycles after it ends, which covers the reload of the ADC domain. After a
CORE_RESET that cleared a pending apply it is unknown whether the apply was
taken, so its enables are added to those already counted: a channel counts as
enabled if any configuration since the last acknowledged apply or ADC reset
enabled it, until the next acknowledged apply or ADC reset. The token check alone does not protect a
host write from being overwritten by the engine update of the same bin, so a
write that does not find the channel idle is refused at once with
``mem_refused``.

Writes to bins 1536 and above (bank 3) are refused, while reads of those
bins complete with zero data. No request is made while ``core_dp_rst_n`` is
asserted, because ``das_regs`` discards every SPI frame then (section 4.3). A
token still waiting or in flight when ``core_dp_rst_n`` is asserted ends with
``mem_refused`` from ``das_regs``, because the scheduler that held it is
reset.

2.5 Loop-state buffer
---------------------

The old loop state of a sample, {count[3:0], frequency[23:0], phase[31:0]}
(60 bits), is taken at edge t+3 and used by the loop filter registers of
t+29. It is held in a buffer of 26 entries of 60 bits (``g_loop_entry``). A
5-bit counter ``loop_slot`` counts from 0 to 25 at every core edge, wraps to
0 and is cleared by ``core_dp_rst_n``. At each edge only entry ``loop_slot``
is written, through a clock gate whose enable is ``loop_slot == k`` for
entry k. The read port is a 26:1 multiplexer selected by the same counter.

A value written into entry k at edge E is selected in the cycle after edge E +
25, when the counter has come back to k, and the t+29 registers take it at
edge E + 26, the edge at which the entry is written again. Every value
therefore lives as long as in a 26-stage shift line, and the latency of
section 2.2 is unchanged. The counter also runs in empty and token slots, so
the relation holds for every slot whatever the traffic, and each entry is
clocked once in 26 cycles.

A core reset restarts the counter, so the entries read in the first 26
cycles after it hold values written before the reset. Those slots carry no
sample, because the reset empties the pipeline, and their result is never
written. An RTL assertion compares the value read with a shift-line copy
kept for simulation in every slot that carries a sample.

============
3 Arithmetic
============

This section defines the down-converter and the engine bit for bit. The
reference model and the RTL are written from it.

All values are two's complement unless called unsigned. ``a >>> s`` is an
arithmetic right shift (floor of a / 2^s). ``sextN(v)`` sign-extends v to N
bits. "Wraps to N bits" keeps the low N bits as a signed value. ``sat16``
clamps to [-32768, 32767] and ``sat24`` to [-2^23, 2^23-1].

3.1 NCO and mixer
-----------------

Each channel c has a 32-bit NCO. For the pulse-relative sample index n
(interface specification, section 4.3) the phase is::

   phi[n] = (n * STEP_c) mod 2^32        n = 0, 1, 2, ...

STEP_c is the NCO step latched for the pulse at its start. The phase restarts
at 0 on sample 0 of every pulse. Before the first pulse after a reset the phase
is undefined, so the first bins of that pulse, whose filter reaches back into
those samples, are defined only for a zero ADC input before the pulse.

The table address and the quadrant are taken from the top of the phase::

   idx = phi[31:22]      q = idx[9:8]      j = idx[7:0]

   T[j] = round(2047 * sin(2*pi*(j + 0.5) / 1024))     j = 0 .. 255

   sin_tab(idx) = T[j]        q = 0
                  T[255-j]    q = 1
                  -T[j]       q = 2
                  -T[255-j]   q = 3

   cos_tab(idx) = sin_tab((idx + 256) mod 1024)

T is rounded half away from zero, and every value is positive. The 256
values are listed below, row j0 holding T[j0] to T[j0+15].

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
j0        +0     +1     +2     +3     +4     +5     +6     +7     +8     +9    +10    +11    +12    +13    +14    +15
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0          6     19     31     44     57     69     82     94    107    119    132    144    157    169    182    194
16       207    219    232    244    257    269    282    294    307    319    331    344    356    369    381    393
32       406    418    430    442    455    467    479    491    503    516    528    540    552    564    576    588
48       600    612    624    636    648    660    672    684    696    707    719    731    743    754    766    778
64       789    801    812    824    835    847    858    870    881    892    903    915    926    937    948    959
80       970    982    993   1003   1014   1025   1036   1047   1058   1068   1079   1090   1100   1111   1122   1132
96      1142   1153   1163   1174   1184   1194   1204   1214   1224   1234   1244   1254   1264   1274   1284   1294
112     1303   1313   1323   1332   1342   1351   1361   1370   1379   1389   1398   1407   1416   1425   1434   1443
128     1452   1461   1469   1478   1487   1495   1504   1513   1521   1529   1538   1546   1554   1562   1570   1578
144     1586   1594   1602   1610   1618   1625   1633   1640   1648   1655   1663   1670   1677   1684   1691   1699
160     1705   1712   1719   1726   1733   1739   1746   1753   1759   1765   1772   1778   1784   1790   1796   1802
176     1808   1814   1820   1826   1831   1837   1842   1848   1853   1858   1864   1869   1874   1879   1884   1889
192     1894   1898   1903   1908   1912   1917   1921   1925   1929   1934   1938   1942   1946   1950   1953   1957
208     1961   1964   1968   1971   1975   1978   1981   1984   1987   1990   1993   1996   1999   2001   2004   2006
224     2009   2011   2014   2016   2018   2020   2022   2024   2026   2028   2029   2031   2032   2034   2035   2037
240     2038   2039   2040   2041   2042   2043   2044   2044   2045   2045   2046   2046   2047   2047   2047   2047
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The mixer multiplies the 12-bit sample x[n] exactly and shifts::

   mI[n] = (x[n] * cos_tab(idx[n])) >>> 7
   mQ[n] = (-(x[n] * sin_tab(idx[n]))) >>> 7

Because ``|x * T| <= 2048 * 2047 < 2^22``, both results fit 16 bits.

3.2 Halfband decimator
----------------------

The decimator has 15 taps with a centre tap of 256 and a sum of 512. The
coefficients are listed below.

=========  =====  =====  =====  =====  =====  =====  =====  =====
j          0      +-1    +-2    +-3    +-4    +-5    +-6    +-7
=========  =====  =====  =====  =====  =====  =====  =====  =====
h[j]       256    162    0      -47    0      18     0      -5
=========  =====  =====  =====  =====  =====  =====  =====  =====

For pair k of a pulse, centred on sample 2k, I and Q are filtered separately::

   acc  = sum over j = -7 .. 7 of h[j] * m[2k + j]      (exact)
   y[k] = sat16(acc >>> 9)

The mixer outputs m form one continuous stream across pulses. Indices below 0
are the last mixer outputs of the previous pulse and indices from 2Pe on are
the first of the next pulse, each computed with the NCO phase of its own
pulse. After an ADC-domain reset the delay line is cleared to zero.

Bin b of a pulse is (I, Q) = (yI[O+b], yQ[O+b]), where O is the bin offset. It
is available once sample 2(O+b)+7 has been captured, three pairs of group
delay, and the bin tags are delayed to match. The pulse descriptor (pulse
number, bin count, zero and enable flags) stays with the tags of its own pulse
after the next pulse has started.

3.3 Derotation CORDIC
---------------------

The engine takes I and Q (16 bits each) and the old state of the bin: phase P
(32 bits, unsigned), frequency F (24 bits) and flags G (8 bits). When the zero
flag of the sample is set (section 3.7), P, F and G are taken as 0.

The derotation runs in rotation mode on 20-bit x and y and an 18-bit z, whose
unit is 2^-18 turn. The quadrant pre-rotation turns the sample by -q * 90
degrees, and the iterations remove the rest of P::

   x = sext20(I) << 2        y = sext20(Q) << 2         (wrap to 20 bits)

   q = P[31:30]
   q = 0:  (x, y) = ( x,  y)
   q = 1:  (x, y) = ( y, -x)
   q = 2:  (x, y) = (-x, -y)
   q = 3:  (x, y) = (-y,  x)                            (negation wraps)

   z = {2'b00, P[29:14]}                                (0 .. 65535)

   for i = 0 .. n-1:
      z >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z - A[i]
      z <  0:  x, y, z = x - (y >>> i), y + (x >>> i), z + A[i]
      (x and y wrap to 20 bits, z wraps to 18 bits)

   (xd, yd) = final (x, y)

The angle table is ``A[i] = round(atan(2^-i) / (2*pi) * 2^18)``, rounded half
up. Its twelve values are listed below, and n = 10 uses A[0] to A[9].

=====  =======  =====  =======  =====  =======
i      A[i]     i      A[i]     i      A[i]
=====  =======  =====  =======  =====  =======
0      32768    4      2604     8      163
1      19344    5      1303     9      81
2      10221    6      652      10     41
3      5188     7      326      11     20
=====  =======  =====  =======  =====  =======

3.4 Phase-error CORDIC
----------------------

The vectoring CORDIC has the same widths. It turns the derotated sample onto
the positive x axis, and z collects the angle::

   xd < 0:   x, y, z = -xd, -yd, -131072        (0x20000, half a turn)
   xd >= 0:  x, y, z =  xd,  yd, 0

   for i = 0 .. n-1:
      y < 0:   x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
      y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
      (x and y wrap to 20 bits, z wraps to 18 bits)

   e = z[17:2]                                  (16 bits, unit 2^-16 turn)

3.5 Loop filter and lock flags
------------------------------

The loop settings are KP (8 bits, unsigned), KI (8 bits, unsigned),
KI_SHIFT (4 bits, unsigned) and LOCK_THRESH (16 bits, unsigned). They are
latched per channel at the issue of each bin-0 sample, so they change only at
pulse boundaries. The filter and the lock counter are::

   pe = KP * e                                  (25 bits, exact)
   ie = (KI * e) >>> KI_SHIFT                   (25 bits)
   F' = sat24(F + ie)
   P' = (P + ((sext32(F') + sext32(pe)) << 8)) mod 2^32

   cnt  = G[3:0]
   cnt' = min(cnt + 1, 15)   if |e| < LOCK_THRESH
          0                  otherwise
   G'   = {cnt' == 15, 3'b000, cnt'}

``|e|`` is a 17-bit unsigned magnitude, so ``|-32768|`` is 32768. The new state
{G', F', P'} is written at t+31, and P'[31:16] is the output word of the bin.

3.6 Accumulator
---------------

Only samples of a pulse with accumulation on update the accumulator word
{sumQ, sumI} of their bin::

   sI = sext32(xd >>> 2)       sQ = sext32(yd >>> 2)

   sumI' = ((acc_first ? 0 : sumI) + sI) mod 2^32
   sumQ' = ((acc_first ? 0 : sumQ) + sQ) mod 2^32

The accumulation control decides ``acc_on`` and ``acc_first`` per channel at
the issue of each bin-0 sample, from the state set by ``ACC_ARM`` and the
pulse count ``ACC_PULSES``::

   armed and count < ACC_PULSES:    acc_on = 1, acc_first = (count == 0),
                                    count = count + 1
   armed and count >= ACC_PULSES:   acc_on = 0, armed = 0, done = 1
   otherwise:                       acc_on = 0

``ACC_ARM`` sets armed to 1, count to 0 and done to 0. The control is reset by
``core_dp_rst_n`` (not armed, not done, count 0).

3.7 Zero state
--------------

The zero flag of a sample is the zero flag of its pulse descriptor for that
channel (interface specification, section 4.4) OR the fresh flag of the
channel in the core. The fresh flag is set while ``core_dp_rst_n`` or
``xing_core_rst_n`` is asserted and is cleared at the issue of the first bin-0
sample afterwards. The flag found at that bin-0 issue applies to every bin of
the pulse.

===================================
4 Clocks, crossings and resets
===================================

4.1 Clocks
----------

The clocks are listed below. The three sources are asynchronous to each other.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

==================  ==================  ==========  ================================================
Clock               Source              Period      Contents
==================  ==================  ==========  ================================================
clk_core            pad core_clk        8.5106 ns   Scheduler, engine, formatters, register file,
                                                    SRAMs, FIFO read sides
clk_adc             pad adc_clk         10.0 ns     Capture, down-converters, FIFO write sides,
                                                    pulse gates
clk_spi             pad spi_sclk        40.0 ns     SPI frame logic, holding register and toggles,
                                                    all on the rising edge
clk_out0, clk_out1  ports out0_clk,     17.0212 ns  Generated, clk_core divided by 2 from the
                    out1_clk                        falling edge
clk_pulse           port pulse_clk      20.0 ns     Generated, clk_adc divided by 2 from the
                                                    falling edge
==================  ==================  ==========  ================================================

The library has only rising-edge flops, so the three divider flops are flops
on an inverted clock.

4.2 Crossings
-------------

Every signal that crosses between clocks is listed below with its scheme. All
synchronisers are ``das_sync`` (two flops, reset to 0 unless the table says
otherwise) or ``das_reset_sync``.

==================  ===========  ====================================================
Signal              From, to     Scheme
==================  ===========  ====================================================
Sample entries      clk_adc,     das_cdc_fifo, 8 entries of sample, bin, flags and
                    clk_core     descriptor, Gray-coded pointers through das_sync
FIFO overflow       clk_adc,     Sticky level on the write side through das_sync
                    clk_core
SPI write           clk_spi,     Toggle through das_sync with an edge detect. Write
                    clk_core     flag, address and data are read from a holding
                                 register loaded at SCLK edge 24 and reset by rst_n
                                 alone
SPI read request    clk_spi,     Toggle through das_sync with an edge detect, address
                    clk_core     held by the frame register until the end of the
                                 frame
SPI read data       clk_core,    Data register held by the core, acknowledge toggle
                    clk_spi      through das_sync on SCLK, data loaded at edge 16
                                 only if the acknowledge matches
SPI chip select     spi_cs_n,    Sampled on clk_core by das_sync with its reset tied
                    clk_core,    off and one more flop, both running through rst_n.
                    clk_spi      A flag on core_sys_rst_n is set once the sample is
                                 high. Each frame takes the flag through das_sync
                                 at SCLK edges 6 and 7 and is judged at edge 8
ADC settings        clk_core,    Qualified shadow. The shadow is held while an apply
                    clk_adc      is pending, the request toggle goes through
                                 das_sync, and the ADC domain copies the shadow at a
                                 pulse start. The ADC domain also loads the shadow in
                                 the first cycle after its own reset, when no APPLY
                                 is in progress
Apply acknowledge   clk_adc,     Toggle through das_sync
                    clk_core
Resets              rst_n, soft  das_reset_sync in every domain, asynchronous
                    resets       assertion, two-flop release
==================  ===========  ====================================================

Both toggle receivers of the SPI crossing and their edge-detect flops are reset
by ``core_sys_rst_n`` only. They keep tracking the SPI toggles through a core
soft reset, so no frame is replayed or lost when the reset ends.

4.3 Resets
----------

The only reset pin is ``rst_n`` (active low). The reset nets are listed below.
Each core and ADC net comes from a ``das_reset_sync`` whose input is the
combined raw reset of the net. In ``test_mode`` the synchroniser output is
``rst_n`` itself.

================  =========  ===================  ============================================
Reset             Clock      Asserted by          Resets
================  =========  ===================  ============================================
core_sys_rst_n    clk_core   rst_n                das_regs (every register, soft-reset
                                                  generator, SPI toggle receivers), both
                                                  formatters (frame count, padding, forwarded
                                                  clock), SPI chip-select flag
core_dp_rst_n     clk_core   rst_n, core soft     Scheduler, engine (valid bits, pipeline
                             reset                control, loop-state counter,
                                                  accumulation control), formatter
                                                  truncation hold after an ADC reset
adc_rst_n         clk_adc    rst_n, ADC soft      Capture (ADC copy of the configuration,
                             reset                pulse counter, gates, pulse_clk divider),
                                                  both down-converters
xing_core_rst_n   clk_core   rst_n, core or ADC   Core halves of every crossing: FIFO read
                             soft reset           sides, apply request toggle, acknowledge
                                                  receiver
xing_adc_rst_n    clk_adc    rst_n, core or ADC   ADC halves: FIFO write sides, apply request
                             soft reset           receiver, acknowledge toggle
SPI frame logic   clk_spi    rst_n low or         Bit counter, shift registers, frame
                             spi_cs_n high        qualifier and its synchroniser
                             outside test_mode,
                             asynchronous
SPI holding       clk_spi    rst_n,               Write holding register, write toggle, read
                             asynchronous         request toggle, read acknowledge
                                                  synchroniser
================  =========  ===================  ============================================

The SPI frame logic has no synchroniser because SCLK runs only inside frames.
The soft resets come from ``COMMAND`` bits. A soft reset bit starts a pulse of
exactly 16 ``clk_core`` cycles from a counter in ``das_regs`` (on
``core_sys_rst_n``), and the active-high requests ``core_soft_rst`` and
``adc_soft_rst`` drive the asynchronous input of the synchronisers listed.

A reset of one domain alone does the following. Every case below is a
requirement and has its own test.

Core soft reset
   The scheduler and engine are flushed and every sample in flight is lost.
   Both halves of each FIFO restart. The FIFOs take samples again from the
   first bin 0 captured after the release, and that pulse is sent whole. The
   fresh flag of both channels is set, so every bin starts from zero state on
   its next pulse. Accumulation control returns to not armed, not done and
   count 0. The register file and the formatters are not reset. A formatter
   inside a pulse pads it (interface specification, section 5.3). A pending
   apply is cleared with its toggles, and the ADC domain keeps the
   configuration it holds, which may or may not include that apply.

ADC soft reset
   Capture and both down-converters restart. The pulse counter and pulse
   number restart at 0, the gates and ``pulse_clk`` stay low during the reset,
   and the ADC copy of the configuration is loaded from the shadow in the first
   cycle after release. The first pulse start comes one full period after
   release. Both halves of each FIFO restart, a pending apply is cleared, and
   the first pulse after the reset carries zero for both channels. The core
   engine is not reset, but ``xing_core_rst_n`` also sets its fresh flags.
   Formatters inside a pulse pad it. The scheduler and engine keep running and
   finish the samples issued before the reset, so the truncation of the
   formatters covers the reset and holds for 40 core cycles after the request
   ends, and a core reset clears it. Words of those samples are dropped instead
   of opening a pulse after the reset, so a pulse whose bin 0 had not reached
   the formatter before the reset is not sent. The first pulse after the
   release (pulse number 0) is sent whole from zero state.

SPI chip select
   ``spi_cs_n`` high resets the frame logic, so a frame in progress is
   abandoned. The holding register and the toggles keep their state.

Pin reset
   ``rst_n`` resets every domain together. No frame, sample or memory access
   survives it. A frame in progress when ``rst_n`` rises is ignored whole
   (interface specification, section 2.3). The chip-select flag of section 4.2
   starts from the ``spi_cs_n`` sample taken one core cycle before the
   synchroniser of ``core_sys_rst_n`` sees ``rst_n`` high. A frame without the
   flag at edge 8 requests no read, leaves the holding register alone and sends
   only 0 on ``spi_miso``, because edge 8 comes before its first action.

No port accepts a transfer while the logic behind it is in reset:

* SPI frames that complete while ``core_dp_rst_n`` is asserted are discarded.
  Writes do nothing and reads return 0x0000.
* A memory-window access in progress when ``core_dp_rst_n`` is asserted ends
  refused (section 2.4).
* ADC samples are dropped until the first bin 0 captured after the ADC-side
  resets release.
* The output buses send no word while ``core_sys_rst_n`` is asserted, and the
  pulse gates stay low while ``adc_rst_n`` is asserted.

================
5 Modes and scan
================

The timing modes are listed below.

=======  =========  =======  ======================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ======================================================
func     0          0        Functional periods, generated clocks defined
capture  1          0        Functional periods, reset synchronisers bypassed by rst_n
shift    1          1        Every clock 40 ns from its own pin, no generated clocks
=======  =========  =======  ======================================================

Scan is full scan with 16 chains, inserted by the flow. In release 1.4 the
design had about 9,400 flops, and each chain held 589 or 590 of them rather
than the 400 first estimated, because the engine holds the loop state and
the sample through 28 pipeline stages. A chain load took about 590 shift
cycles, or 23.6 us at 40 ns. Revision C adds registers, so its chains are
longer, and their lengths come from its release run (integration notes,
section 10.3). The chain pins are listed below. The scan outputs pass
through 2:1 multiplexers in ``das_chip``, selected by ``scan_en``: the pad
input of ``outX_d[k]`` is
``scan_en ? scan_so[chain] : data``. In the RTL, ``das_core`` drives
``scan_so[15:0]`` with 0, and the flow connects each bit to the last flop of
its chain.

=======  ========================  ========================
Chain    Scan input                Scan output
=======  ========================  ========================
0 to 7   adc0_d[0] to adc0_d[7]    out0_d[0] to out0_d[7]
8 to 15  adc1_d[0] to adc1_d[7]    out1_d[0] to out1_d[7]
=======  ========================  ========================

Within a chain, flops that capture later come first, so falling-edge flops
(the three divider flops) come before rising-edge flops. A chain crosses
clock domains only through a lockup latch ``sg13g2_dllrq_1`` with its reset
tied inactive. Every clock gate is a ``das_clock_gate`` with ``scan_en`` on
its test enable, so every register shifts in shift mode. The gates are
listed in section 8.

The registers behind one clock gate are stitched next to each other, in
serpentine order within the group, and the groups follow each other by the
positions of their centres. A chain ordered by location alone crosses from
one gated subtree to another at almost every register of the loop-state
buffer, and each crossing needs hold buffers on its scan data pin.

While ``test_mode`` is 1, ``spi_cs_n`` does not reset the SPI frame logic and
the soft-reset requests are blocked, so ``rst_n`` is the only reset that
reaches the flops. It must be held high during shift.

=========
6 Pinout
=========

The pads are listed below by side. Outputs use ``sg13g2_IOPadOut16mA``, the
fastest output cell into 10 pF, and inputs ``sg13g2_IOPadIn``. The interface
specification, section 1, gives every port with its timing.

=====  ===  ===  =====  =====  =====  ==================================================
Side   VDD  VSS  IOVDD  IOVSS  Total  Signal pads
=====  ===  ===  =====  =====  =====  ==================================================
West   1    1    0      0      23     adc_clk (middle of the ADC bus), adc0_d[11:0],
                                      adc1_d[7:0] (21)
North  1    1    1      0      17     adc1_d[11:8] (west end), pulse_gate[1:0],
                                      pulse_clk, spi_sclk, spi_cs_n, spi_mosi,
                                      spi_miso, rst_n, test_mode, scan_en (14)
East   2    2    1      1      24     out0_d[15:0], out0_valid, out0_clk (18)
South  2    2    1      2      26     core_clk (west end), out1_d[15:0], out1_valid,
                                      out1_clk (19)
All    6    6    3      3      90     72
=====  ===  ===  =====  =====  =====  ==================================================

The ``pulse_clk`` output was added so that the receiver of the pulse gates
gets their divided clock at the boundary. The gates change every other
``adc_clk`` cycle, and without that clock a receiver cannot tell which
``adc_clk`` edge launched them. The ring stays at 90 pads and the six VDD and
six VSS core pads are fixed, so the pad is taken from the IO supplies. One of
the four IOVSS pads goes, from the east side, which keeps one IOVDD and one
IOVSS next to its bus. The south side keeps both of its IOVSS pads because it
carries the core clock input beside an output bus. The ring is left with 3
IOVDD and 3 IOVSS pads for 40 outputs of 16 mA, and simultaneous switching in
the I/O ring is not analysed (section 11).

``pulse_gate[1:0]`` and ``pulse_clk`` are placed next to each other so that
their pad and wire delays match.

Pad instances are named ``u_pad_<port>`` for scalars and
``u_pad_<port>_<bit>`` for bus bits (``u_pad_adc0_d_11``). Supply pads are
named ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``,
``u_pad_iovdd_<side><n>`` and ``u_pad_iovss_<side><n>``, where the side is
n, e, s or w and the index counts from 0 on each side. Supply pads carry
``(* keep *)``.

===========
7 Floorplan
===========

7.1 Die
-------

The die is the core plus 710 um. The contributions per side are listed below.

=============================  ==========
Item                           Width (um)
=============================  ==========
Seal-ring offset               70
Bond pad                       70
Pad cell                       180
Core ring and clearance        35
Per side                       355
Both sides                     710
=============================  ==========

The core is sized from the routed design of run R17, which holds
1,029,207 um2 of standard cells (clock trees, repair buffers and antenna
diodes included, filler left out) and 1,801,229 um2 of SRAMs, 2,830,436 um2
in all. At 53% utilization that needs 5.340 mm2, a square of 2,311 um. On
the site and row grid (0.48 x 3.78 um) the core is 4,814 sites by 611 rows,
2,310.72 x 2,309.58 um or 5.337 mm2, and R17's cells and SRAMs fill 53.0% of
it. The die is 3,021.12 um square (9.127 mm2), with the core origin at
(355.20, 355.32) um on the track grid.

Each side has 3,021 - 2 x (140 + 180) = 2,381 um between the corner cells,
divided into equal pad slots. The pitch on each side is listed below.

=====  ====  ==========  ==========================
Side   Pads  Pitch (um)  Gap between pad cells (um)
=====  ====  ==========  ==========================
West   23    103.5       23.5
North  17    140.1       60.1
East   24    99.2        19.2
South  26    91.6        11.6
=====  ====  ==========  ==========================

Every gap takes I/O filler cells, so no supply pad abuts another pad.

7.2 Macro rows
--------------

The twelve macros (784.48 x 191.34 um each, 1.80 mm2) stand in two
columns, the state banks from x = 412.80 um and the accumulator banks from
x = 1,337.28 um, which leaves a gap of 140 um between the columns. The rows
are listed below from south to north, in um from the lower-left corner of
the core. R0 puts the pins on the south edge of a macro and MX on the north
edge.

=================  ===========  ==================================  =============
Rows (y, um)       Orientation  Contents                            Pins face
=================  ===========  ==================================  =============
0 to 136           -            south strip
136 to 327         MX           channel 1 S2, A2                    south channel
327 to 401         -            south channel, far-bank registers
401 to 592         R0           channel 1 S1, A1                    south channel
605 to 796         MX           channel 1 S0, A0                    engine band
796 to 1,512       -            engine band
1,512 to 1,703     R0           channel 0 S0, A0                    engine band
1,716 to 1,907     MX           channel 0 S1, A1                    north channel
1,907 to 1,981     -            north channel, far-bank registers
1,981 to 2,172     R0           channel 0 S2, A2                    north channel
2,172 to 2,310     -            north strip
=================  ===========  ==================================  =============

Every read capture register sits within 50 um of the pins of each macro it
captures from (section 10.2). The flow sets each capture register at the x
of its pins before global placement, a far-bank register in the middle rows
of its channel and a near-bank register in the second row beyond the halo,
and holds it there while the placer runs. Left free, the placer has no
reason to keep it there, because its D net comes from one macro pin or one
multiplexer and its Q net goes to one gate in the engine band, so every point
on that line is equally short, and density spreading carried 315 of the 512
registers past 50 um (release 1.1, run R28, the worst 706 um). In run R29,
with the seeds, the worst register stood 47.5 um from its pins at global
placement and 47.6 um in the routed layout, and runs R30 and R34 build the
same placement.

The bands follow the cell area that each held in run R17 on the earlier
2,255.5 x 2,256.7 um core, measured from its routed database and listed
below with the new sizes.

==============  ==============  ===========  ==========  ==============  ===========
Band            R17 size (um)   R17 cells    R17 fill    New size (um)   Fill at R17
==============  ==============  ===========  ==========  ==============  ===========
Engine band     610.0           776,289 um2  57%         715.9           47%
Each channel    58.1            37,112 um2   34%         73.3            27%
South strip     181.4           884 um2      0.2%        136.1           0.3%
North strip     175.3           28,346 um2   7%          137.5           9%
Central gap     100.2           50,669 um2   25%         140.0           18%
West strip      397.4           207,074 um2  23%         412.8           22%
East strip      189.0           92,983 um2   22%         189.0           22%
==============  ==============  ===========  ==========  ==============  ===========

The engine band holds three quarters of the logic, so it takes most of the
extra height. At the placement density of 0.60 it needs at least
776,289 / 0.5 / 2,310.72 = 672 um to stay below half full, and it gets
716 um. The strips above and below the macro field held almost nothing in
R17, so they give up 45 and 38 um. The south strip keeps room for the clock
trunk lane and the output registers of formatter 1 (section 7.3), and the
north strip for the SPI slave, the register file and the reset
synchronisers.

7.3 Strips, channels and the gap
--------------------------------

The areas outside the macro field hold the units next to their pads:

* The west strip (x below 408 um) holds the ADC domain, capture and both
  down-converters, against the ADC pads. The FIFOs and the scheduler sit at
  the west end of the engine band.
* The north strip (y above 2,177 um) holds the SPI slave, the register file
  and the reset synchronisers.
* The east strip (x above 2,127 um) holds formatter 0.
* The south strip (y below 131 um) holds the output and forwarded-clock
  registers of formatter 1, below the middle of its pads and west of the
  gap, and the clock entry. The rest of formatter 1 is placed freely,
  because its FIFO is written from the engine band.

Each channel holds the pin rows of four macros, two in each column, with
141 signal pins each (9 address, 64 write data, 64 read data, three
enables and the clock), 564 in all, and the 256 read capture registers of
its far banks. From each far channel about 300 signals (128 read data, the
rest write data, address and control) reach the engine band, half of them
along the channel to the gap and half to the side strips. The channel's
horizontal layers are Metal3 and Metal5 at a 0.42 um pitch, of which global
routing keeps 50% and 85%, or 3.2 tracks per um. The 150 signals of one
column take 47 um, and the 5 um halos on both sides bring that to 57 um,
which R17's 58 um channel only just held. The new channel of 73 um leaves
16 um for the hold delay cells that repair puts on the write data and
address.

The gap carries the inner half of each far channel's buses, about 150
signals, the clock spine and formatter 1's inputs (16 data, 16 pulse
number, 11 bin count and 3 control, 46 in all) on its way to the south
strip. Its vertical layers are Metal2 and Metal4 at a 0.48 um pitch, of
which global routing keeps 35% and 85%, or 2.5 tracks per um. The 130 um
inside the halos give 325 tracks for about 200 signals, 62% where R17's
gap would have carried the same signals at 89%. The gap carries soft
placement blockages along the macro rows, and only bus repeaters are placed
in it.

The clock trunk runs along the south strip at y = 68 um and the spine up
the gap to y = 2,240 um, in the middle of the north strip (section 8).
The power grid keeps the pitch of section 9. A strap pitch of 75.6 um on a
2,311 um core raises the mesh drop by the square of the span, about 5%
over the 2,256 um core of R17.

=================
8 Clock structure
=================

The core clock enters at the south-west pad. A root buffer drives a 4 um
TopMetal1 trunk east along the south strip, where the TopMetal1 straps stop,
and then north as a spine up the central gap. The wire delay of such a trunk
is below 10 ps, so only its drivers count. Rib drivers on the spine at the
south strip, south channel, engine band, north channel and north strip drive
repeated Metal5 ribs, and the tree builder builds the leaves below each rib
tap.

The insertion delay estimate for rising-edge sinks at the slow corner is
listed below.

=====================================  ==========
Segment                                Delay (ns)
=====================================  ==========
core_clk pad, rising                   0.37
Root buffer and trunk drivers          0.35
Rib driver                             0.20
Metal5 rib                             0.40
Three leaf levels                      0.90
Clock gate                             0.30
Sum                                    2.52
With 5% derate                         2.65
=====================================  ==========

The limit is 3.5 ns from the pad, with at most 0.6 ns skew. The pad falling
edge is 0.55 ns slower, so the two forwarded-clock divider flops take an early
tap near a rib driver and reach about 3.0 ns.

The SRAM rows block Metal1 to Metal4, so a leaf net whose registers lie
in two of the free bands between the rows would be routed round the end of a
row, at two to three times its span (run R25). Before the leaf trees are
built, each group of at least four registers that lies in another band than
its net's driver gets a band buffer at the group's centre, fed by a buffer
beside the driver, and is built as a tree of its own inside its band. The
clock gates stay where placement put them while the trees are built. The
subtrees below the taps and gates are then padded to within 0.12 ns of the
latest, and the SRAM clock pins are held 0.20 ns ahead of it, for the read
path and the write hold. An SRAM gets a buffer once it stands more than
0.06 ns past that lead, so that the SRAMs, which the skew counts, stand at
most 0.26 ns ahead at the tree's estimate. The skew over all core sinks
was 0.443 ns at that estimate (run R31), and 0.487 ns and 0.494 ns on the
routed and extracted layouts of runs R30 and R34.

The tree builder clusters the sinks below each tap into leaves of at most
eight sinks within 100 um, each driven by a ``sg13g2_buf_8``. A leaf driver
whose net carries registers and clock gates alone, at most eight of them
with the driver within 150 um (half the perimeter of their bounding box), is
then changed to a ``sg13g2_buf_4``, before the clock slew repair and the
subtree balance, so that both work on the smaller driver. A net with an
SRAM clock pin keeps its ``sg13g2_buf_8``. The tree builder adds no dummy
loads, and the subtree balance evens the insertion delay with buffers alone.

The ADC and SPI clocks get their own local trees in the west and north
strips. The ADC capture registers hang on a shallow branch next to the pads.
The ``pulse_clk`` divider flop and the gate registers are driven from one
branch so that their launch times match.

Registers that need not load in every cycle sit behind a clock gate,
``das_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on its test enable.
The gates of the core clock are listed below.

==============================  =============  =====  ==============================================
Registers                       Module         Gates  Enable
==============================  =============  =====  ==============================================
SRAM read captures              das_engine     8      A read of that bank group, one gate for each
                                                      channel, bank kind and side (near or far)
Pulse settings                  das_engine     2      Issue of bin 0 of a pulse, one gate for each
                                                      channel
Loop-state buffer entries       das_engine     26     ``loop_slot == k`` (section 2.5)
Loop settings in use            das_engine     2      ``first_at[26]``, one gate for each channel
Accumulator select, sum, write  das_engine     3      An accumulator access in flight
Bus registers                   das_formatter  2      The enabled cycle of the bus, one gate in each
                                                      formatter
Working, loop, memory window    das_regs       1      ``wr_strobe`` or ``mem_done``
Shadow                          das_regs       1      ``apply_start``
==============================  =============  =====  ==============================================

The working, loop and memory window registers are loaded by several writes,
so each keeps its own write enable behind the shared gate, because a write
of NCO0_LO must not load NCO0_HI. The formatter word FIFO entries keep a load
enable and no gate, because gating each entry congested the routing of
formatter 1 in the south strip. In the ADC domain, the configuration copy,
the pair registers and pulse descriptor of the capture unit, the tag,
descriptor, hold and output registers of each down-converter and every
channel FIFO entry have gates of their own.

==============
9 Power grid
==============

The grid is built from these layers:

* A core ring on TopMetal1 and TopMetal2 inside the pads.
* TopMetal2 horizontal straps across the core.
* TopMetal1 vertical straps, with gaps for the clock spine in the central gap
  and stopped at the south strip where the trunk runs.
* Metal5 straps over the macros, crossing their Metal4 ``VDD``, ``VDDARRAY``
  and ``VSS`` pins.
* Metal1 follow-pin rails on the standard-cell rows.

Signals route on Metal1 to Metal5, and only the clock trunk uses TopMetal1 for
a signal.

The grid is sized from the supply current. At an estimated peak of 100 mW and
1.25 times that, the current is 125 mW / 1.08 V = 116 mA per rail, or about
19 mA per core supply pad. A Metal1 rail of 0.44 um carries at most
0.42 x 0.44 = 0.185 mA (section 10.4). Where a rail meets a strap the via
stack feeds both directions, up to 0.37 mA, so each via level of the stack
needs at least three Via1 to Via4 cuts of 0.168 mA. The strap widths and
pitches are set in the grid script so that the static analysis meets the IR
and EM limits of section 10.4. The straps of each net stand 75.6 um apart
on both layers, 2.2 um wide on TopMetal1 and 16 um wide on TopMetal2.
TopMetal2 carries no signal, so its straps are wide enough that the mesh's
east-west gradient, which the sign-off solver passes into the Metal1 rails
(section 10.4), keeps the rails within their limit.

==========
10 Budgets
==========

10.1 Interfaces
---------------

The interface budgets at the slow corner are derived below. The output pad
takes about 4.2 ns into 10 pF. The core clock pad, and the ``adc_clk`` pad of
the same cell, has an input delay of 0.13 to 0.37 ns for a rising edge and
0.68 to 0.94 ns for a falling edge.

================  ==================  ===================================================
Path              Margin              Derivation (ns)
================  ==================  ===================================================
ADC input setup   about 5 ns          10.0 - 4.5 - 0.30 uncertainty - 0.37 pad
                                      + insertion - setup
ADC input hold    about 0.2 ns        1.0 + 0.13 pad - insertion to the capture flops
                  before repair       - hold - 0.05
Bus setup         5.26 ns before      12.77 - 7.0 - 0.51
                  pad mismatch
Bus hold          about 2.7 ns        4.26 - 0.55 falling-edge pad delay - 1.0 - 0.05
Pulse gate setup  6.4 ns before       15.0 - 8.0 - 0.60
                  pad mismatch
Pulse gate hold   3.4 ns              5.0 - 0.55 falling-edge pad delay - 1.0 - 0.05
SPI input         about 20 ns         40 - 18 - 1.2 - pad - setup + insertion
SPI output        about 17 ns         40 - 16 - 1.2 - 5.5 pad to pad
================  ==================  ===================================================

The bus registers update on the rising ``clk_core`` edge that follows each
rising edge of the forwarded clock, which toggles on the falling edge. Data
therefore change 4.26 ns (half a core period) after the forwarded clock rises,
and the receiver captures on the next rising edge of the forwarded clock,
12.77 ns (one and a half core periods) after the launch. The timing tool sees
a launch on every rising edge, so the bus paths carry
``set_multicycle_path -setup 2 -start`` and ``-hold 1 -start`` in clk_core
cycles from the bus registers, which gives exactly 12.77 ns.

The pulse gates have the same shape in ``clk_adc`` cycles and are timed
against ``pulse_clk``. The gates change 5.0 ns after ``pulse_clk`` rises and
are captured 15.0 ns after their launch, with ``-setup 2 -start`` and ``-hold 1
-start`` in clk_adc cycles. Both exceptions rest on testbench assertions that
the bus and gate registers change only in their enabled cycle. Because the
gates and ``pulse_clk`` leave through the same kind of path, their pad and tree
delays cancel except for the edge mismatch.

10.2 SRAM read
--------------

At the slow corner the macro clock-to-output is 6.52 ns at a realistic clock
slew and load. With 0.33 ns derate, 0.26 ns uncertainty and 0.33 ns scan-flop
setup the path takes 7.44 ns, and 8.51 - 7.44 = 1.07 ns is left for the wire,
or 0.75 ns behind the far-bank multiplexer. Every capture register must
therefore sit within about 50 um of the pins of its macro. These figures rest
on the kit's Liberty model of the macro and are estimates.

The distance is the Manhattan distance from the centre of the capture
register to the centre of each ``A_DOUT`` pin that reaches its D input,
directly for a near bank and through the bank-select multiplexer for a far
bank, so a far-bank register is held to both of its macros. The two pin rows
of a far channel stand 73.3 um apart (section 7.2), so a far-bank register
in the channel's middle rows lies about 37 um from each, and the limit leaves
about 13 um for its offset along the row and for legalisation. The floorplan
check measures all 512 registers on the placed and on the routed design and
fails on any register past 50 um.

10.3 SRAM hold
--------------

Write data need 0.9 to 1.1 ns of hold at the macro and the address 1.0 to
1.2 ns. About 900 delay cells are budgeted for the repair, in the far channels
and the engine band.

10.4 IR drop and electromigration
---------------------------------

Static IR drop must stay under 2% per rail at 1.25 times peak power, which is
1.6% at the power of the sustained workload (17.3 mV at 1.08 V). The design
has one level, so the whole budget belongs to ``das_chip``.

Every core supply segment and via must stay under 70% of the LEF DC limit
derated to 60% at 1.25 times peak power, that is under 0.42 times
``DCCURRENTDENSITY``. The limits per layer are listed below.

==============  ====================  ==============
Layer           DCCURRENTDENSITY      Limit
==============  ====================  ==============
Metal1          1.0 mA/um             0.42 mA/um
Metal2-Metal5   2.0 mA/um             0.84 mA/um
Via1-Via4       0.4 mA per cut        0.168 mA
TopVia1         1.4 mA per cut        0.588 mA
TopMetal1       15 mA/um              6.3 mA/um
TopVia2         10 mA per cut         4.2 mA
TopMetal2       16 mA/um              6.72 mA/um
==============  ====================  ==============

The segment currents come from the sign-off run's static solver. Its model
joins each standard cell's supply pin to every rail node under the pin at
1 mOhm, so a Metal1 rail covered by cells conducts along its length about
30 times better than its metal, and the lateral current of the grid's
gradient runs through the short rail pieces between cells. On such a piece
the solver's current exceeds what the rail's own cells and the Via1 stacks
at its ends carry (development run R31: 0.153 mA on a 1.6 um piece between
stacks that carry 0.031 and 0.033 mA). The Metal1 follow-pins are therefore
also judged by a solve of each rail on its own metal: every cell's current
enters at its supply terminal, and each Via1 stack holds the rail at the
solver's voltage there. Both figures are reported. With the TopMetal2
straps at 16 um (section 9) the solver's own rail currents meet the limit
as well: run R34 read its worst Metal1 rail piece at 0.3545 mA/um on VSS
(margin 15.6%) and 0.3619 mA/um on VDD (13.8%), against 0.4239 mA/um with
6 um straps (run R30).

The SRAMs need about 300 pJ per bin update at the typical corner (68.9 pJ per
read and 80.0 pJ per write, two of each), about 30 mW at full rate. Peak core
power is expected near 80 to 100 mW. Both figures are estimates from the
typical-corner macro model, and for revision C the figures measured in its
release run will replace them.

=========================
11 Risks and open items
=========================

The known risks and open items are:

1. The SRAM read path leaves 0.75 to 1.07 ns after 6.52 ns of clock-to-output.
2. The engine pipeline is laid out for 12 iterations, which fill the
   31-cycle budget exactly. The design runs at 10, and more than 12 needs a
   new latency plan.
3. About 1,000 bus signals converge on the engine past the macro rows and
   under the Metal5 straps.
4. The output pads drive 10 pF beyond their Liberty limit of 2.1 pF at the
   slow corner, inside their tables (up to 15 pF). Each outside pad pin is
   listed as a macro pin held to its tables, with the 10 pF load of this
   specification as the reason.
5. ADC input hold at the slow corner is about 0.2 ns before repair.
6. Simultaneous switching of the 40 outputs of 16 mA on 3 IOVDD and 3 IOVSS
   pads is not analysed by the project.
7. The supply EM check judges the Metal1 rails on the sign-off solver's
   currents, which its pin model inflates (section 10.4). Run R34 reads them
   at a margin of 13.8% (VDD) and 15.6% (VSS), and 51.6% and 47.7% on the
   rails' own metal; the margin follows the mesh's east-west gradient, so a
   change of the grid or the pads must be judged again.

================
12 Spare cells
================

12.1 Groups
-----------

The core carries groups of unused standard cells, so that a small logic fix
after tape-out can be made in the metal and via masks alone. Each group
holds the gates of a short repair, a buffer and one scan flip-flop for each
clock domain with a register in its reach. Every spare instance and net has
a name that begins with ``spare_``, and the flow's checks and counts tell
them apart by that prefix.

Every group holds one set of the gates below. A group that serves more than
300 registers holds a second set, which gives the dense parts of the engine
band more spares than the strips. A group also holds one
``sg13g2_sdfrbpq_1`` for each of clk_core, clk_adc and clk_spi that has a
register within 150 um of the group. The cells of one set are listed below.

==================  ======  =========================
Cell                Count   Use
==================  ======  =========================
sg13g2_inv_1        1       inversion
sg13g2_nand2_1      1       two-input gate
sg13g2_nor2_1       1       two-input gate
sg13g2_a21oi_1      1       AND-OR-invert
sg13g2_xor2_1       1       parity and comparison
sg13g2_mux2_1       1       selection
sg13g2_buf_2        1       repeater or delay
==================  ======  =========================

12.2 Count
----------

Revision C's layout gets its groups by the same rules, and its counts will
come from its release run. The counts below are those of release 1.4. Runs R38
and R39, the three builds of release 1.4's base, inserted 1,126 spare cells in
87 groups: 70 groups from the cover, five of them with a second set, and 17
groups of one set for the 26 registers that the first legalisation left
farther than 140 um from every group (section 12.3). Every one of them was
still in the routed and filled layout. The 772 gates and flops are 2.0% of the
38,900 logic cells, and 2.9% with their tie cells. The count of each cell type
is listed below. Release 1.2 (R30, R34 and R36) carried 892 spare cells in 69
groups.

==================  ======
Cell                Count
==================  ======
sg13g2_inv_1        92
sg13g2_nand2_1      92
sg13g2_nor2_1       92
sg13g2_a21oi_1      92
sg13g2_xor2_1       92
sg13g2_mux2_1       92
sg13g2_buf_2        92
sg13g2_sdfrbpq_1    128
sg13g2_tielo        268
sg13g2_tiehi        86
Total               1,126
==================  ======

The spare flops divide among the clock domains as follows.

==========  ===================  ===========
Domain      Root net             Spare flops
==========  ===================  ===========
clk_core    core_clk_core        75
clk_adc     adc_clk_core         47
clk_spi     spi_sclk_core        6
==========  ===================  ===========

The groups of runs R38 and R39 lie in the bands of the floorplan as
listed below, at global placement. Logic counts every standard cell of the design that
is not a spare, tap, tie, filler, decap or antenna cell.

===============  ======  ======  ======
Band             Logic   Groups  Spares
===============  ======  ======  ======
West strip       7,300   12      154
East strip       1,427   6       73
South strip      84      1       12
South channel    1,233   8       96
Engine band      26,897  51      686
North channel    1,956   8       96
North strip      0       1       9
Central gap      3       0       0
===============  ======  ======  ======

12.3 Placement
--------------

The groups are inserted after the scan chains are stitched and the design
is legalised once, so that the cover is taken on the places that the
registers keep. Candidate sites lie on a 15 um grid over the core,
and a site is free when a group of 30 um by six rows, with a margin of 5 um,
stands clear of the SRAMs, their 5 um halo and every placement blockage. Of
the free sites, the one that covers the most registers not yet covered
within 140 um is taken, until every register is covered, and a group whose
registers all lie within reach of another group is then dropped. Each band
with a free site and no group yet gets one at the site nearest its logic,
because placement repair moves cells into bands that global placement left
empty. The cells of a group are set side by side in rows of up to 30 um, and
detailed placement legalises them with the rest of the design.

A group's cells fill its rows from the site's lower-left corner, and
legalisation moves them, so a register within 140 um of a site can end
farther from the group's centre. After that legalisation each register
farther than 140 um from every group's centre is found by query, and gets
a group of one set at the free site nearest to it, within 150 um; a
second legalisation places those groups. In release 1.2 (R34 and R36) the
cover was taken on global placement's own places, and legalisation then
moved a register of the CORDIC vector stage 3 into the soft-blocked gap
beside an SRAM row, 185.7 um from every group in the final layout.

The central gap between the SRAM columns carries soft blockages at the
height of the SRAM rows and holds only bus repeaters (section 7.3), so it
takes no group. The floorplan check reports the logic cells that
legalisation puts there and their distance to a group, and does not fail
them. It fails a database on which any other band that holds logic has no
spare cell.

12.4 Ties and protection
------------------------

Every input of a spare gate, and the D, SCD and SCE inputs of a spare flop,
are tied low, and RESET_B is tied high. Each group has tie cells of its own,
each driving at most eight inputs. All outputs are left open.

The spare gates, their tie cells and the tie nets are dont_touch in the
database, so that repair neither sizes nor removes them. Their supply pins
are joined as the groups are inserted, since global_connect passes over
dont_touch cells. The spare flops are not dont_touch, because the tree
builder stops at a dont_touch sink. Their CLK pins sit on the ungated root
net of their domain, so the clock tree balances them with the other
registers and a change that uses one needs no clock edit.

12.5 Metal-only change
----------------------

A change that uses spares keeps every base layer and edits the routed
database as follows.

1. Clear dont_touch on the spare cells and tie nets to be used, since a pin
   of a dont_touch net cannot be disconnected.
2. Open an incremental route with ``global_route -start_incremental``.
3. Disconnect the used inputs from their tie nets and connect the spare's
   pins to the changed nets. An input that stays unused keeps its tie.
4. Remove the routing of every touched net with ``odb::dbWire_destroy``.
5. Close with ``global_route -end_incremental`` and route the touched nets
   with ``detailed_route``.
6. Extract again and repeat the sign-off run and the project's checks.

A spare flop that takes state keeps its clock, and its reset pin is moved
from the tie to the reset net of its domain where the change needs one.

12.6 Scan
---------

The spare flops are not in the scan chains. They hold no state that a test
could observe, since their outputs drive nothing, and a flop stitched into a
chain would have to be cut out of it by the metal change that uses it. The
floorplan check leaves them out of its scan flop counts by their names.

12.7 Revision B
---------------

Revision B was a metal-only change of the base layout, made through 11 of
its spare gates with no cell added, removed or moved, and it made up
releases 1.3 and 1.4. Release 1.3 made it on release 1.2's layout as run R36
built it, and release 1.4 on the base that ``make`` repeats (run R39). It
held ``pulse_gate[0]`` at 0 in the last pair of every period and changed ID
from 0xDA52 to 0xDA53. Both releases are built from their own commits
(commit 3662ac2 for release 1.4), which also hold the change's stage script,
source patches and sign-off configuration.

Since revision C the function is part of the RTL. ``das_capture`` clears
``gate0_next`` whenever the next value of ``pair_last_q`` is 1, and
``das_regs`` returns 0xDA53 for ID. The interface specification, sections
3.1 and 4.2, gives both functions at the pins.
