// Element map holding between strobes

module map_hold #(
    parameter int LANES = 11
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [64*LANES-1:0] aligned_words,
    input  logic [LANES-1:0]   aligned_use,
    input  logic               aligned_phase_b,
    input  logic               aligned_valid,
    input  logic [11:0]        aligned_bcn,
    input  logic [1:0]         aligned_flags,
    input  logic [LANES*8-1:0] element_mask,
    output logic               map_valid
);

    logic [63:0]          aligned_word [LANES];
    logic [LANES*80-1:0]  map_elements;
    logic [11:0]          map_bcn;
    logic [1:0]           map_flags;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_word
        assign aligned_word[lane] = aligned_words[64*lane +: 64];
    end

    element_adder #(
        .LANES(LANES)
    ) u_elements (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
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

    // the window's assumption, as a property of the map
    logic [LANES*80-1:0] previous_map;
    logic                previous_rst_n;

    always_ff @(posedge clk) begin
        previous_map   <= map_elements;
        previous_rst_n <= rst_n;
    end

    always_comb begin
        if (started && rst_n && previous_rst_n && !map_valid) begin
            assert (map_elements == previous_map);
        end
    end

endmodule
