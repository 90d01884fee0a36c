// Transverse energy sums

module energy_sum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [879:0] map_elements,
    input  logic         map_valid,
    input  logic [7:0]   eta_mask,
    input  logic [95:0]  coeff_cos,
    input  logic [95:0]  coeff_sin,
    output logic         sum_valid,
    output logic [15:0]  et,
    output logic [15:0]  ex,
    output logic [15:0]  ey,
    output logic         clipped
);

    localparam int ETAS = 8;
    localparam int ROWS = 8;

    function automatic logic [12:0] row_total(input logic [79:0] row, input logic [7:0] mask);
        logic [9:0]  masked [ETAS];
        logic [10:0] pair   [4];
        logic [11:0] quad   [2];
        for (int eta = 0; eta < ETAS; eta++) begin
            masked[eta] = mask[eta] ? row[10*eta +: 10] : 10'd0;
        end
        for (int i = 0; i < 4; i++) begin
            pair[i] = {1'b0, masked[2*i]} + {1'b0, masked[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        end
        return {1'b0, quad[0]} + {1'b0, quad[1]};
    endfunction

    // delay the strobe
    logic [6:0] valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[5:0], map_valid};
        end
    end

    assign sum_valid = valid_pipe[6];

    // sum masked rows of phi 1..8
    logic [12:0] row_sum [ROWS];

    always_ff @(posedge clk) begin
        for (int row = 0; row < ROWS; row++) begin
            row_sum[row] <= row_total(map_elements[80*(row+1) +: 80], eta_mask);
        end
    end

    // take cosines in the first cycle, sines in the second
    logic signed [11:0] coefficient [ROWS];

    always_ff @(posedge clk) begin
        for (int row = 0; row < ROWS; row++) begin
            coefficient[row] <= map_valid ? coeff_cos[12*row +: 12] : coeff_sin[12*row +: 12];
        end
    end

    // multiply
    logic signed [24:0] product [ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : g_product
        logic signed [13:0] factor;

        assign factor = {1'b0, row_sum[row]};

        always_ff @(posedge clk) begin
            product[row] <= factor * coefficient[row];
        end
    end

    // add products in two groups of four
    logic signed [26:0] product_wide [ROWS];
    logic signed [26:0] group_sum [2];

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            product_wide[row] = product[row];
        end
    end

    always_ff @(posedge clk) begin
        for (int group = 0; group < 2; group++) begin
            group_sum[group] <= product_wide[4*group] + product_wide[4*group+1]
                              + product_wide[4*group+2] + product_wide[4*group+3];
        end
    end

    // add groups, divide by 1024 and clip
    logic signed [27:0] group_wide [2];
    logic signed [27:0] total;
    logic signed [27:0] total_shifted;
    logic signed [17:0] quotient;
    logic               overflow;
    logic [15:0]        axis_sum;
    logic               axis_clipped;

    assign group_wide[0]  = group_sum[0];
    assign group_wide[1]  = group_sum[1];
    assign total          = group_wide[0] + group_wide[1];
    assign total_shifted  = total >>> 10;
    assign quotient       = total_shifted[17:0];
    assign overflow = quotient[17:15] != {3{quotient[15]}};

    always_ff @(posedge clk) begin
        if (overflow) begin
            axis_sum <= quotient[17] ? 16'h8000 : 16'h7FFF;
        end else begin
            axis_sum <= quotient[15:0];
        end
        axis_clipped <= overflow;
    end

    // hold Ex while Ey is formed
    logic [15:0] late_sum;
    logic [15:0] early_sum;
    logic        late_clipped;
    logic        early_clipped;

    always_ff @(posedge clk) begin
        late_sum      <= axis_sum;
        early_sum     <= late_sum;
        late_clipped  <= axis_clipped;
        early_clipped <= late_clipped;
    end

    // total ET and carry it along
    logic [15:0] et_pipe [4];

    always_ff @(posedge clk) begin
        et_pipe[0] <= 16'(row_sum[0]) + 16'(row_sum[1]) + 16'(row_sum[2]) + 16'(row_sum[3])
                    + 16'(row_sum[4]) + 16'(row_sum[5]) + 16'(row_sum[6]) + 16'(row_sum[7]);
        for (int stage = 1; stage < 4; stage++) begin
            et_pipe[stage] <= et_pipe[stage-1];
        end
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
        et      <= et_pipe[3];
        ex      <= early_sum;
        ey      <= late_sum;
        clipped <= early_clipped | late_clipped;
    end

endmodule
