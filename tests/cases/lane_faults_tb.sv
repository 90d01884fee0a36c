// Lane fault bench

`timescale 1ns / 1ps

module lane_faults_tb #(
    parameter int DEPTH = 7
);
    import jep_tb_pkg::crc7;
    import jep_tb_pkg::element_of;

    localparam real PERIOD = 12.475;
    localparam real RO_PERIOD = 25.0;
    localparam real DATA_DELAY = 1.0;
    localparam real JITTER = 0.25;
    localparam int  LANES = 11;
    localparam int  READ_DELAY = 16;
    localparam int  PHASES = 7128;
    localparam int  HISTORY = 4096;
    localparam int  SHOWN_RESULTS = 4;
    localparam logic [10:0] ALL_LANES = 11'h7FF;
    localparam logic [10:0] LANE_2 = 11'h004;

    // Orbits are started by bc0 and kept short. Their length is 12 modulo 32, as a full orbit's is, so that the
    // crossings read just after bc0 (3556 to 3563) find their own bunch-crossing numbers in the frames.
    localparam int ORBIT = 44;

    // Lane offsets are in core periods from the late edge of the read window, which lies (READ_DELAY - 4) T
    // after the core edge at which c reaches 2n. The early edge lies D - 3 periods before it.
    localparam real EARLY_EDGE = real'(3 - DEPTH);

    // design ports
    logic [10:0] rx_clk = '0;
    logic [10:0] rx_rst_n = '0;
    logic [71:0] rx_data [LANES];
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bc0 = 1'b0;
    logic        l1a = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        res_valid;
    logic [11:0] res_bcn;
    logic [23:0] res_mult;
    logic [31:0] res_roi;
    logic [15:0] res_et;
    logic [15:0] res_ex;
    logic [15:0] res_ey;
    logic [3:0]  res_flags;
    logic        ro_clk = 1'b0;
    logic        ro_rst_n = 1'b0;
    logic [15:0] ro_data;
    logic        ro_frame;

    jep_slice #(
        .BUFFER_DEPTH(DEPTH)
    ) dut (
        .rx_clk    (rx_clk),
        .rx_rst_n  (rx_rst_n),
        .rx_data_00(rx_data[0]),
        .rx_data_01(rx_data[1]),
        .rx_data_02(rx_data[2]),
        .rx_data_03(rx_data[3]),
        .rx_data_04(rx_data[4]),
        .rx_data_05(rx_data[5]),
        .rx_data_06(rx_data[6]),
        .rx_data_07(rx_data[7]),
        .rx_data_08(rx_data[8]),
        .rx_data_09(rx_data[9]),
        .rx_data_10(rx_data[10]),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .bc0       (bc0),
        .l1a       (l1a),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .res_valid (res_valid),
        .res_bcn   (res_bcn),
        .res_mult  (res_mult),
        .res_roi   (res_roi),
        .res_et    (res_et),
        .res_ex    (res_ex),
        .res_ey    (res_ey),
        .res_flags (res_flags),
        .ro_clk    (ro_clk),
        .ro_rst_n  (ro_rst_n),
        .ro_data   (ro_data),
        .ro_frame  (ro_frame)
    );

    // run state
    bit     started = 0;
    int     errors = 0;
    int     test_case = 0;
    int     round_first = 0;
    int     checked = 0;

    // Each section of a case prints its errors and a count, but only its first few failing results.
    string  section = "";
    int     section_errors = 0;
    int     section_results = 0;
    int     section_checked = 0;

    // core timeline as the bench drives it
    // Core edge k rises at (k + 0.5) T. The bench follows c from its own bc0 pulses. Until the first bc0 of a
    // round the orbit is -1 and nothing is checked.
    longint core_edge = -1;
    int     count_model = 6000;
    int     orbit_model = -1;
    int     orbit_count = -1;
    bit     bc0_sampled = 0;
    int     reset_count = 0;
    int     count_history [HISTORY];
    int     orbit_history [HISTORY];
    int     reset_history [HISTORY];

    // READ_DELAY as the bench plans it: the value in effect at each core edge, -1 from the start of an orbit whose
    // abort gap applies a write of it until that orbit's crossing-0 read
    int          read_delay_now = READ_DELAY;
    int          read_delay_next = READ_DELAY;
    bit          read_delay_settling = 0;
    int          read_delay_change [int];
    int          delay_history [HISTORY];

    // lane settings of the round
    real         lane_offset [LANES];
    real         lane_delay [LANES];
    int          jitter_parity [LANES];
    int          lane_slip [LANES];
    bit          lane_stopped [LANES];
    logic [10:0] window_lanes;
    logic [10:0] saturated_lanes;
    bit          marked_orbits [int];

    // special frames and lane events, by lane, orbit and crossing or word
    logic [71:0] special_a [longint];
    logic [71:0] special_b [longint];
    bit          stop_at [longint];
    bit          restart_at [longint];
    bit          slip_at [longint];

    // read-back records due on the link, by tag
    logic [7:0]  readback_addr [int];
    logic [31:0] readback_value [int];
    bit          readback_seen [int];
    logic [63:0] link_word;
    int          link_count = 0;

    // lane 2 use in the orbits that follow a restart, case 2
    int restart_used = 0;
    int restart_results = 0;

    function automatic longint event_key(int lane, int orbit, int index);
        return ((longint'(orbit) + 2) << 24) | (longint'(lane) << 16) | longint'(index);
    endfunction

    function automatic void fail(string text, bit result = 0);
        errors++;
        section_errors++;
        if (result) section_results++;
        if (!result || section_results <= SHOWN_RESULTS) $display("LANE FAULTS FAIL depth %0d: %s", DEPTH, text);
    endfunction

    function automatic void note(string text);
        $display("LANE FAULTS: depth %0d, %s", DEPTH, text);
    endfunction

    // clocks
    initial begin
        longint k;
        k = 0;
        forever begin
            #((real'(k) + 0.5) * PERIOD - $realtime) core_clk = 1'b1;
            #((real'(k) + 1.0) * PERIOD - $realtime) core_clk = 1'b0;
            k++;
        end
    end

    initial begin
        #3.1;
        forever begin
            ro_clk = 1'b1;
            #(RO_PERIOD / 2.0);
            ro_clk = 1'b0;
            #(RO_PERIOD / 2.0);
        end
    end

    always #20 scan_clk = ~scan_clk;

    // crossing counter model
    always @(posedge core_clk) begin
        core_edge++;
        if (bc0_sampled) begin
            count_model = 0;
            orbit_count++;
            orbit_model = orbit_count;
        end else begin
            count_model = (count_model + 1) % PHASES;
        end
        bc0_sampled = bc0;
        if (count_model == 0 && read_delay_change.exists(orbit_model)) begin
            read_delay_next = read_delay_change[orbit_model];
            read_delay_settling = 1;
        end
        if (read_delay_settling && count_model >= read_delay_next) begin
            read_delay_now = read_delay_next;
            read_delay_settling = 0;
        end
        delay_history[core_edge % HISTORY] = read_delay_settling ? -1 : read_delay_now;
        count_history[core_edge % HISTORY] = count_model;
        orbit_history[core_edge % HISTORY] = orbit_model;
        reset_history[core_edge % HISTORY] = reset_count;
    end

    // frame contents
    // Lanes 1 to 8 carry one bit of res_et each (EM ET 2^(lane - 1) at eta 2), so that res_et names the lanes
    // used. A saturated lane shows in res_flags[2], and lane 2's marked frames add 256 at eta 3.
    function automatic logic [127:0] towers_of(int lane, int orbit, int n);
        logic [127:0] towers;
        towers = '0;
        if (lane >= 1 && lane <= 8) towers[32 +: 16] = 16'(1 << (lane - 1));
        if (saturated_lanes[lane]) towers[64 +: 16] = 16'h00FF;
        if (lane == 2 && marked_orbits.exists(orbit)) towers[48 +: 16] = {8'd128, 8'd128};
        return towers;
    endfunction

    function automatic void frame_of(int lane, int orbit, int n, output logic [71:0] word_a,
                                     output logic [71:0] word_b);
        logic [127:0] towers;
        longint key;
        key = event_key(lane, orbit, n);
        if (special_a.exists(key)) begin
            word_a = special_a[key];
            word_b = special_b[key];
            return;
        end
        towers = towers_of(lane, orbit, n);
        word_a = {1'b1, n == 0, 1'b0, 5'(n), towers[63:0]};
        word_b = {1'b0, 7'd0, towers[127:64]};
        word_b[70:64] = crc7(word_a, word_b);
    endfunction

    function automatic logic [71:0] lane_word(int lane, int orbit, int count);
        logic [71:0] word_a, word_b;
        frame_of(lane, orbit, count / 2, word_a, word_b);
        return (count % 2 == 0) ? word_a : word_b;
    endfunction

    // lane clocks and words
    // Lane edge m launches the word of core edge m, less the lane's slip, (READ_DELAY - 4 + offset) T after it.
    // A lane with a jitter parity launches every edge m of that parity JITTER later.
    task automatic lane_edge(int lane, longint m);
        longint source;
        int count, orbit;
        logic [71:0] word;
        source = m - longint'(lane_slip[lane]);
        count = count_history[source % HISTORY];
        orbit = orbit_history[source % HISTORY];
        if (lane_stopped[lane]) begin
            if (!restart_at.exists(event_key(lane, orbit, count))) return;
            lane_stopped[lane] = 0;
            note($sformatf("case %0d, lane %0d clock restarts with word %0d of orbit %0d at %0.1f ns", test_case, lane,
                           count, orbit - round_first, $realtime));
        end
        rx_clk[lane] = 1'b1;
        word = lane_word(lane, orbit, count);
        if (slip_at.exists(event_key(lane, orbit, count))) begin
            slip_at.delete(event_key(lane, orbit, count));
            lane_slip[lane]++;
        end
        if (stop_at.exists(event_key(lane, orbit, count))) begin
            lane_stopped[lane] = 1;
            note($sformatf("case %0d, lane %0d clock stops after word %0d of orbit %0d at %0.1f ns", test_case, lane,
                           count, orbit - round_first, $realtime));
        end
        #(DATA_DELAY) rx_data[lane] = word;
        #(PERIOD / 2.0 - DATA_DELAY) rx_clk[lane] = 1'b0;
    endtask

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        initial begin
            longint m;
            real launch;
            rx_data[lane] = '0;
            wait (started);
            m = 0;
            forever begin
                launch = (real'(m) + 0.5) * PERIOD + lane_delay[lane]
                         + ((jitter_parity[lane] >= 0 && m % 2 == jitter_parity[lane]) ? JITTER : 0.0);
                if (launch > $realtime + 0.001) begin
                    #(launch - $realtime);
                    lane_edge(lane, m);
                end
                m++;
            end
        end
    end

    // expected lane use
    function automatic int energy_of(logic [10:0] used, int orbit, int n);
        logic [127:0] towers;
        int sum;
        sum = 0;
        for (int lane = 1; lane <= 8; lane++) begin
            if (used[lane]) begin
                towers = towers_of(lane, orbit, n);
                for (int eta = 2; eta <= 5; eta++) sum += int'(element_of(towers[16*eta +: 16]));
            end
        end
        return sum;
    endfunction

    function automatic logic saturation_of(logic [10:0] used, int orbit, int n);
        logic [127:0] towers;
        for (int lane = 0; lane < LANES; lane++) begin
            if (used[lane]) begin
                towers = towers_of(lane, orbit, n);
                for (int eta = 0; eta < 8; eta++) if (element_of(towers[16*eta +: 16]) == 10'd1023) return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic string lanes_text(logic [10:0] lanes);
        string text;
        text = "";
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", lane)};
        return (text == "") ? "none" : text;
    endfunction

    // Case 2 runs orbit 0, then four orbits for each restart: lane 2 stops after word B of crossing 1 (A), stays
    // stopped (B), restarts just before crossing 0 (C) and is searched again (D). A last orbit follows.
    function automatic int stop_phase(int local_orbit);
        if (local_orbit < 1 || local_orbit > 12) return -1;
        return (local_orbit - 1) % 4;
    endfunction

    // the outcomes allowed for one result, returns how many (0: not checked)
    function automatic int expected(int local_orbit, int n, output logic [1:0][10:0] used,
                                    output logic [1:0][1:0] flags, output bit flags_checked);
        used = '0;
        flags = '0;
        flags_checked = 1;
        if (local_orbit < 0 || (local_orbit == 0 && n == 0)) return 0;
        case (test_case)
            1: begin
                used[0] = window_lanes;
                flags[0] = {1'b0, window_lanes != ALL_LANES};
                return 1;
            end
            2: begin
                used[0] = ALL_LANES;
                used[1] = ALL_LANES & ~LANE_2;
                case (stop_phase(local_orbit))
                    0: begin
                        if (n <= 1) return 1;
                        used[0] = ALL_LANES & ~LANE_2;
                        flags[0] = (n == 2) ? 2'b11 : 2'b01;
                        return 1;
                    end
                    1: begin
                        used[0] = ALL_LANES & ~LANE_2;
                        flags[0] = 2'b01;
                        return 1;
                    end
                    2: begin
                        flags[1] = 2'b01;
                        return 2;
                    end
                    3: begin
                        flags[1] = 2'b01;
                        return (n == 0) ? 2 : 1;
                    end
                    default: return 1;
                endcase
            end
            3: begin
                used[0] = ALL_LANES;
                flags_checked = 0;
                return 1;
            end
            // Every lane is inside the windows of both delays, so every lane is used from crossing 1 on.
            4: begin
                if (n == 0 && read_delay_change.exists(local_orbit + round_first)) return 0;
                used[0] = ALL_LANES;
                return 1;
            end
            default: return 0;
        endcase
    endfunction

    // result check
    // The result loaded at core edge E is that of the read whose r was set at edge E - 11. Its frames were
    // launched from the edge READ_DELAY earlier, where c named their crossing. Reads in an abort gap that
    // applies a write of READ_DELAY are not checked.
    function automatic void check_result();
        longint read_edge, frame_edge;
        int read_count, frame_count, frame_orbit, local_orbit, n, bcn, alternatives, want_et, read_delay;
        logic [1:0][10:0] used;
        logic [1:0][1:0] flags;
        bit flags_checked, match;
        logic want_saturation;
        string expectation;
        read_edge = core_edge - 11;
        if (read_edge < 0) return;
        read_delay = delay_history[read_edge % HISTORY];
        if (read_delay < 0) return;
        frame_edge = read_edge - read_delay;
        if (frame_edge < 0) return;
        frame_orbit = orbit_history[frame_edge % HISTORY];
        if (frame_orbit < 0 || reset_history[frame_edge % HISTORY] != reset_count || test_case == 0) return;
        read_count = count_history[read_edge % HISTORY];
        frame_count = count_history[frame_edge % HISTORY];
        bcn = ((read_count - read_delay + PHASES) % PHASES) / 2;
        local_orbit = frame_orbit - round_first;
        n = frame_count / 2;
        if (res_bcn != 12'(bcn) || frame_count % 2 != 0) begin
            fail($sformatf("%s: res_bcn %0d where the bench's timeline reads crossing %0d (frame word %0d)", section,
                           res_bcn, bcn, frame_count));
            return;
        end
        alternatives = expected(local_orbit, n, used, flags, flags_checked);
        if (alternatives == 0) return;
        checked++;
        match = 0;
        expectation = "";
        for (int choice = 0; choice < alternatives; choice++) begin
            want_et = energy_of(used[choice], frame_orbit, n);
            want_saturation = saturation_of(used[choice], frame_orbit, n);
            if (res_et == 16'(want_et) && res_flags[2] == want_saturation
                && (!flags_checked || res_flags[1:0] == flags[choice])) match = 1;
            expectation = {expectation, (choice > 0) ? " or " : "", $sformatf("res_et %0d res_flags[2] %0d", want_et,
                           want_saturation), flags_checked ? $sformatf(" res_flags[1:0] %02b", flags[choice]) : "",
                           $sformatf(" (lanes %s)", lanes_text(used[choice]))};
        end
        if (test_case == 2 && stop_phase(local_orbit) == 2) begin
            restart_results++;
            if (res_et[1]) restart_used++;
        end
        if (!match)
            fail($sformatf("%s: orbit %0d crossing %0d (res_bcn %0d): res_et %0d res_flags %04b, expected %s",
                           section, local_orbit, n, res_bcn, res_et, res_flags, expectation), 1);
    endfunction

    always @(negedge core_clk) begin
        if (started && rst_n && res_valid === 1'b1) check_result();
    end

    // readout link
    function automatic void take_record(logic [63:0] record);
        int tag;
        tag = int'(record[47:32]);
        if (record[63:60] != 4'hB) begin
            fail($sformatf("%s: link word %016h is no read-back record", section, record));
        end else if (!readback_addr.exists(tag) || readback_seen[tag]) begin
            fail($sformatf("%s: unexpected read-back record %016h (address 0x%02h, tag 0x%04h, value 0x%08h)",
                           section, record, record[55:48], record[47:32], record[31:0]));
        end else begin
            readback_seen[tag] = 1;
            if (record[55:48] != readback_addr[tag] || record[31:0] != readback_value[tag])
                fail($sformatf("%s: read-back of 0x%02h (tag 0x%04h) returned 0x%08h at 0x%02h, expected 0x%08h",
                               section, readback_addr[tag], tag, record[31:0], record[55:48], readback_value[tag]));
            else
                note($sformatf("%s: read-back of 0x%02h (tag 0x%04h) returned 0x%08h", section, record[55:48],
                               tag, record[31:0]));
        end
    endfunction

    always @(negedge ro_clk) begin
        if (!started || !ro_rst_n || !rst_n) begin
            link_count = 0;
        end else if (ro_frame) begin
            link_word = {link_word[47:0], ro_data};
            link_count++;
            if (link_count == 4) begin
                take_record(link_word);
                link_count = 0;
            end
        end
    end

    // commands and configuration frames
    function automatic logic [63:0] write_command(logic [7:0] addr, logic [15:0] tag, logic [31:0] data);
        return {4'd1, 4'd0, addr, tag, data};
    endfunction

    function automatic logic [63:0] read_command(logic [7:0] addr, logic [15:0] tag);
        return {4'd2, 4'd0, addr, tag, 32'd0};
    endfunction

    function automatic void set_frame(int lane, int orbit, int n, logic [71:0] word_a, logic [71:0] word_b);
        special_a[event_key(lane, orbit, n)] = word_a;
        special_b[event_key(lane, orbit, n)] = word_b;
    endfunction

    function automatic void send_config(int orbit, int n, logic [63:0] first, logic [63:0] second);
        logic [71:0] word_a, word_b;
        word_a = {1'b1, n == 0, 1'b1, 5'(n), first};
        word_b = {1'b0, 7'd0, second};
        word_b[70:64] = crc7(word_a, word_b);
        set_frame(0, orbit, n, word_a, word_b);
    endfunction

    function automatic void expect_readback(logic [15:0] tag, logic [7:0] addr, logic [31:0] value);
        readback_addr[int'(tag)] = addr;
        readback_value[int'(tag)] = value;
        readback_seen[int'(tag)] = 0;
    endfunction

    // sequencing
    task automatic block_reset();
        @(negedge core_clk);
        rst_n = 1'b0;
        ro_rst_n = 1'b0;
        rx_rst_n = '0;
        reset_count++;

        // keep the frames sent before the round's first bc0 clear of crossing 0
        orbit_model = -1;
        count_model = 6000;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay[lane] = (real'(READ_DELAY - 4) + lane_offset[lane]) * PERIOD;
            lane_slip[lane] = 0;
            lane_stopped[lane] = 0;
        end
        read_delay_change.delete();
        read_delay_now = READ_DELAY;
        read_delay_settling = 0;
        repeat (12) @(negedge core_clk);
        rst_n = 1'b1;
        ro_rst_n = 1'b1;
        rx_rst_n = '1;

        // let every receiver lock
        repeat (48) @(negedge core_clk);
        round_first = orbit_count + 1;
    endtask

    // bc0 is sampled at an edge after which c is odd, so that c runs from phase B into crossing 0
    task automatic start_orbit();
        while (count_model % 2 != 0) @(negedge core_clk);
        bc0 = 1'b1;
        @(negedge core_clk);
        bc0 = 1'b0;
    endtask

    task automatic run_orbits(int count);
        repeat (count) begin
            start_orbit();
            do @(negedge core_clk); while (count_model != 2 * ORBIT - 2);
        end
    endtask

    // run on past the last orbit, then wait for the read-back records due
    task automatic finish_round();
        bit waiting;
        repeat (60) @(negedge core_clk);
        for (int cycle = 0; cycle < 400; cycle++) begin
            waiting = 0;
            foreach (readback_seen[tag]) if (!readback_seen[tag]) waiting = 1;
            if (!waiting) break;
            @(negedge core_clk);
        end
        foreach (readback_seen[tag])
            if (!readback_seen[tag])
                fail($sformatf("%s: read-back of 0x%02h (tag 0x%04h) never arrived", section, readback_addr[tag], tag));
        readback_addr.delete();
        readback_value.delete();
        readback_seen.delete();
    endtask

    function automatic void in_window_offsets();
        for (int lane = 0; lane < LANES; lane++) lane_offset[lane] = -1.6 - 0.09 * real'(lane);
    endfunction

    function automatic string offsets_text(logic [10:0] lanes);
        string text;
        text = "";
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
                text = {text, (text == "") ? "" : ", ", $sformatf("%0d at %+0.2f T", lane, lane_offset[lane])};
        return text;
    endfunction

    function automatic void begin_section(string name);
        section = name;
        section_errors = 0;
        section_results = 0;
        section_checked = checked;
    endfunction

    function automatic void end_section();
        if (checked - section_checked < ORBIT / 2)
            fail($sformatf("%s: only %0d results checked", section, checked - section_checked));
        note($sformatf("%s: %0d results checked, %0d errors, %0d of them failing results", section,
                       checked - section_checked, section_errors, section_results));
    endfunction

    // one round of case 1: every lane outside the window must stay unused after each crossing-0 search, every
    // lane inside it used, and LANE_STATUS must read the lanes inside
    task automatic late_round(string name, logic [10:0] outside);
        begin_section($sformatf("case 1 %s", name));
        window_lanes = ALL_LANES & ~outside;
        note($sformatf("%s: lanes %s from the late edge of the window; lanes %s inside", section,
                       offsets_text(outside), lanes_text(window_lanes)));
        block_reset();
        for (int orbit = 0; orbit < 2; orbit++) begin
            send_config(round_first + orbit, 10, read_command(8'h20, 16'hA100 + 16'(orbit)), 64'd0);
            expect_readback(16'hA100 + 16'(orbit), 8'h20, {21'd0, window_lanes});
        end
        run_orbits(3);
        finish_round();
        end_section();
    endtask

    task automatic case_late_lanes();
        test_case = 1;
        saturated_lanes = 11'h200;
        note("case 1, late lanes: lane 9 saturates eta 4, lanes 1 to 8 each give one bit of res_et");

        // lane 7 at 2.26 T and lane 9 at 2.71 T past the late edge
        in_window_offsets();
        lane_offset[7] = 2.26;
        lane_offset[9] = 2.71;
        late_round("round 1", 11'h280);

        // late sweep from just past the late edge to about 4 T past it
        in_window_offsets();
        lane_offset[1] = 0.10;
        lane_offset[2] = 0.60;
        lane_offset[3] = 1.30;
        lane_offset[4] = 1.80;
        lane_offset[5] = 2.40;
        lane_offset[6] = 2.90;
        lane_offset[7] = 3.50;
        lane_offset[8] = 3.95;
        late_round("round 2", 11'h1FE);

        // early offsets just past the early edge, two lanes well inside, more late offsets
        in_window_offsets();
        lane_offset[1] = EARLY_EDGE - 0.10;
        lane_offset[2] = EARLY_EDGE - 0.45;
        lane_offset[3] = EARLY_EDGE - 0.80;
        lane_offset[4] = EARLY_EDGE / 2.0 - 0.15;
        lane_offset[5] = -0.55;
        lane_offset[6] = 0.35;
        lane_offset[7] = 2.05;
        lane_offset[8] = 2.65;
        late_round("round 3", 11'h1CE);
    endtask

    // restart word: the last word A launched at least j crossings before the crossing-0 read of its orbit
    function automatic int restart_word(int restart);
        return 2 * int'($floor((5.0 - lane_offset[2] - 2.0 * real'(restart)) / 2.0));
    endfunction

    task automatic case_stopped_clock();
        int base;
        test_case = 2;
        saturated_lanes = '0;
        window_lanes = ALL_LANES;
        in_window_offsets();
        begin_section("case 2 orbit 0");
        note($sformatf("case 2, stale frames: lane 2 at %+0.2f T, frames written before each stop add 256 to res_et",
                       lane_offset[2]));
        block_reset();
        marked_orbits.delete();
        for (int restart = 1; restart <= 3; restart++) begin
            base = round_first + 1 + 4 * (restart - 1);
            marked_orbits[base] = 1;
            stop_at[event_key(2, base, 5)] = 1;
            restart_at[event_key(2, base + 2, restart_word(restart))] = 1;
            send_config(base + 1, 10, read_command(8'h20, 16'hA200 + 16'(restart)), 64'd0);
            expect_readback(16'hA200 + 16'(restart), 8'h20, {21'd0, ALL_LANES & ~LANE_2});
        end
        send_config(round_first + 12, 10, read_command(8'h20, 16'hA2FF), 64'd0);
        expect_readback(16'hA2FF, 8'h20, {21'd0, ALL_LANES});

        // orbit 0 aligns every lane
        run_orbits(1);
        end_section();
        for (int restart = 1; restart <= 3; restart++) begin
            begin_section($sformatf("case 2 restart %0d", restart));
            note($sformatf({"%s: stop after the write of word B of crossing 1 in orbit %0d, restart at word %0d ",
                            "of orbit %0d, %0d crossing(s) before its read of crossing 0"}, section,
                           1 + 4 * (restart - 1), restart_word(restart), 3 + 4 * (restart - 1), restart));
            restart_used = 0;
            restart_results = 0;
            run_orbits(4);
            note($sformatf("%s: lane 2 used in %0d of %0d results of the orbit of the restart", section, restart_used,
                           restart_results));
            end_section();
        end
        begin_section("case 2 last orbit");
        run_orbits(1);
        finish_round();
        end_section();
    endtask

    // Lane 0 sends word B of crossing n twice. The towers of crossings n + 1 and n + 2 are chosen so that the
    // misframed pair (B of n + 1, A of n + 2) has B[69] = 1, a correct CRC and the given command in B[63:0].
    function automatic void plan_slip(int orbit, int n, logic [63:0] command);
        logic [71:0] a0, b0, a1, b1, a2, b2;
        bit found;
        frame_of(0, orbit, n, a0, b0);
        found = 0;
        for (int value = 0; value < 128 && !found; value++) begin
            a1 = {1'b1, 1'b0, 1'b0, 5'(n + 1), 48'd0, 16'(value)};
            b1 = {1'b0, 7'd0, command};
            b1[70:64] = crc7(a1, b1);
            // the pair before it must not pass as a configuration frame either
            found = b1[69] && !(b0[69] && crc7(b0, a1) == a1[70:64]);
        end
        if (!found) fail($sformatf("%s: no towers give B[69] = 1 in crossing %0d", section, n + 1));
        found = 0;
        for (int value = 0; value < 16384 && !found; value++) begin
            a2 = {1'b1, 1'b0, 1'b0, 5'(n + 2), 32'd0, 9'd0, 7'(value >> 7), 9'd0, 7'(value)};
            found = crc7(b1, a2) == a2[70:64];
        end
        if (!found) fail($sformatf("%s: no towers give a correct CRC over the misframed pair", section));
        b2 = {1'b0, 7'd0, 64'd0};
        b2[70:64] = crc7(a2, b2);
        set_frame(0, orbit, n + 1, a1, b1);
        set_frame(0, orbit, n + 2, a2, b2);
        slip_at[event_key(0, orbit, 2 * n + 1)] = 1;
        note($sformatf("%s: slip after word B of crossing %0d; pair (%018h, %018h), B[69] %0d, CRC %02h against %02h",
                       section, n, b1, a2, b1[69], crc7(b1, a2), a2[70:64]));
    endfunction

    // a frame with bit 71 of word A at 0 or of word B at 1, A[69] = 1 and a correct CRC
    function automatic void plan_bad_frame(int orbit, int n, logic bit_a, logic bit_b, logic [63:0] first,
                                           logic [63:0] second);
        logic [71:0] word_a, word_b;
        word_a = {bit_a, n == 0, 1'b1, 5'(n), first};
        word_b = {bit_b, 7'd0, second};
        word_b[70:64] = crc7(word_a, word_b);
        set_frame(0, orbit, n, word_a, word_b);
        note($sformatf("%s: frame (%018h, %018h) in crossing %0d", section, word_a, word_b, n));
    endfunction

    task automatic case_slipped_lane();
        test_case = 3;
        saturated_lanes = '0;
        window_lanes = ALL_LANES;
        in_window_offsets();

        // each slip moves lane 0 one period later
        lane_offset[0] = EARLY_EDGE + 0.6;
        note($sformatf("case 3, slipped lane 0: lane 0 at %+0.2f T, no command may run", lane_offset[0]));
        block_reset();

        // a real write of 0x3C, then each fault in an orbit of its own and a read-back of ETA_MASK after it
        send_config(round_first, 6, write_command(8'h04, 16'h3C3C, 32'h3C), read_command(8'h04, 16'hE000));
        expect_readback(16'hE000, 8'h04, 32'h3C);
        for (int fault = 1; fault <= 4; fault++) begin
            send_config(round_first + 2 * fault, 20, read_command(8'h04, 16'hE000 + 16'(fault)),
                        write_command(8'h04, 16'h3C3C, 32'h3C));
            expect_readback(16'hE000 + 16'(fault), 8'h04, 32'h3C);
        end

        begin_section("case 3 slip 1");
        plan_slip(round_first + 1, 8, read_command(8'h21, 16'h5A5A));
        run_orbits(3);
        end_section();

        begin_section("case 3 slip 2");
        plan_slip(round_first + 3, 8, write_command(8'h04, 16'h0481, 32'h81));
        run_orbits(2);
        end_section();

        begin_section("case 3 A[71] = 0");
        plan_bad_frame(round_first + 5, 8, 1'b0, 1'b0, write_command(8'h04, 16'h7100, 32'h81),
                       read_command(8'h21, 16'h7101));
        run_orbits(2);
        end_section();

        begin_section("case 3 B[71] = 1");
        plan_bad_frame(round_first + 7, 8, 1'b1, 1'b1, write_command(8'h04, 16'h7200, 32'h81),
                       read_command(8'h21, 16'h7201));
        run_orbits(2);
        end_section();

        begin_section("case 3 last orbit");
        run_orbits(1);
        finish_round();
        end_section();
    endtask

    // Case 4: lanes 3 and 8 sit 0.01 T (0.125 ns) before a core edge, and every other edge of each comes JITTER
    // later, just after the core edge: lane 8 on even edges, lane 3 on odd ones. Their synchronized pointers then
    // advance by 1, 0, 2, 0, 2 ... in successive core cycles, and by at least one over any two. A configuration
    // frame in the abort gap writes READ_DELAY = 15, in command A or in command B, which is applied a cycle
    // later. Lowering the delay by one makes r step by two once; when it steps from an even value, two reads of
    // word A come one core cycle apart, and when the frame is late in the gap they are the last two before the
    // crossing-0 read. Every lane is inside the read windows of 16 and 15, so every lane must be used from
    // crossing 1 of the next orbit on. The next orbit reads LANE_STATUS and writes READ_DELAY = 16 back, early in
    // the following gap. The frames of crossings 38 to 41 are read as crossings 3558 to 3561.
    localparam int DELAY_TRIALS = 8;

    function automatic int trial_crossing(int trial);
        return 38 + trial / 2;
    endfunction

    task automatic case_read_delay_write();
        int orbit, crossing;
        logic [63:0] command;
        test_case = 4;
        saturated_lanes = '0;
        window_lanes = ALL_LANES;
        in_window_offsets();
        lane_offset[3] = -3.01;
        lane_offset[8] = -3.01;
        jitter_parity[3] = 1;
        jitter_parity[8] = 0;
        note($sformatf({"case 4, READ_DELAY writes in the abort gap: lanes 3 and 8 at %+0.2f T, every other edge ",
                        "%0.2f ns later"}, lane_offset[8], JITTER));
        begin_section("case 4 orbit 0");
        block_reset();
        for (int trial = 0; trial < DELAY_TRIALS; trial++) begin
            orbit = round_first + 2 * trial;
            crossing = trial_crossing(trial);
            command = write_command(8'h00, 16'h4D00 + 16'(trial), 32'd15);
            if (trial % 2 == 0) send_config(orbit, crossing, command, read_command(8'h01, 16'hD500 + 16'(trial)));
            else send_config(orbit, crossing, read_command(8'h01, 16'hD500 + 16'(trial)), command);
            expect_readback(16'hD500 + 16'(trial), 8'h01, 32'h7FF);
            read_delay_change[orbit + 1] = 15;
            send_config(orbit + 1, 10, read_command(8'h20, 16'hD400 + 16'(trial)),
                        write_command(8'h00, 16'h4D10, 32'd16));
            expect_readback(16'hD400 + 16'(trial), 8'h20, {21'd0, ALL_LANES});
            read_delay_change[orbit + 2] = 16;
        end
        run_orbits(1);
        end_section();
        for (int trial = 0; trial < DELAY_TRIALS; trial++) begin
            begin_section($sformatf("case 4 write in command %s of crossing %0d", (trial % 2 == 0) ? "A" : "B",
                                    3520 + trial_crossing(trial)));
            note($sformatf("%s: frame of crossing %0d of orbit %0d writes READ_DELAY = 15", section,
                           trial_crossing(trial), 2 * trial));
            run_orbits(2);
            end_section();
        end
        begin_section("case 4 last orbit");
        run_orbits(1);
        finish_round();
        end_section();
        jitter_parity[3] = -1;
        jitter_parity[8] = -1;
    endtask

    // watchdog
    initial begin
        #2_000_000;
        $display("LANE FAULTS FAIL depth %0d: watchdog expired at %0.1f ns", DEPTH, $realtime);
        $finish;
    end

    // main sequence
    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_offset[lane] = -1.6;
            lane_delay[lane] = (real'(READ_DELAY - 4) + lane_offset[lane]) * PERIOD;
            lane_slip[lane] = 0;
            lane_stopped[lane] = 0;
            jitter_parity[lane] = -1;
        end
        window_lanes = ALL_LANES;
        saturated_lanes = '0;
        note($sformatf("BUFFER_DEPTH %0d, READ_DELAY %0d, orbits of %0d crossings started by bc0", DEPTH, READ_DELAY,
                       ORBIT));
        started = 1;

        case_late_lanes();
        case_stopped_clock();
        case_slipped_lane();
        case_read_delay_write();
        if (errors == 0) $display("LANE FAULTS PASS depth %0d", DEPTH);
        else $display("LANE FAULTS FAIL depth %0d: %0d errors", DEPTH, errors);
        $finish;
    end

endmodule
