// -----------------------------------------------------------------------------
// icg_model.v : simulation model of the kit clock gate cell
// -----------------------------------------------------------------------------
module ICGx2_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // Transparent while the clock is low
    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
