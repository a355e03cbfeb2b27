// Rate tracker. We detect the frame-sync events, measure and filter both
// periods, and count input frames. Every output event snapshots the input side
// and starts a 64-cycle sequence in which one restoring divider forms the
// ratio and then the phase, after which the position is predicted, compared
// with the measurement and either tracked or reset. The result is presented on
// the update outputs in the last cycle and committed at its closing edge.
module ratio_tracker (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        fs_in,
    input  logic        fs_out,
    input  logic        open,
    input  logic [4:0]  lag,
    output logic [7:0]  frame_count,
    output logic        out_event,
    output logic        update_valid,
    output logic [39:0] update_position,
    output logic [32:0] update_step,
    output logic        update_mute,
    output logic        locked,
    output logic        muted,
    output logic        unlock_event,
    output logic [15:0] period_in_whole,
    output logic [15:0] period_out_whole,
    output logic [15:0] ratio_top
);

    // Local reset
    // Synthesis would merge the equal flops of all units into one, so the
    // flop is kept.
    logic reset_local;

    (* keep *) always_ff @(posedge clk) begin
        reset_local <= reset;
    end

    // Saturating count and one step of the period filter
    function automatic logic [15:0] count_up(input logic [15:0] count);
        return (count == 16'hFFFF) ? count : count + 16'd1;
    endfunction

    function automatic logic [23:0] filtered(input logic [23:0] period, input logic [15:0] gap);
        logic signed [24:0] difference;
        logic [23:0] correction;
        difference = $signed({1'b0, gap, 8'h00}) - $signed({1'b0, period});
        correction = 24'(difference >>> 3);
        return period + correction;
    endfunction

    // Frame-sync events
    logic fs_in_sync;
    logic fs_out_sync;
    logic fs_in_level_q;
    logic fs_out_level_q;
    logic in_event;

    sync_2ff u_sync_fs_in (
        .clk      (clk),
        .reset    (reset_local),
        .async_in (fs_in),
        .sync_out (fs_in_sync)
    );

    sync_2ff u_sync_fs_out (
        .clk      (clk),
        .reset    (reset_local),
        .async_in (fs_out),
        .sync_out (fs_out_sync)
    );

    always_ff @(posedge clk) begin
        if (reset_local) begin
            fs_in_level_q <= 1'b0;
            fs_out_level_q <= 1'b0;
        end else begin
            fs_in_level_q <= fs_in_sync;
            fs_out_level_q <= fs_out_sync;
        end
    end

    assign in_event = open & fs_in_sync & ~fs_in_level_q;
    assign out_event = open & fs_out_sync & ~fs_out_level_q;

    // Update sequence
    // Cycle 1 loads the divider for the ratio, 33 quotient bits follow, then
    // the phase load and 20 more bits, and five stages of position arithmetic.
    // The update is committed at the edge that ends cycle 64.
    localparam logic [6:0] CYCLE_RATIO = 7'd1;
    localparam logic [6:0] CYCLE_PHASE = 7'd35;
    localparam logic [6:0] CYCLE_LOW = 7'd56;
    localparam logic [6:0] CYCLE_COMMIT = 7'd64;

    logic [6:0] cycle_q;
    logic       commit;
    logic       restart_q;
    logic       missing_in_q;
    logic       restart_filters;
    logic       clear_seen_in;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            cycle_q <= '0;
        end else if (out_event) begin
            cycle_q <= 7'd1;
        end else if (commit) begin
            cycle_q <= '0;
        end else if (cycle_q != 7'd0) begin
            cycle_q <= cycle_q + 7'd1;
        end
    end

    assign commit = cycle_q == CYCLE_COMMIT;
    assign restart_filters = commit & restart_q;
    assign clear_seen_in = commit & missing_in_q;

    // Input side
    logic [15:0] age_in_q;
    logic [15:0] raw_in_q;
    logic [23:0] period_in_q;
    logic [1:0]  seen_in_q;
    logic [7:0]  frame_count_q;
    logic [15:0] gap_in_q;
    logic        in_event_enable;
    logic        in_event_clock;
    logic        period_in_enable;
    logic        period_in_clock;

    // gap_in_q always holds age_in_q + 1 saturated, so that no increment
    // sits in front of the period filter.
    always_ff @(posedge clk) begin
        if (reset_local) begin
            age_in_q <= '0;
            gap_in_q <= 16'd1;
            seen_in_q <= '0;
        end else begin
            age_in_q <= in_event ? 16'd0 : gap_in_q;
            gap_in_q <= in_event ? 16'd1 : count_up(gap_in_q);
            if (clear_seen_in) begin
                seen_in_q <= 2'd0;
            end else if (in_event && (seen_in_q != 2'd2)) begin
                seen_in_q <= seen_in_q + 2'd1;
            end
        end
    end

    assign in_event_enable = in_event | reset_local;

    cg_cell u_cg_in_event (
        .clk       (clk),
        .enable    (in_event_enable),
        .test_mode (test_mode),
        .gclk      (in_event_clock)
    );

    always_ff @(posedge in_event_clock) begin
        if (reset_local) begin
            raw_in_q <= '0;
            frame_count_q <= '0;
        end else begin
            raw_in_q <= gap_in_q;
            frame_count_q <= frame_count_q + 8'd1;
        end
    end

    // A restart at the commit edge acts after an input event at the same edge,
    // so it uses that event's gap.
    assign period_in_enable = (in_event & (seen_in_q != 2'd0)) | restart_filters | reset_local;

    cg_cell u_cg_period_in (
        .clk       (clk),
        .enable    (period_in_enable),
        .test_mode (test_mode),
        .gclk      (period_in_clock)
    );

    always_ff @(posedge period_in_clock) begin
        if (reset_local) begin
            period_in_q <= '0;
        end else if (restart_filters) begin
            period_in_q <= {in_event ? gap_in_q : raw_in_q, 8'h00};
        end else if (seen_in_q == 2'd1) begin
            period_in_q <= {gap_in_q, 8'h00};
        end else begin
            period_in_q <= filtered(period_in_q, gap_in_q);
        end
    end

    assign frame_count = frame_count_q;
    assign period_in_whole = period_in_q[23:8];

    // Output side
    logic [15:0] raw_out_q;
    logic [23:0] period_out_q;
    logic [1:0]  seen_out_q;
    logic [15:0] gap_out_q;
    logic        missing_out;
    logic        out_event_enable;
    logic        out_event_clock;
    logic        period_out_enable;
    logic        period_out_clock;

    assign missing_out = (seen_out_q == 2'd2) & ({1'b0, gap_out_q} > {period_out_q[23:8], 1'b0});

    always_ff @(posedge clk) begin
        if (reset_local) begin
            gap_out_q <= 16'd1;
            seen_out_q <= '0;
        end else begin
            gap_out_q <= out_event ? 16'd1 : count_up(gap_out_q);
            if (out_event) begin
                if (missing_out) begin
                    seen_out_q <= 2'd1;
                end else if (seen_out_q != 2'd2) begin
                    seen_out_q <= seen_out_q + 2'd1;
                end
            end
        end
    end

    assign out_event_enable = out_event | reset_local;

    cg_cell u_cg_out_event (
        .clk       (clk),
        .enable    (out_event_enable),
        .test_mode (test_mode),
        .gclk      (out_event_clock)
    );

    always_ff @(posedge out_event_clock) begin
        if (reset_local) begin
            raw_out_q <= '0;
        end else begin
            raw_out_q <= gap_out_q;
        end
    end

    assign period_out_enable = (out_event & ~missing_out & (seen_out_q != 2'd0)) | restart_filters | reset_local;

    cg_cell u_cg_period_out (
        .clk       (clk),
        .enable    (period_out_enable),
        .test_mode (test_mode),
        .gclk      (period_out_clock)
    );

    always_ff @(posedge period_out_clock) begin
        if (reset_local) begin
            period_out_q <= '0;
        end else if (restart_filters) begin
            period_out_q <= {out_event ? gap_out_q : raw_out_q, 8'h00};
        end else if (seen_out_q == 2'd1) begin
            period_out_q <= {gap_out_q, 8'h00};
        end else begin
            period_out_q <= filtered(period_out_q, gap_out_q);
        end
    end

    assign period_out_whole = period_out_q[23:8];

    // Input side snapshot
    // The snapshot is taken at the output event's edge, so it holds the input
    // side as it stood before any input event at that same edge.
    logic [7:0]  snap_frame_q;
    logic [15:0] snap_age_q;
    logic [23:0] snap_period_q;
    logic [1:0]  snap_seen_q;
    logic [4:0]  snap_lag_q;

    // No reset on the snapshot and on the arithmetic registers of the sequence
    // below. The output event that starts a sequence takes the snapshot, and
    // every step writes its registers before a later step reads them. The
    // flags of the sequence keep their resets.
    always_ff @(posedge out_event_clock) begin
        snap_frame_q <= frame_count_q;
        snap_age_q <= age_in_q;
        snap_period_q <= period_in_q;
        snap_seen_q <= seen_in_q;
        snap_lag_q <= lag;
    end

    // Divider
    // Only R >> 2 is ever used, so the ratio pass produces the 33 bits of S
    // directly. The phase pass then produces the 20 bits of q.
    logic        load_ratio;
    logic        load_phase;
    logic        divide;
    logic [16:0] age_plus_one;
    logic        period_zero;
    logic        ratio_limit;
    logic        phase_limit;
    logic        divider_enable;
    logic        divider_clock;
    logic [23:0] remainder_q;
    logic [2:0]  dividend_low_q;
    logic [32:0] quotient_q;
    logic        limit_q;
    logic [24:0] partial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] trial;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits;

    assign load_ratio = cycle_q == CYCLE_RATIO;
    assign load_phase = cycle_q == CYCLE_PHASE;
    assign divide = ((cycle_q > CYCLE_RATIO) & (cycle_q < CYCLE_PHASE)) | ((cycle_q > CYCLE_PHASE) & (cycle_q < CYCLE_LOW));

    assign age_plus_one = {1'b0, snap_age_q} + 17'd1;
    assign period_zero = snap_period_q == 24'd0;
    assign ratio_limit = {3'd0, period_out_q} >= {snap_period_q, 3'd0};
    assign phase_limit = {age_plus_one, 8'h00} >= {1'b0, snap_period_q};

    // Bit 24 of the trial is always clear when the divisor fits.
    assign partial = {remainder_q, dividend_low_q[2]};
    assign trial = {1'b0, partial} - {2'd0, snap_period_q};
    assign fits = ~trial[25];

    assign divider_enable = load_ratio | load_phase | divide | reset_local;

    cg_cell u_cg_divider (
        .clk       (clk),
        .enable    (divider_enable),
        .test_mode (test_mode),
        .gclk      (divider_clock)
    );

    always_ff @(posedge divider_clock) begin
        if (reset_local) begin
            limit_q <= 1'b0;
        end else if (load_ratio) begin
            limit_q <= ratio_limit;
        end else if (load_phase) begin
            limit_q <= phase_limit;
        end
    end

    always_ff @(posedge divider_clock) begin
        if (load_ratio) begin
            remainder_q <= {3'd0, period_out_q[23:3]};
            dividend_low_q <= period_out_q[2:0];
            quotient_q <= '0;
        end else if (load_phase) begin
            remainder_q <= {age_plus_one[15:0], 8'h00};
            dividend_low_q <= '0;
            quotient_q <= '0;
        end else begin
            remainder_q <= fits ? trial[23:0] : partial[23:0];
            dividend_low_q <= {dividend_low_q[1:0], 1'b0};
            quotient_q <= {quotient_q[31:0], fits};
        end
    end

    // Ratio result
    logic        ratio_enable;
    logic        ratio_clock;
    logic [32:0] ratio_step_q;

    assign ratio_enable = load_phase;

    cg_cell u_cg_ratio (
        .clk       (clk),
        .enable    (ratio_enable),
        .test_mode (test_mode),
        .gclk      (ratio_clock)
    );

    always_ff @(posedge ratio_clock) begin
        if (period_zero) begin
            ratio_step_q <= '0;
        end else if (limit_q) begin
            ratio_step_q <= '1;
        end else begin
            ratio_step_q <= quotient_q;
        end
    end

    // Position arithmetic
    // The 40-bit sums are split into 20-bit halves over successive sequence
    // cycles, with the carry or borrow held in between.
    logic [19:0] phase;
    logic [7:0]  frame_base;
    logic [39:0] position_q;
    logic [32:0] step_last_q;
    logic [39:0] step_span;
    logic [39:0] correction;
    logic [39:0] measured_q;
    logic [19:0] predicted_low_q;
    logic [19:0] predicted_high_q;
    logic        predicted_carry_q;
    logic [39:0] predicted;
    logic [19:0] error_low_q;
    logic [19:0] error_high_q;
    logic        error_borrow_q;
    logic [39:0] error;
    logic [20:0] predicted_low;
    logic [20:0] error_low;
    logic [20:0] position_low;

    always_comb begin
        if (period_zero) begin
            phase = '0;
        end else if (limit_q) begin
            phase = '1;
        end else begin
            phase = quotient_q[19:0];
        end
    end

    assign predicted = {predicted_high_q, predicted_low_q};
    assign error = {error_high_q, error_low_q};
    assign frame_base = snap_frame_q - 8'd1 - {3'd0, snap_lag_q};
    assign step_span = {5'd0, step_last_q, 2'd0};
    assign correction = {{4{error[39]}}, error[39:4]};
    assign predicted_low = {1'b0, position_q[19:0]} + {1'b0, step_span[19:0]};
    assign error_low = {1'b0, measured_q[19:0]} - {1'b0, predicted[19:0]};
    assign position_low = {1'b0, predicted[19:0]} + {1'b0, correction[19:0]};

    // First stage, measured position and low half of the prediction
    logic low_stage;
    logic low_enable;
    logic low_clock;

    assign low_stage = cycle_q == CYCLE_LOW;
    assign low_enable = low_stage;

    cg_cell u_cg_low (
        .clk       (clk),
        .enable    (low_enable),
        .test_mode (test_mode),
        .gclk      (low_clock)
    );

    always_ff @(posedge low_clock) begin
        measured_q <= {frame_base, phase, 12'h000};
        predicted_low_q <= predicted_low[19:0];
        predicted_carry_q <= predicted_low[20];
    end

    // Second stage, high half of the prediction and low half of the error
    logic high_stage;
    logic high_enable;
    logic high_clock;

    assign high_stage = cycle_q == CYCLE_LOW + 7'd1;
    assign high_enable = high_stage;

    cg_cell u_cg_high (
        .clk       (clk),
        .enable    (high_enable),
        .test_mode (test_mode),
        .gclk      (high_clock)
    );

    always_ff @(posedge high_clock) begin
        predicted_high_q <= position_q[39:20] + step_span[39:20] + {19'd0, predicted_carry_q};
        error_low_q <= error_low[19:0];
        error_borrow_q <= error_low[20];
    end

    // Third stage, high half of the error
    logic error_stage;
    logic error_enable;
    logic error_clock;

    assign error_stage = cycle_q == CYCLE_LOW + 7'd2;
    assign error_enable = error_stage;

    cg_cell u_cg_error (
        .clk       (clk),
        .enable    (error_enable),
        .test_mode (test_mode),
        .gclk      (error_clock)
    );

    always_ff @(posedge error_clock) begin
        error_high_q <= measured_q[39:20] - predicted[39:20] - {19'd0, error_borrow_q};
    end

    // Fourth stage, lock decision and low half of the new position
    // The error is locked inside the open interval from -2 to +4 input
    // periods. A negative error puts the position ahead of the measurement,
    // and at LAG 8 a lead of 2 periods or more could bring the newest tap to a
    // ring place that is still being written, so that side is narrower.
    logic        decide_stage;
    logic        decide_enable;
    logic        decide_clock;
    logic        error_small;
    logic        seen_both;
    logic        missing_in;
    logic        locked_next;
    logic [3:0]  mute_q;
    logic        locked_q;
    logic [19:0] position_low_q;
    logic [19:0] position_high_q;
    logic        position_carry_q;
    logic [39:0] next_position;
    logic [3:0]  next_mute_q;
    logic        next_locked_q;

    assign next_position = {position_high_q, position_low_q};
    assign decide_stage = cycle_q == CYCLE_LOW + 7'd3;
    assign decide_enable = decide_stage | reset_local;

    assign error_small = (error[39:34] == 6'd0) | ((error[39:33] == 7'h7F) & (error[32:0] != 33'd0));
    assign seen_both = (snap_seen_q == 2'd2) & (seen_out_q == 2'd2);
    assign missing_in = (snap_seen_q == 2'd2) & ({1'b0, snap_age_q} > {snap_period_q[23:8], 1'b0});
    assign locked_next = ~missing_in & seen_both & error_small;

    cg_cell u_cg_decide (
        .clk       (clk),
        .enable    (decide_enable),
        .test_mode (test_mode),
        .gclk      (decide_clock)
    );

    always_ff @(posedge decide_clock) begin
        if (reset_local) begin
            next_mute_q <= '0;
            next_locked_q <= 1'b0;
            restart_q <= 1'b0;
            missing_in_q <= 1'b0;
        end else begin
            next_locked_q <= locked_next;
            restart_q <= ~missing_in & seen_both & ~error_small;
            missing_in_q <= missing_in;
            if (locked_next) begin
                next_mute_q <= (mute_q == 4'd0) ? 4'd0 : mute_q - 4'd1;
            end else begin
                next_mute_q <= 4'd8;
            end
        end
    end

    always_ff @(posedge decide_clock) begin
        if (locked_next) begin
            position_low_q <= position_low[19:0];
            position_carry_q <= position_low[20];
        end else begin
            position_low_q <= measured_q[19:0];
            position_carry_q <= 1'b0;
        end
    end

    // Fifth stage, high half of the new position
    logic finish_stage;
    logic finish_enable;
    logic finish_clock;

    assign finish_stage = cycle_q == CYCLE_LOW + 7'd4;
    assign finish_enable = finish_stage;

    cg_cell u_cg_finish (
        .clk       (clk),
        .enable    (finish_enable),
        .test_mode (test_mode),
        .gclk      (finish_clock)
    );

    always_ff @(posedge finish_clock) begin
        if (next_locked_q) begin
            position_high_q <= predicted[39:20] + correction[39:20] + {19'd0, position_carry_q};
        end else begin
            position_high_q <= measured_q[39:20];
        end
    end

    // Commit
    logic commit_enable;
    logic commit_clock;

    assign commit_enable = commit | reset_local;

    cg_cell u_cg_commit (
        .clk       (clk),
        .enable    (commit_enable),
        .test_mode (test_mode),
        .gclk      (commit_clock)
    );

    always_ff @(posedge commit_clock) begin
        if (reset_local) begin
            position_q <= '0;
            step_last_q <= '0;
            mute_q <= '0;
            locked_q <= 1'b0;
        end else begin
            position_q <= next_position;
            step_last_q <= ratio_step_q;
            mute_q <= next_mute_q;
            locked_q <= next_locked_q;
        end
    end

    // Update outputs
    assign update_valid = commit;
    assign update_position = next_position;
    assign update_step = ratio_step_q;
    assign update_mute = next_mute_q != 4'd0;
    assign unlock_event = commit & locked_q & ~next_locked_q;

    assign locked = locked_q;
    assign muted = mute_q != 4'd0;
    assign ratio_top = step_last_q[32:17];

endmodule
