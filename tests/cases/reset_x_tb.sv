// Reset bench for unknown outputs

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_HALF = 12.475 / 2;
    localparam real RO_HALF = 12.5;
    localparam real RESET_NS = 100.0;
    localparam int  RUN_CYCLES = 400;

    logic [10:0] rx_clk = '0;
    logic [10:0] rx_rst_n = '1;
    logic [71:0] rx_data_00 = '0, rx_data_01 = '0, rx_data_02 = '0, rx_data_03 = '0;
    logic [71:0] rx_data_04 = '0, rx_data_05 = '0, rx_data_06 = '0, rx_data_07 = '0;
    logic [71:0] rx_data_08 = '0, rx_data_09 = '0, rx_data_10 = '0;
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        bc0 = 1'b0;
    logic        l1a = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        res_valid;
    logic [11:0] res_bcn;
    logic [23:0] res_mult;
    logic [31:0] res_roi;
    logic [15:0] res_et, res_ex, res_ey;
    logic [3:0]  res_flags;
    logic        ro_clk = 1'b0;
    logic        ro_rst_n = 1'b1;
    logic [15:0] ro_data;
    logic        ro_frame;

    jep_slice dut (.*);

    // every clock runs from the start, lanes at their own phases
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RO_HALF) ro_clk = ~ro_clk;
    always #20 scan_clk = ~scan_clk;
    for (genvar lane = 0; lane < 11; lane++) begin : g_rx_clk
        initial begin
            #(0.7 * lane);
            forever #(CORE_HALF + 0.002 * lane) rx_clk[lane] = ~rx_clk[lane];
        end
    end

    // check the outputs at each clock's falling edge once the reset is applied
    logic checking = 1'b0;
    int   unknown_count = 0;
    int   valid_count = 0;
    int   frame_count = 0;
    bit   reported [string];

    task automatic check(string name, logic [63:0] value, bit control);
        if ($isunknown(value)) begin
            unknown_count++;
            if (!reported.exists(name)) begin
                reported[name] = 1'b1;
                $display("RESETX unknown %s %s = %h at %0t ps", control ? "control" : "data", name, value, $time);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            check("res_valid", 64'(res_valid), 1'b1);
            check("res_flags", 64'(res_flags), 1'b1);
            check("res_bcn", 64'(res_bcn), 1'b0);
            check("res_mult", 64'(res_mult), 1'b0);
            check("res_roi", 64'(res_roi), 1'b0);
            check("res_et", 64'(res_et), 1'b0);
            check("res_ex", 64'(res_ex), 1'b0);
            check("res_ey", 64'(res_ey), 1'b0);
            if (res_valid === 1'b1) begin
                valid_count++;
            end
        end
    end

    always @(negedge ro_clk) begin
        if (checking) begin
            check("ro_frame", 64'(ro_frame), 1'b1);
            check("ro_data", 64'(ro_data), 1'b0);
            if (ro_frame === 1'b1) begin
                frame_count++;
            end
        end
    end

    // Apply every reset together at its minimum length, run, then each partial reset alone.
    initial begin
        #(3 * CORE_HALF + 1.3);
        $display("RESETX all resets low for %0.1f ns at %0t ps", RESET_NS, $time);
        rst_n = 1'b0;
        rx_rst_n = '0;
        ro_rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        rx_rst_n = '1;
        ro_rst_n = 1'b1;
        checking = 1'b1;
        $display("RESETX released at %0t ps, checking", $time);
        #(RUN_CYCLES * 2 * CORE_HALF);

        $display("RESETX rx_rst_n and ro_rst_n low for %0.1f ns at %0t ps", RESET_NS, $time);
        rx_rst_n = '0;
        ro_rst_n = 1'b0;
        #(RESET_NS);
        rx_rst_n = '1;
        ro_rst_n = 1'b1;
        #(RUN_CYCLES * 2 * CORE_HALF);

        $display("RESETX %0d results, %0d link words, %0d unknown samples", valid_count, frame_count,
                 unknown_count);
        if (valid_count == 0) begin
            $error("RESETX no result came out after the reset");
        end
        if (unknown_count != 0) begin
            $error("RESETX outputs unknown after the reset");
        end else begin
            $display("RESETX PASSED");
        end
        $finish;
    end

endmodule
