// -----------------------------------------------------------------------------
// slvt_over_share.v : slice netlist with 30% SLVT cells
// -----------------------------------------------------------------------------
module rqp_slice (clk, a, b, y);
 input clk;
 input a;
 input b;
 output [9:0] y;

 NAND2x1_ASAP7_75t_R gate0 (.A(a), .B(b), .Y(y[0]));
 NAND2x1_ASAP7_75t_R gate1 (.A(a), .B(b), .Y(y[1]));
 NOR2x1_ASAP7_75t_R gate2 (.A(a), .B(b), .Y(y[2]));
 NOR2x1_ASAP7_75t_L gate3 (.A(a), .B(b), .Y(y[3]));
 INVx1_ASAP7_75t_L gate4 (.A(a), .Y(y[4]));
 INVx1_ASAP7_75t_L gate5 (.A(b), .Y(y[5]));
 BUFx2_ASAP7_75t_L gate6 (.A(a), .Y(y[6]));
 BUFx2_ASAP7_75t_SL gate7 (.A(b), .Y(y[7]));
 AND2x2_ASAP7_75t_SL gate8 (.A(a), .B(b), .Y(y[8]));
 OR2x2_ASAP7_75t_SL gate9 (.A(a), .B(b), .Y(y[9]));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
