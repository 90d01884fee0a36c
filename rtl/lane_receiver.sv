// Link lane receiver

module lane_receiver #(
    parameter int LANE  = 0,
    parameter int DEPTH = 7
) (
    input  logic         rx_clk,
    input  logic         rx_rst_n,
    input  logic [71:0]  rx_data,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         read_a,
    input  logic         crossing0,
    output logic [71:0]  word,
    output logic         present,
    output logic         found,
    output logic         rx_reset,
    output logic         cfg_valid,
    output logic [127:0] cfg_payload,
    input  logic         cfg_take
);

    localparam int SPAN       = 2 * DEPTH;
    localparam int SHIFT      = (16 - SPAN) / 2;
    localparam int SLOT_WIDTH = $clog2(DEPTH);

    typedef logic [3:0] pointer_t;
    typedef logic [SLOT_WIDTH-1:0] slot_t;

    function automatic pointer_t pointer_add(pointer_t value, pointer_t step);
        logic [4:0] sum;
        sum = {1'b0, value} + {1'b0, step};
        if (sum >= 5'(SPAN)) begin
            sum = sum - 5'(SPAN);
        end
        return sum[3:0];
    endfunction

    function automatic pointer_t pointer_sub(pointer_t value, pointer_t step);
        logic [4:0] difference;
        difference = {1'b0, value} + 5'(SPAN) - {1'b0, step};
        if (difference >= 5'(SPAN)) begin
            difference = difference - 5'(SPAN);
        end
        return difference[3:0];
    endfunction

    function automatic slot_t slot_of(pointer_t value);
        return (value >= 4'(DEPTH)) ? SLOT_WIDTH'(value - 4'(DEPTH)) : SLOT_WIDTH'(value);
    endfunction

    // The code is offset by SHIFT so that the wrap from SPAN-1 to 0 also changes a single bit.
    function automatic logic [3:0] gray_encode(pointer_t value);
        logic [3:0] shifted;
        shifted = value + 4'(SHIFT);
        return shifted ^ (shifted >> 1);
    endfunction

    function automatic pointer_t gray_decode(logic [3:0] code);
        logic [3:0] binary;
        binary[3] = code[3];
        for (int index = 2; index >= 0; index--) begin
            binary[index] = binary[index+1] ^ code[index];
        end
        return binary - 4'(SHIFT);
    endfunction

    function automatic logic [6:0] crc_step(logic [6:0] crc, logic message_bit);
        logic feedback;
        feedback = message_bit ^ crc[6];
        return {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
    endfunction

    function automatic logic [6:0] crc_of_head(logic [71:0] value);
        logic [6:0] crc;
        crc = '0;
        for (int index = 71; index >= 0; index--) begin
            crc = crc_step(crc, value[index]);
        end
        return crc;
    endfunction

    function automatic logic [6:0] crc_of_tail(logic [71:0] value);
        logic [6:0] crc;
        crc = crc_step('0, value[71]);
        for (int index = 63; index >= 0; index--) begin
            crc = crc_step(crc, value[index]);
        end
        return crc;
    endfunction

    function automatic logic [6:0] crc_carry(logic [6:0] value);
        logic [6:0] crc;
        crc = value;
        for (int index = 0; index < 65; index++) begin
            crc = crc_step(crc, 1'b0);
        end
        return crc;
    endfunction

    // column masks of the linear CRC, one a CRC bit
    function automatic logic [71:0] head_mask(int bit_index);
        logic [71:0] mask;
        logic [6:0]  crc;
        for (int index = 0; index < 72; index++) begin
            crc = crc_carry(crc_of_head(72'(1) << index));
            mask[index] = crc[bit_index];
        end
        return mask;
    endfunction

    function automatic logic [71:0] tail_mask(int bit_index);
        logic [71:0] mask;
        logic [6:0]  crc;
        for (int index = 0; index < 72; index++) begin
            crc = crc_of_tail(72'(1) << index);
            mask[index] = crc[bit_index];
        end
        return mask;
    endfunction

    localparam logic [3:0] GRAY_RESET = gray_encode('0);

    // core reset of this lane's core side
    // The lane takes the core reset through a synchronizer of its own in its tile, so that the release
    // needs no recovery timing across the block's length.
    logic lane_core_rst_n;

    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (lane_core_rst_n)
    );

    // rx reset: lane pin and forwarded block reset
    logic reset_forward;
    logic rx_reset_n;

    always_ff @(posedge core_clk or negedge lane_core_rst_n) begin
        if (!lane_core_rst_n) begin
            reset_forward <= 1'b0;
        end else begin
            reset_forward <= 1'b1;
        end
    end

    reset_sync u_rx_reset_sync (
        .clk        (rx_clk),
        .rst_in_n   (rx_rst_n & reset_forward),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (rx_reset_n)
    );

    // capture on the falling edge
    // The reset maps the capture register onto the library's falling-edge flip-flop with reset, which has a scan
    // twin. A plain falling-edge register becomes a rising-edge flip-flop behind a clock inverter.
    logic [71:0] capture_word;

    always_ff @(negedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            capture_word <= '0;
        end else begin
            capture_word <= rx_data;
        end
    end

    // re-register on the rising edge
    logic [71:0] rx_word;

    always_ff @(posedge rx_clk) begin
        rx_word <= capture_word;
    end

    // The CRC is linear, so word A's share is carried across the 65 bits of word B in its own register.
    // Each CRC bit is written as one parity over a constant mask, so that it becomes a balanced tree and not
    // the serial chain of the definition.
    logic [6:0] head_next;
    logic [6:0] tail_crc;
    logic [6:0] head_crc;
    logic       head_marker;
    logic [6:0] pair_crc;

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_crc
        localparam logic [71:0] HEAD_MASK = head_mask(bit_index);
        localparam logic [71:0] TAIL_MASK = tail_mask(bit_index);

        assign head_next[bit_index] = ^(rx_word & HEAD_MASK);
        assign tail_crc[bit_index]  = ^(rx_word & TAIL_MASK);
    end

    always_ff @(posedge rx_clk) begin
        head_crc    <= head_next;
        head_marker <= rx_word[71];
    end

    assign pair_crc = head_crc ^ tail_crc;

    // check the pair ending with this word
    logic crc_ok;
    logic frame_ok;
    logic pair_good;

    assign crc_ok    = (pair_crc == rx_word[70:64]);
    assign frame_ok  = head_marker && !rx_word[71];
    assign pair_good = crc_ok && frame_ok;

    // framing
    logic       locked;
    logic       phase_b;
    logic [1:0] bad_count;
    logic [1:0] good_history;

    always_ff @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            locked       <= 1'b0;
            phase_b      <= 1'b0;
            bad_count    <= '0;
            good_history <= '0;
        end else if (!locked) begin
            good_history <= {good_history[0], pair_good};
            if (pair_good && good_history[1]) begin
                locked       <= 1'b1;
                phase_b      <= 1'b0;
                bad_count    <= '0;
                good_history <= '0;
            end
        end else begin
            phase_b <= !phase_b;
            if (phase_b) begin
                if (pair_good) begin
                    bad_count <= '0;
                end else if (bad_count == 2'd3) begin
                    locked    <= 1'b0;
                    bad_count <= '0;
                end else begin
                    bad_count <= bad_count + 2'd1;
                end
            end
        end
    end

    // write word, with the CRC field of word B replaced by its status
    logic [71:0] write_word;

    assign write_word = phase_b ? {rx_word[71], 5'b00000, frame_ok, crc_ok, rx_word[63:0]} : rx_word;

    // write pointer and its Gray copy
    pointer_t   write_pointer;
    pointer_t   write_next;
    logic [3:0] write_gray;
    slot_t      write_slot;

    assign write_next = pointer_add(write_pointer, 4'd1);
    assign write_slot = slot_of(write_pointer);

    always_ff @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            write_pointer <= '0;
            write_gray    <= GRAY_RESET;
        end else if (locked) begin
            write_pointer <= write_next;
            write_gray    <= gray_encode(write_next);
        end
    end

    // buffer, one clock gate per word
    logic [71:0] buffer [DEPTH];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic        gated_clk;
        logic [7:0]  stored_marks;
        logic [63:0] stored_towers;

        clock_gate u_gate (
            .clk         (rx_clk),
            .enable      (locked && (write_slot == slot_t'(slot))),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        // Clear the marker and status bits with the lane reset, so that the crossing-0 search never takes a
        // word left from power-up or from before the reset for a frame.
        always_ff @(posedge gated_clk or negedge rx_reset_n) begin
            if (!rx_reset_n) begin
                stored_marks <= '0;
            end else begin
                stored_marks <= write_word[71:64];
            end
        end

        always_ff @(posedge gated_clk) begin
            stored_towers <= write_word[63:0];
        end

        assign buffer[slot] = {stored_marks, stored_towers};
    end

    // rx reset as seen by the core
    logic rx_running;
    logic rx_ready;

    always_ff @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            rx_running <= 1'b0;
        end else begin
            rx_running <= 1'b1;
        end
    end

    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_reset_seen (
        .clk   (core_clk),
        .rst_n (lane_core_rst_n),
        .d     (rx_running),
        .q     (rx_ready)
    );

    assign rx_reset = !rx_ready;

    // pointer synchronizer
    logic [3:0] gray_seen;

    for (genvar index = 0; index < 4; index++) begin : g_pointer_sync
        sync_cell #(
            .STAGES      (2),
            .RESET_VALUE (GRAY_RESET[index])
        ) u_sync (
            .clk   (core_clk),
            .rst_n (lane_core_rst_n),
            .d     (write_gray[index]),
            .q     (gray_seen[index])
        );
    end

    // The pointer is forced to zero while the lane reset is seen, so that no stale count is used.
    pointer_t write_seen;

    assign write_seen = rx_reset ? '0 : gray_decode(gray_seen);

    // read mux
    pointer_t read_pointer;
    slot_t    read_slot;

    assign read_slot = slot_of(read_a ? read_pointer : (read_pointer | 4'd1));

    always_ff @(posedge core_clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (read_slot == slot_t'(slot)) begin
                word <= buffer[slot];
            end
        end
    end

    // presence test
    pointer_t available;
    logic     frame_present;

    // A frame seen D - 1 words back may already be rewritten by the word D after it, so the band ends at D - 2.
    assign available     = pointer_sub(write_seen, read_pointer);
    assign frame_present = (available >= 4'd2) && (available <= 4'(DEPTH - 2));

    // buffer flags for the crossing-0 search
    logic [DEPTH-1:0] header_flags;
    logic [DEPTH-1:0] status_flags;

    always_ff @(posedge core_clk) begin
        if (read_a && crossing0) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                header_flags[slot] <= buffer[slot][71] && buffer[slot][70] && (buffer[slot][68:64] == 5'd0);
                status_flags[slot] <= buffer[slot][65] && buffer[slot][64];
            end
        end
    end

    // candidate starts: even pointer with a crossing-0 word A and a clean word B behind it
    logic [15:0] start_ok;

    always_comb begin
        start_ok = '0;
        for (int start = 0; start < SPAN; start += 2) begin
            start_ok[start] = header_flags[start % DEPTH] && status_flags[(start + 1) % DEPTH];
        end
    end

    // words written since the synchronized pointer last stood still for a crossing
    // A stop is a crossing, two core cycles, in which the synchronized write pointer does not move. A running
    // lane writes a word about every core period, so its pointer moves within any two cycles, but not always
    // within one. A stopped rx_clk or a lost lock leaves old frames in the buffer. Only words written after the
    // pointer moved again can hold a candidate, so the search never takes a frame from before the stop. The
    // count follows the pointer every cycle, whatever r does, so two reads of word A one cycle apart do not
    // clear it.
    localparam int FRESH_LIMIT = DEPTH - 2;

    pointer_t   seen_last;
    pointer_t   step;
    logic       still_last;
    logic       stopped;
    logic [2:0] fresh;
    logic [4:0] fresh_sum;

    assign step      = pointer_sub(write_seen, seen_last);
    assign stopped   = (step == '0) && still_last;
    assign fresh_sum = {2'b00, fresh} + {1'b0, step};

    always_ff @(posedge core_clk or negedge lane_core_rst_n) begin
        if (!lane_core_rst_n) begin
            seen_last  <= '0;
            still_last <= 1'b1;
            fresh      <= '0;
        end else if (rx_reset) begin
            seen_last  <= '0;
            still_last <= 1'b1;
            fresh      <= '0;
        end else begin
            seen_last  <= write_seen;
            still_last <= (step == '0);
            if (stopped) begin
                fresh <= '0;
            end else if (fresh_sum >= 5'(FRESH_LIMIT)) begin
                fresh <= 3'(FRESH_LIMIT);
            end else begin
                fresh <= fresh_sum[2:0];
            end
        end
    end

    // The search position is the synchronized pointer at the read of crossing 0's word A; the fresh count
    // registered at the same edge goes with it.
    pointer_t search_wptr;

    // search, oldest candidate wins; written out per pointer value so that it maps to a flat table
    logic     search_pending;
    logic     search_hit;
    pointer_t search_next;

    always_comb begin
        search_hit  = 1'b0;
        search_next = '0;
        for (int position = 0; position < SPAN; position++) begin
            if (search_wptr == 4'(position)) begin
                for (int distance = 2; distance <= FRESH_LIMIT; distance++) begin
                    if (start_ok[(position - distance + SPAN) % SPAN] && (fresh >= 3'(distance))) begin
                        search_hit  = 1'b1;
                        search_next = 4'((position - distance + 2 + SPAN) % SPAN);
                    end
                end
            end
        end
    end

    // read pointer, presence and search result
    always_ff @(posedge core_clk or negedge lane_core_rst_n) begin
        if (!lane_core_rst_n) begin
            read_pointer   <= '0;
            present        <= 1'b0;
            found          <= 1'b0;
            search_wptr    <= '0;
            search_pending <= 1'b0;
        end else if (rx_reset) begin
            read_pointer   <= '0;
            present        <= 1'b0;
            found          <= 1'b0;
            search_wptr    <= '0;
            search_pending <= 1'b0;
        end else if (read_a) begin
            present        <= frame_present;
            search_wptr    <= write_seen;
            search_pending <= crossing0;
        end else begin
            search_pending <= 1'b0;
            if (search_pending) begin
                found <= search_hit;
            end
            if (search_pending && search_hit) begin
                read_pointer <= search_next;
            end else begin
                read_pointer <= pointer_add(read_pointer, 4'd2);
            end
        end
    end

    // configuration decoder and handshake
    if (LANE == 0) begin : g_config
        logic [63:0]  head_payload;
        logic         head_config;
        logic         config_done;
        logic         held;
        logic         request;
        logic [127:0] payload;
        logic         acknowledge;
        logic         acknowledge_seen;
        logic         request_seen;
        logic         load;

        always_ff @(posedge rx_clk) begin
            head_payload <= rx_word[63:0];
            head_config  <= rx_word[69];
        end

        // A pair with a framing error is never a configuration frame, so a slipped lane 0 runs no command.
        assign config_done = locked && phase_b && head_config && pair_good;

        sync_cell #(
            .STAGES      (2),
            .RESET_VALUE (1'b0)
        ) u_acknowledge_sync (
            .clk   (rx_clk),
            .rst_n (rx_reset_n),
            .d     (acknowledge),
            .q     (acknowledge_seen)
        );

        // hold one payload, raise the request once the last acknowledge has dropped
        always_ff @(posedge rx_clk or negedge rx_reset_n) begin
            if (!rx_reset_n) begin
                held    <= 1'b0;
                request <= 1'b0;
            end else begin
                if (config_done && !held) begin
                    held <= 1'b1;
                end else if (request && acknowledge_seen) begin
                    held <= 1'b0;
                end

                if (request && acknowledge_seen) begin
                    request <= 1'b0;
                end else if (held && !acknowledge_seen) begin
                    request <= 1'b1;
                end
            end
        end

        // The payload follows every pair until a configuration frame holds it, which keeps the CRC off its enable.
        always_ff @(posedge rx_clk) begin
            if (phase_b && !held) begin
                payload <= {head_payload, rx_word[63:0]};
            end
        end

        sync_cell #(
            .STAGES      (2),
            .RESET_VALUE (1'b0)
        ) u_request_sync (
            .clk   (core_clk),
            .rst_n (lane_core_rst_n),
            .d     (request),
            .q     (request_seen)
        );

        // The payload register is stable from the request until the acknowledge is seen.
        assign load = !rx_reset && !cfg_take && request_seen && !acknowledge && !cfg_valid;

        always_ff @(posedge core_clk or negedge lane_core_rst_n) begin
            if (!lane_core_rst_n) begin
                cfg_valid   <= 1'b0;
                acknowledge <= 1'b0;
            end else if (rx_reset) begin
                cfg_valid   <= 1'b0;
                acknowledge <= 1'b0;
            end else if (cfg_take) begin
                cfg_valid   <= 1'b0;
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end else if (load) begin
                cfg_valid <= 1'b1;
            end
        end

        always_ff @(posedge core_clk) begin
            if (load) begin
                cfg_payload <= payload;
            end
        end
    end else begin : g_no_config
        logic unused_take;

        assign unused_take = cfg_take;
        assign cfg_valid   = 1'b0;
        assign cfg_payload = '0;
    end

endmodule
