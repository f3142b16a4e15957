// -----------------------------------------------------------------------------
// rqp_realign.v : byte rotation by headroom and line assembly
// -----------------------------------------------------------------------------
module rqp_realign (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         advance,
    input  wire         freeze,
    input  wire         tail_phase,
    input  wire         p4_data,
    input  wire [511:0] p4_beat,
    input  wire [63:0]  p4_enable_mask,
    input  wire         p5_data,
    input  wire [5:0]   p5_headroom,
    input  wire         p6_data,
    input  wire         p6_first,
    input  wire         p6_packet_accept,
    input  wire         p6_line_bytes,
    output wire         line_valid,
    output wire [511:0] line_data,
    output wire [63:0]  line_be
);

    // Each lane is one byte with its enable on top
    localparam LANES = 64;
    localparam LANE = 9;

    reg  [511:0] p5_beat;
    reg  [63:0]  p5_mask;
    reg  [575:0] p6_lanes;
    reg  [1:0]   p6_shift;
    reg  [63:0]  p6_below_headroom;
    reg  [575:0] carry_lanes;

    wire         stage5_clk;
    wire         stage6_clk;
    wire         carry_clk;
    wire [575:0] lanes5;
    wire [575:0] rotate32;
    wire [575:0] rotate16;
    wire [575:0] rotate8;
    wire [575:0] rotate4;
    wire [575:0] rotate2;
    wire [575:0] rotated;
    wire [63:0]  below_headroom;

    genvar p;

    // Stage 5 beat
    rqp_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (advance && p4_data),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always @(posedge stage5_clk) begin
        p5_beat <= p4_beat;
        p5_mask <= p4_enable_mask;
    end

    // First half: rotate up by 32, 16, 8 and 4 lanes
    generate
        for (p = 0; p < LANES; p = p + 1) begin : g_first
            localparam [5:0] LANE_INDEX = p;
            assign lanes5[p*LANE +: LANE] = {p5_mask[p], p5_beat[p*8 +: 8]};
            assign rotate32[p*LANE +: LANE] = p5_headroom[5] ? lanes5[((p + 32) % LANES)*LANE +: LANE] : lanes5[p*LANE +: LANE];
            assign rotate16[p*LANE +: LANE] = p5_headroom[4] ? rotate32[((p + 48) % LANES)*LANE +: LANE] : rotate32[p*LANE +: LANE];
            assign rotate8[p*LANE +: LANE] = p5_headroom[3] ? rotate16[((p + 56) % LANES)*LANE +: LANE] : rotate16[p*LANE +: LANE];
            assign rotate4[p*LANE +: LANE] = p5_headroom[2] ? rotate8[((p + 60) % LANES)*LANE +: LANE] : rotate8[p*LANE +: LANE];
            assign below_headroom[p] = {1'b0, LANE_INDEX} < {1'b0, p5_headroom};
        end
    endgenerate

    rqp_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (advance && p5_data),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always @(posedge stage6_clk) begin
        p6_lanes <= rotate4;
        p6_shift <= p5_headroom[1:0];
        p6_below_headroom <= below_headroom;
    end

    // Second half: rotate up by 2 and 1 lanes
    generate
        for (p = 0; p < LANES; p = p + 1) begin : g_second
            assign rotate2[p*LANE +: LANE] = p6_shift[1] ? p6_lanes[((p + 62) % LANES)*LANE +: LANE] : p6_lanes[p*LANE +: LANE];
            assign rotated[p*LANE +: LANE] = p6_shift[0] ? rotate2[((p + 63) % LANES)*LANE +: LANE] : rotate2[p*LANE +: LANE];
        end
    endgenerate

    // Leftover bytes of the previous beat
    rqp_clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (advance && p6_data),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
    );

    always @(posedge carry_clk) begin
        carry_lanes <= rotated;
    end

    // Lanes below the headroom come from the previous beat, and in the tail
    // phase from the top bytes of this beat itself.
    generate
        for (p = 0; p < LANES; p = p + 1) begin : g_line
            wire from_carry;
            wire own_enable;
            wire carry_enable;
            assign from_carry = p6_below_headroom[p] && !p6_first && !tail_phase;
            assign own_enable = rotated[p*LANE + 8];
            assign carry_enable = carry_lanes[p*LANE + 8];
            assign line_data[p*8 +: 8] = from_carry ? carry_lanes[p*LANE +: 8] : rotated[p*LANE +: 8];
            assign line_be[p] = tail_phase ? (p6_below_headroom[p] && own_enable) :
                                (p6_below_headroom[p] ? (!p6_first && carry_enable) : own_enable);
        end
    endgenerate

    // Whether a line holds bytes comes from the byte counts, so the push does
    // not wait for the enables. A tail phase always has bytes to send.
    assign line_valid = !freeze && p6_data && p6_packet_accept && (tail_phase || p6_line_bytes);

endmodule
