// -----------------------------------------------------------------------------
// rqp_alloc.v : stride allocation and same-queue cursor loop
// -----------------------------------------------------------------------------
module rqp_alloc (
    input  wire         clk,
    input  wire         pipe_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,
    input  wire         sweep_active,
    input  wire [6:0]   sweep_row,
    input  wire         p4_row,
    input  wire         p4_first,
    input  wire [7:0]   p4_queue,
    input  wire [31:0]  p4_wdata,
    input  wire [15:0]  p4_length,
    input  wire [15:0]  p4_length_m1,
    input  wire [10:0]  p4_length_m1_high_inc,
    input  wire [121:0] p4_page,
    input  wire [63:0]  state_read_data0,
    input  wire [63:0]  state_read_data1,
    output wire [5:0]   p4_headroom,
    input  wire         p5_row,
    input  wire         p5_first,
    input  wire         p5_cfg,
    input  wire [2:0]   p5_command,
    input  wire [7:0]   p5_queue,
    input  wire         p6_row,
    input  wire         p6_first,
    input  wire         p6_cfg,
    input  wire [7:0]   p6_queue,
    output wire [1:0]   state_write_enable,
    output wire [6:0]   state_write_address,
    output wire [63:0]  state_write_data,
    output reg  [31:0]  p6_context,
    output wire [31:0]  p6_cursor,
    output reg          p6_accept,
    output reg          p6_drop_disabled,
    output reg          p6_drop_too_large,
    output reg          p6_drop_no_page,
    output reg          p6_refused,
    output reg          p6_clear,
    output reg  [57:0]  p6_page_address,
    output reg  [16:0]  p6_stride_offset,
    output wire         p6_packet_accept,
    output wire [15:0]  p6_record_length,
    output wire [9:0]   p6_record_start,
    output wire         p6_record_new_page,
    output wire [1:0]   p6_record_slot,
    output wire [2:0]   p6_complete_count
);

    // Stage 5
    reg  [31:0]  p5_context;
    reg  [10:0]  p5_index;
    reg  [1:0]   p5_sequence;
    reg  [1:0]   p5_batch;
    reg  [10:0]  p5_strides_m1;
    reg  [3:0]   p5_current_ok;
    reg  [3:0]   p5_next_ok;
    reg  [57:0]  p5_page0;
    reg  [57:0]  p5_page1;
    reg  [15:0]  p5_length;
    reg  [31:0]  p5_wdata;
    reg          p5_forward;

    // Stage 6
    reg  [10:0]  p6_index;
    reg  [1:0]   p6_sequence;
    reg  [1:0]   p6_batch;
    reg          p6_new_page;
    reg  [1:0]   p6_slot;
    reg  [2:0]   p6_count;
    reg  [15:0]  p6_length;
    reg  [9:0]   p6_start_stride;

    // Last row written
    reg          p7_row;
    reg  [7:0]   p7_queue;
    reg  [63:0]  p7_value;

    // Open packet
    reg          packet_accept;
    reg  [9:0]   packet_start;
    reg          packet_new_page;
    reg  [1:0]   packet_slot;
    reg  [2:0]   packet_count;
    reg  [15:0]  packet_length;

    wire         match5;
    wire         match6;
    wire         match7;
    wire [63:0]  table_row;
    wire [63:0]  forward_row;
    wire [31:0]  p5_context_next;
    wire [31:0]  p4_context;
    wire [3:0]   p4_log2;
    wire         headroom_carry;
    wire [10:0]  high_sum;
    wire [2:0]   p4_shift;
    wire [10:0]  p4_strides_m1;
    wire         slot0_valid;
    wire [1:0]   slot0_tag;
    wire         slot1_valid;
    wire [1:0]   slot1_tag;
    wire [3:0]   current_ok;
    wire [3:0]   next_ok;
    wire         page_load;
    wire         page5_clk;
    wire         page6_load;
    wire         page6_clk;

    wire [10:0]  index_in;
    wire [1:0]   sequence_in;
    wire [1:0]   batch_in;
    wire [10:0]  strides_per_page;
    wire [11:0]  limit;
    wire         fits_own;
    wire         fits_forward;
    wire         fits;
    wire [10:0]  sum_own;
    wire [10:0]  sum_forward;
    wire [10:0]  index_advanced;
    wire [10:0]  strides;
    wire [2:0]   stride_shift;
    wire [16:0]  offset_own;
    wire [16:0]  offset_forward;
    wire         too_large;
    wire         has_current;
    wire         has_next;
    wire         enabled;
    wire         usable;
    wire         take_current;
    wire         take_next;
    wire         drop_no_page;
    wire         accept;
    wire         batch_full;
    wire         write_context;
    wire         init;
    wire         flush;
    wire         clear;
    wire [10:0]  index_next;
    wire [1:0]   sequence_next;
    wire [1:0]   batch_next;
    wire [1:0]   batch_packet;
    wire [2:0]   count_packet;
    wire [2:0]   count_next;
    wire         page_select;
    wire [63:0]  p6_row_value;
    wire         state_write;

    // Row forwarding, two and three ops ahead. The op three ahead wrote its
    // row in the cycle of this read, which the macro returns as unknown.
    assign match5 = p5_row && (p5_queue == p4_queue);
    assign match6 = p6_row && (p6_queue == p4_queue);
    assign match7 = p7_row && (p7_queue == p4_queue);
    assign table_row = p4_queue[7] ? state_read_data1 : state_read_data0;
    assign forward_row = match6 ? p6_row_value : (match7 ? p7_value : table_row);

    // The op one ahead forwards its context here and its cursor in the loop.
    assign p5_context_next = write_context ? p5_wdata : p5_context;
    assign p4_context = match5 ? p5_context_next : forward_row[63:32];
    assign p4_headroom = p4_context[20:15];

    // Stride count less one
    assign p4_log2 = p4_context[3:0];
    assign headroom_carry = ({1'b0, p4_length_m1[5:0]} + {1'b0, p4_headroom}) > 7'd63;
    assign high_sum = headroom_carry ? p4_length_m1_high_inc : {1'b0, p4_length_m1[15:6]};
    assign p4_shift = p4_log2[2:0] + 3'd2;
    assign p4_strides_m1 = high_sum >> p4_shift;

    // Page slots by cursor sequence
    assign slot0_valid = p4_page[58];
    assign slot0_tag = p4_page[60:59];
    assign slot1_valid = p4_page[119];
    assign slot1_tag = p4_page[121:120];
    assign current_ok[0] = slot0_valid && (slot0_tag == 2'd0);
    assign current_ok[1] = slot1_valid && (slot1_tag == 2'd1);
    assign current_ok[2] = slot0_valid && (slot0_tag == 2'd2);
    assign current_ok[3] = slot1_valid && (slot1_tag == 2'd3);
    assign next_ok[0] = current_ok[1];
    assign next_ok[1] = current_ok[2];
    assign next_ok[2] = current_ok[3];
    assign next_ok[3] = current_ok[0];

    always @(posedge pipe_clk) begin
        p5_context <= p4_context;
        p5_index <= forward_row[10:0];
        p5_sequence <= forward_row[12:11];
        p5_batch <= forward_row[14:13];
        p5_strides_m1 <= p4_strides_m1;
        p5_wdata <= p4_wdata;
        p5_forward <= match5 && p4_row;
    end

    assign page_load = advance && p4_first;

    rqp_clock_gate u_page5_gate (
        .clk         (clk),
        .enable      (page_load),
        .test_enable (scan_en),
        .gated_clk   (page5_clk)
    );

    always @(posedge page5_clk) begin
        p5_current_ok <= current_ok;
        p5_next_ok <= next_ok;
        p5_page0 <= p4_page[57:0];
        p5_page1 <= p4_page[118:61];
        p5_length <= p4_length;
    end

    // Cursor loop operands
    assign index_in = p5_forward ? p6_index : p5_index;
    assign sequence_in = p5_forward ? p6_sequence : p5_sequence;
    assign batch_in = p5_forward ? p6_batch : p5_batch;

    // Both candidate sums and fits are formed ahead of the forward select to
    // keep the loop short.
    assign strides_per_page = p5_context[14:4];
    assign limit = {1'b0, strides_per_page} - {1'b0, p5_strides_m1};
    assign fits_own = {1'b0, p5_index} < limit;
    assign fits_forward = {1'b0, p6_index} < limit;
    assign fits = p5_forward ? fits_forward : fits_own;
    assign sum_own = p5_index + p5_strides_m1 + 11'd1;
    assign sum_forward = p6_index + p5_strides_m1 + 11'd1;
    assign index_advanced = p5_forward ? sum_forward : sum_own;
    assign strides = p5_strides_m1 + 11'd1;
    assign too_large = p5_strides_m1 >= strides_per_page;

    // Line offset of the start stride, also formed ahead of the select
    assign stride_shift = p5_context[2:0] + 3'd2;
    assign offset_own = {7'd0, p5_index[9:0]} << stride_shift;
    assign offset_forward = {7'd0, p6_index[9:0]} << stride_shift;

    // Allocation decision
    assign has_current = p5_current_ok[sequence_in];
    assign has_next = p5_next_ok[sequence_in];
    assign enabled = p5_context[31];
    assign usable = enabled && !too_large && has_current;
    assign take_current = usable && fits;
    assign take_next = usable && !fits && has_next;
    assign drop_no_page = enabled && !too_large && !take_current && !take_next;
    assign accept = take_current || take_next;
    assign batch_full = (batch_in == 2'd3) || take_next;

    // Commands
    assign write_context = p5_cfg && (p5_command == 3'd1);
    assign init = p5_cfg && (p5_command == 3'd3);
    assign flush = p5_cfg && (p5_command == 3'd4);
    assign clear = init && !enabled;

    // Next cursor
    assign index_next = clear ? 11'd0 :
                        (p5_first && take_current) ? index_advanced :
                        (p5_first && take_next) ? strides :
                        index_in;
    assign sequence_next = clear ? 2'd0 : ((p5_first && take_next) ? (sequence_in + 2'd1) : sequence_in);
    assign batch_packet = (accept && !batch_full) ? (batch_in + 2'd1) : ((accept || drop_no_page) ? 2'd0 : batch_in);
    assign batch_next = (clear || flush) ? 2'd0 : (p5_first ? batch_packet : batch_in);

    // Records to send
    assign count_packet = accept ? (batch_full ? ({1'b0, batch_in} + 3'd1) : 3'd0) : (drop_no_page ? {1'b0, batch_in} : 3'd0);
    assign count_next = p5_first ? count_packet : (flush ? {1'b0, batch_in} : 3'd0);
    assign page_select = take_next ? !sequence_in[0] : sequence_in[0];

    always @(posedge pipe_clk) begin
        p6_context <= p5_context_next;
        p6_index <= index_next;
        p6_sequence <= sequence_next;
        p6_batch <= batch_next;
        p6_accept <= accept;
        p6_new_page <= take_next;
        p6_slot <= batch_in;
        p6_count <= count_next;
        p6_start_stride <= take_current ? index_in[9:0] : 10'd0;
        p6_stride_offset <= take_current ? (p5_forward ? offset_forward : offset_own) : 17'd0;
        p6_drop_disabled <= !enabled;
        p6_drop_too_large <= enabled && too_large;
        p6_drop_no_page <= drop_no_page;
        p6_refused <= init && enabled;
        p6_clear <= clear;
    end

    assign page6_load = advance && p5_first;

    rqp_clock_gate u_page6_gate (
        .clk         (clk),
        .enable      (page6_load),
        .test_enable (scan_en),
        .gated_clk   (page6_clk)
    );

    always @(posedge page6_clk) begin
        p6_page_address <= page_select ? p5_page1 : p5_page0;
        p6_length <= p5_length;
    end

    assign p6_cursor = {17'd0, p6_batch, p6_sequence, p6_index};
    assign p6_row_value = {p6_context, p6_cursor};

    // Queue-state write and sweep
    assign state_write = advance && p6_row;
    assign state_write_enable = sweep_active ? 2'b11 : ({2{state_write}} & {p6_queue[7], !p6_queue[7]});
    assign state_write_address = sweep_active ? sweep_row : p6_queue[6:0];
    assign state_write_data = {64{!sweep_active}} & p6_row_value;

    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            p7_row <= 1'b0;
        end else begin
            p7_row <= p6_row;
        end
    end

    always @(posedge pipe_clk) begin
        p7_queue <= p6_queue;
        p7_value <= p6_row_value;
    end

    // Allocation kept for the closing beat
    always @(posedge pipe_clk) begin
        if (p6_first) begin
            packet_accept <= p6_accept;
            packet_start <= p6_start_stride;
            packet_new_page <= p6_new_page;
            packet_slot <= p6_slot;
            packet_count <= p6_count;
            packet_length <= p6_length;
        end
    end

    assign p6_packet_accept = p6_first ? p6_accept : packet_accept;
    assign p6_record_length = p6_first ? p6_length : packet_length;
    assign p6_record_start = p6_first ? p6_start_stride : packet_start;
    assign p6_record_new_page = p6_first ? p6_new_page : packet_new_page;
    assign p6_record_slot = p6_first ? p6_slot : packet_slot;
    assign p6_complete_count = (p6_first || p6_cfg) ? p6_count : packet_count;

endmodule
