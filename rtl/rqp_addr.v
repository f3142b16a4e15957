// -----------------------------------------------------------------------------
// rqp_addr.v : host line address and beat byte enables
// -----------------------------------------------------------------------------
module rqp_addr (
    input  wire         pipe_clk,
    input  wire         rst_n,
    input  wire         tail_phase,
    input  wire         p4_data,
    input  wire         p4_first,
    input  wire         p4_close,
    input  wire         p4_abort,
    input  wire         p4_end,
    input  wire [5:0]   p4_empty,
    input  wire [15:0]  p4_length,
    input  wire [5:0]   p4_headroom,
    output wire [63:0]  p4_enable_mask,
    output reg  [5:0]   p5_headroom,
    output reg          p5_tail,
    input  wire         p6_data,
    input  wire         p6_first,
    input  wire [57:0]  p6_page_address,
    input  wire [16:0]  p6_stride_offset,
    output reg          p6_length_error,
    output reg          p6_line_bytes,
    output wire [57:0]  line_address
);

    reg  [16:0]  packet_remaining;
    reg  [5:0]   packet_headroom;
    reg          packet_spill;
    reg          p5_length_error;
    reg          p5_line_bytes;
    reg  [57:0]  last_address;

    wire [16:0]  remaining;
    wire [6:0]   beat_bytes;
    wire [6:0]   remaining_clipped;
    wire [6:0]   bound;
    wire         length_error;
    wire [5:0]   headroom;
    wire [6:0]   reach;
    wire         spill;
    wire         line_bytes;
    wire [57:0]  base_address;
    wire [57:0]  next_address;

    genvar b;

    // Claimed bytes left at this beat
    assign remaining = p4_first ? {1'b0, p4_length} : packet_remaining;
    assign beat_bytes = p4_abort ? 7'd0 : (p4_end ? (7'd64 - {1'b0, p4_empty}) : 7'd64);
    assign remaining_clipped = (remaining > 17'd64) ? 7'd64 : remaining[6:0];
    assign bound = (beat_bytes < remaining_clipped) ? beat_bytes : remaining_clipped;

    // Enables in beat byte order, rotated with the data
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_mask
            localparam [6:0] BYTE = b;
            assign p4_enable_mask[b] = BYTE < bound;
        end
    endgenerate

    // Length check
    assign length_error = p4_abort || (remaining != {10'd0, beat_bytes});

    // A beat spills into the next line when its enabled bytes pass the line
    // end. Its own line is sent if it holds own bytes or the spill before it.
    assign headroom = p4_first ? p4_headroom : packet_headroom;
    assign reach = {1'b0, headroom} + bound;
    assign spill = reach > 7'd64;
    assign line_bytes = (bound != 7'd0) || (!p4_first && packet_spill);

    always @(posedge pipe_clk) begin
        if (p4_data) begin
            packet_remaining <= (remaining > 17'd64) ? (remaining - 17'd64) : 17'd0;
            packet_headroom <= headroom;
            packet_spill <= spill;
        end
    end

    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            p5_tail <= 1'b0;
            p5_length_error <= 1'b0;
            p6_length_error <= 1'b0;
            p5_line_bytes <= 1'b0;
            p6_line_bytes <= 1'b0;
        end else begin
            p5_tail <= p4_close && spill;
            p5_length_error <= p4_close && length_error;
            p6_length_error <= p5_length_error;
            p5_line_bytes <= p4_data && line_bytes;
            p6_line_bytes <= p5_line_bytes;
        end
    end

    always @(posedge pipe_clk) begin
        p5_headroom <= headroom;
    end

    // Line address
    assign base_address = p6_page_address + {41'd0, p6_stride_offset} + {57'd0, tail_phase};
    assign next_address = last_address + {56'd0, tail_phase, !tail_phase};
    assign line_address = p6_first ? base_address : next_address;

    always @(posedge pipe_clk) begin
        if (p6_data) begin
            last_address <= line_address;
        end
    end

endmodule
