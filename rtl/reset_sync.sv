// Reset synchronizer with test bypass

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_out_n
);

    logic [1:0] stage;

    // assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // In scan the reset comes from the pin alone, so that shift never depends on the partial resets.
    sky130_fd_sc_hd__mux2_2 u_bypass (
        .A0(stage[1]),
        .A1(test_rst_n),
        .S (test_mode),
        .X (rst_out_n)
    );

endmodule
