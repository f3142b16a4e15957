// -----------------------------------------------------------------------------
// rqp_ingress.v : ingress skid, sideband decode and packet framing
// -----------------------------------------------------------------------------
module rqp_ingress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         core_ready,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_side,
    output reg          in_ready,

    output wire         beat_valid,
    output wire         beat_start,
    output wire [1:0]   beat_slice,
    output wire [511:0] beat_data,
    output wire [34:0]  beat_side,
    input  wire         beat_take,
    output wire         packet_open,
    output wire [1:0]   beats_held,
    output wire         beat_left,
    output reg  [31:0]  ingress_drops
);

    reg          skid_valid;
    reg  [511:0] skid_data;
    reg  [33:0]  skid_side;
    reg          head_valid;
    reg  [511:0] head_data;
    reg  [33:0]  head_side;
    reg          open;
    reg  [9:0]   open_queue;
    reg  [15:0]  open_length;
    reg          dropped;

    wire         skid_clk;
    wire         head_clk;
    wire         accept;
    wire         head_start;
    wire         head_end;
    wire         abort_item;
    wire         new_packet;
    wire         malformed;
    wire         head_pop;
    wire         head_free;
    wire         skid_valid_next;
    wire [9:0]   queue;
    wire [15:0]  length;

    // Input handshake
    assign accept = in_valid && in_ready;

    // Skid entry
    // The skid takes the bus in every cycle in which in_ready is high, so its
    // enable never waits for in_valid.
    rqp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (in_ready),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= in_data;
        skid_side <= in_side[33:0];
    end

    // Head entry
    rqp_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_free),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (skid_valid) begin
            head_data <= skid_data;
            head_side <= skid_side;
        end else begin
            head_data <= in_data;
            head_side <= in_side[33:0];
        end
    end

    // Sideband decode
    assign head_start = head_side[26];
    assign head_end = head_side[27];
    assign abort_item = head_start && open;
    assign new_packet = head_start && !open;
    assign malformed = !head_start && !open;

    assign head_pop = head_valid && (malformed || (beat_take && !abort_item));
    assign head_free = !head_valid || head_pop;
    assign skid_valid_next = skid_valid ? !head_free : (accept && !head_free);

    // Occupancy and ready
    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= skid_valid || accept;
            end
            skid_valid <= skid_valid_next;
            in_ready <= core_ready && !skid_valid_next;
        end
    end

    // Packet framing
    always @(posedge clk) begin
        if (!reset_n) begin
            open <= 1'b0;
        end else if (beat_take) begin
            if (abort_item) begin
                open <= 1'b0;
            end else begin
                open <= !head_end;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_take && new_packet) begin
            open_queue <= head_side[9:0];
            open_length <= head_side[25:10];
        end
    end

    // Malformed beats
    always @(posedge clk) begin
        if (!reset_n) begin
            dropped <= 1'b0;
            ingress_drops <= 32'd0;
        end else begin
            dropped <= head_valid && malformed;
            if (dropped) begin
                ingress_drops <= ingress_drops + 32'd1;
            end
        end
    end

    // Spine beat
    assign queue = new_packet ? head_side[9:0] : open_queue;
    assign length = new_packet ? head_side[25:10] : open_length;

    assign beat_valid = head_valid && !malformed;
    assign beat_start = new_packet;
    assign beat_slice = queue[9:8];
    assign beat_data = head_data;
    assign beat_side[9:0] = queue;
    assign beat_side[25:10] = length;
    assign beat_side[26] = new_packet;
    assign beat_side[27] = head_end && !abort_item;
    assign beat_side[33:28] = abort_item ? 6'd0 : head_side[33:28];
    assign beat_side[34] = abort_item;
    assign packet_open = open;

    // Occupancy seen by configuration slots
    assign beats_held = {1'b0, head_valid} + {1'b0, skid_valid};
    assign beat_left = head_pop;

endmodule
