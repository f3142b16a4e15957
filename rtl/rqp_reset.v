// -----------------------------------------------------------------------------
// rqp_reset.v : reset synchronizers, reset pipeline and core ready
// -----------------------------------------------------------------------------
module rqp_reset (
    input  wire       clk,
    input  wire       pclk,
    input  wire       rst_n,
    input  wire       presetn,
    input  wire       page_sweep_done,
    input  wire [3:0] slice_in_ready,
    output wire       top_reset_n,
    output reg        bridge_reset_n,
    output wire [3:0] slice_reset_n,
    output reg        core_ready,
    output wire       apb_reset_n,
    output wire       apb_reset_seen_n,
    output wire       core_ready_pclk
);

    wire       core_sync_n;
    reg  [3:0] slice_stage;
    reg  [3:0] slice_port;
    reg  [3:0] slice_port_previous;
    reg  [3:0] slice_swept;

    // Reset synchronizers
    rqp_sync u_core_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_sync_n)
    );

    rqp_sync u_apb_sync (
        .clk      (pclk),
        .data_in  (presetn),
        .data_out (apb_reset_n)
    );

    // Reset state into the other domain
    rqp_sync u_apb_state_sync (
        .clk      (clk),
        .data_in  (apb_reset_n),
        .data_out (apb_reset_seen_n)
    );

    rqp_sync u_core_state_sync (
        .clk      (pclk),
        .data_in  (core_ready),
        .data_out (core_ready_pclk)
    );

    // Reset pipeline
    // The spine resets straight from the synchronizer, so that its ports are
    // quiet from the third clock edge of rst_n low. The bridge's core half
    // follows one cycle later, after core_ready has fallen.
    assign top_reset_n = core_sync_n;

    always @(posedge clk) begin
        bridge_reset_n <= core_sync_n;
        slice_stage <= {4{core_sync_n}};
        slice_port <= slice_stage;
        slice_port_previous <= slice_port;
    end

    assign slice_reset_n = slice_port;

    // End of each slice sweep
    // A slice's in_ready counts only once its reset port has been high for two
    // cycles, because the register may still hold its value from before the reset.
    always @(posedge clk) begin
        if (!slice_port[0] || !slice_port_previous[0]) begin
            slice_swept[0] <= 1'b0;
        end else if (slice_in_ready[0]) begin
            slice_swept[0] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!slice_port[1] || !slice_port_previous[1]) begin
            slice_swept[1] <= 1'b0;
        end else if (slice_in_ready[1]) begin
            slice_swept[1] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!slice_port[2] || !slice_port_previous[2]) begin
            slice_swept[2] <= 1'b0;
        end else if (slice_in_ready[2]) begin
            slice_swept[2] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!slice_port[3] || !slice_port_previous[3]) begin
            slice_swept[3] <= 1'b0;
        end else if (slice_in_ready[3]) begin
            slice_swept[3] <= 1'b1;
        end
    end

    // Core ready
    // It falls one cycle before the bridge's response toggle is cleared, which
    // the APB side relies on.
    always @(posedge clk) begin
        core_ready <= core_sync_n && page_sweep_done && (&slice_swept);
    end

endmodule
