// ------------------------------------------------------------------
// das_regs.v : register file, soft resets and memory window
// ------------------------------------------------------------------

module das_regs (
    input             clk,
    input             rst_n,
    input             dp_rst_n,
    input             xing_rst_n,
    input             scan_en,

    // SPI handover
    input             wr_toggle,
    input      [6:0]  wr_addr,
    input      [15:0] wr_data,
    input             rd_toggle,
    input      [6:0]  rd_addr,
    output reg [15:0] rd_data,
    output reg        rd_ack_toggle,

    // Soft resets
    output reg        core_soft_rst,
    output reg        adc_soft_rst,

    // Apply protocol
    output reg        apply_req_toggle,
    input             apply_ack_toggle,
    output            apply_pending,
    output reg [1:0]  shadow_chan_en,
    output     [1:0]  adc_chan_en,
    output reg [15:0] shadow_period,
    output reg [11:0] shadow_bin_offset,
    output reg [10:0] shadow_bin_count,
    output reg [7:0]  shadow_gate_width,
    output reg [15:0] shadow_gate_delay,
    output reg [31:0] shadow_nco_step0,
    output reg [31:0] shadow_nco_step1,

    // Loop settings
    output reg [7:0]  loop_kp,
    output reg [7:0]  loop_ki,
    output reg [3:0]  loop_ki_shift,
    output reg [15:0] lock_thresh,
    output reg [15:0] acc_pulses,

    // Accumulation and status
    output reg [1:0]  acc_arm,
    input      [1:0]  acc_done,
    input      [1:0]  acc_armed,
    input      [1:0]  fmt_ovf,
    input      [1:0]  fifo_ovf,

    // Memory window tokens
    output reg        mem_req,
    output reg        mem_write,
    output            mem_ch,
    output            mem_kind,
    output     [10:0] mem_bin,
    output     [63:0] mem_wdata,
    input             mem_done,
    input      [63:0] mem_rdata,
    input             mem_refused
);

    // ------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------

    localparam [6:0] ADDR_ID          = 7'h00;
    localparam [6:0] ADDR_COMMAND     = 7'h01;
    localparam [6:0] ADDR_STATUS      = 7'h02;
    localparam [6:0] ADDR_CHAN_EN     = 7'h08;
    localparam [6:0] ADDR_PERIOD      = 7'h09;
    localparam [6:0] ADDR_BIN_OFFSET  = 7'h0A;
    localparam [6:0] ADDR_BIN_COUNT   = 7'h0B;
    localparam [6:0] ADDR_GATE_WIDTH  = 7'h0C;
    localparam [6:0] ADDR_GATE_DELAY  = 7'h0D;
    localparam [6:0] ADDR_NCO0_LO     = 7'h0E;
    localparam [6:0] ADDR_NCO0_HI     = 7'h0F;
    localparam [6:0] ADDR_NCO1_LO     = 7'h10;
    localparam [6:0] ADDR_NCO1_HI     = 7'h11;
    localparam [6:0] ADDR_LOOP_KP     = 7'h18;
    localparam [6:0] ADDR_LOOP_KI     = 7'h19;
    localparam [6:0] ADDR_LOCK_THRESH = 7'h1A;
    localparam [6:0] ADDR_ACC_PULSES  = 7'h1B;
    localparam [6:0] ADDR_MEM_ADDR    = 7'h20;
    localparam [6:0] ADDR_MEM_DATA0   = 7'h21;
    localparam [6:0] ADDR_MEM_DATA1   = 7'h22;
    localparam [6:0] ADDR_MEM_DATA2   = 7'h23;
    localparam [6:0] ADDR_MEM_DATA3   = 7'h24;

    localparam [15:0] CHIP_ID         = 16'hDA53;

    // ------------------------------------------------------------------
    // SPI receivers
    // ------------------------------------------------------------------

    // The receivers stay on the system reset so that they keep tracking
    // the SPI toggles through a core soft reset.
    wire wr_toggle_sync;
    wire rd_toggle_sync;
    reg  wr_toggle_seen;
    reg  rd_toggle_seen;

    das_sync #(
        .WIDTH (1)
    ) u_sync_wr (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_toggle),
        .q     (wr_toggle_sync)
    );

    das_sync #(
        .WIDTH (1)
    ) u_sync_rd (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rd_toggle),
        .q     (rd_toggle_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_toggle_seen <= 1'b0;
            rd_toggle_seen <= 1'b0;
        end
        else begin
            wr_toggle_seen <= wr_toggle_sync;
            rd_toggle_seen <= rd_toggle_sync;
        end
    end

    wire wr_event = wr_toggle_sync ^ wr_toggle_seen;
    wire rd_event = rd_toggle_sync ^ rd_toggle_seen;

    // Frames completing during a datapath reset are discarded
    wire wr_strobe = wr_event & dp_rst_n;

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    wire write_command     = wr_strobe && (wr_addr == ADDR_COMMAND);
    wire write_status      = wr_strobe && (wr_addr == ADDR_STATUS);
    wire write_chan_en     = wr_strobe && (wr_addr == ADDR_CHAN_EN);
    wire write_period      = wr_strobe && (wr_addr == ADDR_PERIOD);
    wire write_bin_offset  = wr_strobe && (wr_addr == ADDR_BIN_OFFSET);
    wire write_bin_count   = wr_strobe && (wr_addr == ADDR_BIN_COUNT);
    wire write_gate_width  = wr_strobe && (wr_addr == ADDR_GATE_WIDTH);
    wire write_gate_delay  = wr_strobe && (wr_addr == ADDR_GATE_DELAY);
    wire write_nco0_lo     = wr_strobe && (wr_addr == ADDR_NCO0_LO);
    wire write_nco0_hi     = wr_strobe && (wr_addr == ADDR_NCO0_HI);
    wire write_nco1_lo     = wr_strobe && (wr_addr == ADDR_NCO1_LO);
    wire write_nco1_hi     = wr_strobe && (wr_addr == ADDR_NCO1_HI);
    wire write_loop_kp     = wr_strobe && (wr_addr == ADDR_LOOP_KP);
    wire write_loop_ki     = wr_strobe && (wr_addr == ADDR_LOOP_KI);
    wire write_lock_thresh = wr_strobe && (wr_addr == ADDR_LOCK_THRESH);
    wire write_acc_pulses  = wr_strobe && (wr_addr == ADDR_ACC_PULSES);
    wire write_mem_addr    = wr_strobe && (wr_addr == ADDR_MEM_ADDR);
    wire write_mem_data0   = wr_strobe && (wr_addr == ADDR_MEM_DATA0);
    wire write_mem_data1   = wr_strobe && (wr_addr == ADDR_MEM_DATA1);
    wire write_mem_data2   = wr_strobe && (wr_addr == ADDR_MEM_DATA2);
    wire write_mem_data3   = wr_strobe && (wr_addr == ADDR_MEM_DATA3);

    // CORE_RESET overrides every other command bit of the same write
    wire command_core_reset = write_command & wr_data[1];
    wire command_other      = write_command & ~wr_data[1];
    wire command_apply      = command_other & wr_data[0];
    wire command_adc_reset  = command_other & wr_data[2];
    wire command_mem_read   = command_other & wr_data[5];
    wire command_mem_write  = command_other & wr_data[6] & ~wr_data[5];

    // ------------------------------------------------------------------
    // Soft reset pulses
    // ------------------------------------------------------------------

    reg [3:0] core_reset_count;
    reg [3:0] adc_reset_count;

    // Each pulse lasts exactly 16 cycles, the flop output avoids glitches
    // on the synchronisers' asynchronous inputs.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_soft_rst    <= 1'b0;
            core_reset_count <= 4'd0;
        end
        else if (command_core_reset) begin
            core_soft_rst    <= 1'b1;
            core_reset_count <= 4'd15;
        end
        else if (core_reset_count != 4'd0) begin
            core_reset_count <= core_reset_count - 4'd1;
        end
        else begin
            core_soft_rst    <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_soft_rst    <= 1'b0;
            adc_reset_count <= 4'd0;
        end
        else if (command_adc_reset) begin
            adc_soft_rst    <= 1'b1;
            adc_reset_count <= 4'd15;
        end
        else if (adc_reset_count != 4'd0) begin
            adc_reset_count <= adc_reset_count - 4'd1;
        end
        else begin
            adc_soft_rst    <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Working registers
    // ------------------------------------------------------------------

    reg [1:0]  work_chan_en;
    reg [15:0] work_period;
    reg [11:0] work_bin_offset;
    reg [10:0] work_bin_count;
    reg [7:0]  work_gate_width;
    reg [15:0] work_gate_delay;
    reg [31:0] work_nco_step0;
    reg [31:0] work_nco_step1;

    // Host-written registers
    // The working, loop and memory window registers load only on a host
    // write or a memory read answer, so they share one clock gate and
    // keep their own write enables behind it.
    wire settings_clk;

    das_clock_gate u_cg_settings (
        .clk         (clk),
        .enable      (wr_strobe | mem_done),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_chan_en    <= 2'd0;
            work_period     <= 16'd64;
            work_bin_offset <= 12'd0;
            work_bin_count  <= 11'd16;
            work_gate_width <= 8'd4;
            work_gate_delay <= 16'd8;
            work_nco_step0  <= 32'd0;
            work_nco_step1  <= 32'd0;
        end
        else begin
            if (write_chan_en) begin
                work_chan_en <= wr_data[1:0];
            end
            if (write_period) begin
                work_period <= wr_data;
            end
            if (write_bin_offset) begin
                work_bin_offset <= wr_data[11:0];
            end
            if (write_bin_count) begin
                work_bin_count <= wr_data[10:0];
            end
            if (write_gate_width) begin
                work_gate_width <= wr_data[7:0];
            end
            if (write_gate_delay) begin
                work_gate_delay <= wr_data;
            end
            if (write_nco0_lo) begin
                work_nco_step0[15:0] <= wr_data;
            end
            if (write_nco0_hi) begin
                work_nco_step0[31:16] <= wr_data;
            end
            if (write_nco1_lo) begin
                work_nco_step1[15:0] <= wr_data;
            end
            if (write_nco1_hi) begin
                work_nco_step1[31:16] <= wr_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Apply protocol
    // ------------------------------------------------------------------

    wire apply_ack_sync;

    das_sync #(
        .WIDTH (1)
    ) u_sync_apply_ack (
        .clk   (clk),
        .rst_n (xing_rst_n),
        .d     (apply_ack_toggle),
        .q     (apply_ack_sync)
    );

    assign apply_pending = apply_req_toggle ^ apply_ack_sync;

    wire apply_start = command_apply & ~apply_pending;

    // Request toggle
    always @(posedge clk or negedge xing_rst_n) begin
        if (!xing_rst_n) begin
            apply_req_toggle <= 1'b0;
        end
        else if (apply_start) begin
            apply_req_toggle <= ~apply_req_toggle;
        end
    end

    // Shadow, held while the request is pending
    wire shadow_clk;

    das_clock_gate u_cg_shadow (
        .clk         (clk),
        .enable      (apply_start),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_chan_en    <= 2'd0;
            shadow_period     <= 16'd64;
            shadow_bin_offset <= 12'd0;
            shadow_bin_count  <= 11'd16;
            shadow_gate_width <= 8'd4;
            shadow_gate_delay <= 16'd8;
            shadow_nco_step0  <= 32'd0;
            shadow_nco_step1  <= 32'd0;
        end
        else begin
            shadow_chan_en    <= work_chan_en;
            shadow_period     <= work_period;
            shadow_bin_offset <= work_bin_offset;
            shadow_bin_count  <= work_bin_count;
            shadow_gate_width <= work_gate_width;
            shadow_gate_delay <= work_gate_delay;
            shadow_nco_step0  <= work_nco_step0;
            shadow_nco_step1  <= work_nco_step1;
        end
    end

    // ------------------------------------------------------------------
    // Channel enables held by the ADC domain
    // ------------------------------------------------------------------

    // The ADC domain takes the shadow when it acknowledges an apply and
    // when its reset ends, at most four core cycles after adc_soft_rst
    // falls. A CORE_RESET that clears a pending apply leaves it unknown
    // whether the apply was taken, so the enables of that apply are added
    // to those already counted. Every configuration since the last
    // acknowledged apply or ADC reset then counts, until the next
    // acknowledge or ADC reset. The memory window's idle test reads these
    // enables, never the shadow alone.
    reg [1:0] applied_chan_en;
    reg       apply_pending_q;
    reg [2:0] adc_reload_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_chan_en  <= 2'd0;
            apply_pending_q  <= 1'b0;
            adc_reload_count <= 3'd0;
        end
        else begin
            apply_pending_q <= apply_pending;
            if (adc_soft_rst) begin
                adc_reload_count <= 3'd7;
            end
            else if (adc_reload_count != 3'd0) begin
                adc_reload_count <= adc_reload_count - 3'd1;
            end
            if (adc_soft_rst || adc_reload_count != 3'd0) begin
                applied_chan_en <= shadow_chan_en;
            end
            else if (core_soft_rst) begin
                if (apply_pending_q) begin
                    applied_chan_en <= applied_chan_en | shadow_chan_en;
                end
            end
            else if (apply_pending_q && !apply_pending) begin
                applied_chan_en <= shadow_chan_en;
            end
        end
    end

    assign adc_chan_en = applied_chan_en;

    // ------------------------------------------------------------------
    // Loop settings
    // ------------------------------------------------------------------

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_kp       <= 8'd16;
            loop_ki       <= 8'd4;
            loop_ki_shift <= 4'd2;
            lock_thresh   <= 16'd1024;
            acc_pulses    <= 16'd4;
        end
        else begin
            if (write_loop_kp) begin
                loop_kp <= wr_data[7:0];
            end
            if (write_loop_ki) begin
                loop_ki       <= wr_data[7:0];
                loop_ki_shift <= wr_data[11:8];
            end
            if (write_lock_thresh) begin
                lock_thresh <= wr_data;
            end
            if (write_acc_pulses) begin
                acc_pulses <= wr_data;
            end
        end
    end

    // Accumulation arm pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_arm <= 2'b00;
        end
        else if (command_other) begin
            acc_arm <= wr_data[4:3];
        end
        else begin
            acc_arm <= 2'b00;
        end
    end

    // ------------------------------------------------------------------
    // Memory window
    // ------------------------------------------------------------------

    reg        mem_busy;
    reg        mem_refused_flag;
    reg [13:0] mem_addr;
    reg [15:0] mem_data0;
    reg [15:0] mem_data1;
    reg [15:0] mem_data2;
    reg [15:0] mem_data3;

    wire mem_start = (command_mem_read | command_mem_write) & ~mem_busy;

    // An access abandoned by a datapath reset never gets an answer
    wire mem_abort = mem_busy & ~dp_rst_n;

    assign mem_ch    = mem_addr[13];
    assign mem_kind  = mem_addr[12];
    assign mem_bin   = mem_addr[10:0];
    assign mem_wdata = {mem_data3, mem_data2, mem_data1, mem_data0};

    // Token request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_req   <= 1'b0;
            mem_write <= 1'b0;
            mem_busy  <= 1'b0;
        end
        else begin
            mem_req <= mem_start;
            if (mem_start) begin
                mem_write <= command_mem_write;
                mem_busy  <= 1'b1;
            end
            else if (mem_done | mem_refused | mem_abort) begin
                mem_busy  <= 1'b0;
            end
        end
    end

    // Address and data words
    // The token fields are held for the whole access, so writes to them
    // are ignored while MEM_BUSY is set.
    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_addr  <= 14'd0;
            mem_data0 <= 16'd0;
            mem_data1 <= 16'd0;
            mem_data2 <= 16'd0;
            mem_data3 <= 16'd0;
        end
        else if (mem_busy) begin
            if (mem_done && !mem_write) begin
                mem_data0 <= mem_rdata[15:0];
                mem_data1 <= mem_rdata[31:16];
                mem_data2 <= mem_rdata[47:32];
                mem_data3 <= mem_rdata[63:48];
            end
        end
        else begin
            if (write_mem_addr) begin
                mem_addr <= {wr_data[13:12], 1'b0, wr_data[10:0]};
            end
            if (write_mem_data0) begin
                mem_data0 <= wr_data;
            end
            if (write_mem_data1) begin
                mem_data1 <= wr_data;
            end
            if (write_mem_data2) begin
                mem_data2 <= wr_data;
            end
            if (write_mem_data3) begin
                mem_data3 <= wr_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    reg [1:0] fmt_ovf_flag;
    reg [1:0] fifo_ovf_flag;
    reg [1:0] fifo_ovf_last;

    wire [4:0] status_clear = write_status ? wr_data[10:6] : 5'd0;

    // The FIFO flags are levels held until a FIFO reset, so only their
    // rising edges set the sticky bits and a W1C clear sticks.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_refused_flag <= 1'b0;
            fmt_ovf_flag     <= 2'b00;
            fifo_ovf_flag    <= 2'b00;
            fifo_ovf_last    <= 2'b00;
        end
        else begin
            fifo_ovf_last    <= fifo_ovf;
            mem_refused_flag <= (mem_refused_flag & ~status_clear[0]) | (mem_busy & (mem_refused | mem_abort));
            fmt_ovf_flag     <= (fmt_ovf_flag & ~status_clear[2:1]) | fmt_ovf;
            fifo_ovf_flag    <= (fifo_ovf_flag & ~status_clear[4:3]) | (fifo_ovf & ~fifo_ovf_last);
        end
    end

    wire [15:0] status_word = {5'd0,
                               fifo_ovf_flag,
                               fmt_ovf_flag,
                               mem_refused_flag,
                               mem_busy,
                               acc_armed,
                               acc_done,
                               apply_pending};

    // ------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------

    reg [15:0] read_value;

    always @(*) begin
        case (rd_addr)
            ADDR_ID          : read_value = CHIP_ID;
            ADDR_STATUS      : read_value = status_word;
            ADDR_CHAN_EN     : read_value = {14'd0, work_chan_en};
            ADDR_PERIOD      : read_value = work_period;
            ADDR_BIN_OFFSET  : read_value = {4'd0, work_bin_offset};
            ADDR_BIN_COUNT   : read_value = {5'd0, work_bin_count};
            ADDR_GATE_WIDTH  : read_value = {8'd0, work_gate_width};
            ADDR_GATE_DELAY  : read_value = work_gate_delay;
            ADDR_NCO0_LO     : read_value = work_nco_step0[15:0];
            ADDR_NCO0_HI     : read_value = work_nco_step0[31:16];
            ADDR_NCO1_LO     : read_value = work_nco_step1[15:0];
            ADDR_NCO1_HI     : read_value = work_nco_step1[31:16];
            ADDR_LOOP_KP     : read_value = {8'd0, loop_kp};
            ADDR_LOOP_KI     : read_value = {4'd0, loop_ki_shift, loop_ki};
            ADDR_LOCK_THRESH : read_value = lock_thresh;
            ADDR_ACC_PULSES  : read_value = acc_pulses;
            ADDR_MEM_ADDR    : read_value = {2'd0, mem_addr};
            ADDR_MEM_DATA0   : read_value = mem_data0;
            ADDR_MEM_DATA1   : read_value = mem_data1;
            ADDR_MEM_DATA2   : read_value = mem_data2;
            ADDR_MEM_DATA3   : read_value = mem_data3;
            default          : read_value = 16'd0;
        endcase
    end

    // Answer with the acknowledge toggle, 0x0000 during a datapath reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data       <= 16'd0;
            rd_ack_toggle <= 1'b0;
        end
        else if (rd_event) begin
            rd_data       <= dp_rst_n ? read_value : 16'd0;
            rd_ack_toggle <= ~rd_ack_toggle;
        end
    end

endmodule
