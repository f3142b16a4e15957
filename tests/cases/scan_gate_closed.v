// -----------------------------------------------------------------------------
// scan_gate_closed.v : slice netlist whose second chain gate ignores scan_en
// -----------------------------------------------------------------------------
module rqp_slice (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire gated_clk;
 wire tied_low;

 TIELOx1_ASAP7_75t_R tie (.L(tied_low));
 ICGx2_ASAP7_75t_R gate (.CLK(clk),
    .ENA(tied_low),
    .SE(tied_low),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk),
    .D(tied_low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk),
    .D(tied_low),
    .SE(scan_en),
    .SI(chain0_1),
    .QN(chain0_2));
 SDFHx1_ASAP7_75t_R chain0_flop3 (.CLK(clk),
    .D(tied_low),
    .SE(scan_en),
    .SI(chain0_2),
    .QN(chain0_3));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_3),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(gated_clk),
    .D(tied_low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(gated_clk),
    .D(tied_low),
    .SE(scan_en),
    .SI(chain1_1),
    .QN(chain1_2));
 INVx1_ASAP7_75t_R chain1_inv (.A(chain1_2),
    .Y(chain1_3));
 SDFHx1_ASAP7_75t_R chain1_flop3 (.CLK(gated_clk),
    .D(tied_low),
    .SE(scan_en),
    .SI(chain1_3),
    .QN(scan_out[1]));
endmodule
