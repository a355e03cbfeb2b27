// SRAM stand-ins for the scan bench, which watch A_MEN at every macro clock edge
`timescale 1ns/1ps

package scan_watch;
    bit watching;
    int macros;
    int edges;
    int enables;
endpackage

module sram_enable_monitor (
    input logic clk,
    input logic enable
);

    initial scan_watch::macros++;

    always @(posedge clk) begin
        if (scan_watch::watching) begin
            scan_watch::edges++;
            if (enable) begin
                scan_watch::enables++;
                if (scan_watch::enables <= 5) begin
                    $display("%m: A_MEN high at %0d ns", $time);
                end
            end
        end
    end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_enable_monitor monitor (.clk(A_CLK), .enable(A_MEN));

    assign A_DOUT = '0;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_enable_monitor monitor (.clk(A_CLK), .enable(A_MEN));

    assign A_DOUT = '0;

endmodule
