// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int MAX_CYCLES = 1 << 16;

    logic [10:0] rx_clk = '0;
    logic [10:0] rx_rst_n = '0;
    logic [71:0] rx_data_00 = '0, rx_data_01 = '0, rx_data_02 = '0, rx_data_03 = '0;
    logic [71:0] rx_data_04 = '0, rx_data_05 = '0, rx_data_06 = '0, rx_data_07 = '0;
    logic [71:0] rx_data_08 = '0, rx_data_09 = '0, rx_data_10 = '0;
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        bc0 = 1'b0;
    logic        l1a = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        res_valid;
    logic [11:0] res_bcn;
    logic [23:0] res_mult;
    logic [31:0] res_roi;
    logic [15:0] res_et, res_ex, res_ey;
    logic [3:0]  res_flags;
    logic        ro_clk = 1'b0;
    logic        ro_rst_n = 1'b0;
    logic [15:0] ro_data;
    logic        ro_frame;

    jep_slice dut (.*);

    // Keep the functional clocks running, so that a clock mux that lets one through shows in the chains.
    always #6.2375 core_clk = ~core_clk;
    always #12.5 ro_clk = ~ro_clk;
    for (genvar lane = 0; lane < 11; lane++) begin : g_rx_clk
        always #(6.2 + 0.01 * lane) rx_clk[lane] = ~rx_clk[lane];
    end

    // scan_clk rises at 40j + 20 ns and falls at 40j + 40 ns
    initial begin
        #20;
        forever begin
            scan_clk = 1'b1;
            #20 scan_clk = 1'b0;
            #20;
        end
    end

    logic [15:0] pattern [MAX_CYCLES];
    string       pattern_file;
    int          cycles;

    // strobe before each rising edge, then drive the next word
    initial begin
        if (!$value$plusargs("PATTERN=%s", pattern_file) || !$value$plusargs("CYCLES=%d", cycles)) begin
            $fatal(1, "SCAN needs +PATTERN=file and +CYCLES=n");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "SCAN takes at most %0d cycles", MAX_CYCLES);
        end
        $readmemh(pattern_file, pattern, 0, cycles - 1);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #15 $display("STROBE %0d %b", cycle, scan_out);
            if (rst_n !== 1'b1 || rx_rst_n !== '0 || ro_rst_n !== 1'b0 || test_mode !== 1'b1 || scan_en !== 1'b1) begin
                $fatal(1, "SCAN mode inputs changed");
            end
            #10 scan_in = pattern[cycle];
            #15;
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
