// Sliding-window cluster finder

module window_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [879:0] map_elements,
    input  logic         map_valid,
    input  logic [111:0] threshold_value,
    input  logic [7:0]   threshold_select,
    output logic         win_valid,
    output logic [23:0]  mult,
    output logic [31:0]  roi,
    output logic         saturated
);

    localparam int ETAS      = 8;
    localparam int PHIS      = 11;
    localparam int SLOTS     = 4;
    localparam int POSITIONS = 32;

    // forward neighbours: (eta + 1, phi), (eta - 1, phi + 1), (eta, phi + 1), (eta + 1, phi + 1)
    localparam int STEP_ETA [4] = '{1, -1, 0, 1};
    localparam int STEP_PHI [4] = '{0, 1, 1, 1};

    function automatic bit is_core(input int eta, input int phi);
        return eta >= 2 && eta <= 5 && phi >= 1 && phi <= 8;
    endfunction

    function automatic logic [2:0] count_half(input logic [15:0] bits);
        logic [1:0] pair   [8];
        logic [2:0] quad   [4];
        logic [3:0] octet  [2];
        logic [4:0] total;
        for (int i = 0; i < 8; i++) begin
            pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
        end
        total = {1'b0, octet[0]} + {1'b0, octet[1]};
        return (total > 5'd7) ? 3'd7 : total[2:0];
    endfunction

    // unpack the map
    logic [9:0] element [ETAS][PHIS];
    logic       element_full [ETAS][PHIS];

    for (genvar phi = 0; phi < PHIS; phi++) begin : g_element_phi
        for (genvar eta = 0; eta < ETAS; eta++) begin : g_element_eta
            assign element[eta][phi]      = map_elements[10*(phi*ETAS+eta) +: 10];
            assign element_full[eta][phi] = &element[eta][phi];
        end
    end

    // delay the strobe
    logic [6:0] valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[5:0], map_valid};
        end
    end

    assign win_valid = valid_pipe[6];

    // flag a saturated map
    logic       map_full;
    logic [3:0] saturated_pipe;

    always_comb begin
        map_full = 1'b0;
        for (int phi = 0; phi < PHIS; phi++) begin
            for (int eta = 0; eta < ETAS; eta++) begin
                map_full = map_full | element_full[eta][phi];
            end
        end
    end

    always_ff @(posedge clk) begin
        saturated_pipe <= {saturated_pipe[2:0], map_full};
    end

    // sum 2x2 clusters
    // The map holds for the two cycles of a crossing, so the clusters load only in the first, on map_valid.
    logic [11:0] cluster [1:6][0:9];
    logic        cluster_clk;

    clock_gate u_cluster_gate (
        .clk         (clk),
        .enable      (map_valid),
        .test_enable (scan_en),
        .gated_clk   (cluster_clk)
    );

    for (genvar phi = 0; phi <= 9; phi++) begin : g_cluster_phi
        for (genvar eta = 1; eta <= 6; eta++) begin : g_cluster_eta
            logic        full;
            logic [11:0] sum;

            assign full = element_full[eta][phi] | element_full[eta+1][phi]
                        | element_full[eta][phi+1] | element_full[eta+1][phi+1];
            assign sum  = {2'b00, element[eta][phi]} + {2'b00, element[eta+1][phi]}
                        + {2'b00, element[eta][phi+1]} + {2'b00, element[eta+1][phi+1]};

            always_ff @(posedge cluster_clk) begin
                cluster[eta][phi] <= full ? 12'hFFF : sum;
            end
        end
    end

    // pick the four thresholds of this cycle
    logic [13:0]      slot_value [SLOTS];
    logic [SLOTS-1:0] slot_select;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (map_valid) begin
                slot_value[slot] <= threshold_value[14*slot +: 14];
            end else begin
                slot_value[slot] <= threshold_value[14*(slot+SLOTS) +: 14];
            end
        end
        slot_select <= map_valid ? threshold_select[3:0] : threshold_select[7:4];
    end

    // compare each cluster with its forward neighbours
    logic greater [1:6][0:9][4];

    for (genvar phi = 0; phi <= 9; phi++) begin : g_greater_phi
        for (genvar eta = 1; eta <= 6; eta++) begin : g_greater_eta
            for (genvar step = 0; step < 4; step++) begin : g_greater_step
                if (is_core(eta, phi) || is_core(eta + STEP_ETA[step], phi + STEP_PHI[step])) begin : g_used
                    assign greater[eta][phi][step] =
                        cluster[eta][phi] > cluster[eta+STEP_ETA[step]][phi+STEP_PHI[step]];
                end else begin : g_unused
                    assign greater[eta][phi][step] = 1'b0;
                end
            end
        end
    end

    // find local maxima and test thresholds
    logic [SLOTS-1:0] candidate [POSITIONS];

    for (genvar phi = 1; phi <= 8; phi++) begin : g_position_phi
        for (genvar eta = 2; eta <= 5; eta++) begin : g_position_eta
            localparam int INDEX = (phi - 1) * 4 + (eta - 2);

            logic        maximum;
            logic        window_full;
            logic [13:0] window_sum;
            logic [13:0] window;

            // strict towards later neighbours, non-strict towards earlier ones
            always_comb begin
                maximum = 1'b1;
                for (int step = 0; step < 4; step++) begin
                    maximum = maximum & greater[eta][phi][step]
                                      & ~greater[eta-STEP_ETA[step]][phi-STEP_PHI[step]][step];
                end
            end

            assign window_full = &cluster[eta-1][phi-1] | &cluster[eta+1][phi-1]
                               | &cluster[eta-1][phi+1] | &cluster[eta+1][phi+1];
            assign window_sum  = {2'b00, cluster[eta-1][phi-1]} + {2'b00, cluster[eta+1][phi-1]}
                               + {2'b00, cluster[eta-1][phi+1]} + {2'b00, cluster[eta+1][phi+1]};
            assign window      = window_full ? 14'h3FFF : window_sum;

            for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
                assign candidate[INDEX][slot] = maximum && (slot_select[slot] ? window > slot_value[slot]
                                                                              : {2'b00, cluster[eta][phi]} > slot_value[slot]);
            end
        end
    end

    // register the passes
    logic [POSITIONS-1:0] pass [SLOTS];

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int index = 0; index < POSITIONS; index++) begin
                pass[slot][index] <= candidate[index][slot];
            end
        end
    end

    // count passing positions in halves
    logic [2:0]           half_count [SLOTS][2];
    logic [POSITIONS-1:0] any_pass;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            half_count[slot][0] <= count_half(pass[slot][15:0]);
            half_count[slot][1] <= count_half(pass[slot][31:16]);
        end
        any_pass <= pass[0] | pass[1] | pass[2] | pass[3];
    end

    // join halves, saturating at 7
    logic [3*SLOTS-1:0]   count;
    logic [POSITIONS-1:0] count_any;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            logic [3:0] total;
            total = {1'b0, half_count[slot][0]} + {1'b0, half_count[slot][1]};
            count[3*slot +: 3] <= total[3] ? 3'd7 : total[2:0];
        end
        count_any <= any_pass;
    end

    // hold thresholds 0..3 while 4..7 are counted
    logic [3*SLOTS-1:0]   late_count;
    logic [3*SLOTS-1:0]   early_count;
    logic [POSITIONS-1:0] late_any;
    logic [POSITIONS-1:0] early_any;
    logic                 late_saturated;

    always_ff @(posedge clk) begin
        late_count     <= count;
        early_count    <= late_count;
        late_any       <= count_any;
        early_any      <= late_any;
        late_saturated <= saturated_pipe[3];
    end

    // load the outputs
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (valid_pipe[5]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        mult      <= {late_count, early_count};
        roi       <= late_any | early_any;
        saturated <= late_saturated;
    end

endmodule
