// Port dump of the workload run

module workload_dump;

    string file_name;

    // dump the design's ports alone, from time zero
    initial begin
        if (!$value$plusargs("power_vcd=%s", file_name)) begin
            $display("POWER DUMP FAIL: no +power_vcd=FILE given");
            $finish;
        end
        $dumpfile(file_name);
        $dumpvars(0,
            jep_slice_tb.dut.rx_clk, jep_slice_tb.dut.rx_rst_n,
            jep_slice_tb.dut.rx_data_00, jep_slice_tb.dut.rx_data_01, jep_slice_tb.dut.rx_data_02,
            jep_slice_tb.dut.rx_data_03, jep_slice_tb.dut.rx_data_04, jep_slice_tb.dut.rx_data_05,
            jep_slice_tb.dut.rx_data_06, jep_slice_tb.dut.rx_data_07, jep_slice_tb.dut.rx_data_08,
            jep_slice_tb.dut.rx_data_09, jep_slice_tb.dut.rx_data_10,
            jep_slice_tb.dut.core_clk, jep_slice_tb.dut.rst_n, jep_slice_tb.dut.bc0, jep_slice_tb.dut.l1a,
            jep_slice_tb.dut.scan_clk, jep_slice_tb.dut.scan_en, jep_slice_tb.dut.test_mode,
            jep_slice_tb.dut.scan_in, jep_slice_tb.dut.scan_out,
            jep_slice_tb.dut.res_valid, jep_slice_tb.dut.res_bcn, jep_slice_tb.dut.res_mult,
            jep_slice_tb.dut.res_roi, jep_slice_tb.dut.res_et, jep_slice_tb.dut.res_ex,
            jep_slice_tb.dut.res_ey, jep_slice_tb.dut.res_flags,
            jep_slice_tb.dut.ro_clk, jep_slice_tb.dut.ro_rst_n, jep_slice_tb.dut.ro_data,
            jep_slice_tb.dut.ro_frame);
    end

endmodule
