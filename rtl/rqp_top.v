// -----------------------------------------------------------------------------
// rqp_top.v : receive-queue placement engine, spine and four slices
// -----------------------------------------------------------------------------
module rqp_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_side,
    output wire         in_ready,

    input  wire         desc_valid,
    input  wire [127:0] desc_data,
    output wire         desc_ready,

    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [15:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,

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

    // Resets and core state
    wire         top_reset_n;
    wire         bridge_reset_n;
    wire [3:0]   slice_reset_n;
    wire         core_ready;
    wire         apb_reset_n;
    wire         apb_reset_seen_n;
    wire         core_ready_pclk;
    wire         page_sweep_done;

    // Ingress to dispatch
    wire         beat_valid;
    wire         beat_start;
    wire [1:0]   beat_slice;
    wire [511:0] beat_data;
    wire [34:0]  beat_side;
    wire         beat_take;
    wire         packet_open;
    wire [1:0]   beats_held;
    wire         beat_left;
    wire [31:0]  ingress_drops;

    // Page table
    wire         lookup_valid;
    wire [9:0]   lookup_queue;
    wire [127:0] page_row;
    wire         page_stall;
    wire         refill_valid;
    wire         refill_init;
    wire [9:0]   refill_queue;
    wire [57:0]  refill_address;
    wire         refill_take;
    wire         init_done;

    // Configuration commands
    wire         init_valid;
    wire [9:0]   init_queue;
    wire         init_take;
    wire         cfg_request_valid;
    wire [2:0]   cfg_request_cmd;
    wire [9:0]   cfg_request_queue;
    wire [31:0]  cfg_request_wdata;
    wire         cfg_request_take;
    wire         cfg_response_valid;
    wire [31:0]  cfg_response_data;
    wire         cfg_response_error;

    // APB bridge
    wire         apb_request_valid;
    wire [2:0]   apb_request_op;
    wire [9:0]   apb_request_queue;
    wire [31:0]  apb_request_wdata;
    wire         apb_response_valid;
    wire [31:0]  apb_response_data;
    wire         apb_response_error;
    wire         command_valid;
    wire [2:0]   command_op;
    wire [9:0]   command_queue;
    wire [31:0]  command_wdata;
    wire         command_done;
    wire [31:0]  command_data;
    wire         command_error;

    // Spine to slices
    wire [3:0]   slice_in_valid;
    wire [511:0] slice_in_data;
    wire [63:0]  slice_in_side;
    wire [3:0]   slice_in_ready;
    wire [3:0]   slice_cfg_valid;
    wire [2:0]   slice_cfg_cmd;
    wire [7:0]   slice_cfg_queue;
    wire [31:0]  slice_cfg_wdata;
    wire [3:0]   slice_cfg_rvalid;
    wire [127:0] slice_cfg_rdata;
    wire [3:0]   slice_cfg_rerr;

    // Slices to merge
    wire [3:0]    slice_hw_valid;
    wire [255:0]  slice_hw_addr;
    wire [2047:0] slice_hw_data;
    wire [255:0]  slice_hw_be;
    wire [3:0]    slice_hw_ready;
    wire [3:0]    slice_cpl_valid;
    wire [39:0]   slice_cpl_queue;
    wire [11:0]   slice_cpl_count;
    wire [511:0]  slice_cpl_data;
    wire [3:0]    slice_cpl_ready;

    // Scan chains are stitched after placement
    assign scan_out[11:8] = 4'b0000;

    // Resets
    rqp_reset u_reset (
        .clk              (clk),
        .pclk             (pclk),
        .rst_n            (rst_n),
        .presetn          (presetn),
        .page_sweep_done  (page_sweep_done),
        .slice_in_ready   (slice_in_ready),
        .top_reset_n      (top_reset_n),
        .bridge_reset_n   (bridge_reset_n),
        .slice_reset_n    (slice_reset_n),
        .core_ready       (core_ready),
        .apb_reset_n      (apb_reset_n),
        .apb_reset_seen_n (apb_reset_seen_n),
        .core_ready_pclk  (core_ready_pclk)
    );

    // Ingress
    rqp_ingress u_ingress (
        .clk           (clk),
        .reset_n       (top_reset_n),
        .scan_en       (scan_en),
        .core_ready    (core_ready),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_side       (in_side),
        .in_ready      (in_ready),
        .beat_valid    (beat_valid),
        .beat_start    (beat_start),
        .beat_slice    (beat_slice),
        .beat_data     (beat_data),
        .beat_side     (beat_side),
        .beat_take     (beat_take),
        .packet_open   (packet_open),
        .beats_held    (beats_held),
        .beat_left     (beat_left),
        .ingress_drops (ingress_drops)
    );

    // Descriptor FIFO
    rqp_desc u_desc (
        .clk            (clk),
        .reset_n        (top_reset_n),
        .core_ready     (core_ready),
        .desc_valid     (desc_valid),
        .desc_data      (desc_data),
        .desc_ready     (desc_ready),
        .init_valid     (init_valid),
        .init_queue     (init_queue),
        .init_take      (init_take),
        .refill_valid   (refill_valid),
        .refill_init    (refill_init),
        .refill_queue   (refill_queue),
        .refill_address (refill_address),
        .refill_take    (refill_take)
    );

    // Page table
    rqp_page_table u_page_table (
        .clk            (clk),
        .reset_n        (top_reset_n),
        .scan_en        (scan_en),
        .lookup_valid   (lookup_valid),
        .lookup_queue   (lookup_queue),
        .page_row       (page_row),
        .page_stall     (page_stall),
        .refill_valid   (refill_valid),
        .refill_init    (refill_init),
        .refill_queue   (refill_queue),
        .refill_address (refill_address),
        .refill_take    (refill_take),
        .init_done      (init_done),
        .sweep_done     (page_sweep_done)
    );

    // Spine dispatch
    rqp_dispatch u_dispatch (
        .clk               (clk),
        .reset_n           (top_reset_n),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_start        (beat_start),
        .beat_slice        (beat_slice),
        .beat_data         (beat_data),
        .beat_side         (beat_side),
        .beat_take         (beat_take),
        .packet_open       (packet_open),
        .beats_held        (beats_held),
        .beat_left         (beat_left),
        .cfg_request_valid (cfg_request_valid),
        .cfg_request_cmd   (cfg_request_cmd),
        .cfg_request_queue (cfg_request_queue),
        .cfg_request_wdata (cfg_request_wdata),
        .cfg_request_take  (cfg_request_take),
        .page_stall        (page_stall),
        .lookup_valid      (lookup_valid),
        .lookup_queue      (lookup_queue),
        .slice_in_ready    (slice_in_ready),
        .slice_in_valid    (slice_in_valid),
        .slice_in_data     (slice_in_data),
        .slice_in_side     (slice_in_side),
        .slice_cfg_valid   (slice_cfg_valid),
        .slice_cfg_cmd     (slice_cfg_cmd),
        .slice_cfg_queue   (slice_cfg_queue),
        .slice_cfg_wdata   (slice_cfg_wdata)
    );

    // Slices
    rqp_slice u_slice0 (
        .clk        (clk),
        .rst_n      (slice_reset_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0]),
        .in_valid   (slice_in_valid[0]),
        .in_data    (slice_in_data),
        .in_side    (slice_in_side),
        .in_page    (page_row),
        .in_ready   (slice_in_ready[0]),
        .cfg_valid  (slice_cfg_valid[0]),
        .cfg_cmd    (slice_cfg_cmd),
        .cfg_queue  (slice_cfg_queue),
        .cfg_wdata  (slice_cfg_wdata),
        .cfg_rvalid (slice_cfg_rvalid[0]),
        .cfg_rdata  (slice_cfg_rdata[31:0]),
        .cfg_rerr   (slice_cfg_rerr[0]),
        .hw_valid   (slice_hw_valid[0]),
        .hw_addr    (slice_hw_addr[63:0]),
        .hw_data    (slice_hw_data[511:0]),
        .hw_be      (slice_hw_be[63:0]),
        .hw_ready   (slice_hw_ready[0]),
        .cpl_valid  (slice_cpl_valid[0]),
        .cpl_queue  (slice_cpl_queue[9:0]),
        .cpl_count  (slice_cpl_count[2:0]),
        .cpl_data   (slice_cpl_data[127:0]),
        .cpl_ready  (slice_cpl_ready[0])
    );

    rqp_slice u_slice1 (
        .clk        (clk),
        .rst_n      (slice_reset_n[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2]),
        .in_valid   (slice_in_valid[1]),
        .in_data    (slice_in_data),
        .in_side    (slice_in_side),
        .in_page    (page_row),
        .in_ready   (slice_in_ready[1]),
        .cfg_valid  (slice_cfg_valid[1]),
        .cfg_cmd    (slice_cfg_cmd),
        .cfg_queue  (slice_cfg_queue),
        .cfg_wdata  (slice_cfg_wdata),
        .cfg_rvalid (slice_cfg_rvalid[1]),
        .cfg_rdata  (slice_cfg_rdata[63:32]),
        .cfg_rerr   (slice_cfg_rerr[1]),
        .hw_valid   (slice_hw_valid[1]),
        .hw_addr    (slice_hw_addr[127:64]),
        .hw_data    (slice_hw_data[1023:512]),
        .hw_be      (slice_hw_be[127:64]),
        .hw_ready   (slice_hw_ready[1]),
        .cpl_valid  (slice_cpl_valid[1]),
        .cpl_queue  (slice_cpl_queue[19:10]),
        .cpl_count  (slice_cpl_count[5:3]),
        .cpl_data   (slice_cpl_data[255:128]),
        .cpl_ready  (slice_cpl_ready[1])
    );

    rqp_slice u_slice2 (
        .clk        (clk),
        .rst_n      (slice_reset_n[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4]),
        .in_valid   (slice_in_valid[2]),
        .in_data    (slice_in_data),
        .in_side    (slice_in_side),
        .in_page    (page_row),
        .in_ready   (slice_in_ready[2]),
        .cfg_valid  (slice_cfg_valid[2]),
        .cfg_cmd    (slice_cfg_cmd),
        .cfg_queue  (slice_cfg_queue),
        .cfg_wdata  (slice_cfg_wdata),
        .cfg_rvalid (slice_cfg_rvalid[2]),
        .cfg_rdata  (slice_cfg_rdata[95:64]),
        .cfg_rerr   (slice_cfg_rerr[2]),
        .hw_valid   (slice_hw_valid[2]),
        .hw_addr    (slice_hw_addr[191:128]),
        .hw_data    (slice_hw_data[1535:1024]),
        .hw_be      (slice_hw_be[191:128]),
        .hw_ready   (slice_hw_ready[2]),
        .cpl_valid  (slice_cpl_valid[2]),
        .cpl_queue  (slice_cpl_queue[29:20]),
        .cpl_count  (slice_cpl_count[8:6]),
        .cpl_data   (slice_cpl_data[383:256]),
        .cpl_ready  (slice_cpl_ready[2])
    );

    rqp_slice u_slice3 (
        .clk        (clk),
        .rst_n      (slice_reset_n[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6]),
        .in_valid   (slice_in_valid[3]),
        .in_data    (slice_in_data),
        .in_side    (slice_in_side),
        .in_page    (page_row),
        .in_ready   (slice_in_ready[3]),
        .cfg_valid  (slice_cfg_valid[3]),
        .cfg_cmd    (slice_cfg_cmd),
        .cfg_queue  (slice_cfg_queue),
        .cfg_wdata  (slice_cfg_wdata),
        .cfg_rvalid (slice_cfg_rvalid[3]),
        .cfg_rdata  (slice_cfg_rdata[127:96]),
        .cfg_rerr   (slice_cfg_rerr[3]),
        .hw_valid   (slice_hw_valid[3]),
        .hw_addr    (slice_hw_addr[255:192]),
        .hw_data    (slice_hw_data[2047:1536]),
        .hw_be      (slice_hw_be[255:192]),
        .hw_ready   (slice_hw_ready[3]),
        .cpl_valid  (slice_cpl_valid[3]),
        .cpl_queue  (slice_cpl_queue[39:30]),
        .cpl_count  (slice_cpl_count[11:9]),
        .cpl_data   (slice_cpl_data[511:384]),
        .cpl_ready  (slice_cpl_ready[3])
    );

    // Host write and completion merge
    rqp_merge u_merge (
        .clk                (clk),
        .reset_n            (top_reset_n),
        .scan_en            (scan_en),
        .slice_hw_valid     (slice_hw_valid),
        .slice_hw_addr      (slice_hw_addr),
        .slice_hw_data      (slice_hw_data),
        .slice_hw_be        (slice_hw_be),
        .slice_hw_ready     (slice_hw_ready),
        .slice_cpl_valid    (slice_cpl_valid),
        .slice_cpl_queue    (slice_cpl_queue),
        .slice_cpl_count    (slice_cpl_count),
        .slice_cpl_data     (slice_cpl_data),
        .slice_cpl_ready    (slice_cpl_ready),
        .slice_cfg_rvalid   (slice_cfg_rvalid),
        .slice_cfg_rdata    (slice_cfg_rdata),
        .slice_cfg_rerr     (slice_cfg_rerr),
        .cfg_response_valid (cfg_response_valid),
        .cfg_response_data  (cfg_response_data),
        .cfg_response_error (cfg_response_error),
        .hw_valid           (hw_valid),
        .hw_addr            (hw_addr),
        .hw_data            (hw_data),
        .hw_be              (hw_be),
        .hw_ready           (hw_ready),
        .cpl_valid          (cpl_valid),
        .cpl_queue          (cpl_queue),
        .cpl_count          (cpl_count),
        .cpl_data           (cpl_data),
        .cpl_ready          (cpl_ready)
    );

    // APB slave
    rqp_apb u_apb (
        .pclk            (pclk),
        .reset_n         (apb_reset_n),
        .core_ready      (core_ready_pclk),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_addr        (apb_addr),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (apb_rdata),
        .apb_ready       (apb_ready),
        .apb_slverr      (apb_slverr),
        .request_valid   (apb_request_valid),
        .request_op      (apb_request_op),
        .request_queue   (apb_request_queue),
        .request_wdata   (apb_request_wdata),
        .response_valid  (apb_response_valid),
        .response_data   (apb_response_data),
        .response_error  (apb_response_error)
    );

    // APB to core crossing
    rqp_cdc_bridge u_bridge (
        .pclk             (pclk),
        .apb_reset_n      (apb_reset_n),
        .core_ready_pclk  (core_ready_pclk),
        .request_valid    (apb_request_valid),
        .request_op       (apb_request_op),
        .request_queue    (apb_request_queue),
        .request_wdata    (apb_request_wdata),
        .response_valid   (apb_response_valid),
        .response_data    (apb_response_data),
        .response_error   (apb_response_error),
        .clk              (clk),
        .core_reset_n     (bridge_reset_n),
        .apb_reset_seen_n (apb_reset_seen_n),
        .command_valid    (command_valid),
        .command_op       (command_op),
        .command_queue    (command_queue),
        .command_wdata    (command_wdata),
        .command_done     (command_done),
        .command_data     (command_data),
        .command_error    (command_error)
    );

    // Core command sequencer
    rqp_apb_sequencer u_sequencer (
        .clk                (clk),
        .reset_n            (top_reset_n),
        .core_ready         (core_ready),
        .command_valid      (command_valid),
        .command_op         (command_op),
        .command_queue      (command_queue),
        .command_wdata      (command_wdata),
        .command_done       (command_done),
        .command_data       (command_data),
        .command_error      (command_error),
        .ingress_drops      (ingress_drops),
        .cfg_request_valid  (cfg_request_valid),
        .cfg_request_cmd    (cfg_request_cmd),
        .cfg_request_queue  (cfg_request_queue),
        .cfg_request_wdata  (cfg_request_wdata),
        .cfg_request_take   (cfg_request_take),
        .cfg_response_valid (cfg_response_valid),
        .cfg_response_data  (cfg_response_data),
        .cfg_response_error (cfg_response_error),
        .init_valid         (init_valid),
        .init_queue         (init_queue),
        .init_take          (init_take),
        .init_done          (init_done)
    );

endmodule
