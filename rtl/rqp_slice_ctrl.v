// -----------------------------------------------------------------------------
// rqp_slice_ctrl.v : slice pipeline advance, tail hold and ingress ready
// -----------------------------------------------------------------------------
module rqp_slice_ctrl (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire swept,
    input  wire skid_stall,
    input  wire record_stall,
    input  wire p5_tail,
    output reg  freeze,
    output reg  tail_phase,
    output wire advance,
    output reg  in_ready,
    output wire pipe_clk
);

    reg  tail_hold;

    wire stall_next;
    wire tail_hold_next;
    wire tail_phase_next;

    assign advance = !freeze && !tail_hold;
    assign stall_next = skid_stall || record_stall;

    // Tail line sequencing
    assign tail_hold_next = freeze ? tail_hold : (advance && p5_tail);
    assign tail_phase_next = freeze ? tail_phase : tail_hold;

    // in_ready is decided with the same next state as the stall, so a beat is
    // only ever offered in a cycle in which the port registers advance.
    always @(posedge clk) begin
        if (!rst_n) begin
            freeze <= 1'b0;
            tail_hold <= 1'b0;
            tail_phase <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            freeze <= stall_next;
            tail_hold <= tail_hold_next;
            tail_phase <= tail_phase_next;
            in_ready <= swept && !stall_next && !tail_hold_next;
        end
    end

    // Pipeline clock, kept running in reset for the synchronous clears
    rqp_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

endmodule
