// Late lane core release

`timescale 1ns / 1ps

module jep_late_release_tb;
    import jep_tb_pkg::*;

    jep_slice_tb bench ();

    int late_cycles;

    initial begin
        if (!$value$plusargs("late_cycles=%d", late_cycles)) late_cycles = 1;
        if (late_cycles != 1) $display("late release held for %0d core cycles", late_cycles);
    end

    // The lane's reset synchronizer is held clear for late_cycles more core edges after the block reset reaches
    // it, as a release that misses its recovery time would leave it. The hold ends at a falling edge, so the
    // flops keep their cleared value until the next rising edge loads them.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_late
        initial forever begin
            @(posedge bench.dut.g_lane[lane].u_lane.u_core_reset_sync.rst_in_n);
            if (bench.late_lane == lane) begin
                force bench.dut.g_lane[lane].u_lane.u_core_reset_sync.stage = 2'b00;
                repeat (late_cycles) @(posedge bench.core_clk);
                @(negedge bench.core_clk);
                release bench.dut.g_lane[lane].u_lane.u_core_reset_sync.stage;
            end
        end

        // count the core edges from the core release to this lane's
        initial forever begin
            int edges;
            @(posedge bench.dut.g_lane[lane].u_lane.u_core_reset_sync.rst_in_n);
            edges = 0;
            forever begin
                @(negedge bench.core_clk);
                if (bench.dut.g_lane[lane].u_lane.u_core_reset_sync.rst_out_n) break;
                edges++;
            end
            bench.release_edges[lane] = edges;
        end
    end

endmodule
