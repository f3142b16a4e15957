// -----------------------------------------------------------------------------
// rqp_merge_pair.v : write hand-over control for one slice pair
// -----------------------------------------------------------------------------
module rqp_merge_pair (
    input  wire clk,
    input  wire reset_n,
    input  wire valid_a,
    input  wire valid_b,
    input  wire pop,
    output reg  grant_a,
    output reg  grant_b,
    output wire handover_a,
    output wire handover_b,
    output reg  head_valid,
    output reg  head_is_b,
    output wire head_load,
    output wire skid_load,
    output wire from_skid,
    output wire head_take_b,
    output wire skid_take_b
);

    reg        skid_valid;
    reg        skid_is_b;
    reg        prefer_b;

    wire [1:0] occupancy;
    wire [1:0] staying;
    wire [1:0] incoming;
    wire [1:0] occupancy_next;
    wire       choose_b;

    // Hand-over
    // Both slices may hand over in one cycle when the pair is empty, so the
    // first write goes to the head and the second to the skid.
    assign handover_a = valid_a && grant_a;
    assign handover_b = valid_b && grant_b;

    assign occupancy = {1'b0, head_valid} + {1'b0, skid_valid};
    assign staying = occupancy - {1'b0, pop};
    assign incoming = {1'b0, handover_a} + {1'b0, handover_b};
    assign occupancy_next = staying + incoming;

    // Datapath selects
    assign head_load = !head_valid || pop;
    assign skid_load = !skid_valid || pop;
    assign from_skid = skid_valid;
    assign head_take_b = !handover_a;
    assign skid_take_b = (staying == 2'd0) || !handover_a;

    // Entries
    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= (occupancy_next != 2'd0);
            skid_valid <= (occupancy_next == 2'd2);
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_is_b <= from_skid ? skid_is_b : head_take_b;
        end
        if (skid_load) begin
            skid_is_b <= skid_take_b;
        end
    end

    // Registered grant
    // An empty pair grants both slices, one entry left grants one of them and
    // a full pair grants neither, so every granted hand-over finds room.
    assign choose_b = valid_b && (!valid_a || prefer_b);

    always @(posedge clk) begin
        if (!reset_n) begin
            grant_a <= 1'b0;
            grant_b <= 1'b0;
            prefer_b <= 1'b0;
        end else begin
            grant_a <= (occupancy_next == 2'd0) || ((occupancy_next == 2'd1) && !choose_b);
            grant_b <= (occupancy_next == 2'd0) || ((occupancy_next == 2'd1) && choose_b);
            if (valid_a && valid_b && (occupancy_next == 2'd1)) begin
                prefer_b <= !choose_b;
            end
        end
    end

endmodule
