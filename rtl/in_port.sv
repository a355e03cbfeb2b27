// Input stream port. A word is taken straight from the pins into the capture
// register together with the frame count, and one cycle later we decode its
// tag. A sample gets its ring index and goes into the 16-word sample FIFO, and
// a packet goes into the 4-word packet FIFO. Each FIFO ends in a head register
// that feeds the history or the configuration unit, so a packet that waits
// for a reply place never holds up the samples behind it. in_ready is raised
// only while both FIFOs can still take the captured word and one more.
module in_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        open,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  frame_count,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        sample_valid,
    output logic [2:0]  sample_channel,
    output logic [5:0]  sample_index,
    output logic [23:0] sample_data,
    input  logic        sample_ready,
    output logic        packet_valid,
    output logic [7:0]  packet_tag,
    output logic [23:0] packet_payload,
    input  logic        packet_ready
);

    // Local reset
    // Synthesis would merge the equal flops of all units into one, so the
    // flop is kept.
    logic reset_local;

    (* keep *) always_ff @(posedge clk) begin
        reset_local <= reset;
    end

    localparam int DEPTH = 16;

    // Capture register
    logic        in_ready_q;
    logic        accept;
    logic        capture_enable;
    logic        capture_clock;
    logic        capture_valid_q;
    logic [31:0] capture_word_q;
    logic [5:0]  capture_frame_q;

    assign accept = in_valid & in_ready_q;
    assign capture_enable = accept;

    cg_cell u_cg_capture (
        .clk       (clk),
        .enable    (capture_enable),
        .test_mode (test_mode),
        .gclk      (capture_clock)
    );

    // No reset on the captured word, which is used only with capture_valid_q
    always_ff @(posedge capture_clock) begin
        capture_word_q <= in_data;
        capture_frame_q <= frame_count[5:0];
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            capture_valid_q <= 1'b0;
        end else begin
            capture_valid_q <= accept;
        end
    end

    // Ring index stamping
    // Every channel works out its own next index from the captured frame
    // count in parallel, so the channel select comes after the arithmetic and
    // not in front of it.
    logic       capture_is_sample;
    logic [2:0] capture_channel;
    logic [5:0] write_index_q [8];
    logic [5:0] channel_ring_index [8];
    logic [5:0] ring_index;

    assign capture_is_sample = capture_word_q[31:27] == 5'd0;
    assign capture_channel = capture_word_q[26:24];

    for (genvar channel = 0; channel < 8; channel++) begin : gen_stamp
        logic [5:0] slip;
        logic       in_step;

        assign slip = capture_frame_q - write_index_q[channel];
        assign in_step = (slip == 6'd0) | (slip == 6'd1) | (slip == 6'd63);
        assign channel_ring_index[channel] = in_step ? write_index_q[channel] : capture_frame_q;
    end

    assign ring_index = channel_ring_index[capture_channel];

    always_ff @(posedge clk) begin
        if (reset_local) begin
            for (int channel = 0; channel < 8; channel++) begin
                write_index_q[channel] <= '0;
            end
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                if (capture_valid_q & capture_is_sample & (capture_channel == 3'(channel))) begin
                    write_index_q[channel] <= channel_ring_index[channel] + 6'd1;
                end
            end
        end
    end

    // Sample FIFO rows
    // The FIFO holds 16 samples as 15 rows plus the head register, and the
    // head register is filled whenever a row holds a sample. Every captured
    // sample goes through a row, so the row clock gates do not wait for the
    // head's pop. A row keeps the ring index, channel and sample.
    localparam int ROWS = DEPTH - 1;

    logic [3:0]  write_pointer_q;
    logic [3:0]  read_pointer_q;
    logic [3:0]  row_count_q;
    logic [32:0] fifo_row [ROWS];
    logic        rows_present;
    logic        head_valid_q;
    logic        head_load;
    logic        pop;
    logic        row_write;
    logic        row_read;

    assign rows_present = row_count_q != 4'd0;
    assign head_load = pop | ~head_valid_q;
    assign row_write = capture_valid_q & capture_is_sample;
    assign row_read = head_load & rows_present;

    for (genvar row = 0; row < ROWS; row++) begin : gen_row
        logic        row_enable;
        logic        row_clock;
        logic [32:0] entry_q;

        assign row_enable = row_write & (write_pointer_q == 4'(row));

        cg_cell u_cg_row (
            .clk       (clk),
            .enable    (row_enable),
            .test_mode (test_mode),
            .gclk      (row_clock)
        );

        // No reset, because the row count says which rows hold a sample
        always_ff @(posedge row_clock) begin
            entry_q <= {ring_index, capture_word_q[26:0]};
        end

        assign fifo_row[row] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            row_count_q <= '0;
        end else begin
            if (row_write) begin
                write_pointer_q <= (write_pointer_q == 4'(ROWS - 1)) ? 4'd0 : write_pointer_q + 4'd1;
            end
            if (row_read) begin
                read_pointer_q <= (read_pointer_q == 4'(ROWS - 1)) ? 4'd0 : read_pointer_q + 4'd1;
            end
            row_count_q <= row_count_q + {3'd0, row_write} - {3'd0, row_read};
        end
    end

    // Sample head register
    logic        head_enable;
    logic        head_clock;
    logic [32:0] head_q;

    assign head_enable = row_read;

    cg_cell u_cg_head (
        .clk       (clk),
        .enable    (head_enable),
        .test_mode (test_mode),
        .gclk      (head_clock)
    );

    // No reset on the head word, which is used only with head_valid_q
    always_ff @(posedge head_clock) begin
        head_q <= fifo_row[read_pointer_q];
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            head_valid_q <= 1'b0;
        end else if (head_load) begin
            head_valid_q <= rows_present;
        end
    end

    assign sample_valid = head_valid_q;
    assign sample_channel = head_q[26:24];
    assign sample_index = head_q[32:27];
    assign sample_data = head_q[23:0];

    assign pop = sample_valid & sample_ready;

    // Packet FIFO rows
    // The same arrangement for packets, with 3 rows plus the head register
    localparam int PACKET_DEPTH = 4;
    localparam int PACKET_ROWS = PACKET_DEPTH - 1;

    logic [1:0]  packet_write_pointer_q;
    logic [1:0]  packet_read_pointer_q;
    logic [1:0]  packet_row_count_q;
    logic [31:0] packet_row [PACKET_ROWS];
    logic        packet_rows_present;
    logic        packet_head_valid_q;
    logic        packet_head_load;
    logic        packet_pop;
    logic        packet_row_write;
    logic        packet_row_read;

    assign packet_rows_present = packet_row_count_q != 2'd0;
    assign packet_head_load = packet_pop | ~packet_head_valid_q;
    assign packet_row_write = capture_valid_q & ~capture_is_sample;
    assign packet_row_read = packet_head_load & packet_rows_present;

    for (genvar row = 0; row < PACKET_ROWS; row++) begin : gen_packet_row
        logic        row_enable;
        logic        row_clock;
        logic [31:0] entry_q;

        assign row_enable = packet_row_write & (packet_write_pointer_q == 2'(row));

        cg_cell u_cg_row (
            .clk       (clk),
            .enable    (row_enable),
            .test_mode (test_mode),
            .gclk      (row_clock)
        );

        // No reset, because the row count says which rows hold a packet
        always_ff @(posedge row_clock) begin
            entry_q <= capture_word_q;
        end

        assign packet_row[row] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            packet_write_pointer_q <= '0;
            packet_read_pointer_q <= '0;
            packet_row_count_q <= '0;
        end else begin
            if (packet_row_write) begin
                packet_write_pointer_q <= (packet_write_pointer_q == 2'(PACKET_ROWS - 1)) ? 2'd0 : packet_write_pointer_q + 2'd1;
            end
            if (packet_row_read) begin
                packet_read_pointer_q <= (packet_read_pointer_q == 2'(PACKET_ROWS - 1)) ? 2'd0 : packet_read_pointer_q + 2'd1;
            end
            packet_row_count_q <= packet_row_count_q + {1'd0, packet_row_write} - {1'd0, packet_row_read};
        end
    end

    // Packet head register
    logic        packet_head_enable;
    logic        packet_head_clock;
    logic [31:0] packet_head_q;

    assign packet_head_enable = packet_row_read;

    cg_cell u_cg_packet_head (
        .clk       (clk),
        .enable    (packet_head_enable),
        .test_mode (test_mode),
        .gclk      (packet_head_clock)
    );

    // No reset on the head word, which is used only with packet_head_valid_q
    always_ff @(posedge packet_head_clock) begin
        packet_head_q <= packet_row[packet_read_pointer_q];
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            packet_head_valid_q <= 1'b0;
        end else if (packet_head_load) begin
            packet_head_valid_q <= packet_rows_present;
        end
    end

    assign packet_valid = packet_head_valid_q;
    assign packet_tag = packet_head_q[31:24];
    assign packet_payload = packet_head_q[23:0];

    assign packet_pop = packet_valid & packet_ready;

    // Occupancy
    // A captured word is counted in the FIFO that its tag picks. The word
    // accepted at this edge is not decoded yet, so it counts against both.
    logic [4:0] samples_held_q;
    logic [4:0] samples_held_next;
    logic [2:0] packets_held_q;
    logic [2:0] packets_held_next;

    assign samples_held_next = samples_held_q + {4'd0, row_write} - {4'd0, pop};
    assign packets_held_next = packets_held_q + {2'd0, packet_row_write} - {2'd0, packet_pop};

    always_ff @(posedge clk) begin
        if (reset_local) begin
            samples_held_q <= '0;
            packets_held_q <= '0;
        end else begin
            samples_held_q <= samples_held_next;
            packets_held_q <= packets_held_next;
        end
    end

    // Handshake register
    // Sampling rst_n itself, not the reset pipeline, closes the port at the
    // first edge of a reset. The register therefore has no reset of its own.
    always_ff @(posedge clk) begin
        in_ready_q <= rst_n & ~reset_local & open & (samples_held_next + {4'd0, accept} < 5'(DEPTH))
                  & (packets_held_next + {2'd0, accept} < 3'(PACKET_DEPTH));
    end

    assign in_ready = in_ready_q;

endmodule
