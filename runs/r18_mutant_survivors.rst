..
   ------------------------------------------------------------------
   r18_mutant_survivors.rst : the four mutant survivors of R02
   ------------------------------------------------------------------

####################
R18 Mutant survivors
####################

1 Run
=====

``signoff run signoff/das_chip.toml --only lock,design,bench,coverage,mutants
-j 4`` was run twice on the RTL of 4757e4e, first with the bench and cases of
4757e4e and then with the bench, model and cases of this change. They took
3 min 19 s and 3 min 23 s.

The survivors were also studied outside the repository, on copies of the RTL
with one change each and on a bench built from the mutated netlist of the
sign-off run (``mutants/mutated.v``, one mutant chosen by ``+signoff_mutant``),
with the same Verilator options as the bench check. ``python3
model/gen_cases.py --check`` and ``python3 model/check_model.py`` passed on
the final files. Gate-level simulation was not run.

2 Result
========

Both runs passed every item and drew the same mutants. The final run ended
with these lines::

   PASS  bench        16 of 16 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 202 s
   note: survivor 6 (all): rtl/das_formatter.v:110: u_core.u_fmt1.read_pointer[1] inverted (Yosys's $aldff, pin Q, bit 1 of 3)
   note: survivor 11 (all): rtl/das_sync.v:16: u_core.u_regs.u_sync_apply_ack.stage1_q is never reset
   note: survivor 17 (all): rtl/das_engine.v:650: u_core.u_engine.loop_ki_shift0[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
   note: survivor 23 (all): rtl/das_scheduler.v:301: u_core.u_scheduler.issue_pulse_num[15] stuck at 0 (Yosys's $dff, pin Q, bit 15 of 16)
   note: survivor 95 (control): rtl/das_scheduler.v:83: u_core.u_scheduler.slot_channel is never reset
   note: survivor 99 (control): rtl/das_formatter.v:258: u_core.u_fmt1.desc_valid stuck at 0 in '~desc_valid', in the logic of u_core.u_fmt1.pad_now
   note: survivor 109 (control): rtl/das_regs.v:186: the value after 'core_reset_count <= core_reset_count - 4'd1;' stuck at 0 in 'else if (command_core_reset) begin', in the logic of u_core.u_regs.core_soft_rst

The items gave ``all: 86.667 % (at least 85), 26 of 30 caught`` and
``control: 85 % (at least 70), 17 of 20 caught``, as before. No bench run
fails.

3 Diagnosis and fix
===================

3.1 KI_SHIFT bit 0 of channel 0 (mutant 17)
-------------------------------------------

The engine uses the bit, and model and RTL agree on odd and even shifts on
both channels. The cases already ran KI_SHIFT 3, 1 and 2 on both channels and
7 on channel 0 alone, and loop_gains now adds 4 (KI 120) before pulse 9 and 0
(KI 3) before pulse 11 on both channels, with full state words read at the
end. An RTL copy that inverts the bit where the sample settings read it fails
at pulse 1 bin 1 in loop_gains (0x023F against 0x022B), sustained and
min_range.

The mutant survives because it inverts pin Q of a flop whose hold path is a
multiplexer on its own output, so between loads the stored bit toggles every
core cycle and reads right on every second cycle after the load. The
scheduler gives channel 0 every even slot and channel 1 every odd one, and the
register is loaded by bin 0 of channel 0, so each later bin of channel 0 reads
it an even number of cycles after the load. An RTL copy with exactly this
behaviour passes all eleven runs. A core reset clears the engine pipeline and
the channel FIFO, which reopens only at a bin 0, and an ADC reset leaves the
slot parity alone, so no input can show the mutant at the ports. It is
equivalent.

3.2 Bit 15 of the pulse number (mutant 23)
------------------------------------------

The bit first appears at pulse 32,768. The shortest effective period is 16
pairs (320 ns), so the earliest header with the bit comes 10.49 ms after the
ADC reset, and no register presets or advances the pulse number otherwise. The
new case pulse_wrap keeps both channels off from pulse 1 and turns them on
from pulse 32,766 to 32,775, so its headers run from 0x7FFE to 0x8007. It
passes on the RTL and kills the mutant (``word 36 (header word 0 after pulse
32767): got 0000, expected 8000``).

The run costs more than the sign-off can carry. The times of the run are listed
below.

=====================================  ===========  ============
Bench                                  Simulated    CPU
=====================================  ===========  ============
RTL (as the bench check builds it)     10,506.6 us  8.4 s
Mutated netlist, no mutant on          10,506.6 us  11.5 s
=====================================  ===========  ============

The mutant runner limits each run to 12 s of CPU, so the run would have no
margin there, and the eleven runs of the bench take 1.45 ms together. The
case is therefore not among the sign-off runs and is started by hand with
``+test=pulse_wrap``.

3.3 Formatter 1 read pointer and descriptor term (mutants 6 and 99)
-------------------------------------------------------------------

The formatter loads ``outX_d`` only with a word, so the bus holds its last
word while ``outX_valid`` is low, and 0x0000 after ``rst_n``. The interface
specification (section 5.2) now states this, and the bus receiver checks
``outX_d`` at every rising ``outX_clk`` without a word. An RTL copy that loads
``outX_d`` in every bus cycle fails the new check at once (``out0_d is 0000
while out0_valid is low, expected the last word 0675``) and passed the old
bench.

Neither mutant changes the bus, so the check does not kill them. Sampled at
every rising ``out1_clk`` in min_range, reset_core, reset_adc and host_mem,
``out1_valid`` and ``out1_d`` were identical with and without each mutant.
Mutant 6 inverts pin Q of a read-pointer bit with a hold multiplexer, so the
pointer is wrong only in the cycles between bus cycles, and the formatter
reads the FIFO head, pops and loads the bus only in bus cycles. Mutant 99
differs only while an older pulse still sends data and the descriptor of a
newer, padded pulse waits. The bus sends a word every 17.02 ns and a channel
delivers a bin every 20 ns, so the 34 ns of a header are made up within 12
bins, and with at least 16 bins a pulse has left the bus before the next bin 0
arrives. No run reached that state in any cycle. Both mutants are equivalent.

3.4 Apply-acknowledge synchroniser, first stage (mutant 11)
-----------------------------------------------------------

Every reset that clears this synchroniser also clears the acknowledge toggle
in the ADC domain at the same instant, because both come from the same
crossing reset, and the core side leaves reset only two core_clk edges after
that reset is released. The first stage therefore samples 0 before the
release, with or without its own reset. Only with ``test_mode`` at 1, where
``rst_n`` clears the flops directly, could a pulse shorter than one core cycle
leave the stage at 1, and then APPLY_PENDING would read 1 for one core cycle
right after the release. No SPI frame can reach the core in that cycle,
because the SPI logic is also cleared by ``rst_n``. The mutant is equivalent.

The sign-off tool has no way to declare a single mutant equivalent. Its only
exemption, ``[[mutants.keep]]``, takes a whole module out of the draw and would
drop every synchroniser mutant, so it was not proposed.

4 Figures
=========

The figures of the two runs are listed below. Bench CPU is the sum over the
eleven runs, and repeated runs of either bench on the loaded machine varied
between 1.4 s and 2.2 s.

=========================  ==============  ==============
Figure                     Before          Final
=========================  ==============  ==============
Mutants, all               26 of 30        26 of 30
Mutants, control           17 of 20        17 of 20
Lines covered              98.66%          98.66%
Branches covered           98.02%          98.02%
Bench, simulated           1,425.8 us      1,449.8 us
Bench, CPU                 1.53 s          1.56 s
=========================  ==============  ==============

5 Open
======

The four survivors of the item ``all`` stay listed.

* Bit 15 of the pulse number (mutant 23) is killed only by pulse_wrap, which
  is too slow for the mutant runner's limit.
* The read-pointer bit of formatter 1 (mutant 6), the first stage of the
  apply-acknowledge synchroniser (mutant 11) and KI_SHIFT bit 0 of channel 0
  (mutant 17) are equivalent and cannot be killed by a test.

Of the control survivors, the descriptor term of formatter 1 (mutant 99) is
equivalent at every allowed configuration. The scheduler's slot parity
without reset (mutant 95) and the soft-reset counter (mutant 109) were not
studied.
