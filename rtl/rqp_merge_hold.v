// -----------------------------------------------------------------------------
// rqp_merge_hold.v : completions of one slice held behind its writes
// -----------------------------------------------------------------------------
module rqp_merge_hold (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         cpl_valid,
    input  wire [140:0] cpl_fields,
    output reg          cpl_ready,

    input  wire [2:0]   writes_ahead,
    input  wire         write_departed,

    output wire         head_eligible,
    output wire [140:0] head_fields,
    input  wire         pop
);

    localparam DEPTH = 4;

    wire [140:0] entry_fields [0:DEPTH-1];
    reg  [2:0]   entry_tag [0:DEPTH-1];
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;

    wire         handover;
    wire [2:0]   count_next;

    genvar e;

    assign handover = cpl_valid && cpl_ready;
    assign count_next = count + {2'd0, handover} - {2'd0, pop};

    // Occupancy and grant
    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            cpl_ready <= 1'b0;
        end else begin
            if (handover) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            cpl_ready <= (count_next != DEPTH);
        end
    end

    // Entries
    // Four entries cover the cycles that a completion waits for its writes, so a
    // slice with a completion every few packets does not stall. The free entry at
    // the write pointer takes the port whenever the grant is high.
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            wire         entry_clk;
            reg  [140:0] fields;

            rqp_clock_gate u_gate (
                .clk         (clk),
                .enable      (cpl_ready && (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= cpl_fields;
            end

            assign entry_fields[e] = fields;

            always @(posedge clk) begin
                if (cpl_ready && (write_pointer == e)) begin
                    entry_tag[e] <= writes_ahead;
                end else if (write_departed && (entry_tag[e] != 3'd0)) begin
                    entry_tag[e] <= entry_tag[e] - 3'd1;
                end
            end
        end
    endgenerate

    // Head
    assign head_fields = entry_fields[read_pointer];
    assign head_eligible = (count != 3'd0) && (entry_tag[read_pointer] == 3'd0);

endmodule
