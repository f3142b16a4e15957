// -----------------------------------------------------------------------------
// rqp_desc.v : descriptor FIFO and queue init requests
// -----------------------------------------------------------------------------
module rqp_desc (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         core_ready,

    input  wire         desc_valid,
    input  wire [127:0] desc_data,
    output reg          desc_ready,

    input  wire         init_valid,
    input  wire [9:0]   init_queue,
    output wire         init_take,

    output wire         refill_valid,
    output wire         refill_init,
    output wire [9:0]   refill_queue,
    output wire [57:0]  refill_address,
    input  wire         refill_take
);

    localparam DEPTH = 4;

    reg  [DEPTH-1:0] entry_init;
    reg  [9:0]       entry_queue   [0:DEPTH-1];
    reg  [57:0]      entry_address [0:DEPTH-1];
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    reg  [2:0]       count;

    wire             push_desc;
    wire             push;
    wire             full_next;
    wire             init_waiting;
    wire             entry_write;
    wire [9:0]       push_queue;

    // Writes
    // An init request enters only while desc_ready is low, so it never meets a
    // descriptor transfer in the same cycle. desc_ready drops while one waits.
    assign push_desc = desc_valid && desc_ready;
    assign init_take = init_valid && !desc_ready && (count != DEPTH);
    assign push = push_desc || init_take;
    assign init_waiting = init_valid && !init_take;

    // The free entry at the write pointer takes the port in every cycle that
    // desc_ready is high, so desc_valid only moves the pointer.
    assign entry_write = desc_ready || init_take;
    assign push_queue = desc_ready ? desc_data[73:64] : init_queue;

    always @(posedge clk) begin
        if (entry_write) begin
            entry_init[write_pointer] <= !desc_ready;
            entry_queue[write_pointer] <= push_queue;
            entry_address[write_pointer] <= desc_data[63:6];
        end
    end

    // Pointers and occupancy
    assign full_next = ((count == DEPTH) && !refill_take) || ((count == DEPTH - 1) && push && !refill_take);

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            desc_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (refill_take) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, refill_take};
            desc_ready <= core_ready && !full_next && !init_waiting;
        end
    end

    // Head to the page table
    assign refill_valid = (count != 3'd0);
    assign refill_init = entry_init[read_pointer];
    assign refill_queue = entry_queue[read_pointer];
    assign refill_address = entry_address[read_pointer];

endmodule
