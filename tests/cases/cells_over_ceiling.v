// -----------------------------------------------------------------------------
// cells_over_ceiling.v : slice netlist of 53,000 cells, over its ceiling
// -----------------------------------------------------------------------------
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

module buffer_hundred (a, y);
 input a;
 output [99:0] y;
 buffer_ten group0 (.a(a), .y(y[9:0]));
 buffer_ten group1 (.a(a), .y(y[19:10]));
 buffer_ten group2 (.a(a), .y(y[29:20]));
 buffer_ten group3 (.a(a), .y(y[39:30]));
 buffer_ten group4 (.a(a), .y(y[49:40]));
 buffer_ten group5 (.a(a), .y(y[59:50]));
 buffer_ten group6 (.a(a), .y(y[69:60]));
 buffer_ten group7 (.a(a), .y(y[79:70]));
 buffer_ten group8 (.a(a), .y(y[89:80]));
 buffer_ten group9 (.a(a), .y(y[99:90]));
endmodule

module buffer_thousand (a, y);
 input a;
 output [999:0] y;
 buffer_hundred group0 (.a(a), .y(y[99:0]));
 buffer_hundred group1 (.a(a), .y(y[199:100]));
 buffer_hundred group2 (.a(a), .y(y[299:200]));
 buffer_hundred group3 (.a(a), .y(y[399:300]));
 buffer_hundred group4 (.a(a), .y(y[499:400]));
 buffer_hundred group5 (.a(a), .y(y[599:500]));
 buffer_hundred group6 (.a(a), .y(y[699:600]));
 buffer_hundred group7 (.a(a), .y(y[799:700]));
 buffer_hundred group8 (.a(a), .y(y[899:800]));
 buffer_hundred group9 (.a(a), .y(y[999:900]));
endmodule

module rqp_slice (clk, y);
 input clk;
 output [52999:0] y;
 buffer_thousand group0 (.a(clk), .y(y[999:0]));
 buffer_thousand group1 (.a(clk), .y(y[1999:1000]));
 buffer_thousand group2 (.a(clk), .y(y[2999:2000]));
 buffer_thousand group3 (.a(clk), .y(y[3999:3000]));
 buffer_thousand group4 (.a(clk), .y(y[4999:4000]));
 buffer_thousand group5 (.a(clk), .y(y[5999:5000]));
 buffer_thousand group6 (.a(clk), .y(y[6999:6000]));
 buffer_thousand group7 (.a(clk), .y(y[7999:7000]));
 buffer_thousand group8 (.a(clk), .y(y[8999:8000]));
 buffer_thousand group9 (.a(clk), .y(y[9999:9000]));
 buffer_thousand group10 (.a(clk), .y(y[10999:10000]));
 buffer_thousand group11 (.a(clk), .y(y[11999:11000]));
 buffer_thousand group12 (.a(clk), .y(y[12999:12000]));
 buffer_thousand group13 (.a(clk), .y(y[13999:13000]));
 buffer_thousand group14 (.a(clk), .y(y[14999:14000]));
 buffer_thousand group15 (.a(clk), .y(y[15999:15000]));
 buffer_thousand group16 (.a(clk), .y(y[16999:16000]));
 buffer_thousand group17 (.a(clk), .y(y[17999:17000]));
 buffer_thousand group18 (.a(clk), .y(y[18999:18000]));
 buffer_thousand group19 (.a(clk), .y(y[19999:19000]));
 buffer_thousand group20 (.a(clk), .y(y[20999:20000]));
 buffer_thousand group21 (.a(clk), .y(y[21999:21000]));
 buffer_thousand group22 (.a(clk), .y(y[22999:22000]));
 buffer_thousand group23 (.a(clk), .y(y[23999:23000]));
 buffer_thousand group24 (.a(clk), .y(y[24999:24000]));
 buffer_thousand group25 (.a(clk), .y(y[25999:25000]));
 buffer_thousand group26 (.a(clk), .y(y[26999:26000]));
 buffer_thousand group27 (.a(clk), .y(y[27999:27000]));
 buffer_thousand group28 (.a(clk), .y(y[28999:28000]));
 buffer_thousand group29 (.a(clk), .y(y[29999:29000]));
 buffer_thousand group30 (.a(clk), .y(y[30999:30000]));
 buffer_thousand group31 (.a(clk), .y(y[31999:31000]));
 buffer_thousand group32 (.a(clk), .y(y[32999:32000]));
 buffer_thousand group33 (.a(clk), .y(y[33999:33000]));
 buffer_thousand group34 (.a(clk), .y(y[34999:34000]));
 buffer_thousand group35 (.a(clk), .y(y[35999:35000]));
 buffer_thousand group36 (.a(clk), .y(y[36999:36000]));
 buffer_thousand group37 (.a(clk), .y(y[37999:37000]));
 buffer_thousand group38 (.a(clk), .y(y[38999:38000]));
 buffer_thousand group39 (.a(clk), .y(y[39999:39000]));
 buffer_thousand group40 (.a(clk), .y(y[40999:40000]));
 buffer_thousand group41 (.a(clk), .y(y[41999:41000]));
 buffer_thousand group42 (.a(clk), .y(y[42999:42000]));
 buffer_thousand group43 (.a(clk), .y(y[43999:43000]));
 buffer_thousand group44 (.a(clk), .y(y[44999:44000]));
 buffer_thousand group45 (.a(clk), .y(y[45999:45000]));
 buffer_thousand group46 (.a(clk), .y(y[46999:46000]));
 buffer_thousand group47 (.a(clk), .y(y[47999:47000]));
 buffer_thousand group48 (.a(clk), .y(y[48999:48000]));
 buffer_thousand group49 (.a(clk), .y(y[49999:49000]));
 buffer_thousand group50 (.a(clk), .y(y[50999:50000]));
 buffer_thousand group51 (.a(clk), .y(y[51999:51000]));
 buffer_thousand group52 (.a(clk), .y(y[52999:52000]));
endmodule
