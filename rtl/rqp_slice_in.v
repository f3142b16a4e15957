// -----------------------------------------------------------------------------
// rqp_slice_in.v : slice port registers, op decode and table reads
// -----------------------------------------------------------------------------
module rqp_slice_in (
    input  wire         clk,
    input  wire         pipe_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,
    input  wire         in_ready,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_side,
    input  wire [127:0] in_page,
    input  wire         cfg_valid,
    input  wire [2:0]   cfg_cmd,
    input  wire [7:0]   cfg_queue,
    input  wire [31:0]  cfg_wdata,
    output wire [1:0]   state_read_enable,
    output wire [6:0]   state_read_address,
    output wire [1:0]   record_read_enable,
    output wire [6:0]   record_read_address,
    output reg          p4_data,
    output reg          p4_first,
    output reg          p4_close,
    output reg          p4_abort,
    output reg          p4_end,
    output reg          p4_row,
    output reg          p4_records,
    output reg  [7:0]   p4_queue,
    output reg  [31:0]  p4_wdata,
    output reg  [15:0]  p4_length,
    output reg  [15:0]  p4_length_m1,
    output reg  [10:0]  p4_length_m1_high_inc,
    output reg  [5:0]   p4_empty,
    output reg  [121:0] p4_page,
    output reg  [511:0] p4_beat,
    output reg          p5_data,
    output reg          p5_first,
    output reg          p5_row,
    output reg          p5_records,
    output reg          p5_cfg,
    output reg  [2:0]   p5_command,
    output reg  [7:0]   p5_queue,
    output reg          p6_data,
    output reg          p6_first,
    output reg          p6_close,
    output reg          p6_row,
    output reg          p6_records,
    output reg          p6_cfg,
    output reg  [2:0]   p6_command,
    output reg  [7:0]   p6_queue,
    output reg  [1:0]   queue_high
);

    reg          p3_in;
    reg          p3_cfg;
    reg  [34:8]  p3_side;
    reg  [121:0] p3_page;
    reg  [511:0] p3_beat;
    reg  [2:0]   p3_command;
    reg  [7:0]   p3_queue;
    reg  [31:0]  p3_wdata;
    reg          open;
    reg          p4_cfg;
    reg  [2:0]   p4_command;
    reg          p5_close;

    wire         port_load;
    wire         port_clk;
    wire         stage4_load;
    wire         stage4_clk;
    wire         p3_abort;
    wire         p3_beat_valid;
    wire         p3_first;
    wire         p3_end;
    wire         p3_data;
    wire         p3_close;
    wire         p3_row;
    wire         p3_records;
    wire [15:0]  p3_length;
    wire [15:0]  p3_length_m1;
    wire [10:0]  p3_length_m1_high_inc;

    // Port valid registers
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            p3_in <= 1'b0;
            p3_cfg <= 1'b0;
        end else begin
            p3_in <= in_valid && in_ready;
            p3_cfg <= cfg_valid && in_ready;
        end
    end

    // Port data registers
    assign port_load = in_valid && in_ready;

    rqp_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        p3_side <= in_side[34:8];
        p3_page <= {in_page[124:64], in_page[60:0]};
        p3_beat <= in_data;
    end

    always @(posedge pipe_clk) begin
        p3_command <= cfg_cmd;
        p3_queue <= cfg_valid ? cfg_queue : in_side[7:0];
        p3_wdata <= cfg_wdata;
    end

    // Op decode
    assign p3_abort = p3_in && p3_side[34];
    assign p3_beat_valid = p3_in && !p3_side[34];
    assign p3_first = p3_beat_valid && p3_side[26];
    assign p3_end = p3_beat_valid && p3_side[27];
    assign p3_data = p3_first || ((p3_beat_valid || p3_abort) && open);
    assign p3_close = p3_data && (p3_end || p3_abort);
    assign p3_row = p3_first || (p3_cfg && (!p3_command[2] || (p3_command == 3'd4)));
    assign p3_records = p3_close || (p3_cfg && ((p3_command == 3'd3) || (p3_command == 3'd4)));

    // A zero length claims strides as if it were one byte long.
    assign p3_length = p3_side[25:10];
    assign p3_length_m1 = (p3_length == 16'd0) ? 16'd0 : (p3_length - 16'd1);
    assign p3_length_m1_high_inc = {1'b0, p3_length_m1[15:6]} + 11'd1;

    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            open <= 1'b0;
        end else if (p3_data) begin
            open <= !p3_close;
        end
    end

    always @(posedge pipe_clk) begin
        if (p3_first) begin
            queue_high <= p3_side[9:8];
        end
    end

    // Table reads
    assign state_read_enable = {2{advance && p3_row}} & {p3_queue[7], !p3_queue[7]};
    assign state_read_address = p3_queue[6:0];
    assign record_read_enable = {2{advance && p3_records}} & {p3_queue[7], !p3_queue[7]};
    assign record_read_address = p3_queue[6:0];

    // Stage 4 op
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            p4_data <= 1'b0;
            p4_first <= 1'b0;
            p4_close <= 1'b0;
            p4_abort <= 1'b0;
            p4_end <= 1'b0;
            p4_row <= 1'b0;
            p4_records <= 1'b0;
            p4_cfg <= 1'b0;
        end else begin
            p4_data <= p3_data;
            p4_first <= p3_first;
            p4_close <= p3_close;
            p4_abort <= p3_abort;
            p4_end <= p3_end;
            p4_row <= p3_row;
            p4_records <= p3_records;
            p4_cfg <= p3_cfg;
        end
    end

    always @(posedge pipe_clk) begin
        p4_command <= p3_command;
        p4_queue <= p3_queue;
        p4_wdata <= p3_wdata;
    end

    // Stage 4 beat
    assign stage4_load = advance && p3_in;

    rqp_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage4_load),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        p4_length <= p3_length;
        p4_length_m1 <= p3_length_m1;
        p4_length_m1_high_inc <= p3_length_m1_high_inc;
        p4_empty <= p3_side[33:28];
        p4_page <= p3_page;
        p4_beat <= p3_beat;
    end

    // Stages 5 and 6 op
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            p5_data <= 1'b0;
            p5_first <= 1'b0;
            p5_close <= 1'b0;
            p5_row <= 1'b0;
            p5_records <= 1'b0;
            p5_cfg <= 1'b0;
            p6_data <= 1'b0;
            p6_first <= 1'b0;
            p6_close <= 1'b0;
            p6_row <= 1'b0;
            p6_records <= 1'b0;
            p6_cfg <= 1'b0;
        end else begin
            p5_data <= p4_data;
            p5_first <= p4_first;
            p5_close <= p4_close;
            p5_row <= p4_row;
            p5_records <= p4_records;
            p5_cfg <= p4_cfg;
            p6_data <= p5_data;
            p6_first <= p5_first;
            p6_close <= p5_close;
            p6_row <= p5_row;
            p6_records <= p5_records;
            p6_cfg <= p5_cfg;
        end
    end

    always @(posedge pipe_clk) begin
        p5_command <= p4_command;
        p5_queue <= p4_queue;
        p6_command <= p5_command;
        p6_queue <= p5_queue;
    end

endmodule
