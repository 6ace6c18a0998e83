// ------------------------------------------------------------------
// das_core.v : core level, units, memories and reset synchronisers
// ------------------------------------------------------------------

module das_core (
    input         core_clk,
    input         adc_clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,

    // ADC
    input  [11:0] adc0_d,
    input  [11:0] adc1_d,
    output [1:0]  pulse_gate,
    output        pulse_clk,

    // Output buses
    output [15:0] out0_d,
    output        out0_valid,
    output        out0_clk,
    output [15:0] out1_d,
    output        out1_valid,
    output        out1_clk,

    // SPI
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,

    // Scan
    output [15:0] scan_so
);

    // ==================================================================
    // Resets
    // ==================================================================

    wire core_soft_rst;
    wire adc_soft_rst;

    wire core_sys_rst_n;
    wire core_dp_rst_n;
    wire adc_rst_n;
    wire xing_core_rst_n;
    wire xing_adc_rst_n;

    // Raw reset combinations
    // Soft resets are masked in test mode so that every asynchronous
    // clear is controlled from the rst_n pin during scan.
    wire core_soft_active  = core_soft_rst & ~test_mode;
    wire adc_soft_active   = adc_soft_rst & ~test_mode;
    wire core_dp_raw_rst_n = rst_n & ~core_soft_active;
    wire adc_raw_rst_n     = rst_n & ~adc_soft_active;
    wire xing_raw_rst_n    = rst_n & ~core_soft_active & ~adc_soft_active;

    // SPI frame logic is held in reset while cs_n is high, except in test mode
    wire spi_frame_rst_n   = rst_n & (~spi_cs_n | test_mode);

    // Formatter truncation: any datapath reset of the channels, and the
    // 40 core cycles after an ADC reset. An ADC reset leaves the
    // scheduler and engine running, and a word issued before it leaves
    // the engine up to 31 cycles after its issue, so the hold drops
    // those words instead of letting them open a pulse after the reset.
    // A core reset clears the hold, since it empties the engine.
    reg  [5:0] adc_trunc_count;

    always @(posedge core_clk or negedge core_dp_rst_n) begin
        if (!core_dp_rst_n) begin
            adc_trunc_count <= 6'd0;
        end
        else if (adc_soft_active) begin
            adc_trunc_count <= 6'd40;
        end
        else if (adc_trunc_count != 6'd0) begin
            adc_trunc_count <= adc_trunc_count - 6'd1;
        end
    end

    wire fmt_trunc         = ~core_dp_rst_n | ~xing_core_rst_n | (adc_trunc_count != 6'd0);

    das_reset_sync u_rst_core_sys (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_sys_rst_n)
    );

    das_reset_sync u_rst_core_dp (
        .clk        (core_clk),
        .rst_n      (core_dp_raw_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_dp_rst_n)
    );

    das_reset_sync u_rst_adc (
        .clk        (adc_clk),
        .rst_n      (adc_raw_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_rst_n)
    );

    das_reset_sync u_rst_xing_core (
        .clk        (core_clk),
        .rst_n      (xing_raw_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (xing_core_rst_n)
    );

    das_reset_sync u_rst_xing_adc (
        .clk        (adc_clk),
        .rst_n      (xing_raw_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (xing_adc_rst_n)
    );

    // ==================================================================
    // Register file outputs
    // ==================================================================

    wire        apply_req_toggle;
    wire        apply_ack_toggle;
    wire        apply_pending;
    wire [1:0]  shadow_chan_en;
    wire [1:0]  adc_chan_en;
    wire [15:0] shadow_period;
    wire [11:0] shadow_bin_offset;
    wire [10:0] shadow_bin_count;
    wire [7:0]  shadow_gate_width;
    wire [15:0] shadow_gate_delay;
    wire [31:0] shadow_nco_step0;
    wire [31:0] shadow_nco_step1;

    wire [7:0]  loop_kp;
    wire [7:0]  loop_ki;
    wire [3:0]  loop_ki_shift;
    wire [15:0] lock_thresh;
    wire [15:0] acc_pulses;
    wire [1:0]  acc_arm;
    wire [1:0]  acc_done;
    wire [1:0]  acc_armed;

    wire        mem_req;
    wire        mem_write;
    wire        mem_ch;
    wire        mem_kind;
    wire [10:0] mem_bin;
    wire [63:0] mem_wdata;
    wire        mem_done;
    wire [63:0] mem_rdata;
    wire        mem_refused;

    // ==================================================================
    // ADC domain
    // ==================================================================

    wire [11:0] cap_x0;
    wire [11:0] cap_x1;
    wire        cap_start;
    wire        cap_valid;
    wire        cap_pair_last;
    wire        cap_bin_valid;
    wire [10:0] cap_bin;
    wire        cap_first;
    wire [15:0] cap_pulse_num;
    wire [10:0] cap_bin_count;
    wire [1:0]  cap_zero;
    wire [1:0]  cap_chan_en;
    wire [31:0] nco_step0;
    wire [31:0] nco_step1;

    das_capture u_capture (
        .clk               (adc_clk),
        .rst_n             (adc_rst_n),
        .xing_rst_n        (xing_adc_rst_n),
        .scan_en           (scan_en),
        .adc0_d            (adc0_d),
        .adc1_d            (adc1_d),
        .apply_req_toggle  (apply_req_toggle),
        .shadow_chan_en    (shadow_chan_en),
        .shadow_period     (shadow_period),
        .shadow_bin_offset (shadow_bin_offset),
        .shadow_bin_count  (shadow_bin_count),
        .shadow_gate_width (shadow_gate_width),
        .shadow_gate_delay (shadow_gate_delay),
        .shadow_nco_step0  (shadow_nco_step0),
        .shadow_nco_step1  (shadow_nco_step1),
        .pulse_gate        (pulse_gate),
        .pulse_clk         (pulse_clk),
        .apply_ack_toggle  (apply_ack_toggle),
        .cap_x0            (cap_x0),
        .cap_x1            (cap_x1),
        .cap_start         (cap_start),
        .cap_valid         (cap_valid),
        .cap_pair_last     (cap_pair_last),
        .cap_bin_valid     (cap_bin_valid),
        .cap_bin           (cap_bin),
        .cap_first         (cap_first),
        .cap_pulse_num     (cap_pulse_num),
        .cap_bin_count     (cap_bin_count),
        .cap_zero          (cap_zero),
        .cap_chan_en       (cap_chan_en),
        .nco_step0         (nco_step0),
        .nco_step1         (nco_step1)
    );

    wire        ddc0_valid;
    wire [15:0] ddc0_i;
    wire [15:0] ddc0_q;
    wire [10:0] ddc0_bin;
    wire        ddc0_first;
    wire        ddc0_zero;
    wire        ddc0_en;
    wire [15:0] ddc0_pulse_num;
    wire [10:0] ddc0_bin_count;

    das_ddc u_ddc0 (
        .clk           (adc_clk),
        .rst_n         (adc_rst_n),
        .scan_en       (scan_en),
        .x             (cap_x0),
        .start         (cap_start),
        .pair_last     (cap_pair_last),
        .bin_valid     (cap_bin_valid),
        .bin           (cap_bin),
        .first         (cap_first),
        .pulse_num     (cap_pulse_num),
        .bin_count     (cap_bin_count),
        .zero          (cap_zero[0]),
        .en            (cap_chan_en[0]),
        .nco_step      (nco_step0),
        .ddc_valid     (ddc0_valid),
        .ddc_i         (ddc0_i),
        .ddc_q         (ddc0_q),
        .ddc_bin       (ddc0_bin),
        .ddc_first     (ddc0_first),
        .ddc_zero      (ddc0_zero),
        .ddc_en        (ddc0_en),
        .ddc_pulse_num (ddc0_pulse_num),
        .ddc_bin_count (ddc0_bin_count)
    );

    wire        ddc1_valid;
    wire [15:0] ddc1_i;
    wire [15:0] ddc1_q;
    wire [10:0] ddc1_bin;
    wire        ddc1_first;
    wire        ddc1_zero;
    wire        ddc1_en;
    wire [15:0] ddc1_pulse_num;
    wire [10:0] ddc1_bin_count;

    das_ddc u_ddc1 (
        .clk           (adc_clk),
        .rst_n         (adc_rst_n),
        .scan_en       (scan_en),
        .x             (cap_x1),
        .start         (cap_start),
        .pair_last     (cap_pair_last),
        .bin_valid     (cap_bin_valid),
        .bin           (cap_bin),
        .first         (cap_first),
        .pulse_num     (cap_pulse_num),
        .bin_count     (cap_bin_count),
        .zero          (cap_zero[1]),
        .en            (cap_chan_en[1]),
        .nco_step      (nco_step1),
        .ddc_valid     (ddc1_valid),
        .ddc_i         (ddc1_i),
        .ddc_q         (ddc1_q),
        .ddc_bin       (ddc1_bin),
        .ddc_first     (ddc1_first),
        .ddc_zero      (ddc1_zero),
        .ddc_en        (ddc1_en),
        .ddc_pulse_num (ddc1_pulse_num),
        .ddc_bin_count (ddc1_bin_count)
    );

    // ==================================================================
    // Channel FIFOs
    // ==================================================================

    wire        fifo0_valid;
    wire        fifo0_pop;
    wire [15:0] fifo0_i;
    wire [15:0] fifo0_q;
    wire [10:0] fifo0_bin;
    wire        fifo0_first;
    wire        fifo0_zero;
    wire [15:0] fifo0_pulse_num;
    wire [10:0] fifo0_bin_count;
    wire        fifo0_overflow;

    das_cdc_fifo u_fifo0 (
        .wr_clk       (adc_clk),
        .wr_rst_n     (xing_adc_rst_n),
        .scan_en      (scan_en),
        .wr_valid     (ddc0_valid),
        .wr_i         (ddc0_i),
        .wr_q         (ddc0_q),
        .wr_bin       (ddc0_bin),
        .wr_first     (ddc0_first),
        .wr_zero      (ddc0_zero),
        .wr_en        (ddc0_en),
        .wr_pulse_num (ddc0_pulse_num),
        .wr_bin_count (ddc0_bin_count),
        .rd_clk       (core_clk),
        .rd_rst_n     (xing_core_rst_n),
        .rd_valid     (fifo0_valid),
        .rd_pop       (fifo0_pop),
        .rd_i         (fifo0_i),
        .rd_q         (fifo0_q),
        .rd_bin       (fifo0_bin),
        .rd_first     (fifo0_first),
        .rd_zero      (fifo0_zero),
        .rd_pulse_num (fifo0_pulse_num),
        .rd_bin_count (fifo0_bin_count),
        .rd_overflow  (fifo0_overflow)
    );

    wire        fifo1_valid;
    wire        fifo1_pop;
    wire [15:0] fifo1_i;
    wire [15:0] fifo1_q;
    wire [10:0] fifo1_bin;
    wire        fifo1_first;
    wire        fifo1_zero;
    wire [15:0] fifo1_pulse_num;
    wire [10:0] fifo1_bin_count;
    wire        fifo1_overflow;

    das_cdc_fifo u_fifo1 (
        .wr_clk       (adc_clk),
        .wr_rst_n     (xing_adc_rst_n),
        .scan_en      (scan_en),
        .wr_valid     (ddc1_valid),
        .wr_i         (ddc1_i),
        .wr_q         (ddc1_q),
        .wr_bin       (ddc1_bin),
        .wr_first     (ddc1_first),
        .wr_zero      (ddc1_zero),
        .wr_en        (ddc1_en),
        .wr_pulse_num (ddc1_pulse_num),
        .wr_bin_count (ddc1_bin_count),
        .rd_clk       (core_clk),
        .rd_rst_n     (xing_core_rst_n),
        .rd_valid     (fifo1_valid),
        .rd_pop       (fifo1_pop),
        .rd_i         (fifo1_i),
        .rd_q         (fifo1_q),
        .rd_bin       (fifo1_bin),
        .rd_first     (fifo1_first),
        .rd_zero      (fifo1_zero),
        .rd_pulse_num (fifo1_pulse_num),
        .rd_bin_count (fifo1_bin_count),
        .rd_overflow  (fifo1_overflow)
    );

    // ==================================================================
    // Scheduler and engine
    // ==================================================================

    wire        issue_valid;
    wire        issue_token;
    wire        issue_channel;
    wire [10:0] issue_bin;
    wire [15:0] issue_i;
    wire [15:0] issue_q;
    wire        issue_first;
    wire        issue_zero;
    wire [15:0] issue_pulse_num;
    wire [10:0] issue_bin_count;
    wire        issue_acc_on;
    wire        issue_acc_first;
    wire        issue_token_write;
    wire        issue_token_kind;
    wire        token_done;
    wire [63:0] token_rdata;

    wire        fmt0_valid;
    wire [15:0] fmt0_word;
    wire        fmt0_first;
    wire [15:0] fmt0_pulse_num;
    wire [10:0] fmt0_bin_count;
    wire        fmt1_valid;
    wire [15:0] fmt1_word;
    wire        fmt1_first;
    wire [15:0] fmt1_pulse_num;
    wire [10:0] fmt1_bin_count;

    // SRAM ports, index = channel * 6 + kind * 3 + bank
    wire [11:0]     sram_men;
    wire [11:0]     sram_wen;
    wire [11:0]     sram_ren;
    wire [12*9-1:0]  sram_addr;
    wire [12*64-1:0] sram_din;
    wire [12*64-1:0] sram_dout;

    das_scheduler u_scheduler (
        .clk               (core_clk),
        .rst_n             (core_dp_rst_n),
        .xing_rst_n        (xing_core_rst_n),
        .fifo0_valid       (fifo0_valid),
        .fifo0_pop         (fifo0_pop),
        .fifo0_i           (fifo0_i),
        .fifo0_q           (fifo0_q),
        .fifo0_bin         (fifo0_bin),
        .fifo0_first       (fifo0_first),
        .fifo0_zero        (fifo0_zero),
        .fifo0_pulse_num   (fifo0_pulse_num),
        .fifo0_bin_count   (fifo0_bin_count),
        .fifo1_valid       (fifo1_valid),
        .fifo1_pop         (fifo1_pop),
        .fifo1_i           (fifo1_i),
        .fifo1_q           (fifo1_q),
        .fifo1_bin         (fifo1_bin),
        .fifo1_first       (fifo1_first),
        .fifo1_zero        (fifo1_zero),
        .fifo1_pulse_num   (fifo1_pulse_num),
        .fifo1_bin_count   (fifo1_bin_count),
        .chan_en           (adc_chan_en),
        .apply_pending     (apply_pending),
        .acc_pulses        (acc_pulses),
        .acc_arm           (acc_arm),
        .acc_done          (acc_done),
        .acc_armed         (acc_armed),
        .mem_req           (mem_req),
        .mem_write         (mem_write),
        .mem_ch            (mem_ch),
        .mem_kind          (mem_kind),
        .mem_bin           (mem_bin),
        .mem_done          (mem_done),
        .mem_rdata         (mem_rdata),
        .mem_refused       (mem_refused),
        .token_done        (token_done),
        .token_rdata       (token_rdata),
        .issue_valid       (issue_valid),
        .issue_token       (issue_token),
        .issue_channel     (issue_channel),
        .issue_bin         (issue_bin),
        .issue_i           (issue_i),
        .issue_q           (issue_q),
        .issue_first       (issue_first),
        .issue_zero        (issue_zero),
        .issue_pulse_num   (issue_pulse_num),
        .issue_bin_count   (issue_bin_count),
        .issue_acc_on      (issue_acc_on),
        .issue_acc_first   (issue_acc_first),
        .issue_token_write (issue_token_write),
        .issue_token_kind  (issue_token_kind)
    );

    das_engine u_engine (
        .clk               (core_clk),
        .rst_n             (core_dp_rst_n),
        .scan_en           (scan_en),
        .loop_kp           (loop_kp),
        .loop_ki           (loop_ki),
        .loop_ki_shift     (loop_ki_shift),
        .lock_thresh       (lock_thresh),
        .issue_valid       (issue_valid),
        .issue_token       (issue_token),
        .issue_channel     (issue_channel),
        .issue_bin         (issue_bin),
        .issue_i           (issue_i),
        .issue_q           (issue_q),
        .issue_first       (issue_first),
        .issue_zero        (issue_zero),
        .issue_pulse_num   (issue_pulse_num),
        .issue_bin_count   (issue_bin_count),
        .issue_acc_on      (issue_acc_on),
        .issue_acc_first   (issue_acc_first),
        .issue_token_write (issue_token_write),
        .issue_token_kind  (issue_token_kind),
        .mem_wdata         (mem_wdata),
        .token_done        (token_done),
        .token_rdata       (token_rdata),
        .sram_men          (sram_men),
        .sram_wen          (sram_wen),
        .sram_ren          (sram_ren),
        .sram_addr         (sram_addr),
        .sram_din          (sram_din),
        .sram_dout         (sram_dout),
        .fmt0_valid        (fmt0_valid),
        .fmt0_word         (fmt0_word),
        .fmt0_first        (fmt0_first),
        .fmt0_pulse_num    (fmt0_pulse_num),
        .fmt0_bin_count    (fmt0_bin_count),
        .fmt1_valid        (fmt1_valid),
        .fmt1_word         (fmt1_word),
        .fmt1_first        (fmt1_first),
        .fmt1_pulse_num    (fmt1_pulse_num),
        .fmt1_bin_count    (fmt1_bin_count)
    );

    // ==================================================================
    // Memories
    // ==================================================================

    das_sram_512x64 u_sram_c0_s0 (
        .clk  (core_clk),
        .men  (sram_men[0]),
        .wen  (sram_wen[0]),
        .ren  (sram_ren[0]),
        .addr (sram_addr[0*9 +: 9]),
        .din  (sram_din[0*64 +: 64]),
        .dout (sram_dout[0*64 +: 64])
    );

    das_sram_512x64 u_sram_c0_s1 (
        .clk  (core_clk),
        .men  (sram_men[1]),
        .wen  (sram_wen[1]),
        .ren  (sram_ren[1]),
        .addr (sram_addr[1*9 +: 9]),
        .din  (sram_din[1*64 +: 64]),
        .dout (sram_dout[1*64 +: 64])
    );

    das_sram_512x64 u_sram_c0_s2 (
        .clk  (core_clk),
        .men  (sram_men[2]),
        .wen  (sram_wen[2]),
        .ren  (sram_ren[2]),
        .addr (sram_addr[2*9 +: 9]),
        .din  (sram_din[2*64 +: 64]),
        .dout (sram_dout[2*64 +: 64])
    );

    das_sram_512x64 u_sram_c0_a0 (
        .clk  (core_clk),
        .men  (sram_men[3]),
        .wen  (sram_wen[3]),
        .ren  (sram_ren[3]),
        .addr (sram_addr[3*9 +: 9]),
        .din  (sram_din[3*64 +: 64]),
        .dout (sram_dout[3*64 +: 64])
    );

    das_sram_512x64 u_sram_c0_a1 (
        .clk  (core_clk),
        .men  (sram_men[4]),
        .wen  (sram_wen[4]),
        .ren  (sram_ren[4]),
        .addr (sram_addr[4*9 +: 9]),
        .din  (sram_din[4*64 +: 64]),
        .dout (sram_dout[4*64 +: 64])
    );

    das_sram_512x64 u_sram_c0_a2 (
        .clk  (core_clk),
        .men  (sram_men[5]),
        .wen  (sram_wen[5]),
        .ren  (sram_ren[5]),
        .addr (sram_addr[5*9 +: 9]),
        .din  (sram_din[5*64 +: 64]),
        .dout (sram_dout[5*64 +: 64])
    );

    das_sram_512x64 u_sram_c1_s0 (
        .clk  (core_clk),
        .men  (sram_men[6]),
        .wen  (sram_wen[6]),
        .ren  (sram_ren[6]),
        .addr (sram_addr[6*9 +: 9]),
        .din  (sram_din[6*64 +: 64]),
        .dout (sram_dout[6*64 +: 64])
    );

    das_sram_512x64 u_sram_c1_s1 (
        .clk  (core_clk),
        .men  (sram_men[7]),
        .wen  (sram_wen[7]),
        .ren  (sram_ren[7]),
        .addr (sram_addr[7*9 +: 9]),
        .din  (sram_din[7*64 +: 64]),
        .dout (sram_dout[7*64 +: 64])
    );

    das_sram_512x64 u_sram_c1_s2 (
        .clk  (core_clk),
        .men  (sram_men[8]),
        .wen  (sram_wen[8]),
        .ren  (sram_ren[8]),
        .addr (sram_addr[8*9 +: 9]),
        .din  (sram_din[8*64 +: 64]),
        .dout (sram_dout[8*64 +: 64])
    );

    das_sram_512x64 u_sram_c1_a0 (
        .clk  (core_clk),
        .men  (sram_men[9]),
        .wen  (sram_wen[9]),
        .ren  (sram_ren[9]),
        .addr (sram_addr[9*9 +: 9]),
        .din  (sram_din[9*64 +: 64]),
        .dout (sram_dout[9*64 +: 64])
    );

    das_sram_512x64 u_sram_c1_a1 (
        .clk  (core_clk),
        .men  (sram_men[10]),
        .wen  (sram_wen[10]),
        .ren  (sram_ren[10]),
        .addr (sram_addr[10*9 +: 9]),
        .din  (sram_din[10*64 +: 64]),
        .dout (sram_dout[10*64 +: 64])
    );

    das_sram_512x64 u_sram_c1_a2 (
        .clk  (core_clk),
        .men  (sram_men[11]),
        .wen  (sram_wen[11]),
        .ren  (sram_ren[11]),
        .addr (sram_addr[11*9 +: 9]),
        .din  (sram_din[11*64 +: 64]),
        .dout (sram_dout[11*64 +: 64])
    );

    // ==================================================================
    // Formatters
    // ==================================================================

    wire fmt0_ovf;
    wire fmt1_ovf;

    das_formatter u_fmt0 (
        .clk           (core_clk),
        .rst_n         (core_sys_rst_n),
        .scan_en       (scan_en),
        .trunc         (fmt_trunc),
        .fmt_valid     (fmt0_valid),
        .fmt_word      (fmt0_word),
        .fmt_first     (fmt0_first),
        .fmt_pulse_num (fmt0_pulse_num),
        .fmt_bin_count (fmt0_bin_count),
        .out_d         (out0_d),
        .out_valid     (out0_valid),
        .out_clk       (out0_clk),
        .ovf           (fmt0_ovf)
    );

    das_formatter u_fmt1 (
        .clk           (core_clk),
        .rst_n         (core_sys_rst_n),
        .scan_en       (scan_en),
        .trunc         (fmt_trunc),
        .fmt_valid     (fmt1_valid),
        .fmt_word      (fmt1_word),
        .fmt_first     (fmt1_first),
        .fmt_pulse_num (fmt1_pulse_num),
        .fmt_bin_count (fmt1_bin_count),
        .out_d         (out1_d),
        .out_valid     (out1_valid),
        .out_clk       (out1_clk),
        .ovf           (fmt1_ovf)
    );

    // ==================================================================
    // Host interface
    // ==================================================================

    wire        spi_wr_toggle;
    wire [6:0]  spi_wr_addr;
    wire [15:0] spi_wr_data;
    wire        spi_rd_toggle;
    wire [6:0]  spi_rd_addr;
    wire [15:0] spi_rd_data;
    wire        spi_rd_ack_toggle;

    das_spi u_spi (
        .spi_sclk      (spi_sclk),
        .frame_rst_n   (spi_frame_rst_n),
        .rst_n         (rst_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_sys_rst_n),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .wr_toggle     (spi_wr_toggle),
        .wr_addr       (spi_wr_addr),
        .wr_data       (spi_wr_data),
        .rd_toggle     (spi_rd_toggle),
        .rd_addr       (spi_rd_addr),
        .rd_data       (spi_rd_data),
        .rd_ack_toggle (spi_rd_ack_toggle)
    );

    das_regs u_regs (
        .clk               (core_clk),
        .rst_n             (core_sys_rst_n),
        .dp_rst_n          (core_dp_rst_n),
        .xing_rst_n        (xing_core_rst_n),
        .scan_en           (scan_en),
        .wr_toggle         (spi_wr_toggle),
        .wr_addr           (spi_wr_addr),
        .wr_data           (spi_wr_data),
        .rd_toggle         (spi_rd_toggle),
        .rd_addr           (spi_rd_addr),
        .rd_data           (spi_rd_data),
        .rd_ack_toggle     (spi_rd_ack_toggle),
        .core_soft_rst     (core_soft_rst),
        .adc_soft_rst      (adc_soft_rst),
        .apply_req_toggle  (apply_req_toggle),
        .apply_ack_toggle  (apply_ack_toggle),
        .apply_pending     (apply_pending),
        .shadow_chan_en    (shadow_chan_en),
        .adc_chan_en       (adc_chan_en),
        .shadow_period     (shadow_period),
        .shadow_bin_offset (shadow_bin_offset),
        .shadow_bin_count  (shadow_bin_count),
        .shadow_gate_width (shadow_gate_width),
        .shadow_gate_delay (shadow_gate_delay),
        .shadow_nco_step0  (shadow_nco_step0),
        .shadow_nco_step1  (shadow_nco_step1),
        .loop_kp           (loop_kp),
        .loop_ki           (loop_ki),
        .loop_ki_shift     (loop_ki_shift),
        .lock_thresh       (lock_thresh),
        .acc_pulses        (acc_pulses),
        .acc_arm           (acc_arm),
        .acc_done          (acc_done),
        .acc_armed         (acc_armed),
        .fmt_ovf           ({fmt1_ovf, fmt0_ovf}),
        .fifo_ovf          ({fifo1_overflow, fifo0_overflow}),
        .mem_req           (mem_req),
        .mem_write         (mem_write),
        .mem_ch            (mem_ch),
        .mem_kind          (mem_kind),
        .mem_bin           (mem_bin),
        .mem_done          (mem_done),
        .mem_rdata         (mem_rdata),
        .mem_refused       (mem_refused),
        .mem_wdata         (mem_wdata)
    );

    // ==================================================================
    // Scan outputs
    // ==================================================================

    // Tied off here, the scan flow connects each bit to the last flop of its chain
    assign scan_so = 16'h0000;

endmodule
