// -----------------------------------------------------------------------------
// rqp_page_table.v : page banks, entry registers and refill engine
// -----------------------------------------------------------------------------
module rqp_page_table (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         lookup_valid,
    input  wire [9:0]   lookup_queue,
    output wire [127:0] page_row,
    output wire         page_stall,

    input  wire         refill_valid,
    input  wire         refill_init,
    input  wire [9:0]   refill_queue,
    input  wire [57:0]  refill_address,
    output reg          refill_take,
    output reg          init_done,
    output reg          sweep_done
);

    localparam STATE_READ   = 2'd0;
    localparam STATE_MODIFY = 2'd1;
    localparam STATE_WRITE  = 2'd2;

    reg  [3:0]   entry_valid;
    reg  [7:0]   entry_tag [0:3];
    reg  [127:0] entry_row [0:3];
    reg  [3:0]   read_last;
    reg  [1:0]   page_bank;
    reg  [1:0]   state;
    reg  [127:0] pending_row;
    reg  [2:0]   wait_count;
    reg  [1:0]   stall_count;
    reg  [7:0]   sweep_row;
    reg          head_settled;
    reg          held_init;
    reg  [9:0]   held_queue;
    reg  [57:0]  held_address;

    wire [127:0] read_data [0:3];
    wire [127:0] bank_page [0:3];
    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [7:0]   bank_address [0:3];
    wire [127:0] bank_write_data;

    wire [1:0]   lookup_bank;
    wire [7:0]   lookup_row;
    wire [3:0]   hit;
    wire         need_read;
    wire [1:0]   refill_bank;
    wire [7:0]   refill_row;
    wire         refill_active;
    wire         wants_read;
    wire         wants_write;
    wire         forward;
    wire [3:0]   dispatch_read;
    wire         bank_busy;
    wire         refill_read;
    wire         refill_write;
    wire         refill_done;
    wire [127:0] old_row;
    wire [1:0]   post_count;
    wire [2:0]   new_flags;
    wire [127:0] modified_row;
    wire [127:0] write_data;
    wire         stall_start;

    genvar b;

    // Lookup
    assign lookup_bank = lookup_queue[1:0];
    assign lookup_row = lookup_queue[9:2];

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_hit
            assign hit[b] = entry_valid[b] && (entry_tag[b] == lookup_row);
        end
    endgenerate

    assign need_read = lookup_valid && !hit[lookup_bank];

    // Refill request
    // The engine works from a registered copy of the FIFO head, one cycle after
    // it appears, and pops the FIFO one cycle after the write, so neither the
    // FIFO read mux nor its counters sit on the bank arbitration paths.
    always @(posedge clk) begin
        held_init <= refill_init;
        held_queue <= refill_queue;
        held_address <= refill_address;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            head_settled <= 1'b0;
            refill_take <= 1'b0;
        end else begin
            head_settled <= refill_valid && !refill_done && !refill_take;
            refill_take <= refill_done;
        end
    end

    // Refill arbitration
    // A lookup of the row that a refill is about to write takes the write in
    // place of a read, and the written row is loaded into the entry register.
    assign refill_bank = held_queue[1:0];
    assign refill_row = held_queue[9:2];
    assign refill_active = head_settled && sweep_done;
    assign wants_read = refill_active && (state == STATE_READ) && !held_init;
    assign wants_write = refill_active && ((state != STATE_READ) || held_init);
    assign forward = need_read && wants_write && (refill_bank == lookup_bank) && (refill_row == lookup_row);

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_read
            assign dispatch_read[b] = need_read && !forward && (lookup_bank == b);
        end
    endgenerate

    assign bank_busy = dispatch_read[refill_bank];
    assign refill_read = wants_read && !bank_busy;
    assign refill_write = wants_write && !bank_busy;
    assign refill_done = refill_write;

    // Row update
    assign old_row = read_data[refill_bank];
    assign post_count = old_row[62:61];
    assign new_flags = {post_count, 1'b1};
    assign modified_row[57:0] = post_count[0] ? old_row[57:0] : held_address;
    assign modified_row[60:58] = post_count[0] ? old_row[60:58] : new_flags;
    assign modified_row[62:61] = post_count + 2'd1;
    assign modified_row[63] = 1'b0;
    assign modified_row[121:64] = post_count[0] ? held_address : old_row[121:64];
    assign modified_row[124:122] = post_count[0] ? new_flags : old_row[124:122];
    assign modified_row[127:125] = 3'd0;

    assign write_data = (state == STATE_MODIFY) ? modified_row : pending_row;

    // Refill sequence
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_READ;
        end else if (refill_done) begin
            state <= STATE_READ;
        end else if (refill_read) begin
            state <= STATE_MODIFY;
        end else if (refill_active && (state == STATE_MODIFY)) begin
            state <= STATE_WRITE;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_MODIFY) begin
            pending_row <= modified_row;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            init_done <= 1'b0;
        end else begin
            init_done <= refill_done && held_init;
        end
    end

    // Forced refill stall
    // On the eighth cycle that the refill waits, dispatch is held for two cycles,
    // which give the refill its read and its write.
    assign stall_start = refill_active && bank_busy && (wait_count == 3'd7);

    always @(posedge clk) begin
        if (!reset_n) begin
            wait_count <= 3'd0;
            stall_count <= 2'd0;
        end else begin
            if (refill_done) begin
                wait_count <= 3'd0;
            end else if (refill_active && bank_busy) begin
                wait_count <= wait_count + 3'd1;
            end
            if (stall_start) begin
                stall_count <= 2'd2;
            end else if (stall_count != 2'd0) begin
                stall_count <= stall_count - 2'd1;
            end
        end
    end

    assign page_stall = (stall_count != 2'd0);

    // Sweep after reset
    always @(posedge clk) begin
        if (!reset_n) begin
            sweep_row <= 8'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_row <= sweep_row + 8'd1;
            sweep_done <= (sweep_row == 8'd255);
        end
    end

    // Bank ports
    assign bank_write_data = (sweep_done && !held_init) ? write_data : 128'd0;

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_port
            assign bank_enable[b] = !sweep_done || dispatch_read[b] || ((refill_bank == b) && (refill_read || refill_write));
            assign bank_write[b] = !sweep_done || ((refill_bank == b) && refill_write);
            assign bank_address[b] = !sweep_done ? sweep_row : (dispatch_read[b] ? lookup_row : refill_row);
        end
    endgenerate

    // Entry registers
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_entry
            always @(posedge clk) begin
                if (!reset_n) begin
                    entry_valid[b] <= 1'b0;
                    read_last[b] <= 1'b0;
                end else begin
                    if (dispatch_read[b] || (forward && (lookup_bank == b))) begin
                        entry_valid[b] <= 1'b1;
                    end
                    read_last[b] <= dispatch_read[b];
                end
            end

            always @(posedge clk) begin
                if (dispatch_read[b] || (forward && (lookup_bank == b))) begin
                    entry_tag[b] <= lookup_row;
                end
            end

            // A refill write to the entry's row overrides a capture in the same
            // cycle, because it is the newer row.
            always @(posedge clk) begin
                if (refill_write && (refill_bank == b) && (forward || (entry_valid[b] && (entry_tag[b] == refill_row)))) begin
                    entry_row[b] <= held_init ? 128'd0 : write_data;
                end else if (read_last[b]) begin
                    entry_row[b] <= read_data[b];
                end
            end

            assign bank_page[b] = read_last[b] ? read_data[b] : entry_row[b];
        end
    endgenerate

    // Page mux
    always @(posedge clk) begin
        if (lookup_valid) begin
            page_bank <= lookup_bank;
        end
    end

    assign page_row = bank_page[page_bank];

    // Page banks
    rqp_ram_sp u_page0 (
        .clk        (clk),
        .test_enable (scan_en),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data),
        .read_data  (read_data[0])
    );

    rqp_ram_sp u_page1 (
        .clk        (clk),
        .test_enable (scan_en),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data),
        .read_data  (read_data[1])
    );

    rqp_ram_sp u_page2 (
        .clk        (clk),
        .test_enable (scan_en),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data),
        .read_data  (read_data[2])
    );

    rqp_ram_sp u_page3 (
        .clk        (clk),
        .test_enable (scan_en),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data),
        .read_data  (read_data[3])
    );

endmodule
