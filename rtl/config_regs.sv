// Configuration registers

module config_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         cfg_valid,
    input  logic [127:0] cfg_payload,
    output logic         cfg_take,
    input  logic [12:0]  read_count,
    input  logic [10:0]  lane_status,
    output logic [5:0]   read_delay,
    output logic         read_delay_write,
    output logic [10:0]  lane_enable,
    output logic [8:0]   accept_latency,
    output logic [2:0]   event_crossings,
    output logic [7:0]   eta_mask,
    output logic [111:0] threshold_value,
    output logic [7:0]   threshold_select,
    output logic [95:0]  coeff_cos,
    output logic [95:0]  coeff_sin,
    output logic [87:0]  element_mask,
    output logic         rb_valid,
    output logic [7:0]   rb_addr,
    output logic [15:0]  rb_tag,
    output logic [31:0]  rb_data
);

    localparam logic [3:0]  OP_WRITE     = 4'd1;
    localparam logic [3:0]  OP_READ_BACK = 4'd2;
    localparam logic [31:0] ID_VALUE     = 32'h4A45_5031;

    // The decision is taken two cycles before command B lands, so both commands fall in r = 6901..7127.
    localparam int GATE_FIRST = 6900;
    localparam int GATE_LAST  = 7125;

    // payload handshake
    logic        armed;
    logic [1:0]  stage;
    logic [59:0] command;
    logic        start;

    assign start = armed && cfg_valid && (stage == 2'd0)
                && (read_count >= 13'(GATE_FIRST)) && (read_count <= 13'(GATE_LAST));

    // load command A, then B, then acknowledge
    // Open the gate in reset too, so that a simulation that starts in reset, with no reset edge, still clears
    // the registers behind it.
    logic command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start || stage == 2'd1 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed    <= 1'b1;
            stage    <= 2'd0;
            cfg_take <= 1'b0;
        end else begin
            cfg_take <= 1'b0;
            if (start) begin
                stage <= 2'd1;
                armed <= 1'b0;
            end else if (stage == 2'd1) begin
                stage <= 2'd2;
            end else if (stage == 2'd2) begin
                stage    <= 2'd0;
                cfg_take <= 1'b1;
            end else if (!cfg_valid) begin
                // rearm only once the request has dropped, so a payload is never taken twice
                armed <= 1'b1;
            end
        end
    end

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command <= '0;
        end else if (start) begin
            command <= {cfg_payload[127:124], cfg_payload[119:64]};
        end else begin
            command <= {cfg_payload[63:60], cfg_payload[55:0]};
        end
    end

    // reserved command bits are not decoded
    logic unused_reserved;

    assign unused_reserved = ^{cfg_payload[123:120], cfg_payload[59:56]};

    // decode the command in hand
    logic [3:0]  command_op;
    logic [7:0]  command_addr;
    logic [15:0] command_tag;
    logic [31:0] command_data;
    logic        write;
    logic        read_back;

    assign command_op   = command[59:56];
    assign command_addr = command[55:48];
    assign command_tag  = command[47:32];
    assign command_data = command[31:0];
    assign write        = (stage != 2'd0) && (command_op == OP_WRITE);
    assign read_back    = (stage != 2'd0) && (command_op == OP_READ_BACK);

    // registers
    // The write strobe of the read delay is a one-cycle pulse, so it stays on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay_write <= 1'b0;
        end else begin
            read_delay_write <= write && command_addr == 8'h00;
        end
    end

    logic register_clk;

    clock_gate u_register_gate (
        .clk         (clk),
        .enable      (write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay       <= 6'd16;
            lane_enable      <= 11'h7FF;
            accept_latency   <= 9'd100;
            event_crossings  <= 3'd1;
            eta_mask         <= 8'h3C;
            threshold_value  <= {8{14'h3FFF}};
            threshold_select <= '0;
            coeff_cos        <= '0;
            coeff_sin        <= '0;
            element_mask     <= '0;
        end else begin
            if (write) begin
                case (command_addr)
                    8'h00: read_delay <= command_data[5:0];
                    8'h01: lane_enable <= command_data[10:0];
                    8'h02: begin
                        if (command_data >= 32'd4 && command_data <= 32'd480) begin
                            accept_latency <= command_data[8:0];
                        end
                    end
                    8'h03: begin
                        if (command_data >= 32'd1 && command_data <= 32'd4) begin
                            event_crossings <= command_data[2:0];
                        end
                    end
                    8'h04: eta_mask <= command_data[7:0];
                    8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: begin
                        for (int index = 0; index < 8; index++) begin
                            if (command_addr[2:0] == 3'(index)) begin
                                threshold_value[14*index +: 14] <= command_data[13:0];
                                threshold_select[index]         <= command_data[16];
                            end
                        end
                    end
                    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
                        for (int index = 0; index < 8; index++) begin
                            if (command_addr[2:0] == 3'(index)) begin
                                coeff_cos[12*index +: 12] <= command_data[11:0];
                                coeff_sin[12*index +: 12] <= command_data[27:16];
                            end
                        end
                    end
                    8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D, 8'h2E, 8'h2F, 8'h30, 8'h31, 8'h32: begin
                        for (int phi = 0; phi < 11; phi++) begin
                            if (command_addr == 8'(8'h28 + phi)) begin
                                element_mask[8*phi +: 8] <= command_data[7:0];
                            end
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // read-back value
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (command_addr)
            8'h00: read_value = {26'd0, read_delay};
            8'h01: read_value = {21'd0, lane_enable};
            8'h02: read_value = {23'd0, accept_latency};
            8'h03: read_value = {29'd0, event_crossings};
            8'h04: read_value = {24'd0, eta_mask};
            8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: begin
                for (int index = 0; index < 8; index++) begin
                    if (command_addr[2:0] == 3'(index)) begin
                        read_value = {15'd0, threshold_select[index], 2'd0, threshold_value[14*index +: 14]};
                    end
                end
            end
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
                for (int index = 0; index < 8; index++) begin
                    if (command_addr[2:0] == 3'(index)) begin
                        read_value = {4'd0, coeff_sin[12*index +: 12], 4'd0, coeff_cos[12*index +: 12]};
                    end
                end
            end
            8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D, 8'h2E, 8'h2F, 8'h30, 8'h31, 8'h32: begin
                for (int phi = 0; phi < 11; phi++) begin
                    if (command_addr == 8'(8'h28 + phi)) begin
                        read_value = {24'd0, element_mask[8*phi +: 8]};
                    end
                end
            end
            8'h20: read_value = {21'd0, lane_status};
            8'h21: read_value = ID_VALUE;
            default: ;
        endcase
    end

    // read-back request to the readout
    logic request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (read_back || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
        end else begin
            rb_valid <= read_back;
        end
    end

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_addr <= '0;
            rb_tag  <= '0;
            rb_data <= '0;
        end else begin
            rb_addr <= command_addr;
            rb_tag  <= command_tag;
            rb_data <= read_value;
        end
    end

endmodule
