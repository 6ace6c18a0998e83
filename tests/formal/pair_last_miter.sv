// ------------------------------------------------------------------
// pair_last_miter.sv : miter of the capture unit and its mutant
// ------------------------------------------------------------------
// The two copies share every input. Each formal step is half a clock
// period, and the clock toggles at every step. Both resets are low
// through the first clock cycle and free after it, like every other
// input: the shadow settings, the APPLY toggle and the ADC data take
// any value at every step. scan_en is held low (function mode) unless
// SCAN_EN_FREE is defined.
//
// Defines:
//   (none)             outputs of the two copies equal at every step
//   FORMAL_STRENGTHEN  also the invariants below, proven with it
//   FORMAL_COVER       no assertions; covers that show the model is
//                      not vacuous
module pair_last_miter (
    input         rst_n,
    input         xing_rst_n,
    input         scan_en_any,
    input  [11:0] adc0_d,
    input  [11:0] adc1_d,
    input         apply_req_toggle,
    input  [1:0]  shadow_chan_en,
    input  [15:0] shadow_period,
    input  [11:0] shadow_bin_offset,
    input  [10:0] shadow_bin_count,
    input  [7:0]  shadow_gate_width,
    input  [15:0] shadow_gate_delay,
    input  [31:0] shadow_nco_step0,
    input  [31:0] shadow_nco_step1
);

    // ------------------------------------------------------------------
    // Clock, reset and test mode
    // ------------------------------------------------------------------

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // Steps 0 and 1 are the first clock cycle
    reg [1:0] step = 2'd0;

    always @($global_clock)
        if (step < 2'd2)
            step <= step + 2'd1;

    wire in_reset = (step < 2'd2);

    always @(*)
        if (in_reset)
            assume (!rst_n && !xing_rst_n);

`ifdef SCAN_EN_FREE
    wire scan_en = scan_en_any;
`else
    wire scan_en = 1'b0;
`endif

    // ------------------------------------------------------------------
    // The two copies
    // ------------------------------------------------------------------

    wire trigger;
    wire cmp_apply_ack_toggle;
    wire cmp_pulse_gate;
    wire cmp_pulse_clk;
    wire cmp_cap_x0;
    wire cmp_cap_x1;
    wire cmp_cap_valid;
    wire cmp_cap_start;
    wire cmp_cap_pair_last;
    wire cmp_cap_bin_valid;
    wire cmp_cap_bin;
    wire cmp_cap_first;
    wire cmp_cap_pulse_num;
    wire cmp_cap_bin_count;
    wire cmp_cap_zero;
    wire cmp_cap_chan_en;
    wire cmp_nco_step0;
    wire cmp_nco_step1;

    wire        gold_pair_phase;
    wire        gold_pair_last_q;
    wire [15:0] gold_pair_count;
    wire [15:0] gold_period_last;
    wire [15:0] gold_period_effective;
    wire [1:0]  gold_pulse_gate;
    wire        gold_apply_ack_toggle;

    capture_miter u_miter (
        .in_clk                (clk),
        .in_rst_n              (rst_n),
        .in_xing_rst_n         (xing_rst_n),
        .in_scan_en            (scan_en),
        .in_adc0_d             (adc0_d),
        .in_adc1_d             (adc1_d),
        .in_apply_req_toggle   (apply_req_toggle),
        .in_shadow_chan_en     (shadow_chan_en),
        .in_shadow_period      (shadow_period),
        .in_shadow_bin_offset  (shadow_bin_offset),
        .in_shadow_bin_count   (shadow_bin_count),
        .in_shadow_gate_width  (shadow_gate_width),
        .in_shadow_gate_delay  (shadow_gate_delay),
        .in_shadow_nco_step0   (shadow_nco_step0),
        .in_shadow_nco_step1   (shadow_nco_step1),
        .trigger               (trigger),
        .cmp_apply_ack_toggle  (cmp_apply_ack_toggle),
        .cmp_pulse_gate        (cmp_pulse_gate),
        .cmp_pulse_clk         (cmp_pulse_clk),
        .cmp_cap_x0            (cmp_cap_x0),
        .cmp_cap_x1            (cmp_cap_x1),
        .cmp_cap_valid         (cmp_cap_valid),
        .cmp_cap_start         (cmp_cap_start),
        .cmp_cap_pair_last     (cmp_cap_pair_last),
        .cmp_cap_bin_valid     (cmp_cap_bin_valid),
        .cmp_cap_bin           (cmp_cap_bin),
        .cmp_cap_first         (cmp_cap_first),
        .cmp_cap_pulse_num     (cmp_cap_pulse_num),
        .cmp_cap_bin_count     (cmp_cap_bin_count),
        .cmp_cap_zero          (cmp_cap_zero),
        .cmp_cap_chan_en       (cmp_cap_chan_en),
        .cmp_nco_step0         (cmp_nco_step0),
        .cmp_nco_step1         (cmp_nco_step1),
        .gold_pair_phase       (gold_pair_phase),
        .gold_pair_last_q      (gold_pair_last_q),
        .gold_pair_count       (gold_pair_count),
        .gold_period_last      (gold_period_last),
        .gold_period_effective (gold_period_effective),
        .gold_pulse_gate       (gold_pulse_gate),
        .gold_apply_ack_toggle (gold_apply_ack_toggle)
    );

    // Every output port of the unit
    wire outputs_equal = &{cmp_apply_ack_toggle, cmp_pulse_gate, cmp_pulse_clk,
                           cmp_cap_x0, cmp_cap_x1, cmp_cap_valid, cmp_cap_start,
                           cmp_cap_pair_last, cmp_cap_bin_valid, cmp_cap_bin,
                           cmp_cap_first, cmp_cap_pulse_num, cmp_cap_bin_count,
                           cmp_cap_zero, cmp_cap_chan_en, cmp_nco_step0, cmp_nco_step1};

    // ------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------

    // The ADC input registers have no reset, so the copies agree from
    // the first clock edge on and the checks start after the reset cycle
`ifndef FORMAL_COVER
    always @(*) begin
        if (!in_reset) begin
            assert (outputs_equal);
`ifdef FORMAL_STRENGTHEN
            // The copies hold the same value in every register and clock
            // gate latch, not only on their outputs
            assert (!trigger);

            // A set pair_last_q holds the pair count of the last pair,
            // so pair_count + 1 never equals period_last while it is set
            // and the guard ~pair_last_q never decides the compare
            assert (!gold_pair_last_q || gold_pair_count == gold_period_last);

            // period_last follows the copy one edge late. In the first
            // half of a pair it is up to date; in the second half it may
            // be one edge behind only after a load, which happens in the
            // last pair (APPLY) or at the reload after reset (count 0)
            assert (gold_pair_phase || gold_period_last == gold_period_effective - 16'd1);
            assert (!gold_pair_phase || gold_pair_last_q || gold_pair_count == 16'd0
                    || gold_period_last == gold_period_effective - 16'd1);

            // The effective period is clamped to 16 pairs or more
            assert (gold_period_last >= 16'd15);
`endif
        end
    end
`else
    always @(*) begin
        if (!in_reset) begin
            cover (gold_pulse_gate[0]);
            cover (gold_apply_ack_toggle);
        end
    end
`endif

endmodule
