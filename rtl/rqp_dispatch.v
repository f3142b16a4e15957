// -----------------------------------------------------------------------------
// rqp_dispatch.v : spine stage from ingress to the slices
// -----------------------------------------------------------------------------
module rqp_dispatch (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_start,
    input  wire [1:0]   beat_slice,
    input  wire [511:0] beat_data,
    input  wire [34:0]  beat_side,
    output wire         beat_take,
    input  wire         packet_open,
    input  wire [1:0]   beats_held,
    input  wire         beat_left,

    input  wire         cfg_request_valid,
    input  wire [2:0]   cfg_request_cmd,
    input  wire [9:0]   cfg_request_queue,
    input  wire [31:0]  cfg_request_wdata,
    output wire         cfg_request_take,

    input  wire         page_stall,
    output wire         lookup_valid,
    output wire [9:0]   lookup_queue,

    input  wire [3:0]   slice_in_ready,
    output wire [3:0]   slice_in_valid,
    output wire [511:0] slice_in_data,
    output wire [63:0]  slice_in_side,
    output wire [3:0]   slice_cfg_valid,
    output wire [2:0]   slice_cfg_cmd,
    output wire [7:0]   slice_cfg_queue,
    output wire [31:0]  slice_cfg_wdata
);

    reg  [3:0]   beat_target;
    reg  [3:0]   cfg_target;
    reg  [511:0] spine_data;
    reg  [34:0]  spine_side;
    reg  [2:0]   spine_cmd;
    reg  [7:0]   spine_queue;
    reg  [31:0]  spine_wdata;
    reg          cfg_counted;
    reg  [1:0]   cfg_ahead;

    wire         spine_free;
    wire [1:0]   ahead;
    wire         load_cfg;
    wire         load_beat;
    wire         data_clk;
    wire [3:0]   beat_select;
    wire [3:0]   cfg_select;

    // Stage hand-off
    // A held slot leaves only in a cycle where its slice shows in_ready.
    assign spine_free = !(|((beat_target | cfg_target) & ~slice_in_ready));

    // Beats ahead of a configuration request
    // The ingress register and skid hold beats that were accepted before the
    // request reached the core, so before its APB access. They are counted in
    // the request's first cycle and the slot waits until they have left.
    assign ahead = cfg_counted ? cfg_ahead : beats_held;

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_counted <= 1'b0;
        end else begin
            cfg_counted <= cfg_request_valid && !load_cfg;
        end
    end

    always @(posedge clk) begin
        if (cfg_request_valid) begin
            cfg_ahead <= ahead - {1'b0, beat_left && (ahead != 2'd0)};
        end
    end

    // Configuration slots go between packets, ahead of the next start beat
    assign load_cfg = spine_free && !page_stall && cfg_request_valid && !packet_open && (ahead == 2'd0);
    assign load_beat = spine_free && !page_stall && beat_valid && !load_cfg;

    assign beat_take = load_beat;
    assign cfg_request_take = load_cfg;
    assign lookup_valid = load_beat && beat_start;
    assign lookup_queue = beat_side[9:0];

    // Slice targets
    assign beat_select[0] = load_beat && (beat_slice == 2'd0);
    assign beat_select[1] = load_beat && (beat_slice == 2'd1);
    assign beat_select[2] = load_beat && (beat_slice == 2'd2);
    assign beat_select[3] = load_beat && (beat_slice == 2'd3);
    assign cfg_select[0] = load_cfg && (cfg_request_queue[9:8] == 2'd0);
    assign cfg_select[1] = load_cfg && (cfg_request_queue[9:8] == 2'd1);
    assign cfg_select[2] = load_cfg && (cfg_request_queue[9:8] == 2'd2);
    assign cfg_select[3] = load_cfg && (cfg_request_queue[9:8] == 2'd3);

    always @(posedge clk) begin
        if (!reset_n) begin
            beat_target <= 4'd0;
            cfg_target <= 4'd0;
        end else if (spine_free) begin
            beat_target <= beat_select;
            cfg_target <= cfg_select;
        end
    end

    // Beat register
    rqp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load_beat),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        spine_data <= beat_data;
        spine_side <= beat_side;
    end

    // Configuration slot register
    always @(posedge clk) begin
        if (load_cfg) begin
            spine_cmd <= cfg_request_cmd;
            spine_queue <= cfg_request_queue[7:0];
            spine_wdata <= cfg_request_wdata;
        end
    end

    // Slice ports
    assign slice_in_valid = beat_target & slice_in_ready;
    assign slice_cfg_valid = cfg_target & slice_in_ready;
    assign slice_in_data = spine_data;
    assign slice_in_side = {29'd0, spine_side};
    assign slice_cfg_cmd = spine_cmd;
    assign slice_cfg_queue = spine_queue;
    assign slice_cfg_wdata = spine_wdata;

endmodule
