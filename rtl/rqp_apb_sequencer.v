// -----------------------------------------------------------------------------
// rqp_apb_sequencer.v : core side of register commands
// -----------------------------------------------------------------------------
module rqp_apb_sequencer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        core_ready,

    input  wire        command_valid,
    input  wire [2:0]  command_op,
    input  wire [9:0]  command_queue,
    input  wire [31:0] command_wdata,
    output reg         command_done,
    output reg  [31:0] command_data,
    output reg         command_error,

    input  wire [31:0] ingress_drops,

    output reg         cfg_request_valid,
    output reg  [2:0]  cfg_request_cmd,
    output wire [9:0]  cfg_request_queue,
    output wire [31:0] cfg_request_wdata,
    input  wire        cfg_request_take,
    input  wire        cfg_response_valid,
    input  wire [31:0] cfg_response_data,
    input  wire        cfg_response_error,

    output reg         init_valid,
    output wire [9:0]  init_queue,
    input  wire        init_take,
    input  wire        init_done
);

    localparam OP_READ_CONTEXT = 3'd0;
    localparam OP_INIT         = 3'd3;
    localparam OP_DROPS        = 3'd6;

    localparam STATE_IDLE      = 3'd0;
    localparam STATE_SLOT      = 3'd1;
    localparam STATE_RESPONSE  = 3'd2;
    localparam STATE_PAGE      = 3'd3;
    localparam STATE_PAGE_WAIT = 3'd4;

    reg  [2:0]  state;
    reg         checking;
    reg  [9:0]  queue;
    reg  [31:0] wdata;

    assign cfg_request_queue = queue;
    assign cfg_request_wdata = wdata;
    assign init_queue = queue;

    // Command sequence
    // A queue init first reads the context, so that an enabled queue is refused
    // before its page row is touched. The page row is then cleared through the
    // descriptor path, and the slice's init goes last.
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            command_done <= 1'b0;
            cfg_request_valid <= 1'b0;
            init_valid <= 1'b0;
        end else begin
            command_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (command_valid) begin
                        if (!core_ready || (command_op == OP_DROPS)) begin
                            command_done <= 1'b1;
                        end else begin
                            cfg_request_valid <= 1'b1;
                            state <= STATE_SLOT;
                        end
                    end
                end
                STATE_SLOT: begin
                    if (cfg_request_take) begin
                        cfg_request_valid <= 1'b0;
                        state <= STATE_RESPONSE;
                    end
                end
                STATE_RESPONSE: begin
                    if (cfg_response_valid) begin
                        if (checking && !cfg_response_error && !cfg_response_data[31]) begin
                            init_valid <= 1'b1;
                            state <= STATE_PAGE;
                        end else begin
                            command_done <= 1'b1;
                            state <= STATE_IDLE;
                        end
                    end
                end
                STATE_PAGE: begin
                    if (init_take) begin
                        init_valid <= 1'b0;
                        state <= STATE_PAGE_WAIT;
                    end
                end
                STATE_PAGE_WAIT: begin
                    if (init_done) begin
                        cfg_request_valid <= 1'b1;
                        state <= STATE_SLOT;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Command fields
    always @(posedge clk) begin
        if ((state == STATE_IDLE) && command_valid) begin
            queue <= command_queue;
            wdata <= command_wdata;
            checking <= (command_op == OP_INIT);
            if (command_op == OP_INIT) begin
                cfg_request_cmd <= OP_READ_CONTEXT;
            end else begin
                cfg_request_cmd <= command_op;
            end
        end else if ((state == STATE_PAGE_WAIT) && init_done) begin
            checking <= 1'b0;
            cfg_request_cmd <= OP_INIT;
        end
    end

    // Response
    always @(posedge clk) begin
        if ((state == STATE_IDLE) && command_valid) begin
            command_error <= !core_ready;
            if (core_ready) begin
                command_data <= ingress_drops;
            end else begin
                command_data <= 32'd0;
            end
        end else if ((state == STATE_RESPONSE) && cfg_response_valid) begin
            command_error <= cfg_response_error || (checking && cfg_response_data[31]);
            if (checking || cfg_response_error) begin
                command_data <= 32'd0;
            end else begin
                command_data <= cfg_response_data;
            end
        end
    end

endmodule
