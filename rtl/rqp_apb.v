// -----------------------------------------------------------------------------
// rqp_apb.v : APB register slave and address decode
// -----------------------------------------------------------------------------
module rqp_apb (
    input  wire        pclk,
    input  wire        reset_n,
    input  wire        core_ready,

    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [15:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready,
    output reg         apb_slverr,

    output reg         request_valid,
    output reg  [2:0]  request_op,
    output reg  [9:0]  request_queue,
    output reg  [31:0] request_wdata,
    input  wire        response_valid,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam [31:0] ID_VALUE = 32'h5251_5001;

    localparam OP_READ_CONTEXT  = 3'd0;
    localparam OP_WRITE_CONTEXT = 3'd1;
    localparam OP_READ_CURSOR   = 3'd2;
    localparam OP_INIT          = 3'd3;
    localparam OP_FLUSH         = 3'd4;
    localparam OP_READ_COUNTER  = 3'd5;
    localparam OP_DROPS         = 3'd6;

    reg         waiting;

    wire        start;
    wire [13:0] word;
    wire        is_id;
    wire        is_status;
    wire        is_drops;
    wire        is_counter;
    wire        is_context;
    wire        is_cursor;
    wire        is_command;
    wire [3:0]  log2_stride;
    wire [10:0] strides_per_page;
    wire        context_legal;
    wire        local_read;
    wire        core_access;
    wire        legal;
    wire [2:0]  op;
    wire [9:0]  queue;
    wire [31:0] local_data;

    // Transfer decode
    // A transfer also starts from its access phase, so that one whose setup
    // phase fell in the last cycles of an APB reset still completes.
    assign start = apb_sel && !waiting && !apb_ready;
    assign word = apb_addr[15:2];

    assign is_id = (word == 14'h0000);
    assign is_status = (word == 14'h0001);
    assign is_drops = (word == 14'h0002);
    assign is_counter = (apb_addr[15:7] == 9'h002) && (apb_addr[4:2] <= 3'd4);
    assign is_context = (apb_addr[15:12] == 4'h1);
    assign is_cursor = (apb_addr[15:12] == 4'h2);
    assign is_command = (apb_addr[15:12] == 4'h3);

    // Context value check
    assign log2_stride = apb_wdata[3:0];
    assign strides_per_page = apb_wdata[14:4];
    assign context_legal = (log2_stride >= 4'd6) && (log2_stride <= 4'd13) &&
                           (strides_per_page >= 11'd1) && (strides_per_page <= 11'd1024) &&
                           (apb_wdata[30:21] == 10'd0);

    // Access kinds
    assign local_read = !apb_write && (is_id || is_status);
    assign core_access = (!apb_write && (is_drops || is_counter || is_context || is_cursor)) ||
                         (apb_write && is_context && context_legal) ||
                         (apb_write && is_command && ((apb_wdata == 32'd1) || (apb_wdata == 32'd2)));
    assign legal = local_read || (core_access && core_ready);

    assign op = is_drops ? OP_DROPS :
                is_counter ? OP_READ_COUNTER :
                is_cursor ? OP_READ_CURSOR :
                is_command ? ((apb_wdata == 32'd1) ? OP_INIT : OP_FLUSH) :
                apb_write ? OP_WRITE_CONTEXT :
                OP_READ_CONTEXT;
    assign queue = is_counter ? {apb_addr[6:5], 5'd0, apb_addr[4:2]} : apb_addr[11:2];
    assign local_data = is_id ? ID_VALUE : {31'd0, core_ready};

    // Core request
    always @(posedge pclk) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            waiting <= 1'b0;
        end else begin
            request_valid <= start && core_access && core_ready;
            if (start && core_access && core_ready) begin
                waiting <= 1'b1;
            end else if (response_valid) begin
                waiting <= 1'b0;
            end
        end
    end

    // Held until the next request, so the core side can take them as they stand
    always @(posedge pclk) begin
        if (start && core_access && core_ready) begin
            request_op <= op;
            request_queue <= queue;
            request_wdata <= apb_wdata;
        end
    end

    // Completion
    // Local registers and refused accesses answer in the first access cycle.
    always @(posedge pclk) begin
        if (!reset_n) begin
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else if (apb_ready) begin
            if (apb_enable) begin
                apb_ready <= 1'b0;
                apb_slverr <= 1'b0;
            end
        end else if (start && !(core_access && core_ready)) begin
            apb_ready <= 1'b1;
            apb_slverr <= !legal;
        end else if (waiting && response_valid) begin
            apb_ready <= 1'b1;
            apb_slverr <= response_error;
        end
    end

    always @(posedge pclk) begin
        if (apb_ready && apb_enable) begin
            apb_rdata <= 32'd0;
        end else if (start && !(core_access && core_ready)) begin
            apb_rdata <= legal ? local_data : 32'd0;
        end else if (waiting && response_valid) begin
            apb_rdata <= response_error ? 32'd0 : response_data;
        end
    end

endmodule
