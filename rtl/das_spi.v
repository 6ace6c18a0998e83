// ------------------------------------------------------------------
// das_spi.v : SPI mode 0 slave and frame handover
// ------------------------------------------------------------------

module das_spi (
    input             spi_sclk,
    input             frame_rst_n,
    input             rst_n,
    input             core_clk,
    input             core_rst_n,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,

    output reg        wr_toggle,
    output reg [6:0]  wr_addr,
    output reg [15:0] wr_data,

    output reg        rd_toggle,
    output reg [6:0]  rd_addr,
    input      [15:0] rd_data,
    input             rd_ack_toggle
);

    reg  [4:0]  bit_count;
    reg  [14:0] shift_in;
    reg         frame_write;
    reg  [6:0]  frame_addr;
    reg  [15:0] shift_out;
    reg         frame_ok;
    wire        rd_ack_sync;
    wire        cs_n_core;
    reg         cs_n_core_q;
    reg         cs_seen;
    wire        cs_seen_sync;

    // Edge decode, counted from the edge about to happen
    wire command_edge = (bit_count == 5'd7);
    wire data_edge    = (bit_count == 5'd15);
    wire write_edge   = (bit_count == 5'd23);

    // ------------------------------------------------------------------
    // Frame qualification
    // ------------------------------------------------------------------

    // A frame is served only if spi_cs_n was high when rst_n rose or has
    // been high since, so a frame in progress when rst_n rises is ignored
    // whole. The chip-select samples have no reset and run through the
    // reset, with the same two-flop delay as the reset synchroniser, and
    // the third stage gives the sample taken one core cycle before the
    // reset synchroniser saw rst_n high.
    das_sync #(
        .WIDTH (1)
    ) u_sync_cs_n (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (cs_n_core)
    );

    always @(posedge core_clk) begin
        cs_n_core_q <= cs_n_core;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cs_seen <= 1'b0;
        end
        else if (cs_n_core_q) begin
            cs_seen <= 1'b1;
        end
    end

    // Taken into the frame at edges 6 and 7 and judged at edge 8, before
    // the frame's first action
    das_sync #(
        .WIDTH (1)
    ) u_sync_cs_seen (
        .clk   (spi_sclk),
        .rst_n (frame_rst_n),
        .d     (cs_seen),
        .q     (cs_seen_sync)
    );

    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            frame_ok <= 1'b0;
        end
        else if (command_edge) begin
            frame_ok <= cs_seen_sync;
        end
    end

    // ------------------------------------------------------------------
    // Frame logic
    // ------------------------------------------------------------------

    // Edge counter, saturating
    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 5'd0;
        end
        else if (bit_count != 5'd31) begin
            bit_count <= bit_count + 5'd1;
        end
    end

    // MOSI shift register
    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_in <= 15'd0;
        end
        else begin
            shift_in <= {shift_in[13:0], spi_mosi};
        end
    end

    // Command byte
    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            frame_write <= 1'b0;
            frame_addr  <= 7'd0;
        end
        else if (command_edge) begin
            frame_write <= shift_in[6];
            frame_addr  <= {shift_in[5:0], spi_mosi};
        end
    end

    // MISO shift register
    // MISO comes straight from a flop because the output budget is the tightest SPI path.
    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 16'd0;
        end
        else if (data_edge && !frame_write) begin
            if (frame_ok && rd_ack_sync == rd_toggle) begin
                shift_out <= rd_data;
            end
            else begin
                shift_out <= 16'd0;
            end
        end
        else begin
            shift_out <= {shift_out[14:0], 1'b0};
        end
    end

    assign spi_miso = shift_out[15];

    // ------------------------------------------------------------------
    // Handover to the core
    // ------------------------------------------------------------------

    // These registers see rst_n only, so a cs_n rising right after the
    // last edge cannot clear a frame the core has not yet taken. They
    // load only in a served frame, whose edges all come after rst_n rose.

    // Write holding register
    always @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            wr_toggle <= 1'b0;
            wr_addr   <= 7'd0;
            wr_data   <= 16'd0;
        end
        else if (write_edge && frame_write && frame_ok) begin
            wr_toggle <= ~wr_toggle;
            wr_addr   <= frame_addr;
            wr_data   <= {shift_in, spi_mosi};
        end
    end

    // Read request
    always @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            rd_toggle <= 1'b0;
            rd_addr   <= 7'd0;
        end
        else if (command_edge && !shift_in[6] && cs_seen_sync) begin
            rd_toggle <= ~rd_toggle;
            rd_addr   <= {shift_in[5:0], spi_mosi};
        end
    end

    // Read acknowledge synchroniser
    das_sync #(
        .WIDTH (1)
    ) u_sync_rd_ack (
        .clk   (spi_sclk),
        .rst_n (rst_n),
        .d     (rd_ack_toggle),
        .q     (rd_ack_sync)
    );

endmodule
