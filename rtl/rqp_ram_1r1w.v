// -----------------------------------------------------------------------------
// rqp_ram_1r1w.v : 128x64 register file wrapper, one read one write
// -----------------------------------------------------------------------------
module rqp_ram_1r1w (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire read_clk;
    wire write_clk;

    // Each port's clock runs only in a cycle that uses it, since the macro
    // draws its clock pins' energy on every edge, enabled or not.
    rqp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    rqp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
