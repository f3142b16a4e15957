// -----------------------------------------------------------------------------
// cells_over_ceiling.v : slice netlist of 33,500 logic cells, over its ceiling
// -----------------------------------------------------------------------------
module inverter_ten (a, y);
 input a;
 output [9:0] y;
 INVx1_ASAP7_75t_R inverter0 (.A(a), .Y(y[0]));
 INVx1_ASAP7_75t_R inverter1 (.A(a), .Y(y[1]));
 INVx1_ASAP7_75t_R inverter2 (.A(a), .Y(y[2]));
 INVx1_ASAP7_75t_R inverter3 (.A(a), .Y(y[3]));
 INVx1_ASAP7_75t_R inverter4 (.A(a), .Y(y[4]));
 INVx1_ASAP7_75t_R inverter5 (.A(a), .Y(y[5]));
 INVx1_ASAP7_75t_R inverter6 (.A(a), .Y(y[6]));
 INVx1_ASAP7_75t_R inverter7 (.A(a), .Y(y[7]));
 INVx1_ASAP7_75t_R inverter8 (.A(a), .Y(y[8]));
 INVx1_ASAP7_75t_R inverter9 (.A(a), .Y(y[9]));
endmodule

module inverter_hundred (a, y);
 input a;
 output [99:0] y;
 inverter_ten group0 (.a(a), .y(y[9:0]));
 inverter_ten group1 (.a(a), .y(y[19:10]));
 inverter_ten group2 (.a(a), .y(y[29:20]));
 inverter_ten group3 (.a(a), .y(y[39:30]));
 inverter_ten group4 (.a(a), .y(y[49:40]));
 inverter_ten group5 (.a(a), .y(y[59:50]));
 inverter_ten group6 (.a(a), .y(y[69:60]));
 inverter_ten group7 (.a(a), .y(y[79:70]));
 inverter_ten group8 (.a(a), .y(y[89:80]));
 inverter_ten group9 (.a(a), .y(y[99:90]));
endmodule

module inverter_thousand (a, y);
 input a;
 output [999:0] y;
 inverter_hundred group0 (.a(a), .y(y[99:0]));
 inverter_hundred group1 (.a(a), .y(y[199:100]));
 inverter_hundred group2 (.a(a), .y(y[299:200]));
 inverter_hundred group3 (.a(a), .y(y[399:300]));
 inverter_hundred group4 (.a(a), .y(y[499:400]));
 inverter_hundred group5 (.a(a), .y(y[599:500]));
 inverter_hundred group6 (.a(a), .y(y[699:600]));
 inverter_hundred group7 (.a(a), .y(y[799:700]));
 inverter_hundred group8 (.a(a), .y(y[899:800]));
 inverter_hundred group9 (.a(a), .y(y[999:900]));
endmodule

module buffer_ten (a, y);
 input a;
 output [9:0] y;
 BUFx2_ASAP7_75t_R buffer0 (.A(a), .Y(y[0]));
 BUFx2_ASAP7_75t_R buffer1 (.A(a), .Y(y[1]));
 BUFx2_ASAP7_75t_R buffer2 (.A(a), .Y(y[2]));
 BUFx2_ASAP7_75t_R buffer3 (.A(a), .Y(y[3]));
 BUFx2_ASAP7_75t_R buffer4 (.A(a), .Y(y[4]));
 BUFx2_ASAP7_75t_R buffer5 (.A(a), .Y(y[5]));
 BUFx2_ASAP7_75t_R buffer6 (.A(a), .Y(y[6]));
 BUFx2_ASAP7_75t_R buffer7 (.A(a), .Y(y[7]));
 BUFx2_ASAP7_75t_R buffer8 (.A(a), .Y(y[8]));
 BUFx2_ASAP7_75t_R buffer9 (.A(a), .Y(y[9]));
endmodule

module rqp_slice (clk, y, z, tie);
 input clk;
 output [33499:0] y;
 output [9:0] z;
 output tie;
 inverter_thousand group0 (.a(clk), .y(y[999:0]));
 inverter_thousand group1 (.a(clk), .y(y[1999:1000]));
 inverter_thousand group2 (.a(clk), .y(y[2999:2000]));
 inverter_thousand group3 (.a(clk), .y(y[3999:3000]));
 inverter_thousand group4 (.a(clk), .y(y[4999:4000]));
 inverter_thousand group5 (.a(clk), .y(y[5999:5000]));
 inverter_thousand group6 (.a(clk), .y(y[6999:6000]));
 inverter_thousand group7 (.a(clk), .y(y[7999:7000]));
 inverter_thousand group8 (.a(clk), .y(y[8999:8000]));
 inverter_thousand group9 (.a(clk), .y(y[9999:9000]));
 inverter_thousand group10 (.a(clk), .y(y[10999:10000]));
 inverter_thousand group11 (.a(clk), .y(y[11999:11000]));
 inverter_thousand group12 (.a(clk), .y(y[12999:12000]));
 inverter_thousand group13 (.a(clk), .y(y[13999:13000]));
 inverter_thousand group14 (.a(clk), .y(y[14999:14000]));
 inverter_thousand group15 (.a(clk), .y(y[15999:15000]));
 inverter_thousand group16 (.a(clk), .y(y[16999:16000]));
 inverter_thousand group17 (.a(clk), .y(y[17999:17000]));
 inverter_thousand group18 (.a(clk), .y(y[18999:18000]));
 inverter_thousand group19 (.a(clk), .y(y[19999:19000]));
 inverter_thousand group20 (.a(clk), .y(y[20999:20000]));
 inverter_thousand group21 (.a(clk), .y(y[21999:21000]));
 inverter_thousand group22 (.a(clk), .y(y[22999:22000]));
 inverter_thousand group23 (.a(clk), .y(y[23999:23000]));
 inverter_thousand group24 (.a(clk), .y(y[24999:24000]));
 inverter_thousand group25 (.a(clk), .y(y[25999:25000]));
 inverter_thousand group26 (.a(clk), .y(y[26999:26000]));
 inverter_thousand group27 (.a(clk), .y(y[27999:27000]));
 inverter_thousand group28 (.a(clk), .y(y[28999:28000]));
 inverter_thousand group29 (.a(clk), .y(y[29999:29000]));
 inverter_thousand group30 (.a(clk), .y(y[30999:30000]));
 inverter_thousand group31 (.a(clk), .y(y[31999:31000]));
 inverter_thousand group32 (.a(clk), .y(y[32999:32000]));
 inverter_hundred group33 (.a(clk), .y(y[33099:33000]));
 inverter_hundred group34 (.a(clk), .y(y[33199:33100]));
 inverter_hundred group35 (.a(clk), .y(y[33299:33200]));
 inverter_hundred group36 (.a(clk), .y(y[33399:33300]));
 inverter_hundred group37 (.a(clk), .y(y[33499:33400]));
 buffer_ten buffers (.a(clk), .y(z));
 TIEHIx1_ASAP7_75t_R high (.H(tie));
endmodule
