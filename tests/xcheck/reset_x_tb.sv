// Four-state reset check: no control output of asrc is unknown after reset
`timescale 1ns/1ps
module reset_x_tb;

    logic        clk;
    logic        rst_n;
    logic        in_valid;
    logic [31:0] in_data;
    logic        in_ready;
    logic        fs_in;
    logic        fs_out;
    logic        out_valid;
    logic [31:0] out_data;
    logic        out_ready;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    integer reset_cycles;
    integer errors;
    integer cycle;

    asrc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .fs_in     (fs_in),
        .fs_out    (fs_out),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    initial clk = 1'b0;
    always #3.65 clk = ~clk;

    // Inputs start unknown, as after power-up, and take defined values
    // with the reset. The reset length comes from +reset_cycles, so that
    // a reset that is too short can be shown to fail.
    initial begin
        errors = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = 4;
        end
        rst_n = 1'bx;
        in_valid = 1'bx;
        in_data = 'x;
        fs_in = 1'bx;
        fs_out = 1'bx;
        out_ready = 1'bx;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        fs_in = 1'b0;
        fs_out = 1'b0;
        out_ready = 1'b1;
        repeat (reset_cycles) @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (cycle = 0; cycle < 600; cycle++) begin
            @(posedge clk);
            #1;
            if ($isunknown(in_ready) || $isunknown(out_valid)) begin
                errors++;
                if (errors <= 5) begin
                    $display("cycle %0d after reset: in_ready=%b out_valid=%b", cycle, in_ready, out_valid);
                end
            end
        end
        if (in_ready !== 1'b1) begin
            errors++;
            $display("in_ready is %b 600 cycles after reset, expected 1", in_ready);
        end
        if (errors == 0) begin
            $display("XCHECK PASS: in_ready and out_valid known for 600 cycles after a %0d-cycle reset", reset_cycles);
        end else begin
            $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
        end
        $finish;
    end

endmodule
