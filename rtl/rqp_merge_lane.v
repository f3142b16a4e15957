// -----------------------------------------------------------------------------
// rqp_merge_lane.v : one lane of the host write merge
// -----------------------------------------------------------------------------
module rqp_merge_lane #(
    parameter WIDTH = 9
) (
    input  wire             west_head_clk,
    input  wire             west_skid_clk,
    input  wire             east_head_clk,
    input  wire             east_skid_clk,
    input  wire             merge_clk,
    input  wire             out_clk,
    input  wire             out_skid_clk,

    input  wire             west_from_skid,
    input  wire             west_head_take_b,
    input  wire             west_skid_take_b,
    input  wire             east_from_skid,
    input  wire             east_head_take_b,
    input  wire             east_skid_take_b,
    input  wire             merge_from_east,
    input  wire             out_from_skid,

    input  wire [WIDTH-1:0] slice0,
    input  wire [WIDTH-1:0] slice1,
    input  wire [WIDTH-1:0] slice2,
    input  wire [WIDTH-1:0] slice3,
    output reg  [WIDTH-1:0] lane_out
);

    reg [WIDTH-1:0] west_head;
    reg [WIDTH-1:0] west_skid;
    reg [WIDTH-1:0] east_head;
    reg [WIDTH-1:0] east_skid;
    reg [WIDTH-1:0] merge;
    reg [WIDTH-1:0] out_skid;

    // West pair, slices 0 and 2
    always @(posedge west_head_clk) begin
        if (west_from_skid) begin
            west_head <= west_skid;
        end else if (west_head_take_b) begin
            west_head <= slice2;
        end else begin
            west_head <= slice0;
        end
    end

    always @(posedge west_skid_clk) begin
        if (west_skid_take_b) begin
            west_skid <= slice2;
        end else begin
            west_skid <= slice0;
        end
    end

    // East pair, slices 1 and 3
    always @(posedge east_head_clk) begin
        if (east_from_skid) begin
            east_head <= east_skid;
        end else if (east_head_take_b) begin
            east_head <= slice3;
        end else begin
            east_head <= slice1;
        end
    end

    always @(posedge east_skid_clk) begin
        if (east_skid_take_b) begin
            east_skid <= slice3;
        end else begin
            east_skid <= slice1;
        end
    end

    // Merge stage
    always @(posedge merge_clk) begin
        if (merge_from_east) begin
            merge <= east_head;
        end else begin
            merge <= west_head;
        end
    end

    // Output register and its skid
    always @(posedge out_skid_clk) begin
        out_skid <= merge;
    end

    always @(posedge out_clk) begin
        if (out_from_skid) begin
            lane_out <= out_skid;
        end else begin
            lane_out <= merge;
        end
    end

endmodule
