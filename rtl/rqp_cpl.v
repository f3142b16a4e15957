// -----------------------------------------------------------------------------
// rqp_cpl.v : completion records, batching and ordered send
// -----------------------------------------------------------------------------
module rqp_cpl (
    input  wire         clk,
    input  wire         pipe_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,
    input  wire         sweep_active,
    input  wire [6:0]   sweep_row,
    input  wire [63:0]  record_read_data0,
    input  wire [63:0]  record_read_data1,
    input  wire [63:0]  record_read_data2,
    input  wire [63:0]  record_read_data3,
    input  wire         p4_records,
    input  wire [7:0]   p4_queue,
    input  wire         p5_records,
    input  wire [7:0]   p5_queue,
    input  wire         p6_records,
    input  wire         p6_close,
    input  wire         p6_cfg,
    input  wire [2:0]   p6_command,
    input  wire [7:0]   p6_queue,
    input  wire [1:0]   queue_high,
    input  wire         p6_packet_accept,
    input  wire [15:0]  p6_record_length,
    input  wire [9:0]   p6_record_start,
    input  wire         p6_record_new_page,
    input  wire [1:0]   p6_record_slot,
    input  wire         p6_length_error,
    input  wire         p6_clear,
    input  wire [2:0]   p6_complete_count,
    input  wire         handed,
    input  wire [2:0]   outstanding,
    output wire [3:0]   record_write_enable,
    output wire [6:0]   record_write_address,
    output wire [63:0]  record_write_low,
    output wire [63:0]  record_write_high,
    input  wire         cpl_ready,
    output reg          cpl_valid,
    output reg  [9:0]   cpl_queue,
    output reg  [2:0]   cpl_count,
    output reg  [127:0] cpl_data,
    output reg          completion_taken,
    output wire [2:0]   completions_outstanding,
    output wire         stall
);

    localparam DEPTH = 4;
    localparam ENTRY = 139;

    reg  [127:0] p5_raw;
    reg          p5_match1;
    reg          p5_match2;
    reg          p5_match3;
    reg  [127:0] p6_old;
    reg          p7_records;
    reg  [7:0]   p7_queue;
    reg  [127:0] p7_rows;
    reg  [127:0] p8_rows;

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;

    wire         raw_clk;
    wire         old_clk;
    wire         rows7_clk;
    wire         rows8_clk;
    wire         out_clk;
    wire [127:0] p5_old;
    wire [31:0]  record;
    wire         insert;
    wire [127:0] p6_new;
    wire [127:0] p6_sent;
    wire         flush;
    wire         creatable;
    wire         create;
    wire         record_write;
    wire [ENTRY-1:0]       create_entry;
    wire [DEPTH*ENTRY-1:0] entries;
    wire [DEPTH-1:0]       entry_ready;
    wire [ENTRY-1:0]       head_entry;
    wire                   head_ready;
    wire                   out_free;
    wire                   pop;
    wire [2:0]             count_next;

    genvar i;

    // Stage 5 raw rows
    rqp_clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (advance && p4_records),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    always @(posedge raw_clk) begin
        p5_raw <= p4_queue[7] ? {record_read_data3, record_read_data2} : {record_read_data1, record_read_data0};
    end

    always @(posedge pipe_clk) begin
        p5_match1 <= p5_records && (p5_queue == p4_queue);
        p5_match2 <= p6_records && (p6_queue == p4_queue);
        p5_match3 <= p7_records && (p7_queue == p4_queue);
    end

    // Forwarding from the last three record writes. The write three ahead hit
    // the macro in the cycle of this read, which returns unknown data.
    assign p5_old = p5_match1 ? p6_new :
                    p5_match2 ? p7_rows :
                    p5_match3 ? p8_rows :
                    p5_raw;

    rqp_clock_gate u_old_gate (
        .clk         (clk),
        .enable      (advance && p5_records),
        .test_enable (scan_en),
        .gated_clk   (old_clk)
    );

    always @(posedge old_clk) begin
        p6_old <= p5_old;
    end

    // Record insert. Ops that write nothing pass their rows on unchanged, so
    // they forward like writes.
    assign record = {p6_record_length, p6_record_start, p6_record_new_page, p6_length_error, 4'd0};
    assign insert = p6_close && p6_packet_accept;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_insert
            localparam [1:0] SLOT = i;
            assign p6_new[i*32 +: 32] = p6_clear ? 32'd0 : ((insert && (p6_record_slot == SLOT)) ? record : p6_old[i*32 +: 32]);
            assign p6_sent[i*32 +: 32] = ({1'b0, SLOT} < p6_complete_count) ? p6_new[i*32 +: 32] : 32'd0;
        end
    endgenerate

    // Record row writes and sweep
    assign record_write = advance && p6_records && (insert || p6_clear);
    assign record_write_enable = sweep_active ? 4'b1111 : ({4{record_write}} & {p6_queue[7], p6_queue[7], !p6_queue[7], !p6_queue[7]});
    assign record_write_address = sweep_active ? sweep_row : p6_queue[6:0];
    assign record_write_low = {64{!sweep_active}} & p6_new[63:0];
    assign record_write_high = {64{!sweep_active}} & p6_new[127:64];

    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            p7_records <= 1'b0;
        end else begin
            p7_records <= p6_records;
        end
    end

    always @(posedge pipe_clk) begin
        p7_queue <= p6_queue;
    end

    rqp_clock_gate u_rows7_gate (
        .clk         (clk),
        .enable      (advance && p6_records),
        .test_enable (scan_en),
        .gated_clk   (rows7_clk)
    );

    always @(posedge rows7_clk) begin
        p7_rows <= p6_new;
    end

    rqp_clock_gate u_rows8_gate (
        .clk         (clk),
        .enable      (advance && p7_records),
        .test_enable (scan_en),
        .gated_clk   (rows8_clk)
    );

    always @(posedge rows8_clk) begin
        p8_rows <= p7_rows;
    end

    // Completion queue
    assign flush = p6_cfg && (p6_command == 3'd4);
    assign creatable = advance && (p6_close || flush);
    assign create = creatable && (p6_complete_count != 3'd0);
    assign create_entry = {p6_queue, p6_complete_count, p6_sent};

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [1:0] INDEX = i;
            reg  [ENTRY-1:0] line;
            reg  [2:0]       ahead;
            reg              fresh;
            wire             entry_clk;
            wire             entry_create;

            assign entry_create = create && (write_pointer == INDEX);

            rqp_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_create),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                line <= create_entry;
            end

            // Host writes still ahead of this completion. The count is loaded
            // in the cycle after the completion is made and trails the port by
            // a cycle, which keeps hw_ready off this path.
            always @(posedge clk) begin
                if (!rst_n) begin
                    fresh <= 1'b0;
                end else begin
                    fresh <= entry_create;
                end
            end

            always @(posedge clk) begin
                if (fresh) begin
                    ahead <= outstanding;
                end else if (handed && (ahead != 3'd0)) begin
                    ahead <= ahead - 3'd1;
                end
            end

            assign entries[i*ENTRY +: ENTRY] = line;
            assign entry_ready[i] = !fresh && (ahead == 3'd0);
        end
    endgenerate

    assign head_entry = entries[read_pointer*ENTRY +: ENTRY];
    assign head_ready = (count != 3'd0) && entry_ready[read_pointer];
    assign out_free = !cpl_valid || cpl_ready;
    assign pop = out_free && head_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            cpl_valid <= 1'b0;
        end else begin
            if (create) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            if (out_free) begin
                cpl_valid <= head_ready;
            end
        end
    end

    // Output register
    rqp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!rst_n) begin
            cpl_count <= 3'd0;
        end else begin
            cpl_count <= head_entry[130:128];
        end
    end

    always @(posedge out_clk) begin
        cpl_queue <= {queue_high, head_entry[138:131]};
        cpl_data <= head_entry[127:0];
    end

    // The slice freezes once the queue will be full. A completion leaving this
    // cycle frees its entry, so one made every cycle never freezes the slice
    // while cpl_ready stays high.
    assign count_next = count + {2'd0, create} - {2'd0, pop};
    assign stall = count_next >= DEPTH;

    // Completions not yet taken by the top
    assign completions_outstanding = count + {2'd0, cpl_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            completion_taken <= 1'b0;
        end else begin
            completion_taken <= cpl_valid && cpl_ready;
        end
    end

endmodule
