// Event readout

module readout (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ro_clk,
    input  logic         ro_rst_n,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         l1a,
    input  logic         record_valid,
    input  logic [127:0] record,
    input  logic [8:0]   accept_latency,
    input  logic [2:0]   event_crossings,
    input  logic         rb_valid,
    input  logic [7:0]   rb_addr,
    input  logic [15:0]  rb_tag,
    input  logic [31:0]  rb_data,
    output logic [15:0]  ro_data,
    output logic         ro_frame
);

    localparam int QUEUE_DEPTH = 4;

    localparam logic [1:0] SELECT_WORD = 2'd0;
    localparam logic [1:0] SELECT_LOW  = 2'd1;
    localparam logic [1:0] SELECT_HIGH = 2'd2;

    function automatic logic [9:0] to_gray(input logic [9:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [9:0] from_gray(input logic [9:0] gray);
        logic [9:0] value;
        value[9] = gray[9];
        for (int bit_index = 8; bit_index >= 0; bit_index--) begin
            value[bit_index] = value[bit_index+1] ^ gray[bit_index];
        end
        return value;
    endfunction

    // forward the block reset into the readout clock domain
    logic reset_forward_n;
    logic ro_reset_in_n;
    logic ro_reset_n;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_forward_n <= 1'b0;
        end else begin
            reset_forward_n <= 1'b1;
        end
    end

    assign ro_reset_in_n = reset_forward_n & ro_rst_n;

    reset_sync u_ro_reset_sync (
        .clk        (ro_clk),
        .rst_in_n   (ro_reset_in_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (ro_reset_n)
    );

    // see the readout reset in the core domain
    logic ro_running;
    logic ro_ready;
    logic ro_held;

    always_ff @(posedge ro_clk or negedge ro_reset_n) begin
        if (!ro_reset_n) begin
            ro_running <= 1'b0;
        end else begin
            ro_running <= 1'b1;
        end
    end

    sync_cell #(
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_ro_reset_seen (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (ro_running),
        .q    (ro_ready)
    );

    // In test mode every reset is rst_n alone, so the partial reset is switched off.
    assign ro_held = !ro_ready && !test_mode;

    // pipeline memory write
    logic [8:0]   write_row;
    logic         pipe_write;
    logic         pipe_read;
    logic [8:0]   pipe_read_row;
    logic [127:0] pipe_read_data;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_row <= '0;
        end else if (record_valid) begin
            write_row <= write_row + 9'd1;
        end
    end

    // Hold the macros deselected during shift, so chain data never reaches their arrays.
    assign pipe_write = record_valid && !scan_en;

    sram_512x32 u_pipe0 (
        .wr_clk (core_clk),
        .wr_en  (pipe_write),
        .wr_addr(write_row),
        .wr_data(record[31:0]),
        .rd_clk (core_clk),
        .rd_en  (pipe_read && !scan_en),
        .rd_addr(pipe_read_row),
        .rd_data(pipe_read_data[31:0]),
        .test_enable(scan_en)
    );

    sram_512x32 u_pipe1 (
        .wr_clk (core_clk),
        .wr_en  (pipe_write),
        .wr_addr(write_row),
        .wr_data(record[63:32]),
        .rd_clk (core_clk),
        .rd_en  (pipe_read && !scan_en),
        .rd_addr(pipe_read_row),
        .rd_data(pipe_read_data[63:32]),
        .test_enable(scan_en)
    );

    sram_512x32 u_pipe2 (
        .wr_clk (core_clk),
        .wr_en  (pipe_write),
        .wr_addr(write_row),
        .wr_data(record[95:64]),
        .rd_clk (core_clk),
        .rd_en  (pipe_read && !scan_en),
        .rd_addr(pipe_read_row),
        .rd_data(pipe_read_data[95:64]),
        .test_enable(scan_en)
    );

    sram_512x32 u_pipe3 (
        .wr_clk (core_clk),
        .wr_en  (pipe_write),
        .wr_addr(write_row),
        .wr_data(record[127:96]),
        .rd_clk (core_clk),
        .rd_en  (pipe_read && !scan_en),
        .rd_addr(pipe_read_row),
        .rd_data(pipe_read_data[127:96]),
        .test_enable(scan_en)
    );

    // accepts
    logic        l1a_reg;
    logic [23:0] accept_number;
    logic [8:0]  accept_row;
    logic        accept_drop;
    logic        accept_push;

    logic [8:0]  queue_row       [QUEUE_DEPTH];
    logic [2:0]  queue_crossings [QUEUE_DEPTH];
    logic [23:0] queue_accepted  [QUEUE_DEPTH];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;

    // The newest result sits in write_row while it is being written, one row back afterwards.
    assign accept_row  = write_row + ~accept_latency + {8'd0, record_valid};
    assign accept_drop = l1a_reg && (ro_held || queue_count == 3'(QUEUE_DEPTH));
    assign accept_push = l1a_reg && !accept_drop;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l1a_reg       <= 1'b0;
            accept_number <= 24'd1;
        end else begin
            l1a_reg <= l1a;

            // count in two halves to keep the carry chain short
            if (l1a_reg) begin
                accept_number[11:0] <= accept_number[11:0] + 12'd1;
                if (&accept_number[11:0]) begin
                    accept_number[23:12] <= accept_number[23:12] + 12'd1;
                end
            end
        end
    end

    // copy engine
    logic        busy;
    logic [3:0]  phase;
    logic [2:0]  copy_crossings;
    logic        start;
    logic        start_write;
    logic        start_drop;
    logic        fits;
    logic [9:0]  write_pointer;
    logic [9:0]  read_pointer;
    logic [9:0]  used_words;
    logic [15:0] dropped;
    logic [15:0] dropped_total;

    logic        readback_write;
    logic        queue_pop;
    logic        derand_write;

    // Occupancy is registered to keep the drop count short, so a word queued in the last cycle blocks a decision.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            used_words <= '0;
        end else begin
            used_words <= write_pointer - read_pointer;
        end
    end

    assign fits        = used_words <= 10'd511 - {6'd0, queue_crossings[queue_head], 1'b0};
    assign start       = !busy && !derand_write && queue_count != 3'd0 && !ro_held;
    assign start_write = start && fits;
    assign start_drop  = start && !fits;
    assign queue_pop   = start;

    // accept queue
    // Open the gate in reset too, so that a simulation that starts in reset, with no reset edge, still clears
    // the registers behind it.
    logic queue_clk;

    clock_gate u_queue_gate (
        .clk         (core_clk),
        .enable      (accept_push || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else if (ro_held) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (accept_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, accept_push} - {2'd0, queue_pop};
        end
    end

    // An accept is never pushed while the link is held, so the entries need no clear but the reset.
    always_ff @(posedge queue_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue_row[entry]       <= '0;
                queue_crossings[entry] <= '0;
                queue_accepted[entry]  <= '0;
            end
        end else begin
            queue_row[queue_tail]       <= accept_row;
            queue_crossings[queue_tail] <= event_crossings;
            queue_accepted[queue_tail]  <= accept_number;
        end
    end

    // read-back queue
    logic [55:0] readback_entry [2];
    logic        readback_head;
    logic [1:0]  readback_count;
    logic        readback_push;

    assign readback_push  = rb_valid && !ro_held && readback_count != 2'd2;
    assign readback_write = !busy && !derand_write && queue_count == 3'd0 && readback_count != 2'd0
                         && !ro_held && used_words <= 10'd511;

    logic readback_clk;

    clock_gate u_readback_gate (
        .clk         (core_clk),
        .enable      (readback_push || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (readback_clk)
    );

    always_ff @(posedge readback_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            readback_entry[0] <= '0;
            readback_entry[1] <= '0;
        end else begin
            readback_entry[readback_head ^ readback_count[0]] <= {rb_addr, rb_tag, rb_data};
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            readback_head  <= 1'b0;
            readback_count <= '0;
        end else if (ro_held) begin
            readback_head  <= 1'b0;
            readback_count <= '0;
        end else begin
            if (readback_write) begin
                readback_head <= !readback_head;
            end
            readback_count <= readback_count + {1'b0, readback_push} - {1'b0, readback_write};
        end
    end

    // derandomizer write stage
    logic [8:0]  derand_write_addr;
    logic [1:0]  derand_select;
    logic [63:0] derand_word;
    logic [63:0] derand_write_data;
    logic        pipe_capture;
    logic [9:0]  write_gray;

    logic        word_write;
    logic        low_write;
    logic        high_write;

    // even phases take the low half of a fresh row, odd ones the high half
    assign low_write  = busy && phase != 4'd1 && !phase[0];
    assign high_write = busy && phase != 4'd1 && phase[0];
    assign word_write = start_write || readback_write;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy              <= 1'b0;
            phase             <= '0;
            copy_crossings    <= '0;
            pipe_read         <= 1'b0;
            pipe_read_row     <= '0;
            derand_write      <= 1'b0;
            derand_write_addr <= '0;
            derand_select     <= SELECT_WORD;
            write_pointer     <= '0;
        end else if (ro_held) begin
            busy          <= 1'b0;
            phase         <= '0;
            pipe_read     <= 1'b0;
            derand_write  <= 1'b0;
            write_pointer <= '0;
        end else begin
            pipe_read    <= 1'b0;
            derand_write <= word_write || low_write || high_write;

            if (word_write || low_write || high_write) begin
                derand_write_addr <= write_pointer[8:0];
                write_pointer     <= write_pointer + 10'd1;
            end

            // header and first row read
            if (start_write) begin
                busy           <= 1'b1;
                phase          <= 4'd1;
                copy_crossings <= queue_crossings[queue_head];
                pipe_read      <= 1'b1;
                pipe_read_row  <= queue_row[queue_head];
                derand_select  <= SELECT_WORD;
            end else if (readback_write) begin
                derand_select <= SELECT_WORD;
            end

            // record words
            if (busy) begin
                phase <= phase + 4'd1;
                if (low_write) begin
                    derand_select <= SELECT_LOW;
                    if (phase < {copy_crossings, 1'b0}) begin
                        pipe_read     <= 1'b1;
                        pipe_read_row <= pipe_read_row + 9'd1;
                    end
                end
                if (high_write) begin
                    derand_select <= SELECT_HIGH;
                    if (phase == {copy_crossings, 1'b1}) begin
                        busy <= 1'b0;
                    end
                end
            end
        end
    end

    // header and read-back words
    // Both are taken only outside a held link, so the word needs no clear but the reset.
    logic word_clk;

    clock_gate u_word_gate (
        .clk         (core_clk),
        .enable      (word_write || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            derand_word <= '0;
        end else if (start_write) begin
            derand_word <= {4'hE, 1'b0, queue_crossings[queue_head], queue_accepted[queue_head], dropped_total, 16'd0};
        end else begin
            derand_word <= {4'hB, 4'd0, readback_entry[readback_head]};
        end
    end

    // capture the pipeline row beside the macros, half a cycle after it appears
    logic [127:0] pipe_row;
    logic         row_clk;

    clock_gate u_row_gate (
        .clk         (core_clk),
        .enable      (pipe_capture || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_capture <= 1'b0;
            write_gray   <= '0;
        end else begin
            pipe_capture <= pipe_read;
            write_gray   <= to_gray(write_pointer);
        end
    end

    always_ff @(posedge row_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_row <= '0;
        end else begin
            pipe_row <= pipe_read_data;
        end
    end

    always_comb begin
        case (derand_select)
            SELECT_LOW:  derand_write_data = pipe_row[63:0];
            SELECT_HIGH: derand_write_data = pipe_row[127:64];
            default:     derand_write_data = derand_word;
        endcase
    end

    // dropped accepts
    logic [2:0]  drop_increment;
    logic [2:0]  drop_pending;
    logic [16:0] dropped_sum;

    always_comb begin
        drop_increment = {2'd0, accept_drop} + {2'd0, start_drop};
        if (ro_held) begin
            drop_increment = drop_increment + queue_count + {2'd0, busy};
        end
    end

    // Drops are added one cycle late, so the header takes the pending ones with the count.
    assign dropped_sum   = {1'b0, dropped} + {14'd0, drop_pending};
    assign dropped_total = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_pending <= '0;
            dropped      <= '0;
        end else begin
            drop_pending <= drop_increment;
            dropped      <= start_write ? 16'd0 : dropped_total;
        end
    end

    // read pointer into the core domain
    logic [9:0] read_gray;
    logic [9:0] read_gray_seen;

    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_read_sync
        sync_cell u_sync (
            .clk  (core_clk),
            .rst_n(core_rst_n),
            .d    (read_gray[bit_index]),
            .q    (read_gray_seen[bit_index])
        );
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= from_gray(read_gray_seen);
        end
    end

    // derandomizer
    logic        derand_read;
    logic [8:0]  derand_read_addr;
    logic [63:0] derand_read_data;

    sram_512x32 u_derand0 (
        .wr_clk (core_clk),
        .wr_en  (derand_write && !scan_en),
        .wr_addr(derand_write_addr),
        .wr_data(derand_write_data[31:0]),
        .rd_clk (ro_clk),
        .rd_en  (derand_read && !scan_en),
        .rd_addr(derand_read_addr),
        .rd_data(derand_read_data[31:0]),
        .test_enable(scan_en)
    );

    sram_512x32 u_derand1 (
        .wr_clk (core_clk),
        .wr_en  (derand_write && !scan_en),
        .wr_addr(derand_write_addr),
        .wr_data(derand_write_data[63:32]),
        .rd_clk (ro_clk),
        .rd_en  (derand_read && !scan_en),
        .rd_addr(derand_read_addr),
        .rd_data(derand_read_data[63:32]),
        .test_enable(scan_en)
    );

    // write pointer into the readout domain
    logic [9:0] write_gray_seen;
    logic [9:0] link_write_pointer;

    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_write_sync
        sync_cell u_sync (
            .clk  (ro_clk),
            .rst_n(ro_reset_n),
            .d    (write_gray[bit_index]),
            .q    (write_gray_seen[bit_index])
        );
    end

    // fetch words
    logic [9:0]  link_read_pointer;
    logic        derand_capture;
    logic [63:0] hold_word;
    logic        hold_valid;
    logic [63:0] shift_word;
    logic [2:0]  beats_left;
    logic        load;
    logic        fetch;

    assign load  = hold_valid && beats_left <= 3'd1;
    assign fetch = !derand_read && !derand_capture && (!hold_valid || load)
                && link_read_pointer != link_write_pointer;

    always_ff @(posedge ro_clk or negedge ro_reset_n) begin
        if (!ro_reset_n) begin
            link_write_pointer <= '0;
            link_read_pointer  <= '0;
            read_gray          <= '0;
            derand_read        <= 1'b0;
            derand_read_addr   <= '0;
            derand_capture     <= 1'b0;
            hold_word          <= '0;
            hold_valid         <= 1'b0;
        end else begin
            link_write_pointer <= from_gray(write_gray_seen);
            read_gray          <= to_gray(link_read_pointer);

            derand_read    <= fetch;
            derand_capture <= derand_read;
            if (fetch) begin
                derand_read_addr  <= link_read_pointer[8:0];
                link_read_pointer <= link_read_pointer + 10'd1;
            end

            if (derand_capture) begin
                hold_word  <= derand_read_data;
                hold_valid <= 1'b1;
            end else if (load) begin
                hold_valid <= 1'b0;
            end
        end
    end

    // serialize, high link word first
    always_ff @(posedge ro_clk or negedge ro_reset_n) begin
        if (!ro_reset_n) begin
            shift_word <= '0;
            beats_left <= '0;
            ro_data    <= '0;
            ro_frame   <= 1'b0;
        end else begin
            if (load) begin
                shift_word <= hold_word;
                beats_left <= 3'd4;
            end else if (beats_left != 3'd0) begin
                shift_word <= shift_word << 16;
                beats_left <= beats_left - 3'd1;
            end
            ro_frame <= beats_left != 3'd0;
            ro_data  <= beats_left != 3'd0 ? shift_word[63:48] : 16'd0;
        end
    end

endmodule
