// -----------------------------------------------------------------------------
// pin_order_missing_pin.v : ports of a small slice netlist
// -----------------------------------------------------------------------------

module rqp_slice (clk,
    rst_n,
    hw_be,
    in_data);
 input clk;
 input rst_n;
 output [1:0] hw_be;
 input [15:0] in_data;

 assign hw_be = in_data[1:0];
endmodule
