// Jet and energy-sum processor slice

module jep_slice #(
    parameter int BUFFER_DEPTH = 7
) (
    // north edge: link lanes
    input  logic [10:0] rx_clk,
    input  logic [10:0] rx_rst_n,
    input  logic [71:0] rx_data_00,
    input  logic [71:0] rx_data_01,
    input  logic [71:0] rx_data_02,
    input  logic [71:0] rx_data_03,
    input  logic [71:0] rx_data_04,
    input  logic [71:0] rx_data_05,
    input  logic [71:0] rx_data_06,
    input  logic [71:0] rx_data_07,
    input  logic [71:0] rx_data_08,
    input  logic [71:0] rx_data_09,
    input  logic [71:0] rx_data_10,

    // west edge: clock, timing, reset and scan
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        bc0,
    input  logic        l1a,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    // south edge: result bus
    output logic        res_valid,
    output logic [11:0] res_bcn,
    output logic [23:0] res_mult,
    output logic [31:0] res_roi,
    output logic [15:0] res_et,
    output logic [15:0] res_ex,
    output logic [15:0] res_ey,
    output logic [3:0]  res_flags,

    // south edge: readout link
    input  logic        ro_clk,
    input  logic        ro_rst_n,
    output logic [15:0] ro_data,
    output logic        ro_frame
);

    localparam int LANES = 11;

    logic [71:0] lane_data [LANES];

    assign lane_data[0]  = rx_data_00;
    assign lane_data[1]  = rx_data_01;
    assign lane_data[2]  = rx_data_02;
    assign lane_data[3]  = rx_data_03;
    assign lane_data[4]  = rx_data_04;
    assign lane_data[5]  = rx_data_05;
    assign lane_data[6]  = rx_data_06;
    assign lane_data[7]  = rx_data_07;
    assign lane_data[8]  = rx_data_08;
    assign lane_data[9]  = rx_data_09;
    assign lane_data[10] = rx_data_10;

    // chains are stitched in the layout
    assign scan_out = '0;

    // clock roots
    logic core_clk_root;
    logic ro_clk_root;
    logic [LANES-1:0] rx_clk_root;

    clock_mux u_core_clk_mux (
        .clk_func   (core_clk),
        .clk_scan   (scan_clk),
        .select_scan(test_mode),
        .clk_out    (core_clk_root)
    );

    clock_mux u_ro_clk_mux (
        .clk_func   (ro_clk),
        .clk_scan   (scan_clk),
        .select_scan(test_mode),
        .clk_out    (ro_clk_root)
    );

    // core reset
    logic core_rst_n;

    reset_sync u_core_reset_sync (
        .clk        (core_clk_root),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_rst_n)
    );

    // configuration
    logic [5:0]   read_delay;
    logic         read_delay_write;
    logic [10:0]  lane_enable;
    logic [8:0]   accept_latency;
    logic [2:0]   event_crossings;
    logic [7:0]   eta_mask;
    logic [111:0] threshold_value;
    logic [7:0]   threshold_select;
    logic [95:0]  coeff_cos;
    logic [95:0]  coeff_sin;
    logic [87:0]  element_mask;
    logic         rb_valid;
    logic [7:0]   rb_addr;
    logic [15:0]  rb_tag;
    logic [31:0]  rb_data;
    logic         cfg_valid;
    logic [127:0] cfg_payload;
    logic         cfg_take;
    logic [12:0]  read_count;
    logic [10:0]  lane_status;

    // lane receivers
    logic [LANES-1:0]  lane_cfg_valid;
    logic [127:0]      lane_cfg_payload [LANES];
    logic [LANES-1:0]  lane_cfg_take;
    logic [LANES-1:0]  lane_read_a;
    logic [LANES-1:0]  lane_crossing0;
    logic [71:0]       lane_word [LANES];
    logic [LANES-1:0]  lane_present;
    logic [LANES-1:0]  lane_found;
    logic [LANES-1:0]  lane_rx_reset;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        clock_mux u_rx_clk_mux (
            .clk_func   (rx_clk[lane]),
            .clk_scan   (scan_clk),
            .select_scan(test_mode),
            .clk_out    (rx_clk_root[lane])
        );

        lane_receiver #(
            .LANE (lane),
            .DEPTH(BUFFER_DEPTH)
        ) u_lane (
            .rx_clk      (rx_clk_root[lane]),
            .rx_rst_n    (rx_rst_n[lane]),
            .rx_data     (lane_data[lane]),
            .core_clk    (core_clk_root),
            .core_rst_n  (core_rst_n),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .scan_en     (scan_en),
            .read_a      (lane_read_a[lane]),
            .crossing0   (lane_crossing0[lane]),
            .word        (lane_word[lane]),
            .present     (lane_present[lane]),
            .found       (lane_found[lane]),
            .rx_reset    (lane_rx_reset[lane]),
            .cfg_valid   (lane_cfg_valid[lane]),
            .cfg_payload (lane_cfg_payload[lane]),
            .cfg_take    (lane_cfg_take[lane])
        );
    end

    assign cfg_valid   = lane_cfg_valid[0];
    assign cfg_payload = lane_cfg_payload[0];
    assign lane_cfg_take = {{(LANES-1){1'b0}}, cfg_take};

    // aligner
    logic [63:0]  aligned_word [LANES];
    logic [LANES-1:0] aligned_use;
    logic         aligned_phase_b;
    logic         aligned_valid;
    logic [11:0]  aligned_bcn;
    logic [1:0]   aligned_flags;

    lane_aligner #(
        .LANES(LANES)
    ) u_aligner (
        .clk              (core_clk_root),
        .rst_n            (core_rst_n),
        .bc0              (bc0),
        .read_delay       (read_delay),
        .read_delay_write (read_delay_write),
        .lane_enable      (lane_enable),
        .lane_word        (lane_word),
        .lane_present     (lane_present),
        .lane_found       (lane_found),
        .lane_rx_reset    (lane_rx_reset),
        .lane_read_a      (lane_read_a),
        .lane_crossing0   (lane_crossing0),
        .read_count       (read_count),
        .lane_status      (lane_status),
        .aligned_word     (aligned_word),
        .aligned_use      (aligned_use),
        .aligned_phase_b  (aligned_phase_b),
        .aligned_valid    (aligned_valid),
        .aligned_bcn      (aligned_bcn),
        .aligned_flags    (aligned_flags)
    );

    // element map
    logic [879:0] map_elements;
    logic         map_valid;
    logic [11:0]  map_bcn;
    logic [1:0]   map_flags;

    element_adder #(
        .LANES(LANES)
    ) u_elements (
        .clk             (core_clk_root),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .aligned_word    (aligned_word),
        .aligned_use     (aligned_use),
        .aligned_phase_b (aligned_phase_b),
        .aligned_valid   (aligned_valid),
        .aligned_bcn     (aligned_bcn),
        .aligned_flags   (aligned_flags),
        .element_mask    (element_mask),
        .map_elements    (map_elements),
        .map_valid       (map_valid),
        .map_bcn         (map_bcn),
        .map_flags       (map_flags)
    );

    // sliding window
    logic        win_valid;
    logic [23:0] win_mult;
    logic [31:0] win_roi;
    logic        win_saturated;

    window_stage u_window (
        .clk              (core_clk_root),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .map_elements     (map_elements),
        .map_valid        (map_valid),
        .threshold_value  (threshold_value),
        .threshold_select (threshold_select),
        .win_valid        (win_valid),
        .mult             (win_mult),
        .roi              (win_roi),
        .saturated        (win_saturated)
    );

    // energy sums
    logic        sum_valid;
    logic [15:0] sum_et;
    logic [15:0] sum_ex;
    logic [15:0] sum_ey;
    logic        sum_clipped;

    energy_sum u_energy (
        .clk          (core_clk_root),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .map_elements (map_elements),
        .map_valid    (map_valid),
        .eta_mask     (eta_mask),
        .coeff_cos    (coeff_cos),
        .coeff_sin    (coeff_sin),
        .sum_valid    (sum_valid),
        .et           (sum_et),
        .ex           (sum_ex),
        .ey           (sum_ey),
        .clipped      (sum_clipped)
    );

    // crossing number and lane flags, delayed to the result register
    localparam int TAG_DELAY = 7;

    logic [13:0] tag_pipe [TAG_DELAY];

    always_ff @(posedge core_clk_root or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int stage = 0; stage < TAG_DELAY; stage++) begin
                tag_pipe[stage] <= '0;
            end
        end else begin
            tag_pipe[0] <= {map_flags, map_bcn};
            for (int stage = 1; stage < TAG_DELAY; stage++) begin
                tag_pipe[stage] <= tag_pipe[stage-1];
            end
        end
    end

    // result register
    // Open the gate in reset too, so that a simulation that starts in reset, with no reset edge, still clears
    // the registers behind it.
    logic result_clk;

    clock_gate u_result_gate (
        .clk         (core_clk_root),
        .enable      (win_valid || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge core_clk_root or negedge core_rst_n) begin
        if (!core_rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= win_valid;
        end
    end

    always_ff @(posedge result_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            res_bcn   <= '0;
            res_mult  <= '0;
            res_roi   <= '0;
            res_et    <= '0;
            res_ex    <= '0;
            res_ey    <= '0;
            res_flags <= '0;
        end else begin
            res_bcn   <= tag_pipe[TAG_DELAY-1][11:0];
            res_mult  <= win_mult;
            res_roi   <= win_roi;
            res_et    <= sum_et;
            res_ex    <= sum_ex;
            res_ey    <= sum_ey;
            res_flags <= {sum_clipped, win_saturated, tag_pipe[TAG_DELAY-1][13:12]};
        end
    end

    // configuration registers
    config_regs u_config (
        .clk              (core_clk_root),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_payload      (cfg_payload),
        .cfg_take         (cfg_take),
        .read_count       (read_count),
        .lane_status      (lane_status),
        .read_delay       (read_delay),
        .read_delay_write (read_delay_write),
        .lane_enable      (lane_enable),
        .accept_latency   (accept_latency),
        .event_crossings  (event_crossings),
        .eta_mask         (eta_mask),
        .threshold_value  (threshold_value),
        .threshold_select (threshold_select),
        .coeff_cos        (coeff_cos),
        .coeff_sin        (coeff_sin),
        .element_mask     (element_mask),
        .rb_valid         (rb_valid),
        .rb_addr          (rb_addr),
        .rb_tag           (rb_tag),
        .rb_data          (rb_data)
    );

    // readout
    logic [127:0] record;

    assign record = {8'h00, res_flags, res_ey, res_ex, res_et, res_roi, res_mult, res_bcn};

    readout u_readout (
        .core_clk        (core_clk_root),
        .core_rst_n      (core_rst_n),
        .ro_clk          (ro_clk_root),
        .ro_rst_n        (ro_rst_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .l1a             (l1a),
        .record_valid    (res_valid),
        .record          (record),
        .accept_latency  (accept_latency),
        .event_crossings (event_crossings),
        .rb_valid        (rb_valid),
        .rb_addr         (rb_addr),
        .rb_tag          (rb_tag),
        .rb_data         (rb_data),
        .ro_data         (ro_data),
        .ro_frame        (ro_frame)
    );

endmodule
