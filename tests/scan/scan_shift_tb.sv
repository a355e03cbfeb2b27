// Scan flush of the asrc netlist through all eight chains, then the exit from test mode
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MIN_COMPARED = 64;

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

    // 50 MHz shift clock
    initial clk = 1'b0;
    always #10 clk = ~clk;

    int length [CHAINS];
    int longest;
    int cycles;
    int failures;
    bit sent [CHAINS][$];
    bit seen [CHAINS][$];

    // The smallest delay at which scan_out repeats scan_in over the whole
    // record, or -1 when none does
    function automatic int measured_latency(int chain);
        for (int delay = 1; delay + MIN_COMPARED <= cycles; delay++) begin
            bit match = 1'b1;
            for (int cycle = delay; cycle < cycles && match; cycle++) begin
                if (seen[chain][cycle] != sent[chain][cycle - delay]) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        failures = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
                $display("SCAN FAIL: no length given for chain %0d (+length%0d=N)", chain, chain);
                $finish;
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        cycles = 2 * longest + MIN_COMPARED;

        // Test mode, shift
        rst_n = 1'b1;
        in_valid = 1'b0;
        in_data = '0;
        fs_in = 1'b0;
        fs_out = 1'b0;
        out_ready = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        scan_watch::watching = 1'b1;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit value;
                value = 1'($urandom);
                seen[chain].push_back(scan_out[chain]);
                sent[chain].push_back(value);
                scan_in[chain] = value;
            end
        end

        // Exit from test mode
        // rst_n stays low for one more edge after test_mode falls, so that the
        // monitors also see the first functional edge with the memory controls
        // as the reset left them.
        @(negedge clk);
        scan_en = 1'b0;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        test_mode = 1'b0;
        @(negedge clk);
        scan_watch::watching = 1'b0;
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // Chain latencies
        for (int chain = 0; chain < CHAINS; chain++) begin
            int latency;
            latency = measured_latency(chain);
            if (latency < 0) begin
                failures++;
                $display("chain %0d: scan_out never repeats scan_in, expected a latency of %0d", chain, length[chain]);
            end else if (latency != length[chain]) begin
                failures++;
                $display("chain %0d: latency %0d cycles, expected %0d", chain, latency, length[chain]);
            end else begin
                $display("chain %0d: latency %0d cycles, as expected", chain, latency);
            end
        end

        // Memory enables
        $display("macros %0d, clock edges watched %0d, A_MEN high at %0d", scan_watch::macros, scan_watch::edges,
                 scan_watch::enables);
        if (scan_watch::macros != 8 || scan_watch::edges < 8 * cycles) begin
            failures++;
            $display("expected 8 macros clocked at every edge of test mode");
        end
        if (scan_watch::enables != 0) begin
            failures++;
            $display("A_MEN high at %0d macro clock edges in test mode or at its exit", scan_watch::enables);
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains shift with their own lengths over %0d cycles, no SRAM enabled in test mode",
                     CHAINS, cycles);
        end else begin
            $display("SCAN FAIL: %0d findings", failures);
        end
        $finish;
    end

endmodule
