// The reset term of in_ready against the minimum reset length
module reset_ready_check (
    input logic       clk,
    input logic       rst_n,
    input logic       reset_local,
    input logic       open,
    input logic       accept,
    input logic [4:0] samples_held_next,
    input logic [2:0] packets_held_next
);

`ifdef SHORT_RESET
    localparam int MINIMUM_LOW = 3;
`else
    localparam int MINIMUM_LOW = 4;
`endif

    // Edges of the present low run of rst_n, saturating
    logic [2:0] low_edges = '0;
    logic       started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (rst_n)
            low_edges <= '0;
        else if (low_edges != 3'd7)
            low_edges <= low_edges + 3'd1;
    end

    // The block starts in a reset, and every low run of rst_n lasts at
    // least MINIMUM_LOW edges.
    always_comb begin
        if (!started)
            assume (!rst_n);
        if (started && rst_n && low_edges != 3'd0)
            assume (low_edges >= 3'(MINIMUM_LOW));
    end

    // What in_ready samples, with the reset term and with it stuck at 1
    logic ready_next;
    logic ready_next_mutant;
    logic room;

    assign room = (samples_held_next + {4'd0, accept} < 5'd16) & (packets_held_next + {2'd0, accept} < 3'd4);
    assign ready_next = rst_n & ~reset_local & open & room;
    assign ready_next_mutant = rst_n & open & room;

    always_comb
        assert (ready_next == ready_next_mutant);

endmodule

bind in_port reset_ready_check u_reset_ready_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_local       (reset_local),
    .open              (open),
    .accept            (accept),
    .samples_held_next (samples_held_next),
    .packets_held_next (packets_held_next)
);
