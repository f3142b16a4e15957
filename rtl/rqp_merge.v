// -----------------------------------------------------------------------------
// rqp_merge.v : host write and completion merge of four slices
// -----------------------------------------------------------------------------
module rqp_merge (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire [3:0]    slice_hw_valid,
    input  wire [255:0]  slice_hw_addr,
    input  wire [2047:0] slice_hw_data,
    input  wire [255:0]  slice_hw_be,
    output wire [3:0]    slice_hw_ready,

    input  wire [3:0]    slice_cpl_valid,
    input  wire [39:0]   slice_cpl_queue,
    input  wire [11:0]   slice_cpl_count,
    input  wire [511:0]  slice_cpl_data,
    output wire [3:0]    slice_cpl_ready,

    input  wire [3:0]    slice_cfg_rvalid,
    input  wire [127:0]  slice_cfg_rdata,
    input  wire [3:0]    slice_cfg_rerr,
    output wire          cfg_response_valid,
    output wire [31:0]   cfg_response_data,
    output wire          cfg_response_error,

    output reg           hw_valid,
    output wire [63:0]   hw_addr,
    output wire [511:0]  hw_data,
    output wire [63:0]   hw_be,
    input  wire          hw_ready,

    output reg           cpl_valid,
    output reg  [9:0]    cpl_queue,
    output reg  [2:0]    cpl_count,
    output reg  [127:0]  cpl_data,
    input  wire          cpl_ready
);

    // Write path state
    reg          merge_valid;
    reg  [1:0]   merge_slice;
    reg          prefer_east;
    reg          out_skid_valid;
    reg  [1:0]   out_skid_slice;
    reg  [1:0]   out_slice;
    reg          departed;
    reg  [1:0]   departed_slice;
    reg  [2:0]   held [0:3];
    reg  [1:0]   recent [0:3];

    wire         west_head_valid;
    wire         west_head_is_b;
    wire         west_head_load;
    wire         west_skid_load;
    wire         west_from_skid;
    wire         west_head_take_b;
    wire         west_skid_take_b;
    wire         east_head_valid;
    wire         east_head_is_b;
    wire         east_head_load;
    wire         east_skid_load;
    wire         east_from_skid;
    wire         east_head_take_b;
    wire         east_skid_take_b;
    wire [3:0]   handover;
    wire         merge_ready;
    wire         select_east;
    wire         pop_west;
    wire         pop_east;
    wire         push_out;
    wire         out_free;
    wire [2:0]   held_next [0:3];
    wire [2:0]   completion_tag [0:3];
    wire [3:0]   write_departed;

    wire         west_head_clk;
    wire         west_skid_clk;
    wire         east_head_clk;
    wire         east_skid_clk;
    wire         merge_clk;
    wire         out_clk;
    wire         out_skid_clk;

    // Completion path state
    reg          cpl_skid_valid;
    reg  [140:0] cpl_skid_fields;
    reg  [3:0]   cpl_priority;
    reg          response_valid;
    reg  [1:0]   response_slice;
    reg  [2:0]   response_tag;
    reg  [31:0]  response_data;
    reg          response_error;
    reg          cpl_departed;
    reg  [1:0]   cpl_departed_slice;
    reg  [2:0]   cpl_held [0:3];
    reg  [2:0]   response_completions;

    wire [3:0]   cpl_eligible;
    wire [140:0] cpl_head [0:3];
    wire [3:0]   cpl_pop;
    wire [3:0]   cpl_masked;
    wire [3:0]   cpl_candidates;
    wire [3:0]   cpl_win;
    wire         cpl_push;
    wire         cpl_free;
    wire [140:0] cpl_pick_fields;
    wire         cpl_out_clk;
    wire         cpl_skid_clk;
    wire         response_departed;
    wire [1:0]   response_source;
    wire [3:0]   cpl_handover;
    wire [3:0]   completion_departed;
    wire [2:0]   cpl_held_next [0:3];
    wire         response_completion_departed;

    genvar i;

    // Slice pairs
    rqp_merge_pair u_west (
        .clk         (clk),
        .reset_n     (reset_n),
        .valid_a     (slice_hw_valid[0]),
        .valid_b     (slice_hw_valid[2]),
        .pop         (pop_west),
        .grant_a     (slice_hw_ready[0]),
        .grant_b     (slice_hw_ready[2]),
        .handover_a  (handover[0]),
        .handover_b  (handover[2]),
        .head_valid  (west_head_valid),
        .head_is_b   (west_head_is_b),
        .head_load   (west_head_load),
        .skid_load   (west_skid_load),
        .from_skid   (west_from_skid),
        .head_take_b (west_head_take_b),
        .skid_take_b (west_skid_take_b)
    );

    rqp_merge_pair u_east (
        .clk         (clk),
        .reset_n     (reset_n),
        .valid_a     (slice_hw_valid[1]),
        .valid_b     (slice_hw_valid[3]),
        .pop         (pop_east),
        .grant_a     (slice_hw_ready[1]),
        .grant_b     (slice_hw_ready[3]),
        .handover_a  (handover[1]),
        .handover_b  (handover[3]),
        .head_valid  (east_head_valid),
        .head_is_b   (east_head_is_b),
        .head_load   (east_head_load),
        .skid_load   (east_skid_load),
        .from_skid   (east_from_skid),
        .head_take_b (east_head_take_b),
        .skid_take_b (east_skid_take_b)
    );

    // Merge stage
    assign merge_ready = !merge_valid || !out_skid_valid;
    assign select_east = east_head_valid && (!west_head_valid || prefer_east);
    assign pop_west = merge_ready && west_head_valid && !select_east;
    assign pop_east = merge_ready && select_east;

    always @(posedge clk) begin
        if (!reset_n) begin
            merge_valid <= 1'b0;
            prefer_east <= 1'b0;
        end else if (merge_ready) begin
            merge_valid <= west_head_valid || east_head_valid;
            if (west_head_valid && east_head_valid) begin
                prefer_east <= !select_east;
            end
        end
    end

    always @(posedge clk) begin
        if (merge_ready) begin
            if (select_east) begin
                merge_slice <= {east_head_is_b, 1'b1};
            end else begin
                merge_slice <= {west_head_is_b, 1'b0};
            end
        end
    end

    // Output register and skid
    // hw_ready goes straight only to the output register's hold enable and the
    // skid's valid, because a transfer must change the output in the next cycle.
    // Everything else uses its registered copy.
    assign push_out = merge_valid && !out_skid_valid;
    assign out_free = !hw_valid || hw_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            hw_valid <= 1'b0;
            out_skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                hw_valid <= out_skid_valid || push_out;
            end
            if (out_skid_valid) begin
                out_skid_valid <= !out_free;
            end else begin
                out_skid_valid <= push_out && !out_free;
            end
        end
    end

    always @(posedge clk) begin
        if (!out_skid_valid) begin
            out_skid_slice <= merge_slice;
        end
        if (out_free) begin
            if (out_skid_valid) begin
                out_slice <= out_skid_slice;
            end else begin
                out_slice <= merge_slice;
            end
        end
    end

    // Stage clock gates
    rqp_clock_gate u_west_head_gate (
        .clk         (clk),
        .enable      (west_head_load),
        .test_enable (scan_en),
        .gated_clk   (west_head_clk)
    );

    rqp_clock_gate u_west_skid_gate (
        .clk         (clk),
        .enable      (west_skid_load),
        .test_enable (scan_en),
        .gated_clk   (west_skid_clk)
    );

    rqp_clock_gate u_east_head_gate (
        .clk         (clk),
        .enable      (east_head_load),
        .test_enable (scan_en),
        .gated_clk   (east_head_clk)
    );

    rqp_clock_gate u_east_skid_gate (
        .clk         (clk),
        .enable      (east_skid_load),
        .test_enable (scan_en),
        .gated_clk   (east_skid_clk)
    );

    rqp_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_ready),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    rqp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_free),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    rqp_clock_gate u_out_skid_gate (
        .clk         (clk),
        .enable      (!out_skid_valid),
        .test_enable (scan_en),
        .gated_clk   (out_skid_clk)
    );

    // Byte lanes
    generate
        for (i = 0; i < 64; i = i + 1) begin : gen_lane
            rqp_merge_lane #(
                .WIDTH (9)
            ) u_lane (
                .west_head_clk    (west_head_clk),
                .west_skid_clk    (west_skid_clk),
                .east_head_clk    (east_head_clk),
                .east_skid_clk    (east_skid_clk),
                .merge_clk        (merge_clk),
                .out_clk          (out_clk),
                .out_skid_clk     (out_skid_clk),
                .west_from_skid   (west_from_skid),
                .west_head_take_b (west_head_take_b),
                .west_skid_take_b (west_skid_take_b),
                .east_from_skid   (east_from_skid),
                .east_head_take_b (east_head_take_b),
                .east_skid_take_b (east_skid_take_b),
                .merge_from_east  (select_east),
                .out_from_skid    (out_skid_valid),
                .slice0           ({slice_hw_be[i], slice_hw_data[8*i+7:8*i]}),
                .slice1           ({slice_hw_be[64+i], slice_hw_data[512+8*i+7:512+8*i]}),
                .slice2           ({slice_hw_be[128+i], slice_hw_data[1024+8*i+7:1024+8*i]}),
                .slice3           ({slice_hw_be[192+i], slice_hw_data[1536+8*i+7:1536+8*i]}),
                .lane_out         ({hw_be[i], hw_data[8*i+7:8*i]})
            );
        end
    endgenerate

    // Line address
    rqp_merge_lane #(
        .WIDTH (58)
    ) u_address (
        .west_head_clk    (west_head_clk),
        .west_skid_clk    (west_skid_clk),
        .east_head_clk    (east_head_clk),
        .east_skid_clk    (east_skid_clk),
        .merge_clk        (merge_clk),
        .out_clk          (out_clk),
        .out_skid_clk     (out_skid_clk),
        .west_from_skid   (west_from_skid),
        .west_head_take_b (west_head_take_b),
        .west_skid_take_b (west_skid_take_b),
        .east_from_skid   (east_from_skid),
        .east_head_take_b (east_head_take_b),
        .east_skid_take_b (east_skid_take_b),
        .merge_from_east  (select_east),
        .out_from_skid    (out_skid_valid),
        .slice0           (slice_hw_addr[63:6]),
        .slice1           (slice_hw_addr[127:70]),
        .slice2           (slice_hw_addr[191:134]),
        .slice3           (slice_hw_addr[255:198]),
        .lane_out         (hw_addr[63:6])
    );

    assign hw_addr[5:0] = 6'd0;

    // Writes held per slice
    // A departure is counted one cycle late from a registered copy of the
    // handshake, which only delays the release of completions.
    always @(posedge clk) begin
        if (!reset_n) begin
            departed <= 1'b0;
        end else begin
            departed <= hw_valid && hw_ready;
        end
    end

    always @(posedge clk) begin
        departed_slice <= out_slice;
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_held
            assign write_departed[i] = departed && (departed_slice == i);
            assign held_next[i] = held[i] + {2'd0, handover[i]} - {2'd0, write_departed[i]};

            always @(posedge clk) begin
                if (!reset_n) begin
                    held[i] <= 3'd0;
                    recent[i] <= 2'd0;
                end else begin
                    held[i] <= held_next[i];
                    recent[i] <= {recent[i][0], handover[i]};
                end
            end

            // A slice presents a completion three cycles after the last write
            // of its packets was handed over at the earliest, so the writes
            // handed over in the completion's own cycle and the two before are
            // not its own. Its tag leaves them out, which frees it once its own
            // writes have left instead of about three cycles later.
            assign completion_tag[i] = held[i] - {2'd0, write_departed[i]} - {2'd0, recent[i][0]} - {2'd0, recent[i][1]};
        end
    endgenerate

    // Completions held behind their writes
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_hold
            rqp_merge_hold u_hold (
                .clk            (clk),
                .reset_n        (reset_n),
                .scan_en        (scan_en),
                .cpl_valid      (slice_cpl_valid[i]),
                .cpl_fields     ({slice_cpl_queue[10*i+9:10*i], slice_cpl_count[3*i+2:3*i], slice_cpl_data[128*i+127:128*i]}),
                .cpl_ready      (slice_cpl_ready[i]),
                .writes_ahead   (completion_tag[i]),
                .write_departed (write_departed[i]),
                .head_eligible  (cpl_eligible[i]),
                .head_fields    (cpl_head[i]),
                .pop            (cpl_pop[i])
            );
        end
    endgenerate

    // Completion arbiter
    // Slices above the last one served go first, then the rest.
    assign cpl_masked = cpl_eligible & cpl_priority;
    assign cpl_candidates = (|cpl_masked) ? cpl_masked : cpl_eligible;
    assign cpl_win[0] = cpl_candidates[0];
    assign cpl_win[1] = cpl_candidates[1] && !cpl_candidates[0];
    assign cpl_win[2] = cpl_candidates[2] && !(|cpl_candidates[1:0]);
    assign cpl_win[3] = cpl_candidates[3] && !(|cpl_candidates[2:0]);
    assign cpl_push = (|cpl_eligible) && !cpl_skid_valid;
    assign cpl_pop = cpl_push ? cpl_win : 4'd0;

    assign cpl_pick_fields = ({141{cpl_win[0]}} & cpl_head[0]) |
                             ({141{cpl_win[1]}} & cpl_head[1]) |
                             ({141{cpl_win[2]}} & cpl_head[2]) |
                             ({141{cpl_win[3]}} & cpl_head[3]);

    always @(posedge clk) begin
        if (!reset_n) begin
            cpl_priority <= 4'b1111;
        end else if (cpl_push) begin
            cpl_priority[0] <= 1'b0;
            cpl_priority[1] <= cpl_win[0];
            cpl_priority[2] <= |cpl_win[1:0];
            cpl_priority[3] <= |cpl_win[2:0];
        end
    end

    // Completion output register and skid
    assign cpl_free = !cpl_valid || cpl_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            cpl_valid <= 1'b0;
            cpl_skid_valid <= 1'b0;
        end else begin
            if (cpl_free) begin
                cpl_valid <= cpl_skid_valid || cpl_push;
            end
            if (cpl_skid_valid) begin
                cpl_skid_valid <= !cpl_free;
            end else begin
                cpl_skid_valid <= cpl_push && !cpl_free;
            end
        end
    end

    rqp_clock_gate u_cpl_out_gate (
        .clk         (clk),
        .enable      (cpl_free),
        .test_enable (scan_en),
        .gated_clk   (cpl_out_clk)
    );

    rqp_clock_gate u_cpl_skid_gate (
        .clk         (clk),
        .enable      (!cpl_skid_valid),
        .test_enable (scan_en),
        .gated_clk   (cpl_skid_clk)
    );

    always @(posedge cpl_skid_clk) begin
        cpl_skid_fields <= cpl_pick_fields;
    end

    always @(posedge cpl_out_clk) begin
        if (cpl_skid_valid) begin
            {cpl_queue, cpl_count, cpl_data} <= cpl_skid_fields;
        end else begin
            {cpl_queue, cpl_count, cpl_data} <= cpl_pick_fields;
        end
    end

    // Completions held per slice
    // Counted like the writes, from a registered copy of the cpl_* handshake.
    always @(posedge clk) begin
        if (!reset_n) begin
            cpl_departed <= 1'b0;
        end else begin
            cpl_departed <= cpl_valid && cpl_ready;
        end
    end

    always @(posedge clk) begin
        cpl_departed_slice <= cpl_queue[9:8];
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_cpl_held
            assign cpl_handover[i] = slice_cpl_valid[i] && slice_cpl_ready[i];
            assign completion_departed[i] = cpl_departed && (cpl_departed_slice == i);
            assign cpl_held_next[i] = cpl_held[i] + {2'd0, cpl_handover[i]} - {2'd0, completion_departed[i]};

            always @(posedge clk) begin
                if (!reset_n) begin
                    cpl_held[i] <= 3'd0;
                end else begin
                    cpl_held[i] <= cpl_held_next[i];
                end
            end
        end
    endgenerate

    // Command responses held behind their writes and completions
    // The slice answers only after its earlier completions have been taken, so
    // they are all counted here when the answer arrives.
    assign response_source = slice_cfg_rvalid[1] ? 2'd1 :
                             slice_cfg_rvalid[2] ? 2'd2 :
                             slice_cfg_rvalid[3] ? 2'd3 :
                             2'd0;
    assign response_departed = write_departed[response_slice];
    assign response_completion_departed = completion_departed[response_slice];
    assign cfg_response_valid = response_valid && (response_tag == 3'd0) && (response_completions == 3'd0);
    assign cfg_response_data = response_data;
    assign cfg_response_error = response_error;

    always @(posedge clk) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
        end else if (|slice_cfg_rvalid) begin
            response_valid <= 1'b1;
        end else if (cfg_response_valid) begin
            response_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (|slice_cfg_rvalid) begin
            response_slice <= response_source;
            response_tag <= held_next[response_source];
            response_data <= slice_cfg_rdata[32*response_source+:32];
            response_error <= slice_cfg_rerr[response_source];
        end else if (response_departed && (response_tag != 3'd0)) begin
            response_tag <= response_tag - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (|slice_cfg_rvalid) begin
            response_completions <= cpl_held_next[response_source];
        end else if (response_completion_departed && (response_completions != 3'd0)) begin
            response_completions <= response_completions - 3'd1;
        end
    end

endmodule
