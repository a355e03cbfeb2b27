// Eight-channel asynchronous sample rate converter
module asrc #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        in_ready,
    input  logic        fs_in,
    input  logic        fs_out,
    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic        out_ready,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Each input history word carries one sample per lane
    if (LANES != 2) begin : g_lanes_check
        $error("the input history word holds samples for exactly two lanes");
    end

    localparam int ROUNDS = 8 / LANES;

    // Reset pipeline
    logic reset_stage1;
    logic reset_stage2;
    logic reset;

    always_ff @(posedge clk) begin
        reset_stage1 <= ~rst_n;
        reset_stage2 <= reset_stage1;
    end

    assign reset = reset_stage2;

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    logic unused_scan;

    assign unused_scan = ^{scan_en, scan_in};

    // Unit connections
    logic        open;
    logic [7:0]  frame_count;
    logic        sample_valid;
    logic [2:0]  sample_channel;
    logic [5:0]  sample_index;
    logic [23:0] sample_data;
    logic        sample_ready;
    logic        packet_valid;
    logic [7:0]  packet_tag;
    logic [23:0] packet_payload;
    logic        packet_ready;
    logic        run;
    logic [4:0]  lag;
    logic        table_write;
    logic        table_select;
    logic [10:0] table_index;
    logic [23:0] table_data;
    logic        frame_busy;
    logic        overflow_event;
    logic        overrun_event;
    logic        out_event;
    logic        update_valid;
    logic [39:0] update_position;
    logic [32:0] update_step;
    logic        update_mute;
    logic        locked;
    logic        muted;
    logic        unlock_event;
    logic [15:0] period_in_whole;
    logic [15:0] period_out_whole;
    logic [15:0] ratio_top;
    logic        result_valid;
    logic [2:0]  result_channel;
    logic [23:0] result_data;
    logic [4:0]  sample_free;
    logic        reply_valid;
    logic [31:0] reply_word;
    logic        reply_ready;

    // Frame engine connections
    logic        clear_write;
    logic [7:0]  clear_address;
    logic        coef_valid;
    logic [6:0]  coef_tap;
    logic [5:0]  coef_phase;
    logic [13:0] coef_fraction;
    logic        hist_read;
    logic [7:0]  hist_address;
    logic        decim_valid;
    logic        decim_read;
    logic        decim_first;
    logic        decim_last;
    logic        decim_pair;
    logic [7:0]  history_even_address;
    logic [7:0]  history_odd_address;
    logic        interp_valid;
    logic        interp_first;
    logic        interp_last;
    logic [1:0]  held_round;
    logic [1:0]  held_index;
    logic [5:0]  held_frame;
    logic [47:0] tap_word;
    logic [15:0] interp_coefficient;
    logic [23:0] decim_coefficient;
    logic        lane0_strobe;
    logic        lane1_strobe;
    logic [23:0] lane0_result;
    logic [23:0] lane1_result;

    in_port u_in_port (
        .clk            (clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_ready       (in_ready),
        .open           (open),
        .frame_count    (frame_count),
        .sample_valid   (sample_valid),
        .sample_channel (sample_channel),
        .sample_index   (sample_index),
        .sample_data    (sample_data),
        .sample_ready   (sample_ready),
        .packet_valid   (packet_valid),
        .packet_tag     (packet_tag),
        .packet_payload (packet_payload),
        .packet_ready   (packet_ready)
    );

    cfg_regs u_cfg (
        .clk              (clk),
        .reset            (reset),
        .test_mode        (test_mode),
        .packet_valid     (packet_valid),
        .packet_tag       (packet_tag),
        .packet_payload   (packet_payload),
        .packet_ready     (packet_ready),
        .run              (run),
        .lag              (lag),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_index      (table_index),
        .table_data       (table_data),
        .frame_busy       (frame_busy),
        .overflow_event   (overflow_event),
        .overrun_event    (overrun_event),
        .locked           (locked),
        .muted            (muted),
        .unlock_event     (unlock_event),
        .period_in_whole  (period_in_whole),
        .period_out_whole (period_out_whole),
        .ratio_top        (ratio_top),
        .reply_valid      (reply_valid),
        .reply_word       (reply_word),
        .reply_ready      (reply_ready)
    );

    ratio_tracker u_ratio (
        .clk              (clk),
        .reset            (reset),
        .test_mode        (test_mode),
        .fs_in            (fs_in),
        .fs_out           (fs_out),
        .open             (open),
        .frame_count      (frame_count),
        .lag              (lag),
        .out_event        (out_event),
        .update_valid     (update_valid),
        .update_position  (update_position),
        .update_step      (update_step),
        .update_mute      (update_mute),
        .locked           (locked),
        .muted            (muted),
        .unlock_event     (unlock_event),
        .period_in_whole  (period_in_whole),
        .period_out_whole (period_out_whole),
        .ratio_top        (ratio_top)
    );

    out_port u_out_port (
        .clk            (clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .rst_n          (rst_n),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_ready      (out_ready),
        .open           (open),
        .result_valid   (result_valid),
        .result_channel (result_channel),
        .result_data    (result_data),
        .sample_free    (sample_free),
        .reply_valid    (reply_valid),
        .reply_word     (reply_word),
        .reply_ready    (reply_ready)
    );

    sequencer #(
        .ROUNDS (ROUNDS)
    ) u_seq (
        .clk                  (clk),
        .reset                (reset),
        .test_mode            (test_mode),
        .run                  (run),
        .out_event            (out_event),
        .update_valid         (update_valid),
        .update_position      (update_position),
        .update_step          (update_step),
        .update_mute          (update_mute),
        .sample_free          (sample_free),
        .open                 (open),
        .frame_busy           (frame_busy),
        .overflow_event       (overflow_event),
        .overrun_event        (overrun_event),
        .lane_strobe          (lane0_strobe),
        .lane0_result         (lane0_result),
        .lane1_result         (lane1_result),
        .result_valid         (result_valid),
        .result_channel       (result_channel),
        .result_data          (result_data),
        .clear_write          (clear_write),
        .clear_address        (clear_address),
        .coef_valid           (coef_valid),
        .coef_tap             (coef_tap),
        .coef_phase           (coef_phase),
        .coef_fraction        (coef_fraction),
        .hist_read            (hist_read),
        .hist_address         (hist_address),
        .decim_valid          (decim_valid),
        .decim_read           (decim_read),
        .decim_first          (decim_first),
        .decim_last           (decim_last),
        .decim_pair           (decim_pair),
        .history_even_address (history_even_address),
        .history_odd_address  (history_odd_address),
        .interp_valid         (interp_valid),
        .interp_first         (interp_first),
        .interp_last          (interp_last),
        .held_round           (held_round),
        .held_index           (held_index),
        .held_frame           (held_frame)
    );

    hist_in u_hist (
        .clk            (clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .read_request   (hist_read),
        .read_address   (hist_address),
        .clear_write    (clear_write),
        .clear_address  (clear_address),
        .sample_valid   (sample_valid),
        .sample_channel (sample_channel),
        .sample_index   (sample_index),
        .sample_data    (sample_data),
        .sample_ready   (sample_ready),
        .tap_word       (tap_word)
    );

    coef_unit u_coef (
        .clk                (clk),
        .reset              (reset),
        .test_mode          (test_mode),
        .tap_valid          (coef_valid),
        .tap                (coef_tap),
        .phase              (coef_phase),
        .fraction           (coef_fraction),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_index        (table_index),
        .table_data         (table_data),
        .interp_coefficient (interp_coefficient),
        .decim_coefficient  (decim_coefficient)
    );

    // Lane l serves channel r + 4 l in round r
    mac_lane u_lane0 (
        .clk                  (clk),
        .reset                (reset),
        .test_mode            (test_mode),
        .clear_write          (clear_write),
        .clear_address        (clear_address),
        .interp_valid         (interp_valid),
        .interp_first         (interp_first),
        .interp_last          (interp_last),
        .held_round           (held_round),
        .held_index           (held_index),
        .held_frame           (held_frame),
        .tap_sample           (tap_word[23:0]),
        .tap_coefficient      (interp_coefficient),
        .decim_valid          (decim_valid),
        .decim_read           (decim_read),
        .decim_first          (decim_first),
        .decim_last           (decim_last),
        .decim_pair           (decim_pair),
        .history_even_address (history_even_address),
        .history_odd_address  (history_odd_address),
        .decim_coefficient    (decim_coefficient),
        .result_strobe        (lane0_strobe),
        .result_sample        (lane0_result)
    );

    mac_lane u_lane1 (
        .clk                  (clk),
        .reset                (reset),
        .test_mode            (test_mode),
        .clear_write          (clear_write),
        .clear_address        (clear_address),
        .interp_valid         (interp_valid),
        .interp_first         (interp_first),
        .interp_last          (interp_last),
        .held_round           (held_round),
        .held_index           (held_index),
        .held_frame           (held_frame),
        .tap_sample           (tap_word[47:24]),
        .tap_coefficient      (interp_coefficient),
        .decim_valid          (decim_valid),
        .decim_read           (decim_read),
        .decim_first          (decim_first),
        .decim_last           (decim_last),
        .decim_pair           (decim_pair),
        .history_even_address (history_even_address),
        .history_odd_address  (history_odd_address),
        .decim_coefficient    (decim_coefficient),
        .result_strobe        (lane1_strobe),
        .result_sample        (lane1_result)
    );

    // Both lanes run in step, so lane 0 paces the results
    logic unused_strobe;

    assign unused_strobe = lane1_strobe;

endmodule
