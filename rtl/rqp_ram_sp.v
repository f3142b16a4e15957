// -----------------------------------------------------------------------------
// rqp_ram_sp.v : single-port 256x128 page SRAM wrapper
// -----------------------------------------------------------------------------
module rqp_ram_sp (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire macro_clk;

    // The clock runs only in a cycle that reads or writes, since the macro
    // draws its clock pin's energy on every edge, enabled or not.
    rqp_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
