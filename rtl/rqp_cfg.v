// -----------------------------------------------------------------------------
// rqp_cfg.v : slice commands, counters and table sweep
// -----------------------------------------------------------------------------
module rqp_cfg (
    input  wire         clk,
    input  wire         pipe_clk,
    input  wire         rst_n,
    input  wire         advance,
    input  wire         handed,
    input  wire [2:0]   outstanding,
    input  wire         completion_taken,
    input  wire [2:0]   completions_outstanding,
    input  wire         p6_first,
    input  wire         p6_close,
    input  wire         p6_cfg,
    input  wire [2:0]   p6_command,
    input  wire [7:0]   p6_queue,
    input  wire         p6_accept,
    input  wire         p6_packet_accept,
    input  wire         p6_drop_disabled,
    input  wire         p6_drop_too_large,
    input  wire         p6_drop_no_page,
    input  wire         p6_refused,
    input  wire         p6_length_error,
    input  wire [31:0]  p6_context,
    input  wire [31:0]  p6_cursor,
    output reg          sweep_active,
    output reg  [6:0]   sweep_row,
    output reg          swept,
    output reg          cfg_rvalid,
    output reg  [31:0]  cfg_rdata,
    output reg          cfg_rerr
);

    reg  [31:0]  packets;
    reg  [31:0]  drop_disabled;
    reg  [31:0]  drop_no_page;
    reg  [31:0]  drop_too_large;
    reg  [31:0]  length_errors;
    reg          pending;
    reg  [2:0]   ahead;
    reg  [2:0]   completions_ahead;
    reg          fresh;
    reg  [31:0]  response_data;
    reg          response_error;

    wire [31:0]  counter;
    wire [31:0]  read_data;
    wire         read_error;
    wire         create;
    wire         due;

    // Table sweep after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_row <= 7'd0;
            swept <= 1'b0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 7'd1;
            if (sweep_row == 7'd127) begin
                sweep_active <= 1'b0;
                swept <= 1'b1;
            end
        end
    end

    // Counters
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            packets <= 32'd0;
            drop_disabled <= 32'd0;
            drop_no_page <= 32'd0;
            drop_too_large <= 32'd0;
            length_errors <= 32'd0;
        end else begin
            if (p6_first && p6_accept) begin
                packets <= packets + 32'd1;
            end
            if (p6_first && p6_drop_disabled) begin
                drop_disabled <= drop_disabled + 32'd1;
            end
            if (p6_first && p6_drop_no_page) begin
                drop_no_page <= drop_no_page + 32'd1;
            end
            if (p6_first && p6_drop_too_large) begin
                drop_too_large <= drop_too_large + 32'd1;
            end
            if (p6_close && p6_packet_accept && p6_length_error) begin
                length_errors <= length_errors + 32'd1;
            end
        end
    end

    // Command response
    assign counter = (p6_queue[2:0] == 3'd0) ? packets :
                     (p6_queue[2:0] == 3'd1) ? drop_disabled :
                     (p6_queue[2:0] == 3'd2) ? drop_no_page :
                     (p6_queue[2:0] == 3'd3) ? drop_too_large :
                     (p6_queue[2:0] == 3'd4) ? length_errors :
                     32'd0;
    assign read_data = (p6_command == 3'd0) ? p6_context :
                       (p6_command == 3'd2) ? p6_cursor :
                       (p6_command == 3'd5) ? counter :
                       32'd0;
    assign read_error = p6_refused || (p6_command[2:1] == 2'b11);

    // A response waits until every earlier host write has been handed over and
    // every earlier completion has been taken. A flush answer therefore also
    // waits for the completion that it sends.
    assign create = advance && p6_cfg;
    assign due = pending && !fresh && (ahead == 3'd0) && (completions_ahead == 3'd0);

    always @(posedge clk) begin
        if (create) begin
            response_data <= read_data;
            response_error <= read_error;
        end
    end

    always @(posedge clk) begin
        if (fresh) begin
            ahead <= outstanding;
        end else if (handed && (ahead != 3'd0)) begin
            ahead <= ahead - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (fresh) begin
            completions_ahead <= completions_outstanding;
        end else if (completion_taken && (completions_ahead != 3'd0)) begin
            completions_ahead <= completions_ahead - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            fresh <= 1'b0;
            cfg_rvalid <= 1'b0;
            cfg_rerr <= 1'b0;
        end else begin
            cfg_rvalid <= due;
            fresh <= create;
            if (create) begin
                pending <= 1'b1;
            end else if (due) begin
                pending <= 1'b0;
            end
            if (due) begin
                cfg_rerr <= response_error;
            end
        end
    end

    always @(posedge clk) begin
        if (due) begin
            cfg_rdata <= response_data;
        end
    end

endmodule
