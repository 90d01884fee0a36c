// Clock gate cell, as a box

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);
endmodule
