// -----------------------------------------------------------------------------
// rqp_wr_skid.v : host write skid and output register
// -----------------------------------------------------------------------------
module rqp_wr_skid #(
    parameter DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire         pushable,
    input  wire [57:0]  push_address,
    input  wire [511:0] push_data,
    input  wire [63:0]  push_be,
    input  wire         hw_ready,
    output reg          hw_valid,
    output wire [63:0]  hw_addr,
    output wire [511:0] hw_data,
    output wire [63:0]  hw_be,
    output reg          handed,
    output wire [2:0]   outstanding,
    output wire         stall
);

    localparam WIDTH = 634;
    localparam [2:0] CAPACITY = DEPTH + 1;
    localparam [1:0] LAST = DEPTH - 1;

    reg  [1:0]        write_pointer;
    reg  [1:0]        read_pointer;
    reg  [2:0]        count;
    reg  [WIDTH-1:0]  out_line;

    wire [WIDTH-1:0]       push_line;
    wire [DEPTH*WIDTH-1:0] selected;
    wire [WIDTH-1:0]       head_line;
    wire                   out_free;
    wire                   empty;
    wire                   load;
    wire                   store;
    wire                   drain;
    wire                   out_clk;
    wire                   take;

    genvar i;

    assign push_line = {push_address, push_be, push_data};
    assign take = hw_valid && hw_ready;
    assign out_free = !hw_valid || hw_ready;
    assign empty = (count == 3'd0);

    // An empty skid hands a line straight to the output register.
    assign load = out_free && (!empty || push);
    assign drain = out_free && !empty;
    assign store = push && !(out_free && empty);

    // Skid entries
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [1:0] INDEX = i;
            reg  [WIDTH-1:0] line;
            wire             entry_clk;

            rqp_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (store && (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                line <= push_line;
            end

            // Head select
            if (i == 0) begin : g_first
                assign selected[WIDTH-1:0] = {WIDTH{read_pointer == INDEX}} & line;
            end else begin : g_next
                assign selected[i*WIDTH +: WIDTH] = selected[(i-1)*WIDTH +: WIDTH] | ({WIDTH{read_pointer == INDEX}} & line);
            end
        end
    endgenerate

    assign head_line = selected[(DEPTH-1)*WIDTH +: WIDTH];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            hw_valid <= 1'b0;
            handed <= 1'b0;
        end else begin
            handed <= take;
            if (store) begin
                write_pointer <= (write_pointer == LAST) ? 2'd0 : (write_pointer + 2'd1);
            end
            if (drain) begin
                read_pointer <= (read_pointer == LAST) ? 2'd0 : (read_pointer + 2'd1);
            end
            count <= count + {2'd0, store} - {2'd0, drain};
            if (out_free) begin
                hw_valid <= !empty || push;
            end
        end
    end

    // Output register
    rqp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_line <= empty ? push_line : head_line;
    end

    assign hw_data = out_line[511:0];
    assign hw_be = out_line[575:512];
    assign hw_addr = {out_line[633:576], 6'd0};

    // The stall is decided a cycle ahead from registered state, counting a
    // line that may still enter this cycle, so hw_ready stays off its path.
    assign outstanding = count + {2'd0, hw_valid};
    assign stall = (outstanding + {2'd0, pushable}) >= CAPACITY;

endmodule
