# ------------------------------------------------------------------
# das_chip.common.toml : corners, modes, timing and crossings of das_chip
# ------------------------------------------------------------------

# Included by das_chip.toml. Revisions A, B and C share every port,
# clock, mode and crossing.

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# The pad cells' own Liberty at each corner of the limits
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/das_chip_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/das_chip_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/das_chip_shift.sdc"]

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Board drivers on every input pad, clocks included
[[timing.port]]
name   = ["core_clk", "adc_clk", "spi_sclk", "adc0_d*", "adc1_d*", "spi_mosi", "spi_cs_n", "rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# The same 10 pF board load as the buses and gates
[[timing.port]]
name    = ["spi_miso"]
load_ff = 10000

# Tester timing in scan shift
[[timing.port]]
name     = ["adc0_d*", "adc1_d*", "spi_mosi", "spi_cs_n"]
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name      = ["out0_*", "out1_*", "pulse_gate*", "pulse_clk", "spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# The output pads drive the board directly. Their Liberty allows about
# 2.1 pF at the slow corner, while their delay tables reach 15 pF.
[[timing.macro_pin]]
name   = ["u_pad_out0_*/pad", "u_pad_out1_*/pad", "u_pad_pulse_*/pad", "u_pad_spi_miso/pad"]
reason = "the specification's 10 pF board load on every output, inside the pad's delay tables"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain changes clock domain, reset tied inactive"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Test modes come first: the reset synchronisers are bypassed by
# test_mode, so the tester drives every asynchronous clear from the pin
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "in capture the reset synchronisers are bypassed and rst_n is held static by the tester between capture pulses"

# SCLK runs only inside frames, so the SPI logic has no clock to
# synchronise a release with. rst_n may rise at any time, also inside a
# frame. The slave serves a frame only if the core saw spi_cs_n high
# when rst_n rose or since, and its registers load only in a served
# frame, so a release inside a frame, even close to an SCLK edge,
# changes no register that the core reads.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func"]
reason = "a frame in progress when rst_n rises is ignored whole (interface specification, sections 2.3 and 8), so the release of the SPI clears can only disturb the counters of a frame that loads nothing; between frames spi_sclk is idle"

# spi_cs_n is asynchronous to clk_core. It reaches the core through one
# das_sync only; in the SPI logic it clears the frame logic between
# frames, where it falls at least 22 ns before the first rising edge.
[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.u_sync_cs_n.*"]
reason = "chip select into a two-flop das_sync on core_clk that runs through the reset"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func"]
reason = "spi_cs_n clears the frame logic while spi_sclk is idle, at least 22 ns before the first rising edge of a frame and after its last one (interface specification, section 2.2)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_spi.cs_seen"]
gated_by = ["spi_cs_n"]
reason   = "level set once after rst_n, into a two-flop das_sync on spi_sclk that the frame clear resets between frames"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_regs.core_soft_rst", "u_core.u_regs.adc_soft_rst"]
modes  = ["func"]
reason = "the pin and the 16-cycle soft-reset pulses assert asynchronously and are released through a das_reset_sync in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo0.wr_ptr_gray", "u_core.u_fifo0.wr_ptr_bin[3]", "u_core.u_fifo0.rd_ptr_gray",
          "u_core.u_fifo1.wr_ptr_gray", "u_core.u_fifo1.wr_ptr_bin[3]", "u_core.u_fifo1.rd_ptr_gray",
          "u_core.u_fifo0.overflow_q", "u_core.u_fifo1.overflow_q",
          "u_core.u_regs.apply_req_toggle", "u_core.u_capture.ack_toggle_q",
          "u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle", "u_core.u_regs.rd_ack_toggle"]
reason = "Gray-coded FIFO pointers (synthesis merged the top bit of the binary write pointer with the equal Gray bit), sticky overflow levels and handshake toggles, each into a two-flop das_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.shadow_chan_en", "u_core.u_regs.shadow_nco_step0", "u_core.u_regs.shadow_nco_step1",
          "u_core.u_regs.shadow_period", "u_core.u_regs.shadow_bin_offset", "u_core.u_regs.shadow_bin_count",
          "u_core.u_regs.shadow_gate_width", "u_core.u_regs.shadow_gate_delay"]
reason = "the shadow is held while an apply is pending and the ADC copy loads it only under the synchronised request toggle, or on the first cycle after the ADC-side reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo0.g_entry[*].entry_q", "u_core.u_fifo1.g_entry[*].entry_q"]
reason = "FIFO words are read only once the synchronised Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.wr_addr", "u_core.u_spi.wr_data", "u_core.u_spi.rd_addr"]
reason = "the SPI holding registers are stable from their toggle until the next frame, and the core reads them on the synchronised toggle edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.rd_data"]
reason = "the core's read data is held from its acknowledge toggle and the SPI side loads it at edge 16 only when the synchronised acknowledge matches"

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------

# Scan replacement, chain stitching and lockup latches come after
# synthesis; the chains reuse the RTL's ports and scan-out multiplexers
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis and are compared in functional mode"
