// ------------------------------------------------------------------
// sg13g2_slgcp_1.v : clock gate cell model for the formal proofs
// ------------------------------------------------------------------
// The function of the kit's Verilog model of the cell, without its
// timing checks: the enable, or the scan enable, passes a latch that
// is open while CLK is low, and the latch output gates CLK. The kit's
// model is written with a primitive table, which yosys does not read.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latched;

    always @(*) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
