// -----------------------------------------------------------------------------
// rqp_cdc_bridge.v : toggle handshake between APB and core clocks
// -----------------------------------------------------------------------------
module rqp_cdc_bridge (
    // APB side
    input  wire        pclk,
    input  wire        apb_reset_n,
    input  wire        core_ready_pclk,
    input  wire        request_valid,
    input  wire [2:0]  request_op,
    input  wire [9:0]  request_queue,
    input  wire [31:0] request_wdata,
    output wire        response_valid,
    output wire [31:0] response_data,
    output wire        response_error,

    // Core side
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        apb_reset_seen_n,
    output reg         command_valid,
    output reg  [2:0]  command_op,
    output reg  [9:0]  command_queue,
    output reg  [31:0] command_wdata,
    input  wire        command_done,
    input  wire [31:0] command_data,
    input  wire        command_error
);

    // APB side state
    reg        request_toggle;
    reg        busy;
    reg        response_seen;
    wire       response_sync;
    wire       response_edge;

    // Core side state
    reg        request_seen;
    reg        outstanding;
    reg        discard;
    reg        response_toggle;
    reg [31:0] response_data_held;
    reg        response_error_held;
    wire       request_sync;
    wire       request_edge;
    wire       accept;

    // APB request toggle
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            request_toggle <= 1'b0;
            busy <= 1'b0;
        end else if (request_valid) begin
            request_toggle <= !request_toggle;
            busy <= 1'b1;
        end else if (response_valid) begin
            busy <= 1'b0;
        end
    end

    // APB response
    rqp_sync u_response_sync (
        .clk      (pclk),
        .data_in  (response_toggle),
        .data_out (response_sync)
    );

    always @(posedge pclk) begin
        response_seen <= response_sync;
    end

    // A core that is in reset or sweeping ends the access with an error, ahead
    // of any toggle edge, since the core clears its toggle during reset.
    assign response_edge = response_sync ^ response_seen;
    assign response_valid = busy && (response_edge || !core_ready_pclk);
    assign response_error = !core_ready_pclk || response_error_held;
    assign response_data = response_data_held;

    // Core request
    rqp_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    assign request_edge = request_sync ^ request_seen;
    assign accept = core_reset_n && apb_reset_seen_n && request_edge && !outstanding;

    always @(posedge clk) begin
        if (!core_reset_n || !apb_reset_seen_n || accept) begin
            request_seen <= request_sync;
        end
    end

    // The request fields hold still from their toggle until the next request
    always @(posedge clk) begin
        if (accept) begin
            command_op <= request_op;
            command_queue <= request_queue;
            command_wdata <= request_wdata;
        end
    end

    // Outstanding command
    // Only the core reset clears this flag. After an APB reset the command still
    // runs in the slices, so its response is dropped and no new command starts
    // until it has come back.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            command_valid <= 1'b0;
            outstanding <= 1'b0;
            discard <= 1'b0;
        end else begin
            command_valid <= accept;
            if (accept) begin
                outstanding <= 1'b1;
            end else if (command_done) begin
                outstanding <= 1'b0;
            end
            if (command_done) begin
                discard <= 1'b0;
            end else if (outstanding && !apb_reset_seen_n) begin
                discard <= 1'b1;
            end
        end
    end

    // Core response toggle
    always @(posedge clk) begin
        if (!core_reset_n || !apb_reset_seen_n) begin
            response_toggle <= 1'b0;
        end else if (command_done && !discard) begin
            response_toggle <= !response_toggle;
        end
    end

    always @(posedge clk) begin
        if (command_done) begin
            response_data_held <= command_data;
            response_error_held <= command_error;
        end
    end

endmodule
