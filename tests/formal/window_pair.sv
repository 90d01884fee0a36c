// Window unit against release 1.3

module window_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [879:0] map_elements,
    input  logic         map_valid,
    input  logic [111:0] threshold_value,
    input  logic [7:0]   threshold_select,
    output logic         loaded
);

    localparam int RELEASE = 0;
    localparam int CURRENT = 1;

    logic        win_valid [2];
    logic [23:0] mult      [2];
    logic [31:0] roi       [2];
    logic        saturated [2];

    window_stage_1_3 u_release (
        .clk              (clk),
        .rst_n            (rst_n),
        .map_elements     (map_elements),
        .map_valid        (map_valid),
        .threshold_value  (threshold_value),
        .threshold_select (threshold_select),
        .win_valid        (win_valid[RELEASE]),
        .mult             (mult[RELEASE]),
        .roi              (roi[RELEASE]),
        .saturated        (saturated[RELEASE])
    );

    // The model script reads the cluster gate as an enable, or wires it to its clock for the free variant.
    window_stage u_window (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .map_elements     (map_elements),
        .map_valid        (map_valid),
        .threshold_value  (threshold_value),
        .threshold_select (threshold_select),
        .win_valid        (win_valid[CURRENT]),
        .mult             (mult[CURRENT]),
        .roi              (roi[CURRENT]),
        .saturated        (saturated[CURRENT])
    );

    // start in reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // hold the map between strobes, as the element map does outside reset
    logic [879:0] previous_map;
    logic         previous_rst_n;

    always_ff @(posedge clk) begin
        previous_map   <= map_elements;
        previous_rst_n <= rst_n;
    end

    always_comb begin
        if (started && rst_n && previous_rst_n && !map_valid) begin
            assume (map_elements == previous_map);
        end
    end

    // note a map loaded since the reset, and the same delayed down the pipeline
    logic       loaded_map = 1'b0;
    logic [4:0] loaded_pipe = '0;

    always_ff @(posedge clk) begin
        loaded_map  <= rst_n && (loaded_map || map_valid);
        loaded_pipe <= {loaded_pipe[3:0], loaded_map};
    end

    assign loaded = loaded_map;

    // tie each cluster to release 1.3's, which loads every cycle
    // The gated copy holds its sums while map_valid is low, and so does the map, so once a map is loaded the two
    // agree in every cycle. The tie is inductive over two cycles, because release 1.3 loads from the map of the
    // cycle before.
    for (genvar phi = 0; phi <= 9; phi++) begin : g_tie_phi
        for (genvar eta = 1; eta <= 6; eta++) begin : g_tie_eta
            always_comb begin
                if (loaded_map) begin
                    assert (u_window.cluster[eta][phi] == u_release.cluster[eta][phi]);
                end
            end
        end
    end

    // a strobe in the pipeline follows a loaded map
    always_comb begin
        if (u_release.valid_pipe[0]) begin
            assert (loaded_map);
        end
    end

    for (genvar stage = 1; stage <= 5; stage++) begin : g_strobe
        always_comb begin
            if (u_release.valid_pipe[stage]) begin
                assert (loaded_map && &loaded_pipe[stage-1:0]);
            end
        end
    end

    // tie the later stages to release 1.3's, each once its clusters were tied
    always_comb begin
        assert (u_window.valid_pipe == u_release.valid_pipe);
        if (loaded_map) begin
            assert (u_window.slot_value == u_release.slot_value && u_window.slot_select == u_release.slot_select);
            assert (u_window.saturated_pipe[0] == u_release.saturated_pipe[0]);
        end
        if (loaded_pipe[0]) begin
            assert (u_window.pass == u_release.pass && u_window.saturated_pipe[1] == u_release.saturated_pipe[1]);
        end
        if (loaded_pipe[1]) begin
            assert (u_window.half_count == u_release.half_count && u_window.any_pass == u_release.any_pass
                    && u_window.saturated_pipe[2] == u_release.saturated_pipe[2]);
        end
        if (loaded_pipe[2]) begin
            assert (u_window.count == u_release.count && u_window.count_any == u_release.count_any
                    && u_window.saturated_pipe[3] == u_release.saturated_pipe[3]);
        end
        if (loaded_pipe[3]) begin
            assert (u_window.late_count == u_release.late_count && u_window.late_any == u_release.late_any
                    && u_window.late_saturated == u_release.late_saturated);
        end
        if (loaded_pipe[4]) begin
            assert (u_window.early_count == u_release.early_count && u_window.early_any == u_release.early_any);
        end
    end

    // compare the strobes always, the data on the strobes
    always_comb begin
        assert (win_valid[CURRENT] == win_valid[RELEASE]);
        if (win_valid[RELEASE]) begin
            assert (mult[CURRENT] == mult[RELEASE]);
            assert (roi[CURRENT] == roi[RELEASE]);
            assert (saturated[CURRENT] == saturated[RELEASE]);
        end
    end

endmodule
