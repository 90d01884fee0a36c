// Lane alignment and read schedule

module lane_aligner #(
    parameter int LANES = 11
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bc0,
    input  logic [5:0]       read_delay,
    input  logic             read_delay_write,
    input  logic [LANES-1:0] lane_enable,
    input  logic [71:0]      lane_word [LANES],
    input  logic [LANES-1:0] lane_present,
    input  logic [LANES-1:0] lane_found,
    input  logic [LANES-1:0] lane_rx_reset,
    output logic [LANES-1:0] lane_read_a,
    output logic [LANES-1:0] lane_crossing0,
    output logic [12:0]      read_count,
    output logic [LANES-1:0] lane_status,
    output logic [63:0]      aligned_word [LANES],
    output logic [LANES-1:0] aligned_use,
    output logic             aligned_phase_b,
    output logic             aligned_valid,
    output logic [11:0]      aligned_bcn,
    output logic [1:0]       aligned_flags
);

    localparam int PHASES           = 7128;
    localparam int START_PHASE      = 6888;
    localparam int READ_DELAY_RESET = 16;

    // bc0 input register
    logic bc0_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc0_seen <= 1'b0;
        end else begin
            bc0_seen <= bc0;
        end
    end

    // crossing-phase counter and read counter
    logic [12:0] count;
    logic [12:0] count_next;
    logic [12:0] read_next;

    always_comb begin
        if (bc0_seen || count == 13'(PHASES - 1)) begin
            count_next = '0;
        end else begin
            count_next = count + 13'd1;
        end

        if (count_next >= {7'd0, read_delay}) begin
            read_next = count_next - {7'd0, read_delay};
        end else begin
            read_next = count_next + 13'(PHASES) - {7'd0, read_delay};
        end
    end

    // read schedule
    logic read_a;
    logic read_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 13'(START_PHASE);
            read_count <= 13'(START_PHASE - READ_DELAY_RESET);
            read_a     <= 1'b1;
            read_zero  <= 1'b0;
        end else begin
            count      <= count_next;
            read_count <= read_next;
            read_a     <= !read_next[0];
            read_zero  <= (read_next == '0);
        end
    end

    assign lane_read_a    = {LANES{read_a}};
    assign lane_crossing0 = {LANES{read_a && read_zero}};

    // word A on the lane outputs, then word B
    logic        word_a;
    logic [11:0] word_a_bcn;
    logic        word_a_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_a      <= 1'b0;
            word_a_bcn  <= '0;
            word_a_zero <= 1'b0;
        end else begin
            word_a <= read_a;
            if (read_a) begin
                word_a_bcn  <= read_count[12:1];
                word_a_zero <= read_zero;
            end
        end
    end

    // checks on word A
    logic [LANES-1:0] header_ok;
    logic [LANES-1:0] config_frame;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            header_ok[lane] = lane_word[lane][71]
                           && (lane_word[lane][70] == word_a_zero)
                           && (lane_word[lane][68:64] == word_a_bcn[4:0]);
            config_frame[lane] = lane_word[lane][69];
        end
    end

    logic [LANES-1:0] word_b_header_ok;
    logic [LANES-1:0] word_b_config;
    logic [11:0]      word_b_bcn;
    logic             word_b_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid    <= 1'b0;
            word_b_header_ok <= '0;
            word_b_config    <= '0;
            word_b_bcn       <= '0;
            word_b_zero      <= 1'b0;
        end else begin
            aligned_valid <= word_a;
            if (word_a) begin
                word_b_header_ok <= header_ok;
                word_b_config    <= config_frame;
                word_b_bcn       <= word_a_bcn;
                word_b_zero      <= word_a_zero;
            end
        end
    end

    // checks on word B and presence
    logic [LANES-1:0] aligned;
    logic [LANES-1:0] status_ok;
    logic [LANES-1:0] passed;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            status_ok[lane] = lane_word[lane][65] && lane_word[lane][64];
        end
    end

    assign passed = lane_present & word_b_header_ok & status_ok;

    // lane use and flags
    for (genvar lane = 0; lane < LANES; lane++) begin : g_towers
        assign aligned_word[lane] = lane_word[lane][63:0];
    end
    assign aligned_phase_b  = !word_a;
    assign aligned_bcn      = word_b_bcn;
    assign aligned_use      = aligned & passed & lane_enable & ~word_b_config;
    assign aligned_flags[0] = |(lane_enable & ~(aligned & passed));
    assign aligned_flags[1] = |(lane_enable & aligned & ~passed);

    // Alignment is decided by the crossing-0 search alone, so a lane that fails crossing 0 can still align.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_rx_reset[lane] || read_delay_write) begin
                    aligned[lane] <= 1'b0;
                end else if (aligned_valid) begin
                    if (word_b_zero) begin
                        aligned[lane] <= lane_found[lane];
                    end else begin
                        aligned[lane] <= aligned[lane] && passed[lane];
                    end
                end
            end
        end
    end

    assign lane_status = aligned;

endmodule
