// Scan capture bench

`timescale 1ns / 1ps

module scan_capture_tb;

    localparam int LANES = 11;
    localparam int MAX_STEPS = 1 << 18;
    localparam int MAX_ROUNDS = 256;
    // domain 0 is core_clk, 1 to 11 are rx_clk[0] to rx_clk[10] and 12 is ro_clk
    localparam int RO_DOMAIN = LANES + 1;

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
    logic        ro_rst_n = 1'b1;
    logic [15:0] ro_data;
    logic        ro_frame;

    jep_slice dut (.*);

    // functional inputs, eleven lane words and then {l1a, bc0} for each round
    logic [71:0] input_words [MAX_ROUNDS * (LANES + 1)];
    string       input_file;
    int          rounds;

    task automatic apply_inputs(input int round);
        int base;
        base = round * (LANES + 1);
        rx_data_00 = input_words[base + 0];
        rx_data_01 = input_words[base + 1];
        rx_data_02 = input_words[base + 2];
        rx_data_03 = input_words[base + 3];
        rx_data_04 = input_words[base + 4];
        rx_data_05 = input_words[base + 5];
        rx_data_06 = input_words[base + 6];
        rx_data_07 = input_words[base + 7];
        rx_data_08 = input_words[base + 8];
        rx_data_09 = input_words[base + 9];
        rx_data_10 = input_words[base + 10];
        {l1a, bc0} = input_words[base + LANES][1:0];
    endtask

    // hold the functional inputs at 0 in shift, as the tester does
    task automatic clear_inputs();
        {rx_data_00, rx_data_01, rx_data_02, rx_data_03, rx_data_04, rx_data_05} = '0;
        {rx_data_06, rx_data_07, rx_data_08, rx_data_09, rx_data_10} = '0;
        {l1a, bc0} = 2'b00;
    endtask

    // One clock pulse in one domain, from low and back to low. Rising-edge flops take their data at the first
    // edge and falling-edge flops at the second, after the rising ones have changed.
    task automatic pulse(input int domain);
        if (domain == 0) begin
            core_clk = 1'b1;
            #20 core_clk = 1'b0;
        end else if (domain == RO_DOMAIN) begin
            ro_clk = 1'b1;
            #20 ro_clk = 1'b0;
        end else begin
            rx_clk[domain - 1] = 1'b1;
            #20 rx_clk[domain - 1] = 1'b0;
        end
        #20;
    endtask

    task automatic read_inputs();
        if (!$value$plusargs("INPUTS=%s", input_file) || !$value$plusargs("ROUNDS=%d", rounds)) begin
            $fatal(1, "CAPTURE needs +INPUTS=file and +ROUNDS=n");
        end
        if (rounds < 1 || rounds > MAX_ROUNDS) begin
            $fatal(1, "CAPTURE takes 1 to %0d rounds", MAX_ROUNDS);
        end
        $readmemh(input_file, input_words, 0, rounds * (LANES + 1) - 1);
    endtask

`ifndef SCAN_CAPTURE_REFERENCE

    // The netlist runs a program of shift cycles and captures. A capture step holds 1 in bit 23, its domain in
    // bits 19:16 and its round in bits 15:0. A shift step holds the scan_in word in bits 15:0.
    logic [23:0] program_words [MAX_STEPS];
    string       program_file;
    int          steps;
    int          shift_count = 0;
    bit          resets_low_in_shift;

    initial begin
        read_inputs();
        if (!$value$plusargs("PROGRAM=%s", program_file) || !$value$plusargs("STEPS=%d", steps)) begin
            $fatal(1, "CAPTURE needs +PROGRAM=file and +STEPS=n");
        end
        if (steps < 1 || steps > MAX_STEPS) begin
            $fatal(1, "CAPTURE takes 1 to %0d steps", MAX_STEPS);
        end
        $readmemh(program_file, program_words, 0, steps - 1);

        // Reset in test mode, then keep rst_n released. The partial resets stay released too, unless the run
        // shows what happens when they are raised only at the capture.
        resets_low_in_shift = $test$plusargs("RESETS_LOW_IN_SHIFT");
        rst_n = 1'b0;
        #40 rst_n = 1'b1;
        if (resets_low_in_shift) begin
            rx_rst_n = '0;
            ro_rst_n = 1'b0;
        end
        #40;

        for (int step = 0; step < steps; step++) begin
            if (program_words[step][23]) begin
                // every clock is low here
                $display("CAPTURE %0d %0d", program_words[step][15:0], program_words[step][19:16]);
                #10 test_mode = 1'b0;
                scan_en = 1'b0;
                rx_rst_n = '1;
                ro_rst_n = 1'b1;
                apply_inputs(program_words[step][15:0]);
                #20 pulse(program_words[step][19:16]);
                test_mode = 1'b1;
                scan_en = 1'b1;
                clear_inputs();
                if (resets_low_in_shift) begin
                    rx_rst_n = '0;
                    ro_rst_n = 1'b0;
                end
                #20;
            end else begin
                // strobe, drive the next bit, then one scan_clk cycle
                #10 $display("STROBE %0d %b", shift_count, scan_out);
                scan_in = program_words[step][15:0];
                #10 scan_clk = 1'b1;
                #20 scan_clk = 1'b0;
                shift_count++;
            end
        end
        $display("CAPTURE DONE %0d shifts", shift_count);
        $finish;
    end

`else

    // The reference is the RTL, loaded by deposit with the state that the netlist's chains were given. The
    // capture script writes the register count and the deposit and read-back tasks for each netlist.
    localparam int REGISTER_COUNT = `SCAN_CAPTURE_REGISTERS;

    logic                      load_bits [MAX_ROUNDS * REGISTER_COUNT];
    logic [REGISTER_COUNT-1:0] state;
    logic [3:0]                domains [MAX_ROUNDS];
    string                     load_file;
    string                     domain_file;

    `include "scan_capture_registers.svh"

    initial begin
        read_inputs();
        if (!$value$plusargs("LOADS=%s", load_file) || !$value$plusargs("DOMAINS=%s", domain_file)) begin
            $fatal(1, "CAPTURE needs +LOADS=file and +DOMAINS=file");
        end
        $readmemb(load_file, load_bits, 0, rounds * REGISTER_COUNT - 1);
        $readmemh(domain_file, domains, 0, rounds - 1);

        // Release every reset synchronizer as shift does, with scan_clk on every domain
        rst_n = 1'b0;
        #40 rst_n = 1'b1;
        #40;
        repeat (4) begin
            scan_clk = 1'b1;
            #20 scan_clk = 1'b0;
            #20;
        end
        test_mode = 1'b0;
        scan_en = 1'b0;
        #20;

        for (int round = 0; round < rounds; round++) begin
            apply_inputs(round);
            deposit_registers(round * REGISTER_COUNT);
            #20 read_registers();
            $display("LOADED %0d %b", round, state);
            pulse(domains[round]);
            read_registers();
            $display("CAPTURED %0d %0d %b", round, domains[round], state);
        end
        $display("CAPTURE DONE %0d rounds", rounds);
        $finish;
    end

`endif

endmodule
