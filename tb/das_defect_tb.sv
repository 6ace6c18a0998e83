// ------------------------------------------------------------------
// das_defect_tb.sv : directed tests of revision C faults
// ------------------------------------------------------------------
`timescale 1ns/1ps

module das_defect_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam real CORE_PERIOD  = 8.5106;
  localparam real ADC_PERIOD   = 10.0;
  localparam real SPI_PERIOD   = 40.0;
  localparam real SPI_CS_HOLD  = 18.0;
  localparam real ADC_HOLD     = 2.0;
  localparam real RESET_LENGTH = 300.0;
  localparam real RUN_LIMIT    = 400.0e3;

  localparam int  PULSE_DEPTH  = 512;
  localparam int  WORD_DEPTH   = 64;

  // Registers
  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] COMMAND     = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] CHAN_EN     = 7'h08;
  localparam logic [6:0] PERIOD      = 7'h09;
  localparam logic [6:0] BIN_OFFSET  = 7'h0A;
  localparam logic [6:0] BIN_COUNT   = 7'h0B;
  localparam logic [6:0] GATE_WIDTH  = 7'h0C;
  localparam logic [6:0] NCO0_HI     = 7'h0F;
  localparam logic [6:0] NCO1_HI     = 7'h11;
  localparam logic [6:0] ACC_PULSES  = 7'h1B;
  localparam logic [6:0] MEM_ADDR    = 7'h20;
  localparam logic [6:0] MEM_DATA0   = 7'h21;

  // COMMAND bits
  localparam logic [15:0] APPLY      = 16'h0001;
  localparam logic [15:0] CORE_RESET = 16'h0002;
  localparam logic [15:0] ADC_RESET  = 16'h0004;
  localparam logic [15:0] ACC_ARM0   = 16'h0008;
  localparam logic [15:0] ACC_ARM1   = 16'h0010;
  localparam logic [15:0] MEM_READ   = 16'h0020;
  localparam logic [15:0] MEM_WRITE  = 16'h0040;

  // STATUS bits
  localparam int APPLY_PENDING = 0;
  localparam int ACC_DONE0     = 1;
  localparam int ACC_DONE1     = 2;
  localparam int ACC_ARMED0    = 3;
  localparam int ACC_ARMED1    = 4;
  localparam int MEM_BUSY      = 5;
  localparam int MEM_REFUSED   = 6;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        core_clk  = 1'b0;
  logic        adc_clk   = 1'b0;
  logic [11:0] adc0_d    = 12'h000;
  logic [11:0] adc1_d    = 12'h000;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b0;
  logic        spi_mosi  = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;

  wire  [15:0] out0_d;
  wire         out0_valid;
  wire         out0_clk;
  wire  [15:0] out1_d;
  wire         out1_valid;
  wire         out1_clk;
  wire  [1:0]  pulse_gate;
  wire         pulse_clk;
  wire         spi_miso;

  das_chip dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .adc0_d     (adc0_d),
    .adc1_d     (adc1_d),
    .out0_d     (out0_d),
    .out0_valid (out0_valid),
    .out0_clk   (out0_clk),
    .out1_d     (out1_d),
    .out1_valid (out1_valid),
    .out1_clk   (out1_clk),
    .pulse_gate (pulse_gate),
    .pulse_clk  (pulse_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  string test_name = "";
  int    errors    = 0;
  bit    trace     = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("defect-bench: %s: ERROR at %0.1f ns: %s", test_name, $realtime, message);
  endtask

  task automatic finish_test();
    $display("defect-bench: %s end of run at %0.1f us", test_name, $realtime / 1000.0);
    if (errors == 0)
      $display("defect-bench: %s PASS", test_name);
    else
      $display("defect-bench: %s FAIL, %0d errors", test_name, errors);
    $finish;
  endtask

  // The limit is read again when it runs out, so a long test may raise it
  realtime run_limit = RUN_LIMIT;

  initial begin : watchdog
    while ($realtime < run_limit)
      #(run_limit - $realtime);
    fail("run exceeded its simulated time limit");
    finish_test();
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // Edges are placed from the start time, so the core period holds to
  // the picosecond over the run
  initial begin : core_clock
    longint edge_count;
    edge_count = 0;
    #(1.3);
    forever begin
      core_clk   = ~core_clk;
      edge_count = edge_count + 1;
      #(1.3 + edge_count * CORE_PERIOD / 2.0 - $realtime);
    end
  end

  initial begin : adc_clock
    #(0.5);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Pulse starts
  // ------------------------------------------------------------------

  // pulse_number counts as the headers do. The host program sets it to
  // -1 at every ADC-domain reset that it starts.
  event    pulse_start;
  int      pulse_number = -1;
  int      gate_rises   = 0;
  realtime last_adc_rise = 0.0;
  realtime pulse_edge   = 0.0;

  always @(posedge adc_clk)
    last_adc_rise = $realtime;

  always @(posedge pulse_gate[0]) begin
    if (rst_n) begin
      pulse_edge   = last_adc_rise;
      pulse_number = pulse_number + 1;
      gate_rises   = gate_rises + 1;
      -> pulse_start;
    end
  end

  // ------------------------------------------------------------------
  // ADC samples
  // ------------------------------------------------------------------

  // A tone at a quarter of the ADC rate, 45 degrees on channel 0 and
  // -45 degrees on channel 1 against an NCO step of a quarter turn. It
  // starts at sample 0 of every pulse and stops after play_length
  // samples. The zero tail keeps bin 0 free of the previous pulse, so
  // every pulse that starts from zero state sends the same words.
  int         play_length   = 38;
  bit         pulse_started = 1'b0;
  int         play_index    = -1;
  logic [1:0] tone_phase;

  always @(posedge pulse_gate[0])
    pulse_started = 1'b1;

  always @(posedge adc_clk) begin
    #(ADC_HOLD);
    if (pulse_started) begin
      pulse_started = 1'b0;
      play_index    = 0;
    end
    if (!rst_n)
      play_index = -1;
    if (play_index >= 0 && play_index < play_length) begin
      tone_phase = play_index[1:0];
      adc0_d     = (tone_phase == 2'd0 || tone_phase == 2'd3) ? 12'd1000 : -12'sd1000;
      adc1_d     = (tone_phase == 2'd0 || tone_phase == 2'd1) ? 12'd800  : -12'sd800;
      play_index = play_index + 1;
    end
    else begin
      adc0_d     = 12'h000;
      adc1_d     = 12'h000;
      play_index = -1;
    end
  end

  // ------------------------------------------------------------------
  // Bus receivers
  // ------------------------------------------------------------------

  // Every received pulse is kept with its header and words. The stream
  // is framed by the bin count of header word 1, pad words included.
  logic [15:0] header0     [0:1][0:PULSE_DEPTH-1];
  logic [15:0] header1     [0:1][0:PULSE_DEPTH-1];
  logic [15:0] words       [0:1][0:PULSE_DEPTH-1][0:WORD_DEPTH-1];
  int          word_count  [0:1][0:PULSE_DEPTH-1];
  int          pulses      [0:1];
  int          headers     [0:1];
  int          frame_state [0:1];
  int          remaining   [0:1];

  initial begin
    for (int bus = 0; bus < 2; bus++) begin
      pulses[bus]      = 0;
      headers[bus]     = 0;
      frame_state[bus] = 0;
      remaining[bus]   = 0;
    end
  end

  task automatic receive(input int bus, input logic [15:0] word);
    int index;
    if ((^word) === 1'bx) begin
      fail($sformatf("bus %0d sent the unknown word %h", bus, word));
      return;
    end
    index = pulses[bus];
    if (trace)
      $display("defect-bench: %s: bus %0d word %04h at %0.1f ns", test_name, bus, word, $realtime);
    if (index >= PULSE_DEPTH) begin
      fail($sformatf("bus %0d sent more than %0d pulses", bus, PULSE_DEPTH));
      return;
    end
    case (frame_state[bus])
      0: begin
        header0[bus][index]    = word;
        word_count[bus][index] = 0;
        frame_state[bus]       = 1;
        headers[bus]           = index + 1;
      end
      1: begin
        header1[bus][index] = word;
        remaining[bus]      = word[10:0];
        if (word[10:0] == 0 || word[10:0] > WORD_DEPTH) begin
          fail($sformatf("bus %0d header word 1 %04h of pulse %0d", bus, word, header0[bus][index]));
          remaining[bus] = 0;
        end
        frame_state[bus] = (remaining[bus] == 0) ? 0 : 2;
        if (frame_state[bus] == 0)
          pulses[bus] = index + 1;
      end
      default: begin
        words[bus][index][word_count[bus][index]] = word;
        word_count[bus][index]++;
        remaining[bus]--;
        if (remaining[bus] == 0) begin
          frame_state[bus] = 0;
          pulses[bus]      = index + 1;
        end
      end
    endcase
  endtask

  always @(posedge out0_clk)
    if (rst_n && out0_valid === 1'b1)
      receive(0, out0_d);

  always @(posedge out1_clk)
    if (rst_n && out1_valid === 1'b1)
      receive(1, out1_d);

  always @(negedge rst_n) begin
    frame_state[0] = 0;
    frame_state[1] = 0;
  end

  // A pad is 0x0000, and no data word follows it. The tone never gives
  // a phase word of 0x0000, so every zero word is taken as a pad.
  function automatic bit padded(input int bus, input int index);
    return words[bus][index][word_count[bus][index] - 1] == 16'h0000;
  endfunction

  function automatic bit whole(input int bus, input int index);
    for (int bin = 0; bin < word_count[bus][index]; bin++)
      if (words[bus][index][bin] == 16'h0000)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_padding(input int bus, input int index);
    bit pad_seen;
    pad_seen = 1'b0;
    for (int bin = 0; bin < word_count[bus][index]; bin++) begin
      if (words[bus][index][bin] == 16'h0000)
        pad_seen = 1'b1;
      else if (pad_seen)
        fail($sformatf("bus %0d pulse %0d: data word %04h in bin %0d follows a pad word",
                       bus, header0[bus][index], words[bus][index][bin], bin));
    end
  endtask

  task automatic wait_pulses(input int bus, input int count, input real limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (pulses[bus] < count && $realtime < deadline)
      #(100.0);
    if (pulses[bus] < count)
      fail($sformatf("bus %0d: %0d pulses after %0.1f us, expected %0d", bus, pulses[bus], limit / 1000.0, count));
  endtask

  // ------------------------------------------------------------------
  // SPI host
  // ------------------------------------------------------------------

  // Mode 0 frame with rising edge k at 40k ns after spi_cs_n falls.
  // MOSI moves 10 ns after each rising edge, MISO is sampled just
  // before each one, and spi_cs_n rises 18 ns after the last edge.
  bit miso_quiet = 1'b0;

  task automatic spi_frame(input int length, input logic [31:0] frame, output logic [15:0] data);
    data = 16'h0000;
    if (spi_miso !== 1'b0)
      fail("spi_miso is not 0 before the frame");
    spi_cs_n = 1'b0;
    #(10.0);
    spi_mosi = frame[length-1];
    #(SPI_PERIOD - 10.0);
    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      if (length == 32 && edge_number > 16)
        data = {data[14:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b before rising edge %0d of a %0d-bit frame", spi_miso, edge_number, length));
      spi_sclk = 1'b1;
      if (edge_number == length) begin
        #(SPI_CS_HOLD);
        spi_cs_n = 1'b1;
        #(SPI_PERIOD / 2.0 - SPI_CS_HOLD);
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        #(SPI_PERIOD / 2.0);
      end
      else begin
        #(10.0);
        spi_mosi = frame[length-1-edge_number];
        #(SPI_PERIOD / 2.0 - 10.0);
        spi_sclk = 1'b0;
        #(SPI_PERIOD / 2.0);
      end
    end
    #(2.0 * SPI_PERIOD);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame(24, {8'h00, 1'b1, address, value}, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame(32, {1'b0, address, 8'h00, 16'h0000}, value);
  endtask

  always @(spi_miso)
    if (miso_quiet && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b in a frame begun in reset", spi_miso));

  task automatic poll_status(input int bit_number, input logic level, input int limit, output logic [15:0] status);
    for (int attempt = 0; attempt < limit; attempt++) begin
      spi_read(STATUS, status);
      if (status[bit_number] === level)
        return;
    end
    fail($sformatf("STATUS bit %0d is not %b after %0d reads (STATUS %04h)", bit_number, level, limit, status));
  endtask

  task automatic pin_reset();
    rst_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(100.0);
  endtask

  // ------------------------------------------------------------------
  // Test: ADC_RESET while bin 0 is in the engine
  // ------------------------------------------------------------------

  // Both channels stream 16 bins at O = 0 and P = 23. For each offset,
  // COMMAND.ADC_RESET is written with SPI edge 24 that many core cycles
  // after the capture of the last sample of bin 0 of pulse 7. Each bus
  // must then go on with pulse 0, whole and equal to a zero-state pulse,
  // after pulse 6 or a padded pulse 7.
  localparam int ADC_PE           = 23;
  localparam int ADC_BINS         = 16;
  localparam int ADC_TARGET       = 7;
  localparam int ADC_FIRST_OFFSET = 8;
  localparam int ADC_LAST_OFFSET  = 28;

  logic [15:0] zero_state [0:1][0:ADC_BINS-1];

  task automatic check_after_adc_reset(input int bus, input int mark, input int first, input int target,
                                       input int offset, output bit bad);
    int    index;
    int    number;
    int    previous;
    bit    cut;
    string where;
    bad   = 1'b0;
    where = $sformatf("offset %0d, bus %0d", offset, bus);

    // Pulses up to the reset, from pulse first on
    index = mark;
    while (index < headers[bus] && header0[bus][index] != first)
      index++;
    previous = -1;
    cut      = 1'b0;
    while (index < pulses[bus] && header0[bus][index] != 16'h0000) begin
      number = header0[bus][index];
      if (cut) begin
        fail($sformatf("%s: pulse %0d follows padded pulse %0d, expected pulse 0", where, number, previous));
        bad = 1'b1;
        break;
      end
      if (number != (previous < 0 ? first : previous + 1)) begin
        fail($sformatf("%s: pulse %0d follows pulse %0d", where, number, previous));
        bad = 1'b1;
        break;
      end
      check_padding(bus, index);
      cut      = padded(bus, index);
      previous = number;
      index++;
    end
    if (!bad && previous != target - 1 && previous != target) begin
      fail($sformatf("%s: pulse 0 follows pulse %0d, expected pulse %0d or %0d", where, previous, target - 1, target));
      bad = 1'b1;
    end

    // Pulse 0
    while (index < headers[bus] && header0[bus][index] != 16'h0000)
      index++;
    if (index >= headers[bus]) begin
      fail($sformatf("%s: pulse 0 missing", where));
      bad = 1'b1;
      return;
    end
    if (index >= pulses[bus]) begin
      fail($sformatf("%s: pulse 0 not complete at the start of pulse 2", where));
      bad = 1'b1;
      return;
    end
    if (header1[bus][index] != {cut, 4'b0000, 11'(ADC_BINS)}) begin
      fail($sformatf("%s: pulse 0 header word 1 %04h, expected %04h", where, header1[bus][index],
                     {cut, 4'b0000, 11'(ADC_BINS)}));
      bad = 1'b1;
    end
    for (int bin = 0; bin < ADC_BINS; bin++) begin
      if (words[bus][index][bin] != zero_state[bus][bin]) begin
        fail($sformatf("%s: pulse 0 bin %0d is %04h, expected the zero-state word %04h", where, bin,
                       words[bus][index][bin], zero_state[bus][bin]));
        bad = 1'b1;
        break;
      end
    end
    if (index + 1 >= headers[bus] || header0[bus][index + 1] != 16'h0001) begin
      fail($sformatf("%s: pulse 1 does not follow pulse 0", where));
      bad = 1'b1;
    end
  endtask

  task automatic test_adc_reset();
    realtime     target_edge;
    int          mark [0:1];
    bit          bad;
    bit          bus_bad;
    int          failing;
    string       failing_list;

    // Both channels, P = 23, N = 16, O = 0, W = 2, taken at an ADC reset
    spi_write(CHAN_EN, 16'h0003);
    spi_write(PERIOD, 16'(ADC_PE));
    spi_write(BIN_OFFSET, 16'h0000);
    spi_write(BIN_COUNT, 16'(ADC_BINS));
    spi_write(GATE_WIDTH, 16'h0002);
    spi_write(NCO0_HI, 16'h4000);
    spi_write(NCO1_HI, 16'h4000);
    spi_write(COMMAND, APPLY | ADC_RESET);
    pulse_number = -1;

    // Zero-state words from pulse 0
    for (int bus = 0; bus < 2; bus++) begin
      wait_pulses(bus, 2, 5000.0);
      if (errors != 0)
        return;
      if (header0[bus][0] != 16'h0000 || header1[bus][0] != 16'(ADC_BINS))
        fail($sformatf("bus %0d: first pulse has the header %04h %04h", bus, header0[bus][0], header1[bus][0]));
      for (int bin = 0; bin < ADC_BINS; bin++) begin
        zero_state[bus][bin] = words[bus][0][bin];
        if (words[bus][0][bin] == 16'h0000)
          fail($sformatf("bus %0d: zero-state bin %0d is 0000 and cannot be told from a pad", bus, bin));
      end
      if (!whole(bus, 1))
        fail($sformatf("bus %0d: pulse 1 holds a 0000 word", bus));
      bad = 1'b1;
      for (int bin = 0; bin < ADC_BINS; bin++)
        if (words[bus][1][bin] != zero_state[bus][bin])
          bad = 1'b0;
      if (bad)
        fail($sformatf("bus %0d: pulse 1 repeats pulse 0, so zero state cannot be seen", bus));
    end
    if (errors != 0)
      return;

    // Offset sweep
    failing      = 0;
    failing_list = "";
    for (int offset = ADC_FIRST_OFFSET; offset <= ADC_LAST_OFFSET; offset++) begin
      do
        @(pulse_start);
      while (pulse_number != ADC_TARGET - 2);

      // Pulse 4 may still be arriving
      for (int bus = 0; bus < 2; bus++)
        mark[bus] = (headers[bus] > 2) ? headers[bus] - 2 : 0;

      // Last sample of bin 0 of pulse 7 at edge E + 2O + 8
      target_edge = pulse_edge + 2.0 * (2 * ADC_PE) * ADC_PERIOD + 8.0 * ADC_PERIOD + offset * CORE_PERIOD;
      #(target_edge - 24.0 * SPI_PERIOD - $realtime);
      if (trace)
        $display("defect-bench: %s: offset %0d, ADC_RESET edge 24 at %0.1f ns", test_name, offset, target_edge);
      spi_write(COMMAND, ADC_RESET);
      pulse_number = -1;

      // Pulse 0 and the header of pulse 1 are in by then
      do
        @(pulse_start);
      while (pulse_number != 2);
      #(200.0);

      bad = 1'b0;
      for (int bus = 0; bus < 2; bus++) begin
        check_after_adc_reset(bus, mark[bus], ADC_TARGET - 2, ADC_TARGET, offset, bus_bad);
        bad = bad | bus_bad;
      end
      if (bad) begin
        failing++;
        failing_list = {failing_list, $sformatf(" %0d", offset)};
      end
    end
    if (failing != 0)
      failing_list = {", at", failing_list};
    $display("defect-bench: %s: %0d of %0d offsets fail%s", test_name, failing,
             ADC_LAST_OFFSET - ADC_FIRST_OFFSET + 1, failing_list);
  endtask

  // ------------------------------------------------------------------
  // Test: SPI frame in progress when rst_n rises
  // ------------------------------------------------------------------

  // A read of CHAN_EN with MOSI 1 from edge 9 on. Taken from edge 5, it
  // reads as a write of 0xFFFF to NCO0_HI.
  localparam logic [31:0] CROSSING_FRAME = {1'b0, CHAN_EN, 24'hFFFFFF};

  task automatic test_frame_across_reset();
    logic [15:0] data;
    real         delay;

    // rst_n rises between rising edges 4 and 5
    for (int index = 0; index < 3; index++) begin
      delay = 5.0 + 15.0 * index;
      rst_n = 1'b0;
      #(RESET_LENGTH);
      fork
        begin
          miso_quiet = 1'b1;
          spi_frame(32, CROSSING_FRAME, data);
          miso_quiet = 1'b0;
        end
        begin
          repeat (4) @(posedge spi_sclk);
          #(delay);
          rst_n = 1'b1;
        end
      join
      if (data !== 16'h0000)
        fail($sformatf("the frame begun in reset returned %04h", data));
      spi_read(NCO0_HI, data);
      if (data !== 16'h0000)
        fail($sformatf("NCO0_HI reads %04h after a frame begun in reset, %0.1f ns after edge 4, expected 0000",
                       data, delay));
      spi_read(CHAN_EN, data);
      if (data !== 16'h0000)
        fail($sformatf("CHAN_EN reads %04h after a frame begun in reset, expected 0000", data));
    end

    // spi_cs_n falls as rst_n rises, at three phases of core_clk
    for (int phase = 0; phase < 3; phase++) begin
      rst_n = 1'b0;
      #(RESET_LENGTH + 2.9 * phase);
      rst_n = 1'b1;
      spi_read(ID, data);
      if (data !== 16'hDA53)
        fail($sformatf("ID reads %04h in the frame that starts as rst_n rises, expected DA53", data));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: MEM_WRITE after CORE_RESET cleared a pending apply
  // ------------------------------------------------------------------

  // Channel 0 streams at P = 2400 pairs (48 us). Early in a period the
  // host applies CHAN_EN = 0 and resets the core at once, so the apply
  // is never taken and channel 0 goes on streaming. A state write to the
  // channel must then be refused.
  localparam int          MEM_PE   = 2400;
  localparam int          MEM_BINS = 24;
  localparam logic [10:0] MEM_BIN  = 11'd9;

  task automatic mem_read_word(output logic [63:0] value);
    logic [15:0] status;
    logic [15:0] data;
    spi_write(COMMAND, MEM_READ);
    poll_status(MEM_BUSY, 1'b0, 10, status);
    if (status[MEM_REFUSED] !== 1'b0)
      fail($sformatf("MEM_READ refused (STATUS %04h)", status));
    for (int index = 0; index < 4; index++) begin
      spi_read(MEM_DATA0 + index, data);
      value[16*index +: 16] = data;
    end
  endtask

  task automatic test_write_after_lost_apply();
    logic [15:0] status;
    logic [63:0] earlier;
    logic [63:0] later;
    logic [63:0] pattern;
    int          streamed;
    int          rises;

    // The flag bits 62 to 60 are never set by the engine
    pattern = 64'h7ADE_9ABC_2468_1357;

    // Channel 0 alone, P = 2400, N = 24
    play_length = 2 * MEM_BINS + 8;
    spi_write(CHAN_EN, 16'h0001);
    spi_write(PERIOD, 16'(MEM_PE));
    spi_write(BIN_COUNT, 16'(MEM_BINS));
    spi_write(NCO0_HI, 16'h4000);
    spi_write(MEM_ADDR, {5'b00000, MEM_BIN});
    spi_write(COMMAND, APPLY);
    poll_status(APPLY_PENDING, 1'b0, 20, status);
    wait_pulses(0, 1, 5000.0);
    if (errors != 0)
      return;
    rises    = gate_rises;
    streamed = pulses[0];

    // Apply lost to the core reset
    spi_write(CHAN_EN, 16'h0000);
    spi_write(COMMAND, APPLY);
    spi_write(COMMAND, CORE_RESET);
    spi_read(STATUS, status);
    if (status[APPLY_PENDING] !== 1'b0 || status[MEM_BUSY] !== 1'b0 || status[MEM_REFUSED] !== 1'b0)
      fail($sformatf("STATUS %04h after the core reset, expected APPLY_PENDING, MEM_BUSY and MEM_REFUSED 0", status));

    // Write between two reads of the word
    mem_read_word(earlier);
    for (int index = 0; index < 4; index++)
      spi_write(MEM_DATA0 + index, pattern[16*index +: 16]);
    spi_write(COMMAND, MEM_WRITE);
    poll_status(MEM_BUSY, 1'b0, 10, status);
    if (status[MEM_REFUSED] !== 1'b1)
      fail($sformatf("MEM_WRITE accepted on channel 0, which still streams (STATUS %04h, MEM_REFUSED 0)", status));
    spi_write(STATUS, 16'(1 << MEM_REFUSED));
    mem_read_word(later);
    if (gate_rises != rises)
      fail("a pulse started during the memory accesses, so the engine may have written the word");
    if ((^earlier) === 1'bx)
      fail($sformatf("state word of channel 0 bin %0d reads unknown, %h", MEM_BIN, earlier));
    else if (later === pattern)
      fail($sformatf("state word of channel 0 bin %0d holds the refused write %h", MEM_BIN, later));
    else if (later !== earlier)
      fail($sformatf("state word of channel 0 bin %0d changed from %h to %h", MEM_BIN, earlier, later));

    $display("defect-bench: %s: state word of channel 0 bin %0d is %h before the write and %h after it",
             test_name, MEM_BIN, earlier, later);

    // Channel 0 still streams
    wait_pulses(0, streamed + 1, 2.0 * MEM_PE * 2.0 * ADC_PERIOD);
    if (pulses[0] > streamed) begin
      if (header1[0][streamed][10:0] != MEM_BINS || !whole(0, streamed))
        fail($sformatf("bus 0 pulse %0d after the core reset: header word 1 %04h, not whole",
                       header0[0][streamed], header1[0][streamed]));
    end
    if (pulses[1] != 0)
      fail($sformatf("bus 1 sent %0d pulses with channel 1 off", pulses[1]));
  endtask

  // ------------------------------------------------------------------
  // Test: MEM_WRITE after two CORE_RESETs cleared pending applies
  // ------------------------------------------------------------------

  // Channel 1 streams at P = 300 pairs (6 us) with channel 0 off. Apply A
  // enables channel 0 and a core reset clears it, with SPI edge 24 swept
  // from 30 ns before to 30 ns after edge E - 2 of the pulse start E that
  // takes it, so channel 0 may stream with no acknowledge. Apply B turns
  // channel 0 off and a second core reset clears it long before it can be
  // taken. A state write to channel 0 must then be refused in every trial.
  localparam int          SWEEP_PE    = 300;
  localparam int          SWEEP_BINS  = 16;
  localparam logic [10:0] SWEEP_BIN   = 11'd40;
  localparam real         SWEEP_FIRST = -30.0;
  localparam real         SWEEP_STEP  = 3.0;
  localparam int          SWEEP_COUNT = 21;
  localparam real         TRIAL_LIMIT = 100.0e3;

  task automatic two_lost_applies_trial(input real shift, output bit streamed);
    logic [15:0] status;
    logic [63:0] known;
    logic [63:0] pattern;
    logic [63:0] earlier;
    logic [63:0] later;
    realtime     take_edge;
    int          mark;
    string       where;
    string       state;

    known   = 64'h0102_0304_0506_0708;
    pattern = 64'h7ADE_9ABC_2468_1357;
    where   = $sformatf("shift %0.1f ns", shift);
    pin_reset();

    // Known word while channel 0 has never been enabled. Bin 40 lies above
    // the N bins of a pulse, so the engine never updates it and the word
    // must hold to the end of the trial even with channel 0 streaming.
    spi_write(MEM_ADDR, {5'b00000, SWEEP_BIN});
    for (int index = 0; index < 4; index++)
      spi_write(MEM_DATA0 + index, known[16*index +: 16]);
    spi_write(COMMAND, MEM_WRITE);
    poll_status(MEM_BUSY, 1'b0, 10, status);
    if (status[MEM_REFUSED] !== 1'b0)
      fail($sformatf("%s: MEM_WRITE refused on channel 0 before any enable (STATUS %04h)", where, status));

    // Channel 1 alone, P = 300, N = 16
    spi_write(CHAN_EN, 16'h0002);
    spi_write(PERIOD, 16'(SWEEP_PE));
    spi_write(BIN_COUNT, 16'(SWEEP_BINS));
    spi_write(COMMAND, APPLY);
    poll_status(APPLY_PENDING, 1'b0, 20, status);
    mem_read_word(earlier);
    if (earlier !== known)
      fail($sformatf("%s: state word of channel 0 bin %0d reads %h, expected the word written %h",
                     where, SWEEP_BIN, earlier, known));

    // Apply A early in a period
    @(pulse_start);
    take_edge = pulse_edge + 2.0 * SWEEP_PE * ADC_PERIOD;
    spi_write(CHAN_EN, 16'h0003);
    spi_write(COMMAND, APPLY);

    // First core reset, edge 24 near E - 2
    #(take_edge - 2.0 * ADC_PERIOD + shift - 24.0 * SPI_PERIOD - $realtime);
    if (trace)
      $display("defect-bench: %s: %s, CORE_RESET edge 24 at %0.1f ns, E at %0.1f ns", test_name, where,
               $realtime + 24.0 * SPI_PERIOD, take_edge);
    mark = headers[0];
    spi_write(COMMAND, CORE_RESET);
    spi_read(STATUS, status);
    if (status[APPLY_PENDING] !== 1'b0)
      fail($sformatf("%s: STATUS %04h after the first core reset, expected APPLY_PENDING 0", where, status));

    // The pattern is loaded in the idle period from E, so that the write
    // fits in the period of apply B
    for (int index = 0; index < 4; index++)
      spi_write(MEM_DATA0 + index, pattern[16*index +: 16]);

    // Apply B early in the next period, cleared 1.5 us later
    @(pulse_start);
    spi_write(CHAN_EN, 16'h0002);
    spi_write(COMMAND, APPLY);
    #(400.0);
    spi_write(COMMAND, CORE_RESET);
    streamed = headers[0] != mark;
    state    = streamed ? "streaming" : "off";

    // Write well before the next pulse start of channel 0
    spi_write(COMMAND, MEM_WRITE);
    poll_status(MEM_BUSY, 1'b0, 10, status);
    if (status[APPLY_PENDING] !== 1'b0)
      fail($sformatf("%s: STATUS %04h after the second core reset, expected APPLY_PENDING 0", where, status));
    if (status[MEM_REFUSED] !== 1'b1)
      fail($sformatf("%s: MEM_WRITE accepted after two core resets cleared applies, channel 0 %s (STATUS %04h)",
                     where, state, status));
    spi_write(STATUS, 16'(1 << MEM_REFUSED));
    mem_read_word(later);
    if (later === pattern)
      fail($sformatf("%s: state word of channel 0 bin %0d holds the refused write %h", where, SWEEP_BIN, later));
    else if (later !== earlier)
      fail($sformatf("%s: state word of channel 0 bin %0d changed from %h to %h", where, SWEEP_BIN, earlier, later));

    $display("defect-bench: %s: %s, channel 0 %s after the first core reset", test_name, where, state);
  endtask

  task automatic test_write_after_two_lost_applies();
    bit    streamed;
    int    streaming;
    string streaming_list;

    run_limit = $realtime + SWEEP_COUNT * TRIAL_LIMIT;

    // Sweep of the first reset
    streaming      = 0;
    streaming_list = "";
    for (int trial = 0; trial < SWEEP_COUNT; trial++) begin
      two_lost_applies_trial(SWEEP_FIRST + trial * SWEEP_STEP, streamed);
      if (streamed) begin
        streaming++;
        streaming_list = {streaming_list, $sformatf(" %0.1f", SWEEP_FIRST + trial * SWEEP_STEP)};
      end
    end
    if (streaming != 0)
      streaming_list = {", at shifts", streaming_list, " ns"};
    $display("defect-bench: %s: channel 0 streams in %0d of %0d trials%s", test_name, streaming, SWEEP_COUNT,
             streaming_list);
    if (streaming == 0)
      fail("channel 0 streams in no trial, so no first core reset met the apply taken at E");
  endtask

  // ------------------------------------------------------------------
  // Test: accumulation armed again on both channels
  // ------------------------------------------------------------------

  // Both channels stream 16 bins at P = 300 pairs (6 us) with
  // ACC_PULSES = 3. Every arm lands in the middle of a period, away from
  // the pulse starts at which an arm may count either way. The first run
  // sums the tone. The second run is armed after the first is done. The
  // third starts after a core reset and is armed once more after two of
  // its pulses. The second and third runs end on pulses of zero ADC input,
  // whose derotated samples are exactly 0, so each must end with all sums
  // 0 and with ACC_DONE at the fourth pulse start after its last arm.
  localparam int  ACC_PE       = 300;
  localparam int  ACC_BINS     = 16;
  localparam int  ACC_TONE     = 38;
  localparam int  ACC_COUNT    = 3;
  localparam int  ACC_EARLY    = 2;
  localparam int  ACC_BIN_STEP = 7;
  localparam real ARM_OFFSET   = 2500.0;
  localparam real STATUS_DELAY = 800.0;

  logic [63:0] first_sums [0:1][0:ACC_BINS-1];
  logic [63:0] sums       [0:1][0:ACC_BINS-1];

  // The arm frame starts ARM_OFFSET after a pulse start, so that the arm
  // and the STATUS read behind it end well before the next one
  task automatic arm_both(input string label, output int mark);
    logic [15:0] status;
    if ($realtime > pulse_edge + ARM_OFFSET)
      @(pulse_start);
    #(pulse_edge + ARM_OFFSET - $realtime);
    mark = gate_rises;
    spi_write(COMMAND, ACC_ARM0 | ACC_ARM1);
    spi_read(STATUS, status);
    if (gate_rises != mark)
      fail($sformatf("a pulse started during the %s arm, so its first counted pulse is unknown", label));
    for (int channel = 0; channel < 2; channel++)
      if (status[ACC_ARMED0 + channel] !== 1'b1 || status[ACC_DONE0 + channel] !== 1'b0)
        fail($sformatf("channel %0d: STATUS %04h after the %s arm, expected ACC_ARMED%0d 1 and ACC_DONE%0d 0",
                       channel, status, label, channel, channel));
  endtask

  // STATUS is read STATUS_DELAY after each of the pulse starts 1 to last
  // that follow the arm, once the engine has issued bin 0 of both
  // channels. ACC_DONE is due at pulse start due and not before.
  task automatic check_done(input string label, input int mark, input int last, input int due);
    logic [15:0] status;
    logic        armed;
    logic        done;
    int          done_at [0:1];
    bit          bad     [0:1];

    for (int channel = 0; channel < 2; channel++) begin
      done_at[channel] = 0;
      bad[channel]     = 1'b0;
    end

    for (int start = 1; start <= last; start++) begin
      while (gate_rises < mark + start)
        @(pulse_start);
      #(STATUS_DELAY);
      spi_read(STATUS, status);
      if (gate_rises != mark + start)
        fail($sformatf("the STATUS read of pulse start %0d after the %s arm ran into the next pulse",
                       start, label));

      for (int channel = 0; channel < 2; channel++) begin
        armed = status[ACC_ARMED0 + channel];
        done  = status[ACC_DONE0 + channel];
        if (done_at[channel] == 0 && done === 1'b1)
          done_at[channel] = start;
        if (bad[channel])
          continue;
        if (start < due && done !== 1'b0) begin
          fail($sformatf("channel %0d: ACC_DONE set at pulse start %0d after the %s arm, expected at pulse start %0d",
                         channel, start, label, due));
          bad[channel] = 1'b1;
        end
        else if (start < due && armed !== 1'b1) begin
          fail($sformatf("channel %0d: ACC_ARMED cleared at pulse start %0d after the %s arm, with ACC_DONE 0",
                         channel, start, label));
          bad[channel] = 1'b1;
        end
        else if (start == due && (done !== 1'b1 || armed !== 1'b0)) begin
          fail($sformatf("channel %0d: STATUS %04h at pulse start %0d after the %s arm, expected %s",
                         channel, status, start, label, "ACC_DONE 1 and ACC_ARMED 0"));
          bad[channel] = 1'b1;
        end
      end
    end

    if (last >= due)
      $display("defect-bench: %s: %s arm, ACC_DONE at pulse start %0d on channel 0 and %0d on channel 1",
               test_name, label, done_at[0], done_at[1]);
  endtask

  task automatic read_sums(input string label);
    logic [63:0] value;
    string       line;
    for (int channel = 0; channel < 2; channel++) begin
      line = "";
      for (int bin = 0; bin < ACC_BINS; bin += ACC_BIN_STEP) begin
        spi_write(MEM_ADDR, {2'b00, 1'(channel), 1'b1, 1'b0, 11'(bin)});
        mem_read_word(value);
        sums[channel][bin] = value;
        line = {line, $sformatf(", bin %0d %h", bin, value)};
      end
      $display("defect-bench: %s: %s, channel %0d {sumQ, sumI}%s", test_name, label, channel, line);
    end
  endtask

  // Sums are held from ACC_DONE until the next arm
  task automatic check_held(input string label);
    logic [15:0] status;
    spi_read(STATUS, status);
    for (int channel = 0; channel < 2; channel++)
      if (status[ACC_DONE0 + channel] !== 1'b1 || status[ACC_ARMED0 + channel] !== 1'b0)
        fail($sformatf("channel %0d: STATUS %04h after the sums of the %s run were read, expected %s",
                       channel, status, label, "ACC_DONE 1 and ACC_ARMED 0"));
  endtask

  task automatic check_silent_sums(input string label);
    string where;
    for (int channel = 0; channel < 2; channel++)
      for (int bin = 0; bin < ACC_BINS; bin += ACC_BIN_STEP) begin
        where = $sformatf("channel %0d: accumulator of bin %0d %s", channel, bin, label);
        if ((^sums[channel][bin]) === 1'bx)
          fail($sformatf("%s reads unknown, %h", where, sums[channel][bin]));
        else if (sums[channel][bin] === first_sums[channel][bin])
          fail($sformatf("%s holds the first run's sums %h", where, sums[channel][bin]));
        else if (sums[channel][bin] !== 64'h0)
          fail($sformatf("%s is %h, expected 0 from pulses of zero input", where, sums[channel][bin]));
      end
  endtask

  task automatic test_accumulate_twice();
    logic [15:0] status;
    int          mark;

    // Both channels, P = 300, N = 16, tone on
    play_length = ACC_TONE;
    spi_write(CHAN_EN, 16'h0003);
    spi_write(PERIOD, 16'(ACC_PE));
    spi_write(BIN_COUNT, 16'(ACC_BINS));
    spi_write(NCO0_HI, 16'h4000);
    spi_write(NCO1_HI, 16'h4000);
    spi_write(ACC_PULSES, 16'(ACC_COUNT));
    spi_write(COMMAND, APPLY);
    poll_status(APPLY_PENDING, 1'b0, 20, status);
    for (int bus = 0; bus < 2; bus++)
      wait_pulses(bus, 1, 2.0 * ACC_PE * 2.0 * ADC_PERIOD);
    if (errors != 0)
      return;

    // First run on the tone
    arm_both("first", mark);
    check_done("first", mark, ACC_COUNT + 1, ACC_COUNT + 1);
    read_sums("first run");
    check_held("first");
    for (int channel = 0; channel < 2; channel++)
      for (int bin = 0; bin < ACC_BINS; bin += ACC_BIN_STEP) begin
        first_sums[channel][bin] = sums[channel][bin];
        if ((^sums[channel][bin]) === 1'bx)
          fail($sformatf("channel %0d: accumulator of bin %0d after the first run reads unknown, %h",
                         channel, bin, sums[channel][bin]));
        else if (sums[channel][bin] === 64'h0)
          fail($sformatf("channel %0d: accumulator of bin %0d after the first run is 0, as after a silent run",
                         channel, bin));
      end

    // Second run on zero input
    play_length = 0;
    arm_both("second", mark);
    check_done("second", mark, ACC_COUNT + 1, ACC_COUNT + 1);
    read_sums("second run");
    check_held("second");
    check_silent_sums("after the second run");

    // The core reset leaves the accumulation control at count 0, so the
    // third run does not depend on the count that the runs before left
    spi_write(COMMAND, CORE_RESET);
    spi_read(STATUS, status);
    for (int channel = 0; channel < 2; channel++)
      if (status[ACC_DONE0 + channel] !== 1'b0 || status[ACC_ARMED0 + channel] !== 1'b0)
        fail($sformatf("channel %0d: STATUS %04h after CORE_RESET, expected ACC_DONE%0d 0 and ACC_ARMED%0d 0",
                       channel, status, channel, channel));

    // Third run, armed again while armed
    play_length = ACC_TONE;
    arm_both("third", mark);
    check_done("third", mark, ACC_EARLY, ACC_COUNT + 1);
    play_length = 0;
    arm_both("repeated", mark);
    check_done("repeated", mark, ACC_COUNT + 1, ACC_COUNT + 1);
    read_sums("repeated arm");
    check_held("third");
    check_silent_sums("after the repeated arm");
  endtask

  // ------------------------------------------------------------------
  // Host program
  // ------------------------------------------------------------------

  // rst_n starts unknown and falls before the first clock edge, so the
  // RTL assertions never see the unknown state of the flops
  initial begin : host_program
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_test();
    end
    trace = $test$plusargs("trace");
    #(1.0);
    pin_reset();

    if (test_name == "adc_reset_first_pulse")
      test_adc_reset();
    else if (test_name == "frame_across_reset")
      test_frame_across_reset();
    else if (test_name == "write_after_lost_apply")
      test_write_after_lost_apply();
    else if (test_name == "write_after_two_lost_applies")
      test_write_after_two_lost_applies();
    else if (test_name == "accumulate_twice")
      test_accumulate_twice();
    else
      fail("unknown test");
    finish_test();
  end

endmodule
