// -----------------------------------------------------------------------------
// rqp_slice.v : placement slice for 256 receive queues
// -----------------------------------------------------------------------------
module rqp_slice #(
    parameter SKID_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_side,
    input  wire [127:0] in_page,
    output wire         in_ready,
    input  wire         cfg_valid,
    input  wire [2:0]   cfg_cmd,
    input  wire [7:0]   cfg_queue,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_rvalid,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_rerr,
    output wire         hw_valid,
    output wire [63:0]  hw_addr,
    output wire [511:0] hw_data,
    output wire [63:0]  hw_be,
    input  wire         hw_ready,
    output wire         cpl_valid,
    output wire [9:0]   cpl_queue,
    output wire [2:0]   cpl_count,
    output wire [127:0] cpl_data,
    input  wire         cpl_ready
);

    // Pipeline control
    wire         pipe_clk;
    wire         advance;
    wire         freeze;
    wire         tail_phase;
    wire         swept;
    wire         skid_stall;
    wire         record_stall;

    // Stage ops
    wire         p4_data;
    wire         p4_first;
    wire         p4_close;
    wire         p4_abort;
    wire         p4_end;
    wire         p4_row;
    wire         p4_records;
    wire [7:0]   p4_queue;
    wire [31:0]  p4_wdata;
    wire [15:0]  p4_length;
    wire [15:0]  p4_length_m1;
    wire [10:0]  p4_length_m1_high_inc;
    wire [5:0]   p4_empty;
    wire [121:0] p4_page;
    wire [511:0] p4_beat;
    wire         p5_data;
    wire         p5_first;
    wire         p5_row;
    wire         p5_records;
    wire         p5_cfg;
    wire [2:0]   p5_command;
    wire [7:0]   p5_queue;
    wire         p6_data;
    wire         p6_first;
    wire         p6_close;
    wire         p6_row;
    wire         p6_records;
    wire         p6_cfg;
    wire [2:0]   p6_command;
    wire [7:0]   p6_queue;
    wire [1:0]   queue_high;

    // Allocation
    wire [5:0]   p4_headroom;
    wire [31:0]  p6_context;
    wire [31:0]  p6_cursor;
    wire         p6_accept;
    wire         p6_drop_disabled;
    wire         p6_drop_too_large;
    wire         p6_drop_no_page;
    wire         p6_refused;
    wire         p6_clear;
    wire [57:0]  p6_page_address;
    wire         p6_packet_accept;
    wire [15:0]  p6_record_length;
    wire [9:0]   p6_record_start;
    wire         p6_record_new_page;
    wire [1:0]   p6_record_slot;
    wire [2:0]   p6_complete_count;

    // Bytes and lines
    wire [63:0]  p4_enable_mask;
    wire [5:0]   p5_headroom;
    wire         p5_tail;
    wire         p6_length_error;
    wire [57:0]  line_address;
    wire         line_valid;
    wire [511:0] line_data;
    wire [63:0]  line_be;
    wire         handed;
    wire [2:0]   outstanding;
    wire         completion_taken;
    wire [2:0]   completions_outstanding;
    wire         p6_line_bytes;
    wire [16:0]  p6_stride_offset;

    // Tables
    wire [1:0]   state_read_enable;
    wire [6:0]   state_read_address;
    wire [63:0]  state_read_data0;
    wire [63:0]  state_read_data1;
    wire [1:0]   state_write_enable;
    wire [6:0]   state_write_address;
    wire [63:0]  state_write_data;
    wire [1:0]   record_read_enable;
    wire [6:0]   record_read_address;
    wire [63:0]  record_read_data0;
    wire [63:0]  record_read_data1;
    wire [63:0]  record_read_data2;
    wire [63:0]  record_read_data3;
    wire [3:0]   record_write_enable;
    wire [6:0]   record_write_address;
    wire [63:0]  record_write_low;
    wire [63:0]  record_write_high;
    wire         sweep_active;
    wire [6:0]   sweep_row;

    // Reset register
    // The port's reset fans out to several thousand flops, so it is registered
    // once here to keep the spine's budget off that tree.
    reg          reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;

    rqp_slice_ctrl u_ctrl (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .swept        (swept),
        .skid_stall   (skid_stall),
        .record_stall (record_stall),
        .p5_tail      (p5_tail),
        .freeze       (freeze),
        .tail_phase   (tail_phase),
        .advance      (advance),
        .in_ready     (in_ready),
        .pipe_clk     (pipe_clk)
    );

    rqp_slice_in u_in (
        .clk                   (clk),
        .pipe_clk              (pipe_clk),
        .rst_n                 (reset_n),
        .scan_en               (scan_en),
        .advance               (advance),
        .in_ready              (in_ready),
        .in_valid              (in_valid),
        .in_data               (in_data),
        .in_side               (in_side),
        .in_page               (in_page),
        .cfg_valid             (cfg_valid),
        .cfg_cmd               (cfg_cmd),
        .cfg_queue             (cfg_queue),
        .cfg_wdata             (cfg_wdata),
        .state_read_enable     (state_read_enable),
        .state_read_address    (state_read_address),
        .record_read_enable    (record_read_enable),
        .record_read_address   (record_read_address),
        .p4_data               (p4_data),
        .p4_first              (p4_first),
        .p4_close              (p4_close),
        .p4_abort              (p4_abort),
        .p4_end                (p4_end),
        .p4_row                (p4_row),
        .p4_records            (p4_records),
        .p4_queue              (p4_queue),
        .p4_wdata              (p4_wdata),
        .p4_length             (p4_length),
        .p4_length_m1          (p4_length_m1),
        .p4_length_m1_high_inc (p4_length_m1_high_inc),
        .p4_empty              (p4_empty),
        .p4_page               (p4_page),
        .p4_beat               (p4_beat),
        .p5_data               (p5_data),
        .p5_first              (p5_first),
        .p5_row                (p5_row),
        .p5_records            (p5_records),
        .p5_cfg                (p5_cfg),
        .p5_command            (p5_command),
        .p5_queue              (p5_queue),
        .p6_data               (p6_data),
        .p6_first              (p6_first),
        .p6_close              (p6_close),
        .p6_row                (p6_row),
        .p6_records            (p6_records),
        .p6_cfg                (p6_cfg),
        .p6_command            (p6_command),
        .p6_queue              (p6_queue),
        .queue_high            (queue_high)
    );

    rqp_alloc u_alloc (
        .clk                   (clk),
        .pipe_clk              (pipe_clk),
        .rst_n                 (reset_n),
        .scan_en               (scan_en),
        .advance               (advance),
        .sweep_active          (sweep_active),
        .sweep_row             (sweep_row),
        .p4_row                (p4_row),
        .p4_first              (p4_first),
        .p4_queue              (p4_queue),
        .p4_wdata              (p4_wdata),
        .p4_length             (p4_length),
        .p4_length_m1          (p4_length_m1),
        .p4_length_m1_high_inc (p4_length_m1_high_inc),
        .p4_page               (p4_page),
        .state_read_data0      (state_read_data0),
        .state_read_data1      (state_read_data1),
        .p4_headroom           (p4_headroom),
        .p5_row                (p5_row),
        .p5_first              (p5_first),
        .p5_cfg                (p5_cfg),
        .p5_command            (p5_command),
        .p5_queue              (p5_queue),
        .p6_row                (p6_row),
        .p6_first              (p6_first),
        .p6_cfg                (p6_cfg),
        .p6_queue              (p6_queue),
        .state_write_enable    (state_write_enable),
        .state_write_address   (state_write_address),
        .state_write_data      (state_write_data),
        .p6_context            (p6_context),
        .p6_cursor             (p6_cursor),
        .p6_accept             (p6_accept),
        .p6_drop_disabled      (p6_drop_disabled),
        .p6_drop_too_large     (p6_drop_too_large),
        .p6_drop_no_page       (p6_drop_no_page),
        .p6_refused            (p6_refused),
        .p6_clear              (p6_clear),
        .p6_page_address       (p6_page_address),
        .p6_stride_offset      (p6_stride_offset),
        .p6_packet_accept      (p6_packet_accept),
        .p6_record_length      (p6_record_length),
        .p6_record_start       (p6_record_start),
        .p6_record_new_page    (p6_record_new_page),
        .p6_record_slot        (p6_record_slot),
        .p6_complete_count     (p6_complete_count)
    );

    rqp_addr u_addr (
        .pipe_clk        (pipe_clk),
        .rst_n           (reset_n),
        .tail_phase      (tail_phase),
        .p4_data         (p4_data),
        .p4_first        (p4_first),
        .p4_close        (p4_close),
        .p4_abort        (p4_abort),
        .p4_end          (p4_end),
        .p4_empty        (p4_empty),
        .p4_length       (p4_length),
        .p4_headroom     (p4_headroom),
        .p4_enable_mask  (p4_enable_mask),
        .p5_headroom     (p5_headroom),
        .p5_tail         (p5_tail),
        .p6_data         (p6_data),
        .p6_first        (p6_first),
        .p6_page_address  (p6_page_address),
        .p6_stride_offset (p6_stride_offset),
        .p6_length_error  (p6_length_error),
        .p6_line_bytes    (p6_line_bytes),
        .line_address    (line_address)
    );

    rqp_realign u_realign (
        .clk              (clk),
        .scan_en          (scan_en),
        .advance          (advance),
        .freeze           (freeze),
        .tail_phase       (tail_phase),
        .p4_data          (p4_data),
        .p4_beat          (p4_beat),
        .p4_enable_mask   (p4_enable_mask),
        .p5_data          (p5_data),
        .p5_headroom      (p5_headroom),
        .p6_data          (p6_data),
        .p6_first         (p6_first),
        .p6_packet_accept (p6_packet_accept),
        .p6_line_bytes    (p6_line_bytes),
        .line_valid       (line_valid),
        .line_data        (line_data),
        .line_be          (line_be)
    );

    rqp_wr_skid #(
        .DEPTH (SKID_DEPTH)
    ) u_skid (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .push             (line_valid),
        .pushable         (!freeze && p6_data),
        .push_address     (line_address),
        .push_data        (line_data),
        .push_be          (line_be),
        .hw_ready         (hw_ready),
        .hw_valid         (hw_valid),
        .hw_addr          (hw_addr),
        .hw_data          (hw_data),
        .hw_be            (hw_be),
        .handed           (handed),
        .outstanding      (outstanding),
        .stall            (skid_stall)
    );

    rqp_cpl u_cpl (
        .clk                     (clk),
        .pipe_clk                (pipe_clk),
        .rst_n                   (reset_n),
        .scan_en                 (scan_en),
        .advance                 (advance),
        .sweep_active            (sweep_active),
        .sweep_row               (sweep_row),
        .record_read_data0       (record_read_data0),
        .record_read_data1       (record_read_data1),
        .record_read_data2       (record_read_data2),
        .record_read_data3       (record_read_data3),
        .p4_records              (p4_records),
        .p4_queue                (p4_queue),
        .p5_records              (p5_records),
        .p5_queue                (p5_queue),
        .p6_records              (p6_records),
        .p6_close                (p6_close),
        .p6_cfg                  (p6_cfg),
        .p6_command              (p6_command),
        .p6_queue                (p6_queue),
        .queue_high              (queue_high),
        .p6_packet_accept        (p6_packet_accept),
        .p6_record_length        (p6_record_length),
        .p6_record_start         (p6_record_start),
        .p6_record_new_page      (p6_record_new_page),
        .p6_record_slot          (p6_record_slot),
        .p6_length_error         (p6_length_error),
        .p6_clear                (p6_clear),
        .p6_complete_count       (p6_complete_count),
        .handed                  (handed),
        .outstanding             (outstanding),
        .record_write_enable     (record_write_enable),
        .record_write_address    (record_write_address),
        .record_write_low        (record_write_low),
        .record_write_high       (record_write_high),
        .cpl_ready               (cpl_ready),
        .cpl_valid               (cpl_valid),
        .cpl_queue               (cpl_queue),
        .cpl_count               (cpl_count),
        .cpl_data                (cpl_data),
        .completion_taken        (completion_taken),
        .completions_outstanding (completions_outstanding),
        .stall                   (record_stall)
    );

    rqp_cfg u_cfg (
        .clk                     (clk),
        .pipe_clk                (pipe_clk),
        .rst_n                   (reset_n),
        .advance                 (advance),
        .handed                  (handed),
        .outstanding             (outstanding),
        .completion_taken        (completion_taken),
        .completions_outstanding (completions_outstanding),
        .p6_first                (p6_first),
        .p6_close                (p6_close),
        .p6_cfg                  (p6_cfg),
        .p6_command              (p6_command),
        .p6_queue                (p6_queue),
        .p6_accept               (p6_accept),
        .p6_packet_accept        (p6_packet_accept),
        .p6_drop_disabled        (p6_drop_disabled),
        .p6_drop_too_large       (p6_drop_too_large),
        .p6_drop_no_page         (p6_drop_no_page),
        .p6_refused              (p6_refused),
        .p6_length_error         (p6_length_error),
        .p6_context              (p6_context),
        .p6_cursor               (p6_cursor),
        .sweep_active            (sweep_active),
        .sweep_row               (sweep_row),
        .swept                   (swept),
        .cfg_rvalid              (cfg_rvalid),
        .cfg_rdata               (cfg_rdata),
        .cfg_rerr                (cfg_rerr)
    );

    // Queue-state tables, one per queue[7]
    rqp_ram_1r1w u_state0 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (state_read_enable[0]),
        .read_address  (state_read_address),
        .read_data     (state_read_data0),
        .write_enable  (state_write_enable[0]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    ({64{1'b1}})
    );

    rqp_ram_1r1w u_state1 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (state_read_enable[1]),
        .read_address  (state_read_address),
        .read_data     (state_read_data1),
        .write_enable  (state_write_enable[1]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    ({64{1'b1}})
    );

    // Completion record tables, by queue[7] and record pair
    rqp_ram_1r1w u_record0 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (record_read_enable[0]),
        .read_address  (record_read_address),
        .read_data     (record_read_data0),
        .write_enable  (record_write_enable[0]),
        .write_address (record_write_address),
        .write_data    (record_write_low),
        .write_mask    ({64{1'b1}})
    );

    rqp_ram_1r1w u_record1 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (record_read_enable[0]),
        .read_address  (record_read_address),
        .read_data     (record_read_data1),
        .write_enable  (record_write_enable[1]),
        .write_address (record_write_address),
        .write_data    (record_write_high),
        .write_mask    ({64{1'b1}})
    );

    rqp_ram_1r1w u_record2 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (record_read_enable[1]),
        .read_address  (record_read_address),
        .read_data     (record_read_data2),
        .write_enable  (record_write_enable[2]),
        .write_address (record_write_address),
        .write_data    (record_write_low),
        .write_mask    ({64{1'b1}})
    );

    rqp_ram_1r1w u_record3 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (record_read_enable[1]),
        .read_address  (record_read_address),
        .read_data     (record_read_data3),
        .write_enable  (record_write_enable[3]),
        .write_address (record_write_address),
        .write_data    (record_write_high),
        .write_mask    ({64{1'b1}})
    );

endmodule
