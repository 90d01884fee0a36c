// Element adders and element map

module element_adder #(
    parameter int LANES = 11
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [63:0]           aligned_word [LANES],
    input  logic [LANES-1:0]      aligned_use,
    input  logic                  aligned_phase_b,
    input  logic                  aligned_valid,
    input  logic [11:0]           aligned_bcn,
    input  logic [1:0]            aligned_flags,
    input  logic [LANES*8-1:0]    element_mask,
    output logic [LANES*80-1:0]   map_elements,
    output logic                  map_valid,
    output logic [11:0]           map_bcn,
    output logic [1:0]            map_flags
);

    localparam logic [9:0] SATURATED = 10'd1023;

    function automatic logic [9:0] element(logic [15:0] tower);
        if (tower[7:0] == 8'hFF || tower[15:8] == 8'hFF) begin
            return SATURATED;
        end
        return {2'b00, tower[7:0]} + {2'b00, tower[15:8]};
    endfunction

    // one adder per tower of a word
    logic [9:0] sums [LANES][4];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int tower = 0; tower < 4; tower++) begin
                sums[lane][tower] = element(aligned_word[lane][16*tower +: 16]);
            end
        end
    end

    // pass 1: word A sums
    logic [9:0] first_sums [LANES][4];
    logic       first_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (!aligned_phase_b),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_sums <= sums;
    end

    // pass 2: element map, masked by lane and by element
    // Open the gate in reset too, so that a simulation that starts in reset, with no reset edge, still clears
    // the registers behind it.
    logic map_clk;

    clock_gate u_map_gate (
        .clk         (clk),
        .enable      (aligned_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
        end else begin
            map_valid <= aligned_valid;
        end
    end

    always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_elements <= '0;
            map_bcn      <= '0;
            map_flags    <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int eta = 0; eta < 4; eta++) begin
                    map_elements[10*(lane*8+eta) +: 10]   <= (aligned_use[lane] && !element_mask[lane*8+eta])
                                                             ? first_sums[lane][eta] : '0;
                    map_elements[10*(lane*8+eta+4) +: 10] <= (aligned_use[lane] && !element_mask[lane*8+eta+4])
                                                             ? sums[lane][eta] : '0;
                end
            end
            map_bcn   <= aligned_bcn;
            map_flags <= aligned_flags;
        end
    end

endmodule
