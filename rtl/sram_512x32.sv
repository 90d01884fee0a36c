// 512 x 32 two-port SRAM

module sram_512x32 (
    input  logic        wr_clk,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_clk,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        test_enable
);

    logic        macro_wr_en;
    logic [8:0]  macro_wr_addr;
    logic [31:0] macro_wr_data;
    logic        macro_rd_en;
    logic [8:0]  macro_rd_addr;
    logic [31:0] unused_dout0;

    // Launch every macro input on the falling edge, so that the macro's rising-edge sampling has half a cycle of
    // setup and of hold whatever its clock pin's insertion delay. The macro acts on the inputs presented before the
    // rising edge, as if they were wired to it directly.
    always_ff @(negedge wr_clk) begin
        macro_wr_en   <= wr_en;
        macro_wr_addr <= wr_addr;
        macro_wr_data <= wr_data;
    end

    always_ff @(negedge rd_clk) begin
        macro_rd_en   <= rd_en;
        macro_rd_addr <= rd_addr;
    end

    // Clock each port only in the cycles in which it writes or reads, because the macro spends the same energy
    // on every clock edge whether selected or not. The enables change on the falling edge, while the gates'
    // latches are open.
    logic gated_wr_clk;
    logic gated_rd_clk;

    clock_gate u_wr_gate (
        .clk         (wr_clk),
        .enable      (macro_wr_en),
        .test_enable (test_enable),
        .gated_clk   (gated_wr_clk)
    );

    clock_gate u_rd_gate (
        .clk         (rd_clk),
        .enable      (macro_rd_en),
        .test_enable (test_enable),
        .gated_clk   (gated_rd_clk)
    );

    // Port 0 writes only and port 1 reads only. Read data appears after the falling edge of rd_clk.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (gated_wr_clk),
        .csb0  (~macro_wr_en),
        .web0  (1'b0),
        .wmask0(4'hF),
        .addr0 (macro_wr_addr),
        .din0  (macro_wr_data),
        .dout0 (unused_dout0),
        .clk1  (gated_rd_clk),
        .csb1  (~macro_rd_en),
        .addr1 (macro_rd_addr),
        .dout1 (rd_data)
    );

endmodule
