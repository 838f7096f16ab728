// ============================================================================
// cwm_tb.sv : self-checking top-level testbench of cwm
// ============================================================================

`timescale 1ns/1ps

module cwm_tb;

    import cwm_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Bench sizes and codes
    // ------------------------------------------------------------------------
    localparam int BEAT_SLOTS       = 16384;
    localparam int PACKET_SLOTS     = 4096;
    localparam int FRAME_SLOTS      = 16384;
    localparam int BYTE_SLOTS       = 1 << 21;
    localparam int CELL_SLOTS       = 65536;
    localparam int RECORD_SLOTS     = 512;
    localparam int SYMBOL_SLOTS     = 64;
    localparam int PATTERNS         = 8;
    localparam int CHANGE_SLOTS     = 1024;

    localparam int FRAME_EXPECTED   = 0;
    localparam int FRAME_DROPPABLE  = 1;
    localparam int FRAME_DROPPED    = 2;
    localparam int FRAME_REJECTED   = 3;

    localparam int FRAME_PENDING    = 0;
    localparam int FRAME_CONSUMED   = 1;
    localparam int FRAME_SKIPPED    = 2;
    localparam int FRAME_LOST       = 3;

    localparam int MODE_IDLE        = 0;
    localparam int MODE_SEEK        = 1;
    localparam int MODE_RUN         = 2;

    localparam int MARK_NONE        = 0;
    localparam int MARK_IDLE        = 1;
    localparam int MARK_SEEK_NEW    = 2;
    localparam int MARK_SEEK_ZERO   = 3;
    localparam int MARK_SEEK_KEEP   = 4;
    localparam int MARK_FRAMES_LOST = 5;

    localparam int OPEN_WAIT        = 0;
    localparam int OPEN_DONE        = 1;
    localparam int OPEN_DROP_CELL   = 2;
    localparam int OPEN_GAP         = 3;

    localparam int READY_HIGH       = 0;
    localparam int READY_RANDOM     = 1;
    localparam int READY_LOW        = 2;

    localparam int OPCODE_SETTINGS  = 1;
    localparam int OPCODE_MAP       = 2;
    localparam int OPCODE_TABLE     = 3;
    localparam int OPCODE_STATUS    = 4;

    localparam int STUFFING         = 8'hFF;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        clk_core;
    logic        scan_clk;
    logic        sync;
    logic        core_rst_n;
    logic        d2_rst_n;
    logic        d4_rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    logic        in_first;
    logic        in_last;
    logic [2:0]  in_bytes;
    logic [1:0]  in_channel;
    logic [1:0]  in_profile;
    logic        in_config;

    logic        eg_valid;
    logic        eg_ready;
    logic [1:0]  eg_channel;
    logic        eg_symbol_start;
    logic [47:0] eg_i;
    logic [47:0] eg_q;
    logic [3:0]  eg_pilot;
    logic [3:0]  eg_excluded;

    logic        ncp_valid;
    logic        ncp_ready;
    logic [47:0] ncp_record;

    cwm dut (
        .clk_core        (clk_core),
        .scan_clk        (scan_clk),
        .sync            (sync),
        .core_rst_n      (core_rst_n),
        .d2_rst_n        (d2_rst_n),
        .d4_rst_n        (d4_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_first        (in_first),
        .in_last         (in_last),
        .in_bytes        (in_bytes),
        .in_channel      (in_channel),
        .in_profile      (in_profile),
        .in_config       (in_config),
        .eg_valid        (eg_valid),
        .eg_ready        (eg_ready),
        .eg_channel      (eg_channel),
        .eg_symbol_start (eg_symbol_start),
        .eg_i            (eg_i),
        .eg_q            (eg_q),
        .eg_pilot        (eg_pilot),
        .eg_excluded     (eg_excluded),
        .ncp_valid       (ncp_valid),
        .ncp_ready       (ncp_ready),
        .ncp_record      (ncp_record)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    // run control
    string       test_name;
    int unsigned random_state;
    longint      cycle;
    longint      watchdog_limit;
    int          error_count;
    int          error_limit;
    int          minimum_codewords;
    real         half_period;
    bit          verbose;

    // divider phase, by the core edge that sampled sync high
    longint      sync_edge;
    longint      previous_sync_edge;
    longint      check_from;
    longint      exempt_from;
    longint      exempt_to;
    logic        last_in_ready;
    logic [107:0] last_egress;
    logic [48:0] last_pointer;
    int          in_ready_changes;
    int          egress_changes;
    int          pointer_changes;

    // reset windows
    longint      ingress_blocked_from;
    longint      ingress_blocked_to;
    string       ingress_blocked_cause;
    longint      egress_blocked_from;
    longint      egress_blocked_to;
    longint      quiet_from;
    longint      quiet_to;
    longint      reset_release_edge;

    // ingress driver
    logic [63:0] beat_data    [BEAT_SLOTS];
    logic [2:0]  beat_bytes   [BEAT_SLOTS];
    logic [1:0]  beat_channel [BEAT_SLOTS];
    logic [1:0]  beat_profile [BEAT_SLOTS];
    bit          beat_first   [BEAT_SLOTS];
    bit          beat_last    [BEAT_SLOTS];
    bit          beat_config  [BEAT_SLOTS];
    int          beat_frame   [BEAT_SLOTS];
    int          beat_packet  [BEAT_SLOTS];
    longint      beat_not_before [BEAT_SLOTS];
    int          beat_head;
    int          beat_tail;
    bit          beat_offered;
    bit          ingress_fire;
    int          ingress_idle_percent;

    // configuration packets
    longint      packet_last_accept  [PACKET_SLOTS];
    int          packet_count;
    longint      config_last_edge;

    // frames and the byte stream of each queue
    int          frame_queue        [FRAME_SLOTS];
    int          frame_length       [FRAME_SLOTS];
    int          frame_base         [FRAME_SLOTS];
    int          frame_kind         [FRAME_SLOTS];
    int          frame_state        [FRAME_SLOTS];
    int          frame_next         [FRAME_SLOTS];
    longint      frame_first_accept [FRAME_SLOTS];
    longint      frame_last_accept  [FRAME_SLOTS];
    int          frame_count;
    string       frame_rule [int];
    logic [7:0]  frame_byte [BYTE_SLOTS];
    int          byte_count;

    int          queue_last        [16];
    int          queue_next        [16];
    int          queue_open        [16];
    int          queue_open_offset [16];
    int          queue_words       [16];
    bit          queue_resync      [16];

    // traffic
    bit          traffic_on;
    bit          traffic_droppable;
    int          traffic_profiles [4];
    int          traffic_profile  [4];
    int          traffic_chunk    [4];
    int          traffic_channel;
    int          traffic_queue_words;
    int          traffic_total_blocks;
    int          traffic_min_length;
    int          traffic_max_length;

    // egress handshakes
    int          eg_ready_mode;
    int          eg_ready_percent;
    int          ncp_ready_mode;
    int          ncp_ready_percent;

    // symbols as they arrive
    int          chan_position       [4];
    bit          chan_position_known [4];
    int          chan_ordinal        [4];
    bit          chan_time_resync    [4];
    int          active_symbol_channel;
    longint      symbol_start [4][SYMBOL_SLOTS];
    longint      symbol_end   [4][SYMBOL_SLOTS];
    int          beats_taken;

    // pacing
    bit          pace_on           [4];
    longint      pace_base_time    [4];
    int          pace_base_ordinal [4];
    int          pace_half         [4];
    bit          pace_tight;
    longint      pace_first_slack;
    bit          due_order_on;

    // cells in arrival order, with event markers among them
    int          cell_marker   [CELL_SLOTS];
    int          cell_channel  [CELL_SLOTS];
    int          cell_ordinal  [CELL_SLOTS];
    int          cell_position [CELL_SLOTS];
    bit          cell_known    [CELL_SLOTS];
    logic [11:0] cell_i        [CELL_SLOTS];
    logic [11:0] cell_q        [CELL_SLOTS];
    bit          cell_pilot    [CELL_SLOTS];
    bit          cell_excluded [CELL_SLOTS];
    longint      cell_time     [CELL_SLOTS];
    int          cell_event    [CELL_SLOTS];
    int          cell_gap      [CELL_SLOTS];
    int          cell_head;
    int          cell_tail;
    int          marker_pending [4];
    longint      marker_time    [4];
    longint      blocked_since;

    // Gaps in the eg_ beats of a symbol. Inside a symbol the mapper stalls
    // only at the first cell after a codeword's end, so with eg_ready high a
    // gap anywhere else is an error.
    longint      beat_previous [4];
    longint      eg_ready_low_edge;
    bit          gap_open      [4];
    int          gap_position  [4];
    int          gap_ordinal   [4];
    int          gap_length    [4];
    int          end_position  [4];
    int          end_ordinal   [4];
    int          gaps_excused;

    // codeword records by channel
    logic [47:0] record_data    [4][RECORD_SLOTS];
    int          record_seq     [4][RECORD_SLOTS];
    int          record_event   [4][RECORD_SLOTS];
    int          record_pattern [4][RECORD_SLOTS];
    int          record_table   [4][RECORD_SLOTS];
    longint      record_time    [4][RECORD_SLOTS];
    int          record_head [4];
    int          record_tail [4];
    int          record_seq_next;
    int          last_open_seq;
    int          event_count;

    // codeword assembly
    int          chan_mode    [4];
    int          chan_event   [4];
    bit          offset_known [4];
    int          offset       [4];
    bit          offset_zero  [4];
    bit          cw_open      [4];
    logic [0:CODEWORD_BITS-1] cw_bits [4];
    int          cw_count     [4];
    logic [47:0] cw_record    [4];
    int          cw_pattern   [4];
    int          cw_table     [4];
    longint      cw_record_time [4];
    int          cw_last_profile [4];
    logic [7:0]  payload [PAYLOAD_BYTES];

    // maps and code tables
    logic [255:0] pattern_rows [PATTERNS * 64];
    int           map_pattern  [4][4];
    logic [27:0]  table_a [TABLE_WORDS];
    logic [27:0]  table_b [TABLE_WORDS];
    int           table_group_count   [2][GROUPS];
    int           table_group_address [2][GROUPS][MAX_ADDRESSES];
    int           table_in_use;

    // How each table's words were written, for its parity errors, and the
    // map rows whose packets were taken just before a core reset, by queue
    // and row
    string        table_history [2];
    bit           map_reset_row [16][64];
    bit           cw_reset_rows [4];

    // configuration as the bench has set it
    bit          chan_enabled  [4];

    // status records
    int          status_count [8];
    int          status_value [8];

    // results
    int          codewords_checked;
    int          codewords_stuffed;
    int          codewords_by_table   [2];
    int          codewords_by_pattern [PATTERNS];
    longint      stuffing_bytes_seen;
    int          droppable_skips;
    int          profile_changes;
    longint      profile_change_time [CHANGE_SLOTS];
    int          cells_ignored;
    int          records_stale;

    // wait of an offered beat for in_ready, in core cycles
    longint      offer_edge;
    longint      offer_wait_longest;

    // codewords of each channel in mapping order
    localparam int LOG_SLOTS = 256;
    int          log_count   [4];
    int          log_profile [4][LOG_SLOTS];
    bit          log_stuffed [4][LOG_SLOTS];
    longint      log_end     [4][LOG_SLOTS];
    longint      log_record  [4][LOG_SLOTS];
    longint      cw_end_time [4];
    int          frame_codeword [FRAME_SLOTS];

    // eg_ beats of one channel that must follow each other on every clk_d4
    // edge
    int          watch_channel;
    longint      watch_from;
    int          watch_skip;
    int          watch_left;
    int          watch_checked;
    longint      watch_last;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    task automatic error(input string message);
        error_count++;
        $display("ERROR %0d at cycle %0d (%0.3f ns): %s", error_count, cycle, $realtime, message);
        if (error_count >= error_limit) begin
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
            $finish;
        end
    endtask

    task automatic note(input string message);
        $display("note at cycle %0d: %s", cycle, message);
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    function automatic int random_below(input int limit);
        random_state = xorshift(random_state);
        return int'(random_state % $unsigned(limit));
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic logic [63:0] random_word();
        logic [63:0] word;
        random_state = xorshift(random_state);
        word[31:0] = random_state;
        random_state = xorshift(random_state);
        word[63:32] = random_state;
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Divider phase
    // ------------------------------------------------------------------------
    // The core edge that samples sync high is edge 0, and both divided clocks
    // rise on edge 2. Edges before that follow the previous sync.
    function automatic longint phase_reference(input longint edge_index);
        if (previous_sync_edge >= 0 && edge_index < sync_edge + 2) begin
            return previous_sync_edge;
        end
        return sync_edge;
    endfunction

    function automatic bit d2_edge(input longint edge_index);
        longint reference;
        reference = phase_reference(edge_index);
        return reference >= 0 && edge_index >= reference + 2 && (edge_index - reference) % 2 == 0;
    endfunction

    function automatic bit d4_edge(input longint edge_index);
        longint reference;
        reference = phase_reference(edge_index);
        return reference >= 0 && edge_index >= reference + 2 && (edge_index - reference) % 4 == 2;
    endfunction

    // in_ready falls at the fourth core edge after core_rst_n falls when the
    // second is a clk_d2 edge, else at the fifth, and with it the frame path
    // enters the core reset. A beat may still transfer at that edge. Edge 1
    // is the first edge after the fall.
    function automatic longint core_ready_fall(input longint first_edge);
        return d2_edge(first_edge + 1) ? first_edge + 3 : first_edge + 4;
    endfunction

    // With d2_rst_n it falls at the second clk_d2 edge after the fall.
    function automatic longint d2_ready_fall(input longint first_edge);
        return d2_edge(first_edge) ? first_edge + 2 : first_edge + 3;
    endfunction

    function automatic bit in_window(input longint edge_index, input longint from, input longint to);
        return from >= 0 && edge_index >= from && edge_index <= to;
    endfunction

    function automatic longint period_floor(input int channel);
        return longint'(pace_half[channel] / 2);
    endfunction

    // ------------------------------------------------------------------------
    // Clock and edge count
    // ------------------------------------------------------------------------
    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        half_period = period_ns / 2.0;
        clk_core = 1'b0;
        forever begin
            #(half_period) clk_core = ~clk_core;
        end
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Port engine
    // ------------------------------------------------------------------------
    // Every port is sampled and driven half a core cycle after the edge, so a
    // value read here is the one the design takes at the next edge.
    always @(negedge clk_core) begin
        check_transitions();
        run_ingress();
        run_egress();
        if (cell_head != cell_tail) begin
            process_cells();
        end
        if (cycle >= watchdog_limit) begin
            $display("ERROR at cycle %0d: watchdog, run %s did not finish", cycle, test_name);
            $display("BENCH FAIL: watchdog in run %s", test_name);
            $finish;
        end
    end

    task automatic check_transitions();
        logic [107:0] egress_now;
        logic [48:0]  pointer_now;
        egress_now = {eg_valid, eg_channel, eg_symbol_start, eg_i, eg_q, eg_pilot, eg_excluded};
        pointer_now = {ncp_valid, ncp_record};
        if (check_from >= 0 && cycle >= check_from && !in_window(cycle, exempt_from, exempt_to)) begin
            if (in_ready !== last_in_ready && !d2_edge(cycle)) begin
                error($sformatf("in_ready changed on core edge %0d, which is not a clk_d2 edge (sync edge %0d)",
                                cycle, sync_edge));
            end
            if (egress_now !== last_egress && !d4_edge(cycle)) begin
                error($sformatf("eg_ outputs changed on core edge %0d, which is not a clk_d4 edge (sync edge %0d)",
                                cycle, sync_edge));
            end
            if (pointer_now !== last_pointer && !d4_edge(cycle)) begin
                error($sformatf("ncp_ outputs changed on core edge %0d, which is not a clk_d4 edge (sync edge %0d)",
                                cycle, sync_edge));
            end
        end
        if (reset_release_edge >= 0 && cycle > reset_release_edge + 16) begin
            if ($isunknown({in_ready, eg_valid, ncp_valid})) begin
                error($sformatf("unknown handshake output: in_ready %b eg_valid %b ncp_valid %b",
                                in_ready, eg_valid, ncp_valid));
            end
        end
        in_ready_changes += in_ready !== last_in_ready;
        egress_changes += egress_now !== last_egress;
        pointer_changes += pointer_now !== last_pointer;
        last_in_ready = in_ready;
        last_egress = egress_now;
        last_pointer = pointer_now;
    endtask

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    task automatic run_ingress();
        if (d2_edge(cycle)) begin
            if (ingress_fire) begin
                accept_beat(cycle);
            end
            ingress_fire = 0;
            drive_ingress();
        end
        if (d2_edge(cycle + 1)) begin
            ingress_fire = in_valid === 1'b1 && in_ready === 1'b1;
            if (in_ready === 1'b1 && in_window(cycle + 1, ingress_blocked_from, ingress_blocked_to)) begin
                error($sformatf("in_ready is high at core edge %0d, with in_valid %b, while the logic behind the ingress is in reset (%s)",
                                cycle + 1, in_valid, ingress_blocked_cause));
            end
            if (in_ready === 1'b1 && config_last_edge >= 0 && cycle + 1 == config_last_edge + 2) begin
                error($sformatf("in_ready is high at the clk_d2 edge %0d right after the last beat of a configuration packet (edge %0d); it must be low for one clk_d2 cycle after every configuration packet (specification section 3.1)",
                                cycle + 1, config_last_edge));
            end
        end
    endtask

    task automatic accept_beat(input longint edge_index);
        int slot;
        slot = beat_head % BEAT_SLOTS;
        if (beat_frame[slot] >= 0) begin
            if (beat_first[slot]) begin
                frame_first_accept[beat_frame[slot]] = edge_index;
            end
            if (beat_last[slot]) begin
                frame_last_accept[beat_frame[slot]] = edge_index;
            end
        end
        if (beat_packet[slot] >= 0) begin
            if (beat_last[slot]) begin
                packet_last_accept[beat_packet[slot]] = edge_index;
                config_last_edge = edge_index;
            end
        end
        if (edge_index - offer_edge - 2 > offer_wait_longest) begin
            offer_wait_longest = edge_index - offer_edge - 2;
        end
        beat_head++;
        beat_offered = 0;
    endtask

    // A beat once offered stays until it is taken. Between beats the inputs
    // carry noise, which the design must ignore.
    task automatic drive_ingress();
        int slot;
        if (beat_offered) begin
            return;
        end
        slot = beat_head % BEAT_SLOTS;
        if (beat_head != beat_tail && cycle >= beat_not_before[slot] && random_below(100) >= ingress_idle_percent) begin
            in_valid = 1'b1;
            in_data = beat_data[slot];
            in_bytes = beat_bytes[slot];
            in_channel = beat_channel[slot];
            in_profile = beat_profile[slot];
            in_first = beat_first[slot];
            in_last = beat_last[slot];
            in_config = beat_config[slot];
            beat_offered = 1;
            offer_edge = cycle;
        end
        else begin
            in_valid = 1'b0;
            in_data = random_word();
            in_bytes = 3'(random_below(8));
            in_channel = 2'(random_below(4));
            in_profile = 2'(random_below(4));
            in_first = 1'(random_below(2));
            in_last = 1'(random_below(2));
            in_config = 1'(random_below(2));
        end
    endtask

    task automatic flush_ingress();
        while (beat_head != beat_tail) begin
            if (beat_frame[beat_head % BEAT_SLOTS] >= 0) begin
                lose_frame(beat_frame[beat_head % BEAT_SLOTS]);
            end
            beat_head++;
        end
        beat_offered = 0;
        ingress_fire = 0;
        in_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    function automatic logic choose_ready(input int mode, input int percent);
        if (mode == READY_HIGH) begin
            return 1'b1;
        end
        if (mode == READY_LOW) begin
            return 1'b0;
        end
        return 1'(random_below(100) < percent);
    endfunction

    task automatic run_egress();
        if (d4_edge(cycle)) begin
            eg_ready = choose_ready(eg_ready_mode, eg_ready_percent);
            ncp_ready = choose_ready(ncp_ready_mode, ncp_ready_percent);
        end
        if (d4_edge(cycle + 1)) begin
            if (eg_ready !== 1'b1) begin
                eg_ready_low_edge = cycle + 1;
            end
            if (in_window(cycle + 1, egress_blocked_from, egress_blocked_to)) begin
                if (eg_valid === 1'b1) begin
                    error("eg_valid is high while the gearbox is in reset");
                end
                if (ncp_valid === 1'b1) begin
                    error("ncp_valid is high while the pointer egress is in reset");
                end
            end
            if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
                take_beat(cycle + 1);
            end
            if (ncp_valid === 1'b1 && ncp_ready === 1'b1) begin
                take_record(cycle + 1);
            end
        end
    endtask

    task automatic take_beat(input longint edge_index);
        int channel;
        int ordinal;
        int slot;
        int symbols_since;
        bit gap;
        channel = int'(eg_channel);
        beats_taken++;
        if (in_window(edge_index, quiet_from, quiet_to)) begin
            error($sformatf("eg_ beat of channel %0d after a core reset, before the first symbol was due", channel));
        end
        if ($isunknown({eg_channel, eg_symbol_start, eg_i, eg_q, eg_pilot, eg_excluded})) begin
            error("eg_ beat with unknown bits");
        end

        // symbol position
        if (eg_symbol_start === 1'b1) begin
            if (active_symbol_channel >= 0) begin
                error($sformatf("symbol of channel %0d starts while channel %0d has mapped %0d of its %0d cells",
                                channel, active_symbol_channel, chan_position[active_symbol_channel], SUBCARRIERS));
            end
            // After a clk_d4 reset a start beat may have been lost, so the
            // symbol is numbered from its due time: symbol k starts within a
            // period after it falls due.
            if (chan_time_resync[channel] && pace_on[channel]) begin
                symbols_since = int'((edge_index - pace_base_time[channel]) * 2 / longint'(pace_half[channel])) - 1;
                chan_ordinal[channel] = pace_base_ordinal[channel] + symbols_since;
                chan_time_resync[channel] = 0;
            end
            else if (chan_time_resync[channel]) begin
                chan_ordinal[channel]++;
                chan_time_resync[channel] = 0;
            end
            else begin
                chan_ordinal[channel]++;
            end
            ordinal = chan_ordinal[channel];
            chan_position[channel] = 0;
            chan_position_known[channel] = 1;
            active_symbol_channel = channel;
            if (ordinal < SYMBOL_SLOTS) begin
                symbol_start[channel][ordinal] = edge_index;
            end
            check_pacing(channel, ordinal, edge_index);
            check_due_order(channel, ordinal, edge_index);
            if (verbose) begin
                note($sformatf("symbol %0d of channel %0d starts", ordinal, channel));
            end
        end
        else if (chan_position_known[channel]) begin
            if (active_symbol_channel != channel) begin
                error($sformatf("eg_ beat of channel %0d without eg_symbol_start outside a symbol of that channel (active %0d)",
                                channel, active_symbol_channel));
                chan_position_known[channel] = 0;
            end
        end

        gap = eg_symbol_start !== 1'b1 && chan_position_known[channel] && beat_previous[channel] >= 0
           && edge_index - beat_previous[channel] > 4 && eg_ready_low_edge < beat_previous[channel];

        // cells
        for (int lane = 0; lane < 4; lane++) begin
            if (cell_tail - cell_head >= CELL_SLOTS) begin
                error("cell queue overflow in the bench");
                return;
            end
            slot = cell_tail % CELL_SLOTS;
            cell_marker[slot] = MARK_NONE;
            cell_channel[slot] = channel;
            cell_ordinal[slot] = chan_ordinal[channel];
            cell_position[slot] = chan_position[channel] + lane;
            cell_known[slot] = chan_position_known[channel];
            cell_i[slot] = eg_i[12 * lane +: 12];
            cell_q[slot] = eg_q[12 * lane +: 12];
            cell_pilot[slot] = eg_pilot[lane];
            cell_excluded[slot] = eg_excluded[lane];
            cell_time[slot] = edge_index;
            cell_gap[slot] = gap && lane == 0 ? int'(edge_index - beat_previous[channel]) : 0;
            cell_tail++;
        end
        // after a stall the beats of the watched channel follow on every
        // clk_d4 edge
        if (watch_channel == channel && edge_index > watch_from && watch_left > 0) begin
            if (watch_skip > 0) begin
                watch_skip--;
            end
            else if (edge_index != watch_last + 4) begin
                error($sformatf("channel %0d: eg_ beat at %0d, %0d cycles after the previous one, while eg_ready was high and the codeword was in its slot",
                                channel, edge_index, edge_index - watch_last));
                watch_left = 0;
            end
            else begin
                watch_checked++;
                watch_left--;
            end
            watch_last = edge_index;
        end

        if (chan_position_known[channel]) begin
            chan_position[channel] += 4;
            if (chan_position[channel] == SUBCARRIERS) begin
                if (watch_channel == channel) begin
                    watch_left = 0;
                end
                ordinal = chan_ordinal[channel];
                if (ordinal < SYMBOL_SLOTS) begin
                    symbol_end[channel][ordinal] = edge_index;
                end
                active_symbol_channel = -1;
                chan_position_known[channel] = 0;
            end
        end
        beat_previous[channel] = chan_position_known[channel] ? edge_index : -1;
    endtask

    task automatic check_pacing(input int channel, input int ordinal, input longint edge_index);
        longint due;
        longint previous;
        int     since;
        if (!pace_on[channel]) begin
            return;
        end
        since = ordinal - pace_base_ordinal[channel];
        due = pace_base_time[channel] + longint'((longint'(since + 1) * pace_half[channel]) / 2);
        if (edge_index < due - 8) begin
            error($sformatf("symbol %0d of channel %0d starts at %0d, before it is due at %0d",
                            since, channel, edge_index, due));
        end
        if (since == 0 && edge_index > due + pace_first_slack) begin
            error($sformatf("first symbol of channel %0d starts at %0d, %0d cycles after it was due",
                            channel, edge_index, edge_index - due));
        end
        if (pace_tight && since > 0 && ordinal - 1 < SYMBOL_SLOTS) begin
            previous = symbol_start[channel][ordinal - 1];
            if (previous >= 0 && (edge_index - previous) * 2 > longint'(pace_half[channel]) + 128
                    || previous >= 0 && (edge_index - previous) * 2 < longint'(pace_half[channel]) - 128) begin
                error($sformatf("channel %0d symbols start %0d cycles apart, the period is %0.1f",
                                channel, edge_index - previous, real'(pace_half[channel]) / 2.0));
            end
        end
    endtask

    // Due time of a channel's symbol from its pacing base, rounded up to a
    // whole core cycle
    function automatic longint symbol_due(input int channel, input int ordinal);
        return pace_base_time[channel]
             + longint'((longint'(ordinal - pace_base_ordinal[channel] + 1) * pace_half[channel] + 1) / 2);
    endfunction

    // The bench's due times are off by the same few cycles on every channel,
    // so only symbols that fell due more than DUE_ORDER_MARGIN cycles apart
    // are judged. A symbol that is not queued would move a channel's count
    // off its due times, so runs set due_order_on only where none is lost.
    localparam int DUE_ORDER_MARGIN = 4;

    task automatic check_due_order(input int channel, input int ordinal, input longint edge_index);
        longint due;
        longint other_due;
        if (!due_order_on || !pace_on[channel] || chan_time_resync[channel]) begin
            return;
        end
        due = symbol_due(channel, ordinal);
        for (int other = 0; other < 4; other++) begin
            if (other != channel && pace_on[other] && !chan_time_resync[other]) begin
                other_due = symbol_due(other, chan_ordinal[other] + 1);
                if (other_due + DUE_ORDER_MARGIN < due) begin
                    error($sformatf("symbol %0d of channel %0d, due at %0d, starts at %0d ahead of symbol %0d of channel %0d, due at %0d; symbols are mapped in the order they fell due (specification section 6.2)",
                                    ordinal - pace_base_ordinal[channel], channel, due, edge_index,
                                    chan_ordinal[other] + 1 - pace_base_ordinal[other], other, other_due));
                end
            end
        end
    endtask

    task automatic take_record(input longint edge_index);
        logic [47:0] record;
        int channel;
        int profile;
        int slot;
        record = ncp_record;
        if (verbose) begin
            note($sformatf("record %h", record));
        end
        if ($isunknown(record)) begin
            error("ncp_record with unknown bits");
            return;
        end
        if (record[47]) begin
            if (record[46:19] != 0) begin
                error($sformatf("status record %h has reserved bits set", record));
            end
            status_value[record[18:16]] = int'(record[15:0]);
            status_count[record[18:16]]++;
            return;
        end
        if (in_window(edge_index, quiet_from, quiet_to)) begin
            error($sformatf("codeword record %h after a core reset, before the first symbol was due", record));
        end
        channel = int'(record[42:41]);
        profile = int'(record[40:39]);
        if (record_tail[channel] - record_head[channel] >= RECORD_SLOTS) begin
            error("record queue overflow in the bench");
            return;
        end
        slot = record_tail[channel] % RECORD_SLOTS;
        record_data[channel][slot] = record;
        record_seq[channel][slot] = record_seq_next++;
        record_event[channel][slot] = event_count;
        record_pattern[channel][slot] = map_pattern[channel][profile];
        record_table[channel][slot] = table_in_use;
        record_time[channel][slot] = edge_index;
        record_tail[channel]++;
    endtask

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    // A marker takes effect on the codeword side in arrival order, after the
    // cells that came before it.
    task automatic push_marker(input int kind, input int mask);
        push_marker_at(kind, mask, cycle);
    endtask

    task automatic push_marker_at(input int kind, input int mask, input longint edge_index);
        int slot;
        event_count++;
        slot = cell_tail % CELL_SLOTS;
        cell_marker[slot] = kind;
        cell_channel[slot] = mask;
        cell_event[slot] = event_count;
        cell_time[slot] = edge_index;
        cell_gap[slot] = 0;
        cell_tail++;
        for (int channel = 0; channel < 4; channel++) begin
            if (mask[channel] && kind != MARK_FRAMES_LOST) begin
                marker_pending[channel]++;
                marker_time[channel] = cycle;
            end
        end
    endtask

    task automatic apply_marker(input int slot);
        int kind;
        int mask;
        kind = cell_marker[slot];
        mask = cell_channel[slot];
        if (kind == MARK_FRAMES_LOST) begin
            lose_queued_frames(mask, cell_time[slot]);
            return;
        end
        for (int channel = 0; channel < 4; channel++) begin
            if (mask[channel]) begin
                marker_pending[channel]--;
                cw_open[channel] = 0;
                cw_last_profile[channel] = -1;
                case (kind)
                    MARK_IDLE: begin
                        chan_mode[channel] = MODE_IDLE;
                        chan_event[channel] = cell_event[slot];
                    end
                    MARK_SEEK_NEW: begin
                        chan_mode[channel] = MODE_SEEK;
                        chan_event[channel] = cell_event[slot];
                        offset_known[channel] = 0;
                        offset_zero[channel] = 0;
                    end
                    MARK_SEEK_ZERO: begin
                        chan_mode[channel] = MODE_SEEK;
                        chan_event[channel] = cell_event[slot];
                        offset_known[channel] = 0;
                        offset_zero[channel] = 1;
                    end
                    default: begin
                        chan_mode[channel] = MODE_SEEK;
                        for (int profile = 0; profile < 4; profile++) begin
                            queue_resync[4 * channel + profile] = 1;
                        end
                    end
                endcase
            end
        end
    endtask

    // The arrival side forgets the position of every channel in the mask.
    task automatic forget_positions(input int mask, input bit by_time);
        for (int channel = 0; channel < 4; channel++) begin
            if (mask[channel]) begin
                chan_position_known[channel] = 0;
                chan_time_resync[channel] = by_time;
                beat_previous[channel] = -1;
                if (active_symbol_channel == channel) begin
                    active_symbol_channel = -1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Codeword assembly
    // ------------------------------------------------------------------------
    task automatic process_cells();
        int slot;
        int channel;
        int outcome;
        while (cell_head != cell_tail) begin
            slot = cell_head % CELL_SLOTS;
            if (cell_marker[slot] != MARK_NONE) begin
                apply_marker(slot);
                cell_head++;
                continue;
            end
            channel = cell_channel[slot];
            if (chan_mode[channel] == MODE_IDLE || !cell_known[slot]) begin
                cells_ignored++;
                gap_open[channel] = 0;
                cell_head++;
                continue;
            end
            if (!cw_open[channel]) begin
                open_codeword(slot, outcome);
                if (outcome == OPEN_WAIT) begin
                    // A record may be lost with its FIFO once a reset has hit
                    // the channel, so its cells are not waited for long.
                    if (marker_pending[channel] > 0 && cycle > marker_time[channel] + 256) begin
                        cells_ignored++;
                        gap_open[channel] = 0;
                        cell_head++;
                        continue;
                    end
                    if (blocked_since < 0) begin
                        blocked_since = cycle;
                    end
                    else if (cycle - blocked_since > 40000 && chan_mode[channel] == MODE_RUN) begin
                        error($sformatf("no codeword record for channel %0d symbol cell at subcarrier %0d",
                                        channel, cell_position[slot]));
                        blocked_since = cycle;
                    end
                    return;
                end
                if (outcome == OPEN_DROP_CELL || outcome == OPEN_GAP) begin
                    cells_ignored += outcome == OPEN_DROP_CELL;
                    check_gap(slot);
                    cell_head++;
                    continue;
                end
            end
            blocked_since = -1;
            consume_cell(slot);
            check_gap(slot);
            cell_head++;
        end
        blocked_since = -1;
    endtask

    // A gap opens at the first cell of the late beat and is judged at its
    // last, once the codeword ends inside the beat are known. The beat must
    // hold the first cell after a codeword's last cell.
    task automatic check_gap(input int slot);
        int channel;
        int position;
        channel = cell_channel[slot];
        position = cell_position[slot];
        if (chan_mode[channel] != MODE_RUN) begin
            gap_open[channel] = 0;
            return;
        end
        if (cell_gap[slot] > 0) begin
            gap_open[channel] = 1;
            gap_length[channel] = cell_gap[slot];
            gap_position[channel] = position;
            gap_ordinal[channel] = cell_ordinal[slot];
        end
        if (gap_open[channel] && position == gap_position[channel] + 3) begin
            gap_open[channel] = 0;
            if (end_ordinal[channel] == gap_ordinal[channel] && end_position[channel] >= gap_position[channel] - 1
                    && end_position[channel] <= gap_position[channel] + 2) begin
                gaps_excused++;
            end
            else begin
                error($sformatf("channel %0d: the eg_ beat of subcarriers %0d to %0d came %0d cycles after the previous one with eg_ready high, away from any codeword change",
                                channel, gap_position[channel], position, gap_length[channel]));
            end
        end
    endtask

    function automatic int symbol_difference(input int first, input int second);
        return ((first - second) % 4096 + 4096 + 2048) % 4096 - 2048;
    endfunction


    // A record names the first data cell of its codeword. The cells between
    // two codewords take the map of the next one, and must be pilots or
    // excluded there.
    task automatic open_codeword(input int slot, output int outcome);
        int          channel;
        int          entry;
        int          record_symbol;
        int          record_position;
        int          cell_symbol;
        int          difference;
        logic [47:0] record;
        channel = cell_channel[slot];
        forever begin
            if (record_head[channel] == record_tail[channel]) begin
                outcome = OPEN_WAIT;
                return;
            end
            entry = record_head[channel] % RECORD_SLOTS;
            record = record_data[channel][entry];
            if (record_event[channel][entry] < chan_event[channel]) begin
                records_stale++;
                record_head[channel]++;
                continue;
            end
            record_symbol = int'(record[38:27]);
            record_position = int'(record[26:15]);

            // the first codeword after an enable or a core reset opens the
            // symbol count
            if (!offset_known[channel]) begin
                if (cell_position[slot] != 0) begin
                    outcome = OPEN_DROP_CELL;
                    return;
                end
                if (offset_zero[channel]) begin
                    offset[channel] = -cell_ordinal[slot];
                    if (record_symbol != 0) begin
                        error($sformatf("channel %0d: the first codeword after the core reset has symbol count %0d in record %h, expected 0",
                                        channel, record_symbol, record));
                    end
                end
                else begin
                    offset[channel] = record_symbol - cell_ordinal[slot];
                end
                offset_known[channel] = 1;
                chan_mode[channel] = MODE_RUN;
            end

            cell_symbol = ((cell_ordinal[slot] + offset[channel]) % 4096 + 4096) % 4096;
            difference = symbol_difference(record_symbol, cell_symbol);
            if (difference == 0) begin
                difference = record_position - cell_position[slot];
            end
            if (difference == 0) begin
                start_codeword(channel, entry, slot);
                record_head[channel]++;
                outcome = OPEN_DONE;
                return;
            end
            if (difference > 0) begin
                if (chan_mode[channel] == MODE_RUN) begin
                    check_gap_cell(slot, record_pattern[channel][entry] < 0 ? 0 : record_pattern[channel][entry], record);
                    outcome = OPEN_GAP;
                    return;
                end
                outcome = OPEN_DROP_CELL;
                return;
            end
            if (chan_mode[channel] == MODE_RUN) begin
                error($sformatf("channel %0d: record %h starts its codeword at symbol %0d subcarrier %0d, but the cells have reached symbol %0d subcarrier %0d",
                                channel, record, record_symbol, record_position, cell_symbol, cell_position[slot]));
                chan_mode[channel] = MODE_SEEK;
            end
            records_stale++;
            record_head[channel]++;
        end
    endtask

    task automatic check_gap_cell(input int slot, input int pattern, input logic [47:0] record);
        int channel;
        int position;
        int code;
        channel = cell_channel[slot];
        position = cell_position[slot];
        code = int'(pattern_rows[pattern * 64 + position / 64][4 * (position % 64) +: 4]);
        if (code >= 2 && code <= 12) begin
            error($sformatf("channel %0d subcarrier %0d is a data cell of the next codeword's map, but record %h starts that codeword later%s",
                            channel, position, record, map_clause(channel, int'(record[40:39]), position)));
            return;
        end
        check_flags(slot, code, int'(record[40:39]));
    endtask

    task automatic check_flags(input int slot, input int code, input int profile);
        if (cell_pilot[slot] !== (code == 1) || cell_excluded[slot] !== (code != 1)
                || cell_i[slot] !== 12'd0 || cell_q[slot] !== 12'd0) begin
            error($sformatf("channel %0d subcarrier %0d has loading code %0d, seen pilot %b excluded %b I %h Q %h%s",
                            cell_channel[slot], cell_position[slot], code, cell_pilot[slot], cell_excluded[slot],
                            cell_i[slot], cell_q[slot], map_clause(cell_channel[slot], profile, cell_position[slot])));
        end
    endtask

    function automatic string map_clause(input int channel, input int profile, input int position);
        if (!map_reset_row[4 * channel + profile][position / 64]) begin
            return "";
        end
        return $sformatf(" (row %0d of profile %0d was written by a map-row packet taken just before a core reset; a row whose packet was taken must be used by every later symbol, specification section 10)",
                         position / 64, profile);
    endfunction

    task automatic start_codeword(input int channel, input int entry, input int slot);
        logic [47:0] record;
        int          profile;
        int          order;
        int          other;
        record = record_data[channel][entry];
        profile = int'(record[40:39]);
        order = record_seq[channel][entry];

        // records leave in mapping order
        if (order <= last_open_seq) begin
            error($sformatf("record %h of channel %0d arrived before a record whose codeword was mapped earlier", record, channel));
        end
        for (int check = 0; check < 4; check++) begin
            if (check != channel && chan_mode[check] == MODE_RUN && record_head[check] != record_tail[check]) begin
                other = record_head[check] % RECORD_SLOTS;
                if (record_seq[check][other] < order && record_event[check][other] >= chan_event[check]) begin
                    error($sformatf("record %h of channel %0d came before record %h, but its codeword starts later",
                                    record_data[check][other], check, record));
                end
            end
        end
        last_open_seq = order;
        if (verbose) begin
            note($sformatf("channel %0d opens codeword of record %h at ordinal %0d subcarrier %0d",
                           channel, record, cell_ordinal[slot], cell_position[slot]));
        end

        if (record[46:43] != 0) begin
            error($sformatf("codeword record %h has reserved bits set", record));
        end
        if (record_pattern[channel][entry] < 0) begin
            error($sformatf("codeword record %h names profile %0d of channel %0d, whose map the bench never wrote",
                            record, profile, channel));
        end
        if (cw_last_profile[channel] >= 0 && cw_last_profile[channel] != profile && cell_position[slot] != 0) begin
            if (profile_changes < CHANGE_SLOTS) begin
                profile_change_time[profile_changes] = cell_time[slot];
            end
            profile_changes++;
        end
        cw_last_profile[channel] = profile;
        cw_open[channel] = 1;
        cw_count[channel] = 0;
        cw_reset_rows[channel] = 0;
        cw_record[channel] = record;
        cw_pattern[channel] = record_pattern[channel][entry] < 0 ? 0 : record_pattern[channel][entry];
        cw_table[channel] = record_table[channel][entry];
        cw_record_time[channel] = record_time[channel][entry];
        chan_mode[channel] = MODE_RUN;
    endtask

    task automatic consume_cell(input int slot);
        int  channel;
        int  position;
        int  code;
        int  bits_i;
        int  bits_q;
        int  gray_i;
        int  gray_q;
        int  bit_value;
        int  profile;
        bit  padding_error;
        channel = cell_channel[slot];
        position = cell_position[slot];
        profile = int'(cw_record[channel][40:39]);
        cw_reset_rows[channel] |= map_reset_row[4 * channel + profile][position / 64];
        code = int'(pattern_rows[cw_pattern[channel] * 64 + position / 64][4 * (position % 64) +: 4]);
        if (code < 2 || code > 12) begin
            check_flags(slot, code, profile);
            return;
        end
        if (cell_pilot[slot] !== 1'b0 || cell_excluded[slot] !== 1'b0) begin
            error($sformatf("channel %0d subcarrier %0d carries %0d bits but is flagged pilot %b excluded %b%s",
                            channel, position, code, cell_pilot[slot], cell_excluded[slot],
                            map_clause(channel, profile, position)));
        end
        bits_i = (code + 1) / 2;
        bits_q = code / 2;
        gray_i = axis_gray(cell_i[slot], bits_i);
        gray_q = axis_gray(cell_q[slot], bits_q);
        if (gray_i < 0 || gray_q < 0) begin
            error($sformatf("channel %0d subcarrier %0d of %0d bits: I %h or Q %h is not a level of the constellation%s",
                            channel, position, code, cell_i[slot], cell_q[slot], map_clause(channel, profile, position)));
            gray_i = gray_i < 0 ? 0 : gray_i;
            gray_q = gray_q < 0 ? 0 : gray_q;
        end
        padding_error = 0;
        for (int k = 0; k < code; k++) begin
            if (k < bits_i) begin
                bit_value = (gray_i >> (bits_i - 1 - k)) & 1;
            end
            else begin
                bit_value = (gray_q >> (bits_q - 1 - (k - bits_i))) & 1;
            end
            if (cw_count[channel] < CODEWORD_BITS) begin
                cw_bits[channel][cw_count[channel]] = 1'(bit_value);
                cw_count[channel]++;
            end
            else if (bit_value != 0) begin
                padding_error = 1;
            end
        end
        if (padding_error) begin
            error($sformatf("channel %0d subcarrier %0d: the bits after the end of the codeword are not zero", channel, position));
        end
        if (cw_count[channel] == CODEWORD_BITS) begin
            end_position[channel] = position;
            end_ordinal[channel] = cell_ordinal[slot];
            cw_end_time[channel] = cell_time[slot];
            check_codeword(channel);
            cw_open[channel] = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Codeword checks
    // ------------------------------------------------------------------------
    logic [359:0] check_group;
    logic [359:0] check_rows [5];

    // Loop bounds held in variables keep Verilator from unrolling these
    // loops, which made the bench's C++ too large to compile.
    int           group_total;
    int           counter_total;

    task automatic check_codeword(input int channel);
        logic [167:0] remainder;
        logic [47:0]  record;
        int           which;
        int           address;
        int           shift;
        int           failures;
        int           first_failure;
        bit           running;
        record = cw_record[channel];
        which = cw_table[channel];

        // BCH
        remainder = bch_remainder(cw_bits[channel][0:INFO_BITS-1]);
        if (remainder != 0) begin
            error($sformatf("codeword of channel %0d (record %h) is not a BCH codeword%s", channel, record,
                            cw_reset_rows[channel] ? " (it was mapped with map rows whose packets were taken just before a core reset; such a row must be used by every later symbol, specification section 10)" : ""));
        end

        // LDPC parity, one rotated group per table address
        for (int row = 0; row < 5; row++) begin
            check_rows[row] = '0;
        end
        for (int group = 0; group < group_total; group++) begin
            for (int m = 0; m < GROUP_BITS; m++) begin
                check_group[m] = cw_bits[channel][GROUP_BITS * group + m];
            end
            for (int k = 0; k < table_group_count[which][group]; k++) begin
                address = table_group_address[which][group][k];
                shift = address / 5;
                check_rows[address % 5] = check_rows[address % 5] ^ ((check_group << shift) | (check_group >> (GROUP_BITS - shift)));
            end
        end
        running = 0;
        failures = 0;
        first_failure = -1;
        for (int i = 0; i < PARITY_BITS; i++) begin
            running = running ^ check_rows[i % 5][i / 5];
            if (cw_bits[channel][INFO_BITS + i] !== running) begin
                failures++;
                if (first_failure < 0) begin
                    first_failure = i;
                end
            end
        end
        if (failures != 0) begin
            error($sformatf("codeword of channel %0d (record %h) fails %0d LDPC parity bits, the first at %0d (table %s%s)",
                            channel, record, failures, first_failure, which == 0 ? "A" : "B",
                            table_history[which]));
        end

        // payload
        for (int k = 0; k < PAYLOAD_BYTES; k++) begin
            payload[k] = cw_bits[channel][8 * k +: 8];
        end
        match_payload(channel * 4 + int'(record[40:39]), record, cw_record_time[channel]);
        if (log_count[channel] < LOG_SLOTS) begin
            log_profile[channel][log_count[channel]] = int'(record[40:39]);
            log_stuffed[channel][log_count[channel]] = record[14];
            log_end[channel][log_count[channel]] = cw_end_time[channel];
            log_record[channel][log_count[channel]] = cw_record_time[channel];
        end
        log_count[channel]++;
        codewords_checked++;
        codewords_by_table[which]++;
        codewords_by_pattern[cw_pattern[channel]]++;
        if (verbose) begin
            note($sformatf("channel %0d codeword of record %h checked", channel, record));
        end
    endtask

    function automatic int first_mismatch(input int frame, input int frame_offset, input int payload_offset, input int count);
        for (int k = 0; k < count; k++) begin
            if (payload[payload_offset + k] !== frame_byte[frame_base[frame] + frame_offset + k]) begin
                return k;
            end
        end
        return -1;
    endfunction

    // Codewords lost at a clk_d4 reset took bytes of the queue that the bench
    // never saw. The payload of the next one is found among the queue's
    // frames, and the frames ahead of it are taken as sent in the lost ones.
    task automatic find_stream_place(input int queue, input logic [47:0] record);
        int frame;
        int take;
        int searched;
        frame = queue_open[queue] >= 0 ? queue_open[queue] : next_frame(queue);
        searched = 0;
        while (frame >= 0 && searched < 32) begin
            if (frame_state[frame] == FRAME_PENDING) begin
                for (int start = 0; start < frame_length[frame]; start++) begin
                    take = frame_length[frame] - start;
                    if (take > PAYLOAD_BYTES) begin
                        take = PAYLOAD_BYTES;
                    end
                    if (first_mismatch(frame, start, 0, take) < 0) begin
                        queue_resync[queue] = 0;
                        if (frame == queue_open[queue]) begin
                            queue_open_offset[queue] = start;
                            return;
                        end
                        if (queue_open[queue] >= 0) begin
                            lose_frame(queue_open[queue]);
                        end
                        while (queue_next[queue] >= 0 && queue_next[queue] != frame) begin
                            lose_frame(queue_next[queue]);
                            queue_next[queue] = frame_next[queue_next[queue]];
                        end
                        queue_open[queue] = start > 0 ? frame : -1;
                        queue_open_offset[queue] = start;
                        if (start > 0) begin
                            queue_next[queue] = frame_next[frame];
                        end
                        return;
                    end
                end
                searched++;
            end
            frame = frame_next[frame];
        end
        error($sformatf("queue %0d: after the reset the codeword (record %h) holds no part of the frames sent to the queue",
                        queue, record));
        queue_resync[queue] = 0;
    endtask

    function automatic int next_frame(input int queue);
        int frame;
        frame = queue_next[queue];
        while (frame >= 0 && frame_state[frame] != FRAME_PENDING) begin
            frame = frame_next[frame];
        end
        queue_next[queue] = frame;
        return frame;
    endfunction

    // The payload is the next bytes of the queue's stream, whole frames back
    // to back, then stuffing. Bench frames never hold 0xFF, so stuffing is
    // recognised by its first byte.
    task automatic match_payload(input int queue, input logic [47:0] record, input longint record_time);
        int position;
        int first_start;
        bit stuffed;
        int frame;
        int offset_in_frame;
        int take;
        int mismatch;
        int skipped;
        position = 0;
        first_start = -1;
        stuffed = 0;
        skipped = 0;
        if (queue_resync[queue] && payload[0] != STUFFING) begin
            find_stream_place(queue, record);
        end

        // a frame continued from the previous codeword of this queue
        if (queue_open[queue] >= 0) begin
            frame = queue_open[queue];
            offset_in_frame = queue_open_offset[queue];
            take = frame_length[frame] - offset_in_frame;
            if (take > PAYLOAD_BYTES) begin
                take = PAYLOAD_BYTES;
            end
            mismatch = first_mismatch(frame, offset_in_frame, 0, take);
            if (mismatch >= 0) begin
                error($sformatf("queue %0d: byte %0d of the codeword (record %h) continues frame %0d, expected %h, seen %h",
                                queue, mismatch, record, frame, frame_byte[frame_base[frame] + offset_in_frame + mismatch],
                                payload[mismatch]));
            end
            position = take;
            if (offset_in_frame + take == frame_length[frame]) begin
                resolve_frame(frame, FRAME_CONSUMED);
                queue_open[queue] = -1;
            end
            else begin
                queue_open_offset[queue] = offset_in_frame + take;
            end
        end

        while (position < PAYLOAD_BYTES) begin
            if (payload[position] == STUFFING) begin
                for (int k = position; k < PAYLOAD_BYTES; k++) begin
                    if (payload[k] != STUFFING) begin
                        error($sformatf("queue %0d: stuffing from byte %0d of the codeword (record %h) holds %h at byte %0d",
                                        queue, position, record, payload[k], k));
                        break;
                    end
                end
                stuffed = 1;
                break;
            end
            frame = next_frame(queue);
            if (frame < 0) begin
                error($sformatf("queue %0d: byte %0d of the codeword (record %h) is %h, but every frame sent to the queue is used",
                                queue, position, record, payload[position]));
                break;
            end
            take = frame_length[frame];
            if (take > PAYLOAD_BYTES - position) begin
                take = PAYLOAD_BYTES - position;
            end
            mismatch = first_mismatch(frame, 0, position, take);
            if (mismatch < 0) begin
                if (frame_kind[frame] == FRAME_DROPPED) begin
                    error($sformatf("queue %0d: frame %0d of %0d bytes is in the codeword (record %h), but should have been dropped",
                                    queue, frame, frame_length[frame], record));
                end
                if (frame_last_accept[frame] < 0 || frame_last_accept[frame] >= record_time) begin
                    error($sformatf("queue %0d: frame %0d is in a codeword whose record came at %0d, before its last beat was taken",
                                    queue, frame, record_time));
                end
                if (first_start < 0) begin
                    first_start = position;
                end
                frame_codeword[frame] = log_count[queue / 4];
                queue_next[queue] = frame_next[frame];
                position += take;
                if (take == frame_length[frame]) begin
                    resolve_frame(frame, FRAME_CONSUMED);
                end
                else begin
                    queue_open[queue] = frame;
                    queue_open_offset[queue] = take;
                end
                skipped = 0;
            end
            else if (frame_kind[frame] != FRAME_EXPECTED && skipped < 8) begin
                if (frame_kind[frame] == FRAME_DROPPABLE) begin
                    droppable_skips++;
                end
                queue_next[queue] = frame_next[frame];
                resolve_frame(frame, FRAME_SKIPPED);
                skipped++;
            end
            else begin
                error($sformatf("queue %0d: codeword (record %h) byte %0d is %h, expected byte %0d of frame %0d (%0d bytes), %h%s",
                                queue, record, position + mismatch, payload[position + mismatch], mismatch, frame,
                                frame_length[frame], frame_byte[frame_base[frame] + mismatch], rule_of(frame)));
                break;
            end
        end

        // record fields
        if (record[13] !== (first_start >= 0)) begin
            error($sformatf("queue %0d: record %h says a frame begins %0d, the codeword says %0d",
                            queue, record, record[13], first_start >= 0));
        end
        if (first_start >= 0 && int'(record[12:0]) != first_start) begin
            error($sformatf("queue %0d: record %h gives start pointer %0d, the first frame begins at byte %0d",
                            queue, record, record[12:0], first_start));
        end
        if (record[14] !== stuffed) begin
            error($sformatf("queue %0d: record %h says stuffing %0d, the codeword says %0d", queue, record, record[14], stuffed));
        end
        if (stuffed) begin
            codewords_stuffed++;
            stuffing_bytes_seen += PAYLOAD_BYTES - position;
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    function automatic string rule_of(input int frame);
        if (!frame_rule.exists(frame)) begin
            return "";
        end
        return {" (", frame_rule[frame], ")"};
    endfunction

    task automatic resolve_frame(input int frame, input int state);
        if (frame_state[frame] == FRAME_PENDING) begin
            queue_words[frame_queue[frame]] -= (frame_length[frame] + 3) / 4;
        end
        frame_state[frame] = state;
    endtask

    task automatic lose_frame(input int frame);
        if (frame_state[frame] == FRAME_PENDING && frame_kind[frame] != FRAME_REJECTED) begin
            resolve_frame(frame, FRAME_LOST);
            if (queue_open[frame_queue[frame]] == frame) begin
                queue_open[frame_queue[frame]] = -1;
            end
        end
    endtask

    task automatic lose_queued_frames(input int mask, input longint before_edge);
        for (int frame = 0; frame < frame_count; frame++) begin
            if (mask[frame_queue[frame]] && frame_first_accept[frame] >= 0 && frame_first_accept[frame] < before_edge) begin
                lose_frame(frame);
            end
        end
        for (int queue = 0; queue < 16; queue++) begin
            if (mask[queue]) begin
                queue_open[queue] = -1;
            end
        end
    endtask

    task automatic reserve_beats(input int count);
        while (BEAT_SLOTS - (beat_tail - beat_head) < count + 1) begin
            @(negedge clk_core);
        end
    endtask

    task automatic push_beat(input logic [63:0] data, input int bytes, input int channel, input int profile,
                             input bit first, input bit last, input bit is_config, input int frame, input int packet);
        int slot;
        slot = beat_tail % BEAT_SLOTS;
        beat_data[slot] = data;
        beat_bytes[slot] = 3'(bytes);
        beat_channel[slot] = 2'(channel);
        beat_profile[slot] = 2'(profile);
        beat_first[slot] = first;
        beat_last[slot] = last;
        beat_config[slot] = is_config;
        beat_frame[slot] = frame;
        beat_packet[slot] = packet;
        beat_not_before[slot] = 0;
        beat_tail++;
    endtask

    // A frame of kind FRAME_REJECTED is sent but never joins its queue's
    // stream. With drop_first or drop_last set its first or last beat is
    // sent without the marker.
    task automatic send_frame_beats(input int channel, input int profile, input int length, input int kind,
                                    input bit drop_first, input bit drop_last, output int frame);
        new_frame(channel, profile, length, kind, frame);
        if (frame >= 0) begin
            push_frame_beats(frame, 0, (length + 7) / 8, drop_first, drop_last);
        end
    endtask

    // Registers a frame and its bytes, whose beats push_frame_beats sends.
    task automatic new_frame(input int channel, input int profile, input int length, input int kind,
                             output int frame);
        int queue;
        if (frame_count >= FRAME_SLOTS || byte_count + length >= BYTE_SLOTS) begin
            error("the bench ran out of frame slots");
            frame = -1;
            return;
        end
        queue = channel * 4 + profile;
        reserve_beats((length + 7) / 8);
        frame = frame_count++;
        frame_queue[frame] = queue;
        frame_length[frame] = length;
        frame_base[frame] = byte_count;
        frame_kind[frame] = kind;
        frame_state[frame] = FRAME_PENDING;
        frame_next[frame] = -1;
        frame_first_accept[frame] = -1;
        frame_last_accept[frame] = -1;
        frame_codeword[frame] = -1;
        for (int k = 0; k < length; k++) begin
            frame_byte[byte_count] = 8'(random_below(255));
            byte_count++;
        end
        if (kind != FRAME_REJECTED) begin
            if (queue_last[queue] >= 0) begin
                frame_next[queue_last[queue]] = frame;
            end
            queue_last[queue] = frame;
            if (queue_next[queue] < 0) begin
                queue_next[queue] = frame;
            end
            queue_words[queue] += (length + 3) / 4;
        end
    endtask

    // Beats first_beat up to, not including, end_beat of a frame
    task automatic push_frame_beats(input int frame, input int first_beat, input int end_beat,
                                    input bit drop_first, input bit drop_last);
        int beats;
        int length;
        int bytes_field;
        logic [63:0] data;
        length = frame_length[frame];
        beats = (length + 7) / 8;
        reserve_beats(end_beat - first_beat);
        for (int beat = first_beat; beat < end_beat; beat++) begin
            data = random_word();
            for (int k = 0; k < 8; k++) begin
                if (8 * beat + k < length) begin
                    data[63 - 8 * k -: 8] = frame_byte[frame_base[frame] + 8 * beat + k];
                end
            end
            bytes_field = beat == beats - 1 ? length - 8 * beat - 1 : random_below(8);
            push_beat(data, bytes_field, frame_queue[frame] / 4, frame_queue[frame] % 4,
                      beat == 0 && !drop_first, beat == beats - 1 && !drop_last, 0, frame, -1);
        end
    endtask

    // A frame whose beat of the given index is not offered before the given
    // core edge.
    task automatic send_held_frame(input int channel, input int profile, input int length, input int kind,
                                   input int held_beat, input longint resume_edge, output int frame);
        int first_slot;
        first_slot = beat_tail;
        send_frame_beats(channel, profile, length, kind, 0, 0, frame);
        beat_not_before[(first_slot + held_beat) % BEAT_SLOTS] = resume_edge;
    endtask

    task automatic send_frame(input int channel, input int profile, input int length, input int kind);
        int frame;
        send_frame_beats(channel, profile, length, kind, 0, 0, frame);
    endtask

    // Frames of these lengths fill exactly total bytes.
    task automatic send_exact_bytes(input int channel, input int profile, input int total);
        int length;
        while (total > 0) begin
            length = random_range(64, 700);
            if (total - length < 64) begin
                length = total;
            end
            send_frame(channel, profile, length, FRAME_EXPECTED);
            total -= length;
        end
    endtask

    task automatic send_stray_beat(input int channel, input int profile, input bit last);
        reserve_beats(1);
        push_beat(random_word(), random_below(8), channel, profile, 0, last, 0, -1, -1);
    endtask

    task automatic wait_ingress_empty();
        longint limit;
        limit = cycle + 200000;
        while (beat_head != beat_tail || beat_offered) begin
            @(negedge clk_core);
            if (cycle > limit) begin
                error("the ingress took no beat for 200,000 cycles");
                return;
            end
        end
    endtask

    function automatic bit frames_resolved(input int mask);
        for (int frame = 0; frame < frame_count; frame++) begin
            if (mask[frame_queue[frame]] && frame_state[frame] == FRAME_PENDING
                    && frame_kind[frame] != FRAME_REJECTED && frame_kind[frame] != FRAME_DROPPED) begin
                return 0;
            end
        end
        return 1;
    endfunction

    task automatic wait_frames_resolved(input int mask, input longint limit);
        while (!frames_resolved(mask)) begin
            @(negedge clk_core);
            if (cycle > limit) begin
                for (int frame = 0; frame < frame_count; frame++) begin
                    if (mask[frame_queue[frame]] && frame_state[frame] == FRAME_PENDING
                            && frame_kind[frame] != FRAME_REJECTED && frame_kind[frame] != FRAME_DROPPED) begin
                        error($sformatf("frame %0d of queue %0d (%0d bytes, last beat taken at %0d) never appeared%s",
                                        frame, frame_queue[frame], frame_length[frame], frame_last_accept[frame],
                                        rule_of(frame)));
                        return;
                    end
                end
            end
        end
    endtask

    // Frames of these lengths fill exactly one payload. With two parts the
    // last word is word 29 of its block, with three it is word 30.
    task automatic send_split_payload(input int channel, input int profile, input int parts);
        int length;
        for (int part = 0; part < parts; part++) begin
            length = PAYLOAD_BYTES / parts + (part < PAYLOAD_BYTES % parts ? 1 : 0);
            send_frame(channel, profile, length, FRAME_EXPECTED);
        end
    endtask

    // The first beats of a frame whose last beat is never sent
    task automatic send_open_frame(input int channel, input int profile, input int beats);
        reserve_beats(beats);
        for (int beat = 0; beat < beats; beat++) begin
            push_beat(random_word(), random_below(8), channel, profile, beat == 0, 0, 0, -1, -1);
        end
    endtask

    // The builder reads a whole payload while the next frame of the queue is
    // open in the payload's last block, so it keeps that block. A first beat
    // to a disabled profile then ends the open frame, which must return the
    // kept block with its own.
    task automatic drained_abort(input int channel, input int profile, input int parts, input int open_beats,
                                 input int cut_channel, input int cut_profile);
        send_split_payload(channel, profile, parts);
        send_open_frame(channel, profile, open_beats);
        wait_ingress_empty();
        wait_cycles(1500);
        send_frame(cut_channel, cut_profile, 8, FRAME_REJECTED);
        wait_ingress_empty();
    endtask

    // Fills the 64 blocks exactly: 16 one-block frames to each of four
    // queues whose channels have no free slot, so none may be dropped. A
    // frame to a queue at its cap and one to an empty queue are then dropped.
    task automatic fill_blocks(input logic [15:0] queues, input int empty_queue, input int drops_before);
        int queue;
        for (int k = 0; k < 16; k++) begin
            for (int i = 0; i < 4; i++) begin
                queue = int'(queues[4 * i +: 4]);
                send_frame(queue / 4, queue % 4, 128, FRAME_EXPECTED);
            end
        end
        wait_ingress_empty();
        expect_counter(1, drops_before);
        queue = int'(queues[3:0]);
        send_frame(queue / 4, queue % 4, 128, FRAME_DROPPED);
        send_frame(empty_queue / 4, empty_queue % 4, 128, FRAME_DROPPED);
        wait_ingress_empty();
        expect_counter(1, drops_before + 2);
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    function automatic bit budget_allows(input int queue, input int length);
        int words;
        int blocks;
        words = (length + 3) / 4;
        if (queue_words[queue] + words > traffic_queue_words) begin
            return 0;
        end
        blocks = 0;
        for (int other = 0; other < 16; other++) begin
            if (other == queue) begin
                blocks += (queue_words[other] + words + 31) / 32 + 1;
            end
            else if (queue_words[other] > 0) begin
                blocks += (queue_words[other] + 31) / 32 + 1;
            end
        end
        return blocks <= traffic_total_blocks;
    endfunction

    function automatic int next_profile(input int mask, input int after);
        for (int step = 1; step <= 4; step++) begin
            if (mask[(after + step) % 4]) begin
                return (after + step) % 4;
            end
        end
        return after;
    endfunction

    task automatic traffic_step();
        int channel;
        int profile;
        int length;
        if (beat_tail - beat_head > 24) begin
            return;
        end
        for (int attempt = 0; attempt < 4; attempt++) begin
            channel = traffic_channel;
            traffic_channel = (traffic_channel + 1) % 4;
            if (traffic_profiles[channel] == 0 || !chan_enabled[channel]) begin
                continue;
            end
            profile = traffic_profile[channel];
            if (!traffic_profiles[channel][profile]) begin
                profile = next_profile(traffic_profiles[channel], profile);
                traffic_profile[channel] = profile;
            end
            if (random_below(10) == 0) begin
                length = random_range(1, 63);
            end
            else begin
                length = random_range(traffic_min_length, traffic_max_length);
            end
            if (!budget_allows(channel * 4 + profile, length)) begin
                continue;
            end
            send_frame(channel, profile, length, traffic_droppable ? FRAME_DROPPABLE : FRAME_EXPECTED);
            traffic_chunk[channel] += length;
            if (traffic_chunk[channel] >= PAYLOAD_BYTES) begin
                traffic_chunk[channel] = 0;
                traffic_profile[channel] = next_profile(traffic_profiles[channel], profile);
            end
            return;
        end
    endtask

    initial begin
        @(negedge clk_core);
        forever begin
            @(negedge clk_core);
            if (traffic_on) begin
                traffic_step();
            end
        end
    end

    task automatic traffic_strict(input int min_length, input int max_length);
        traffic_droppable = 0;
        traffic_queue_words = 15 * 32;
        traffic_total_blocks = 60;
        traffic_min_length = min_length;
        traffic_max_length = max_length;
    endtask

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------
    function automatic int new_packet();
        packet_last_accept[packet_count] = -1;
        packet_count++;
        return packet_count - 1;
    endfunction

    task automatic wait_packet(input int packet);
        longint limit;
        limit = cycle + 100000;
        while (packet_last_accept[packet] < 0) begin
            @(negedge clk_core);
            if (cycle > limit) begin
                error($sformatf("configuration packet %0d was not taken in 100,000 cycles", packet));
                return;
            end
        end
    endtask

    task automatic send_settings(input int channel, input bit enable, input int profiles, input int cp_code);
        int          packet;
        logic [63:0] data;
        bit          was_enabled;
        bit          active;
        packet = new_packet();
        data = '0;
        data[63:60] = 4'(OPCODE_SETTINGS);
        data[0] = enable;
        data[7:4] = 4'(profiles);
        data[10:8] = 3'(cp_code);
        reserve_beats(1);
        push_beat(data, 7, channel, random_below(4), 1, 1, 1, -1, packet);
        wait_packet(packet);

        // A channel without an enabled profile is stopped like a disabled one.
        active = enable && profiles != 0;
        was_enabled = chan_enabled[channel];
        chan_enabled[channel] = active;
        if (active && !was_enabled) begin
            if (quiet_from >= 0 && quiet_to > packet_last_accept[packet] + period_half_cycles(cp_code) / 2 - 64) begin
                quiet_to = packet_last_accept[packet] + period_half_cycles(cp_code) / 2 - 64;
            end
            push_marker(MARK_SEEK_NEW, 1 << channel);
            pace_on[channel] = 1;
            pace_base_time[channel] = packet_last_accept[packet];
            pace_base_ordinal[channel] = chan_ordinal[channel] + 1;
            pace_half[channel] = period_half_cycles(cp_code);
        end
        if (!active && was_enabled) begin
            push_marker(MARK_IDLE, 1 << channel);
            forget_positions(1 << channel, 0);
            pace_on[channel] = 0;
        end
    endtask

    // A settings packet taken at the given core edge, which must be a clk_d2
    // edge with the ingress idle and no beat waiting.
    task automatic send_settings_at(input int channel, input bit enable, input int profiles, input int cp_code,
                                    input longint edge_index);
        int idle_percent;
        if (!d2_edge(edge_index) || cycle > edge_index - 3) begin
            error($sformatf("a settings packet cannot be placed at core edge %0d", edge_index));
        end
        wait_until(edge_index - 3);
        if (beat_head != beat_tail || beat_offered) begin
            error($sformatf("the ingress is still busy at core edge %0d", edge_index));
        end
        idle_percent = ingress_idle_percent;
        ingress_idle_percent = 0;
        send_settings(channel, enable, profiles, cp_code);
        ingress_idle_percent = idle_percent;
        if (packet_last_accept[packet_count - 1] != edge_index) begin
            error($sformatf("the settings packet for channel %0d was taken at core edge %0d, not at %0d",
                            channel, packet_last_accept[packet_count - 1], edge_index));
        end
    endtask

    // Disabling a channel flushes its queues and slots, so the frames sent
    // to it before the packet are lost.
    task automatic disable_channel(input int channel);
        send_settings(channel, 0, 0, 0);
        push_marker(MARK_FRAMES_LOST, 16'hF << (4 * channel));
    endtask

    task automatic send_map_row(input int channel, input int profile, input int row, input logic [255:0] entries,
                                output int packet);
        logic [63:0] data;
        packet = new_packet();
        data = '0;
        data[63:60] = 4'(OPCODE_MAP);
        data[5:0] = 6'(row);
        reserve_beats(5);
        push_beat(data, 7, channel, profile, 1, 0, 1, -1, packet);
        for (int beat = 0; beat < 4; beat++) begin
            push_beat(entries[64 * beat +: 64], 7, random_below(4), random_below(4), 0, beat == 3, 1, -1, packet);
        end
    endtask

    task automatic send_map(input int channel, input int profile, input int pattern, output int packet);
        for (int row = 0; row < PROFILE_ROWS; row++) begin
            send_map_row(channel, profile, row, pattern_rows[pattern * 64 + row], packet);
        end
    endtask

    // Writes the map of a profile that no codeword uses yet.
    task automatic setup_map(input int channel, input int profile, input int pattern);
        int packet;
        send_map(channel, profile, pattern, packet);
        wait_packet(packet);
        map_pattern[channel][profile] = pattern;
        for (int row = 0; row < 64; row++) begin
            map_reset_row[4 * channel + profile][row] = 0;
        end
    endtask

    task automatic send_table_word(input int address, input logic [27:0] word, output int packet);
        logic [63:0] data;
        packet = new_packet();
        data = '0;
        data[63:60] = 4'(OPCODE_TABLE);
        data[37:32] = 6'(address);
        data[27:0] = word;
        reserve_beats(1);
        push_beat(data, 7, random_below(4), random_below(4), 1, 1, 1, -1, packet);
    endtask

    task automatic send_table(input int which, output int packet);
        for (int address = 0; address < TABLE_WORDS; address++) begin
            send_table_word(address, which == 0 ? table_a[address] : table_b[address], packet);
        end
    endtask

    task automatic send_bad_packet(input int opcode, input int beats);
        int          packet;
        logic [63:0] data;
        packet = new_packet();
        reserve_beats(beats);
        for (int beat = 0; beat < beats; beat++) begin
            data = beat == 0 ? '0 : random_word();
            if (beat == 0) begin
                data[63:60] = 4'(opcode);
            end
            push_beat(data, 7, 0, 0, beat == 0, beat == beats - 1, 1, -1, packet);
        end
        wait_packet(packet);
    endtask

    task automatic send_status_request(input int index);
        int          packet;
        logic [63:0] data;
        packet = new_packet();
        data = '0;
        data[63:60] = 4'(OPCODE_STATUS);
        data[2:0] = 3'(index);
        reserve_beats(1);
        push_beat(data, 7, random_below(4), random_below(4), 1, 1, 1, -1, packet);
    endtask

    task automatic read_counter(input int index, output int value);
        int          packet;
        int          count_before;
        logic [63:0] data;
        longint      limit;
        count_before = status_count[index];
        packet = new_packet();
        data = '0;
        data[63:60] = 4'(OPCODE_STATUS);
        data[2:0] = 3'(index);
        reserve_beats(1);
        push_beat(data, 7, random_below(4), random_below(4), 1, 1, 1, -1, packet);
        limit = cycle + 60000;
        while (status_count[index] == count_before) begin
            @(negedge clk_core);
            if (cycle > limit) begin
                error($sformatf("no status record of counter %0d within 60,000 cycles of the request", index));
                value = -1;
                return;
            end
        end
        value = status_value[index];
    endtask

    task automatic expect_counter(input int index, input int expected);
        int value;
        read_counter(index, value);
        if (value != expected) begin
            error($sformatf("counter %0d is %0d, expected %0d", index, value, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    task automatic send_sync(input bit moves_phase);
        sync = 1'b1;
        previous_sync_edge = sync_edge;
        sync_edge = cycle + 1;
        if (check_from < 0) begin
            check_from = sync_edge + 2;
        end
        if (moves_phase) begin
            exempt_from = sync_edge;
            exempt_to = sync_edge + 1;
        end
        @(negedge clk_core);
        sync = 1'b0;
    endtask

    // Waits for the negedge before the core edge at phase offset of the
    // divider, where offset 2 is a clk_d4 edge.
    task automatic wait_phase(input int phase_offset);
        while ((cycle + 1 - sync_edge) % 4 != phase_offset) begin
            @(negedge clk_core);
        end
    endtask

    task automatic bring_up();
        core_rst_n = 1'b0;
        d2_rst_n = 1'b0;
        d4_rst_n = 1'b0;
        repeat (8) @(negedge clk_core);
        send_sync(0);
        repeat (72) @(negedge clk_core);
        core_rst_n = 1'b1;
        d2_rst_n = 1'b1;
        d4_rst_n = 1'b1;
        reset_release_edge = cycle + 1;
        repeat (8) @(negedge clk_core);
    endtask

    function automatic int enabled_mask();
        int mask;
        mask = 0;
        for (int channel = 0; channel < 4; channel++) begin
            if (chan_enabled[channel]) begin
                mask |= 1 << channel;
            end
        end
        return mask;
    endfunction

    function automatic longint shortest_period();
        longint shortest;
        shortest = 25000;
        for (int channel = 0; channel < 4; channel++) begin
            if (chan_enabled[channel] && period_floor(channel) < shortest) begin
                shortest = period_floor(channel);
            end
        end
        return shortest;
    endfunction

    // The bench's view of a clk_d2 reset: every channel disabled, every
    // queued frame and codeword gone.
    task automatic lose_west_state();
        flush_ingress();
        traffic_on = 0;
        push_marker(MARK_IDLE, 4'hF);
        forget_positions(4'hF, 0);
        push_marker(MARK_FRAMES_LOST, 16'hFFFF);
        for (int channel = 0; channel < 4; channel++) begin
            chan_enabled[channel] = 0;
            pace_on[channel] = 0;
        end
    endtask

    // core_rst_n falls now, on a negative edge or between edges, so the
    // next core edge is the first that samples it. From the second, the
    // synchronized reset is asserted.
    task automatic begin_core_reset(output longint asserted, output int mask);
        mask = enabled_mask();
        core_rst_n = 1'b0;
        asserted = cycle + 1;
        ingress_blocked_from = core_ready_fall(asserted) + 1;
        ingress_blocked_to = asserted + 1000000;
        ingress_blocked_cause = $sformatf("core_rst_n fell before core edge %0d, so in_ready falls and the frame path enters the core reset at edge %0d (specification section 10); no beat may transfer after it until the reset ends",
                                          asserted, ingress_blocked_from - 1);
        quiet_from = asserted + 32;
        quiet_to = asserted + 1000000;
        forget_positions(mask, 0);
    endtask

    // core_rst_n rises now. Settings stay, and each enabled channel starts
    // again one period after the reset ends, from symbol 0.
    task automatic end_core_reset(input int mask);
        core_rst_n = 1'b1;
        ingress_blocked_to = cycle + 1;
        quiet_to = cycle + 1 + shortest_period() - 64;
        for (int channel = 0; channel < 4; channel++) begin
            if (mask[channel]) begin
                pace_base_time[channel] = cycle + 1;
            end
        end
    endtask

    task automatic finish_core_reset(input longint asserted, input int mask);
        while (cycle < asserted + 32) begin
            @(negedge clk_core);
        end
        for (int channel = 0; channel < 4; channel++) begin
            if (mask[channel]) begin
                pace_base_ordinal[channel] = chan_ordinal[channel] + 1;
            end
        end
        push_marker(MARK_SEEK_ZERO, mask);
        push_marker_at(MARK_FRAMES_LOST, 16'hFFFF, asserted);
    endtask

    // The core reset is given at a frame boundary. The divided clocks must
    // keep running: in_ready falls on a clk_d2 edge, and eg_ beats stop on
    // clk_d4 edges, inside the reset.
    task automatic pulse_core_reset(input int access_channel, input int access_profile);
        longint asserted;
        int     mask;
        if (in_ready !== 1'b1) begin
            error("in_ready is low before the core reset, so its fall would not show clk_d2 running");
        end
        begin_core_reset(asserted, mask);
        repeat (16) @(negedge clk_core);
        end_core_reset(mask);
        send_frame(access_channel, access_profile, 300, FRAME_EXPECTED);
        finish_core_reset(asserted, mask);
    endtask

    // A frame of 256 beats is offered at every clk_d2 edge, and core_rst_n
    // falls between two core edges after its 64th beat and is held for its
    // minimum length. The frame is discarded to its last beat without a
    // count.
    task automatic core_reset_in_frame(input int channel, input int profile, input int phase_offset);
        longint asserted;
        int     mask;
        int     frame;
        int     first_slot;
        real    lead;
        bit     late;
        first_slot = beat_tail;
        send_frame_beats(channel, profile, 2048, FRAME_REJECTED, 0, 0, frame);
        while (beat_head < first_slot + 64) begin
            @(negedge clk_core);
        end
        wait_between_edges(phase_offset, lead, late);
        begin_core_reset(asserted, mask);
        if (late) begin
            @(negedge clk_core);
        end
        repeat (16) @(negedge clk_core);
        wait_after_negedge(lead);
        end_core_reset(mask);
        finish_core_reset(asserted, mask);
        wait_ingress_empty();
    endtask

    // A configuration packet whose last beat is taken at core edge
    // last_edge, followed by a core reset whose core_rst_n falls lag and a
    // half core cycles after that edge.
    task automatic core_reset_after_packet(input int packet, input longint last_edge, input int lag);
        longint asserted;
        int     mask;
        wait_until(last_edge + lag);
        begin_core_reset(asserted, mask);
        repeat (16) @(negedge clk_core);
        end_core_reset(mask);
        finish_core_reset(asserted, mask);
        if (packet_last_accept[packet] != last_edge) begin
            error($sformatf("the configuration packet ahead of the core reset was taken at core edge %0d, not at %0d",
                            packet_last_accept[packet], last_edge));
        end
    endtask

    // Waits for a negative edge from which beats pushed at once are offered
    // for the clk_d2 edge three core edges later, with no request waiting,
    // and returns that edge.
    task automatic wait_ingress_slot(output longint first_edge);
        wait_ingress_empty();
        wait_cycles(2);
        while (!d2_edge(cycle + 3) || in_ready !== 1'b1) begin
            @(negedge clk_core);
        end
        first_edge = cycle + 3;
    endtask

    task automatic pulse_d2_reset();
        longint asserted;
        d2_rst_n = 1'b0;
        asserted = cycle + 1;
        ingress_blocked_from = asserted + 8;
        ingress_blocked_to = asserted + 1000000;
        ingress_blocked_cause = $sformatf("d2_rst_n fell before core edge %0d", asserted);
        lose_west_state();
        repeat (32) @(negedge clk_core);
        d2_rst_n = 1'b1;
        ingress_blocked_to = cycle + 1;
    endtask

    task automatic pulse_d4_reset();
        int mask;
        mask = enabled_mask();
        d4_rst_n = 1'b0;
        egress_blocked_from = cycle + 1 + 16;
        egress_blocked_to = cycle + 1000000;
        forget_positions(mask, 1);
        push_marker(MARK_SEEK_KEEP, mask);
        repeat (64) @(negedge clk_core);
        d4_rst_n = 1'b1;
        egress_blocked_to = cycle + 1;
    endtask

    // Waits to a random point inside a core cycle, never on an edge, from
    // which the next core edge is the one at the given offset of the clk_d4
    // cycle. The point lies either in the second half of a cycle, lead after
    // its negative edge, or in the first half (late set, lead 0).
    task automatic wait_between_edges(input int phase_offset, output real lead, output bit late);
        real fraction;
        fraction = real'(random_range(10, 490)) / 1000.0;
        if (random_below(2) == 0) begin
            wait_phase(phase_offset);
            #(fraction * 2.0 * half_period);
            lead = fraction;
            late = 0;
        end
        else begin
            wait_phase((phase_offset + 3) % 4);
            @(posedge clk_core);
            #(fraction * 2.0 * half_period);
            lead = 0.0;
            late = 1;
        end
    endtask

    // Waits from a negative edge to a random point before the next positive
    // edge, late enough that a reset that began lead after a negative edge
    // has lasted its whole number of cycles.
    task automatic wait_after_negedge(input real lead);
        real fraction;
        fraction = real'(random_range(10, 490)) / 1000.0;
        if (fraction < lead) begin
            fraction = lead;
        end
        #(fraction * 2.0 * half_period);
    endtask

    // All three resets start together between two edges, and each ends
    // between two edges at its own minimum length. A status request is
    // offered as soon as the clk_d2 reset ends.
    task automatic pulse_all_resets(input int phase_offset);
        longint asserted;
        int     value;
        real    lead;
        bit     late;
        wait_between_edges(phase_offset, lead, late);
        core_rst_n = 1'b0;
        d2_rst_n = 1'b0;
        d4_rst_n = 1'b0;
        asserted = cycle + 1;
        ingress_blocked_from = d2_ready_fall(asserted) + 1;
        ingress_blocked_to = asserted + 1000000;
        ingress_blocked_cause = $sformatf("the three resets fell before core edge %0d, so in_ready falls with the synchronized clk_d2 reset at edge %0d (specification section 10); no beat may transfer after it until the resets end",
                                          asserted, ingress_blocked_from - 1);
        egress_blocked_from = asserted + 16;
        egress_blocked_to = asserted + 1000000;
        quiet_from = asserted + 32;
        quiet_to = asserted + 1000000;
        lose_west_state();
        if (late) begin
            @(negedge clk_core);
        end
        repeat (16) @(negedge clk_core);
        wait_after_negedge(lead);
        core_rst_n = 1'b1;
        @(negedge clk_core);
        repeat (15) @(negedge clk_core);
        wait_after_negedge(lead);
        d2_rst_n = 1'b1;
        ingress_blocked_to = cycle + 1;
        @(negedge clk_core);
        fork
            begin
                repeat (31) @(negedge clk_core);
                wait_after_negedge(lead);
                d4_rst_n = 1'b1;
                egress_blocked_to = cycle + 1;
            end
            read_counter(0, value);
        join
        if (value != 0) begin
            error($sformatf("counter 0 is %0d after the resets, expected 0", value));
        end
    endtask

    // ------------------------------------------------------------------------
    // Waiting on the egress
    // ------------------------------------------------------------------------
    // Waits until the channel has sent count whole symbols since it was last
    // enabled or restarted.
    task automatic wait_symbols(input int channel, input int count);
        int ordinal;
        ordinal = pace_base_ordinal[channel] + count - 1;
        if (ordinal >= SYMBOL_SLOTS) begin
            error("the run is longer than the bench's symbol record");
            return;
        end
        while (symbol_end[channel][ordinal] < 0) begin
            @(negedge clk_core);
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic wait_until(input longint edge_index);
        while (cycle < edge_index) begin
            @(negedge clk_core);
        end
    endtask

    // Waits until the channel's current symbol has started and run for the
    // given number of cycles.
    task automatic wait_into_symbol(input int channel, input int count, input int cycles_in);
        int ordinal;
        ordinal = pace_base_ordinal[channel] + count - 1;
        while (symbol_start[channel][ordinal] < 0) begin
            @(negedge clk_core);
        end
        wait_until(symbol_start[channel][ordinal] + cycles_in);
    endtask

    int expected_counter [8];

    task automatic expect_counters(input int value0, input int value1, input int value2, input int value3,
                                   input int value4, input int value5, input int value6, input int value7);
        expected_counter[0] = value0;
        expected_counter[1] = value1;
        expected_counter[2] = value2;
        expected_counter[3] = value3;
        expected_counter[4] = value4;
        expected_counter[5] = value5;
        expected_counter[6] = value6;
        expected_counter[7] = value7;
        for (int index = 0; index < counter_total; index++) begin
            expect_counter(index, expected_counter[index]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    function automatic int workload_pattern(input int channel, input int profile);
        case (channel * 2 + profile)
            0:       return 0;
            1:       return 1;
            2:       return 4;
            3:       return 0;
            4:       return 1;
            5:       return 4;
            6:       return 0;
            default: return 2;
        endcase
    endfunction

    // Four channels at the shortest cyclic prefix, two profiles each, with
    // the frame queues kept full.
    task automatic run_workload();
        int     packet;
        int     drops;
        int     pending;
        int     windows;
        real    figure;
        real    lowest;
        longint first;
        longint last;
        int     changes;
        longint window_from [2];
        longint window_to   [2];

        watchdog_limit = 100000;
        minimum_codewords = 16;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        for (int channel = 0; channel < 4; channel++) begin
            for (int profile = 0; profile < 2; profile++) begin
                setup_map(channel, profile, workload_pattern(channel, profile));
            end
        end

        // Frames may be dropped at a full queue here; each drop must then
        // show as a missing frame and as counter 1.
        traffic_droppable = 1;
        traffic_queue_words = 450;
        traffic_total_blocks = 100;
        traffic_min_length = 64;
        traffic_max_length = 2048;
        pace_tight = 1;
        pace_first_slack = 3 * SUBCARRIERS + 1000;
        due_order_on = 1;
        for (int channel = 0; channel < 4; channel++) begin
            traffic_profiles[channel] = 4'b0011;
            send_settings(channel, 1, 4'b0011, 0);
        end
        traffic_on = 1;
        for (int channel = 0; channel < 4; channel++) begin
            wait_symbols(channel, 2);
        end
        traffic_on = 0;

        // The figure counts cells over windows in which a symbol is due and
        // eg_ready stays high. Each window runs from the first beat of the
        // k-th symbols of the four channels, which fall due within a few
        // cycles of each other, to the last beat of the last of them, so a
        // cycle that the mapper loses inside the window, at a change of
        // channel or profile, counts against the figure.
        lowest = 1.0e9;
        windows = 0;
        for (int k = 0; k < 2; k++) begin
            first = -1;
            last = -1;
            for (int channel = 0; channel < 4; channel++) begin
                if (first < 0 || symbol_start[channel][pace_base_ordinal[channel] + k] < first) begin
                    first = symbol_start[channel][pace_base_ordinal[channel] + k];
                end
                if (symbol_end[channel][pace_base_ordinal[channel] + k] > last) begin
                    last = symbol_end[channel][pace_base_ordinal[channel] + k];
                end
            end
            figure = 1000.0 * real'(4 * SUBCARRIERS) / real'(last - first + 4);
            note($sformatf("window %0d: cycles %0d to %0d, %0.1f cells per 1,000 cycles", k, first, last, figure));
            if (figure < lowest) begin
                lowest = figure;
            end
            window_from[k] = first;
            window_to[k] = last;
            windows++;
        end
        changes = 0;
        for (int change = 0; change < profile_changes && change < CHANGE_SLOTS; change++) begin
            for (int k = 0; k < windows; k++) begin
                if (profile_change_time[change] >= window_from[k] && profile_change_time[change] <= window_to[k]) begin
                    changes++;
                end
            end
        end
        if (changes < 2) begin
            error($sformatf("the measured windows hold %0d profile changes inside symbols, at least 2 are needed", changes));
        end

        // no late symbol, and drops only as counted
        read_counter(1, drops);
        if (drops < droppable_skips) begin
            error($sformatf("%0d frames are missing from their queues, counter 1 counts %0d drops", droppable_skips, drops));
        end
        pending = 0;
        for (int frame = 0; frame < frame_count; frame++) begin
            if (frame_kind[frame] == FRAME_DROPPABLE && frame_state[frame] == FRAME_PENDING) begin
                pending++;
            end
        end
        if (drops > droppable_skips + pending) begin
            error($sformatf("counter 1 counts %0d drops, but only %0d frames are missing or not yet seen",
                            drops, droppable_skips + pending));
        end
        expect_counters(0, drops, 0, 0, 0, 0, 0, 0);
        note($sformatf("%0d profile changes inside symbols in the windows, %0d frames dropped at a full queue",
                       changes, drops));
        $display("FIGURE mapper_cells_per_kcycle %0.1f", lowest);
        $display("FIGURE stuffing_fraction %0.3f", real'(stuffing_bytes_seen) / real'(codewords_checked * PAYLOAD_BYTES));
    endtask

    // Random eg_ready and ncp_ready, and eg_ready held low across a whole
    // period, which makes the first symbol of each channel late. The run
    // then holds each internal port at its worst moment, and last lets three
    // symbols wait behind a fourth.
    task automatic run_backpressure();
        int     packet;
        longint first_due;
        longint second_due;

        watchdog_limit = 160000;
        minimum_codewords = 10;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(1, 0, 2);
        setup_map(1, 2, 3);
        setup_map(2, 1, 7);
        setup_map(2, 3, 6);
        eg_ready_mode = READY_RANDOM;
        eg_ready_percent = 85;
        ncp_ready_mode = READY_RANDOM;
        ncp_ready_percent = 40;
        traffic_strict(40, 700);
        pace_tight = 0;
        pace_first_slack = 30000;
        traffic_profiles[1] = 4'b0101;
        traffic_profiles[2] = 4'b1010;
        send_settings(1, 1, 4'b0101, 1);
        send_settings(2, 1, 4'b1010, 0);
        traffic_on = 1;

        first_due = pace_base_time[2] + period_floor(2);
        if (pace_base_time[1] + period_floor(1) < first_due) begin
            first_due = pace_base_time[1] + period_floor(1);
        end
        second_due = pace_base_time[1] + 2 * period_floor(1);
        if (pace_base_time[2] + longint'(pace_half[2]) > second_due) begin
            second_due = pace_base_time[2] + longint'(pace_half[2]);
        end
        wait_until(first_due - 1500);
        eg_ready_mode = READY_LOW;
        wait_until(second_due + 300);
        eg_ready_mode = READY_RANDOM;
        wait_symbols(1, 2);
        wait_symbols(2, 2);
        traffic_on = 0;
        expect_counters(0, 0, 0, 0, 0, 0, 0, 2);
        run_port_holds();
        expect_counters(0, 0, 4, 0, 0, 0, 0, 2);
        run_due_order();
        expect_counters(0, 0, 4, 0, 0, 0, 0, 2);
    endtask

    // Map writes to an enabled profile and a code-table write with a channel
    // enabled are dropped. A map write to a disabled profile waits until the
    // codewords of that profile have left the slots, and a status request
    // until the pointer egress has room.
    task automatic run_config();
        int     packet;

        watchdog_limit = 110000;
        minimum_codewords = 8;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 1, 0);
        setup_map(0, 2, 1);
        pace_tight = 0;
        pace_first_slack = 2000;
        send_settings(0, 1, 4'b0010, 0);

        // Two full payloads fill both slots with profile 1. The second is
        // sent once the first is built, since both would pass the cap.
        send_exact_bytes(0, 1, PAYLOAD_BYTES);
        wait_ingress_empty();
        wait_cycles(1500);
        send_exact_bytes(0, 1, PAYLOAD_BYTES);
        wait_ingress_empty();
        wait_cycles(1500);

        send_map_row(0, 1, 10, pattern_rows[5 * 64 + 10], packet);
        wait_packet(packet);
        send_settings(0, 1, 4'b0100, 0);
        send_map_row(0, 2, 3, pattern_rows[3 * 64 + 3], packet);
        wait_packet(packet);
        send_table_word(5, table_b[5], packet);
        wait_packet(packet);

        // profile 1 now disabled, its two codewords still in the slots
        send_map(0, 1, 4, packet);
        wait_packet(packet);
        send_settings(0, 1, 4'b0110, 0);
        map_pattern[0][1] = 4;
        if (codewords_checked < 2) begin
            error($sformatf("the map write to disabled profile 1 was taken after %0d of its two codewords were mapped",
                            codewords_checked));
        end
        note($sformatf("the packet after the map write to the disabled profile was taken at cycle %0d",
                       packet_last_accept[packet_count - 1]));

        traffic_profiles[0] = 4'b0110;
        send_exact_bytes(0, 1, PAYLOAD_BYTES);
        send_exact_bytes(0, 2, 900);
        wait_symbols(0, 2);
        wait_frames_resolved(16'h0006, cycle + 30000);
        expect_counters(0, 0, 0, 0, 2, 1, 0, 0);

        if (codewords_by_pattern[4] < 1) begin
            error("no codeword of profile 1 was checked with its new map");
        end

        // with every channel disabled the table write is applied
        send_settings(0, 0, 4'b0110, 0);
        send_table(1, packet);
        wait_packet(packet);
        send_settings(0, 1, 4'b0110, 0);
        table_in_use = 1;
        send_exact_bytes(0, 1, PAYLOAD_BYTES);
        send_exact_bytes(0, 2, 600);
        wait_symbols(0, 1);
        wait_frames_resolved(16'h0006, cycle + 30000);
        if (codewords_by_table[1] < 2) begin
            error($sformatf("%0d codewords were checked with the new code table, 2 expected", codewords_by_table[1]));
        end
        expect_counters(0, 0, 0, 0, 2, 1, 0, 0);
        status_behind_full_egress();
    endtask

    // Every channel is disabled and counter 0 is at 16. With ncp_ready low
    // the pointer egress fills with five status records, four in its FIFO
    // and one on ncp_. A status packet for counter 0 must then wait, with
    // in_ready low, and the one-beat frame to a disabled queue offered right
    // behind it must not be taken, nor counted, before its record.
    task automatic status_behind_full_egress();
        int     packet;
        int     frame;
        int     count_before;
        longint limit;
        bit     taken_early;

        disable_channel(0);
        wait_cycles(200);
        for (int k = 0; k < 16; k++) begin
            send_frame(1, 0, 8, FRAME_REJECTED);
        end
        wait_ingress_empty();
        expect_counter(0, 16);

        ncp_ready_mode = READY_LOW;
        wait_cycles(8);
        for (int k = 0; k < 5; k++) begin
            send_status_request(7);
            wait_packet(packet_count - 1);
        end
        wait_cycles(40);

        ingress_idle_percent = 0;
        count_before = status_count[0];
        send_status_request(0);
        packet = packet_count - 1;
        send_frame_beats(1, 0, 8, FRAME_REJECTED, 0, 0, frame);
        wait_packet(packet);
        taken_early = 0;
        while (cycle < packet_last_accept[packet] + 400) begin
            @(negedge clk_core);
            if (!taken_early && frame_first_accept[frame] >= 0) begin
                error($sformatf("a frame beat was taken at core edge %0d while the status packet taken at %0d waited for room in the pointer egress; a waiting configuration request holds in_ready low, and frame and configuration beats go in arrival order (specification section 8.3, interface section 4)",
                                frame_first_accept[frame], packet_last_accept[packet]));
                taken_early = 1;
            end
        end
        ncp_ready_mode = READY_HIGH;
        ingress_idle_percent = 10;
        limit = cycle + 2000;
        while (status_count[0] == count_before) begin
            @(negedge clk_core);
            if (cycle > limit) begin
                error("no status record of counter 0 after ncp_ready rose");
                return;
            end
        end
        if (status_value[0] != 16) begin
            error($sformatf("the status record of counter 0 reads %0d, expected 16: the frame offered behind the status packet was counted ahead of it (specification section 8.3)",
                            status_value[0]));
        end
        wait_ingress_empty();
        expect_counter(0, 17);
    endtask

    // Each kind of dropped frame, followed by good traffic and a
    // configuration packet, then frames dropped at the queue cap that later
    // checks would also fail.
    task automatic run_bad_frames();
        int packet;
        int frame;

        watchdog_limit = 90000;
        minimum_codewords = 4;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 0, 1);
        setup_map(1, 0, 4);
        setup_map(1, 1, 0);
        setup_map(2, 0, 4);
        pace_tight = 0;
        pace_first_slack = 3 * SUBCARRIERS + 1000;
        send_settings(0, 1, 4'b0001, 1);
        send_settings(1, 1, 4'b0011, 0);
        send_settings(2, 1, 4'b0001, 0);

        // over 2,048 bytes, as the first frame of its queue
        send_frame(0, 0, 2049, FRAME_REJECTED);
        send_frame(0, 0, 300, FRAME_EXPECTED);
        expect_counter(2, 1);

        // disabled channel, then disabled profile
        send_frame(3, 0, 200, FRAME_REJECTED);
        send_frame(0, 0, 310, FRAME_EXPECTED);
        expect_counter(0, 1);
        send_frame(0, 2, 200, FRAME_REJECTED);
        send_frame(0, 0, 320, FRAME_EXPECTED);
        expect_counter(0, 2);

        // exactly 2,048 bytes is kept
        send_frame(2, 0, 2048, FRAME_EXPECTED);
        expect_counter(2, 1);

        // missing first: a stray middle beat and a stray last beat
        send_stray_beat(0, 0, 0);
        send_stray_beat(0, 0, 1);
        send_frame(0, 0, 330, FRAME_EXPECTED);
        expect_counter(3, 2);

        // missing last: the next first beat ends the frame
        send_frame_beats(0, 0, 100, FRAME_REJECTED, 0, 1, frame);
        send_frame(0, 0, 340, FRAME_EXPECTED);
        expect_counter(3, 3);

        // packets of no opcode or of the wrong length
        send_bad_packet(0, 1);
        send_bad_packet(2, 3);
        send_bad_packet(1, 2);
        send_bad_packet(4, 2);
        send_bad_packet(9, 1);
        send_frame(0, 0, 350, FRAME_EXPECTED);
        expect_counter(6, 5);

        // over the cap: 512 one-word frames fill 16 blocks of a new queue
        for (int k = 0; k < 512; k++) begin
            send_frame(1, 1, random_range(1, 4), FRAME_EXPECTED);
        end
        send_frame(1, 1, 64, FRAME_DROPPED);
        send_frame(1, 0, 200, FRAME_EXPECTED);
        expect_counter(1, 1);

        wait_symbols(0, 1);
        wait_symbols(1, 1);
        wait_symbols(2, 1);
        wait_frames_resolved(16'h0131, cycle + 20000);
        expect_counters(2, 1, 1, 3, 0, 0, 5, 0);

        // At the queue cap: a 2,080-byte frame needs a 17th block before its
        // 257th beat, and a 600-byte frame needs one at its 44th beat and is
        // cut by a new first beat at its 70th. Each is counted once, in
        // counter 1 alone.
        setup_map(3, 0, 1);
        setup_map(3, 1, 4);
        send_settings(3, 1, 4'b0011, 0);
        send_frame(3, 0, random_range(100, 600), FRAME_EXPECTED);
        send_frame(3, 0, 2080, FRAME_DROPPED);
        wait_ingress_empty();
        expect_counter_because(1, 2, "the 2,080-byte frame needs a 17th block of its queue before its 257th beat (interface section 4)");
        expect_counter_because(2, 1, "the 2,080-byte frame was dropped at the queue cap before its 257th beat, and a frame is counted once, in the counter of the first check that fails (interface section 3.3)");
        send_frame(3, 1, 850, FRAME_EXPECTED);
        send_frame(3, 1, 850, FRAME_EXPECTED);
        send_open_frame(3, 1, 69);
        send_frame(3, 1, 64, FRAME_EXPECTED);
        wait_ingress_empty();
        expect_counter_because(1, 3, "the open frame after two 850-byte frames needs a 17th block of its queue at its 44th beat (interface section 4)");
        expect_counter_because(3, 3, "the open frame was dropped at the queue cap before the first beat that cut it, and a frame is counted once, in the counter of the first check that fails (interface section 3.3)");
        wait_symbols(3, 1);
        wait_frames_resolved(16'h3000, cycle + 4000);
        expect_counters(2, 3, 1, 3, 0, 0, 5, 0);
    endtask

    task automatic expect_counter_because(input int index, input int expected, input string reason);
        int value;
        read_counter(index, value);
        if (value != expected) begin
            error($sformatf("counter %0d is %0d, expected %0d: %s", index, value, expected, reason));
        end
    endtask

    // Counters that the resets must keep or clear: 0, 3, 4 and 6.
    task automatic make_counters(input int disabled_channel);
        int packet;
        send_frame(disabled_channel, 0, 100, FRAME_REJECTED);
        send_stray_beat(0, 0, 1);
        send_bad_packet(7, 1);
        send_map_row(0, 0, 20, pattern_rows[3 * 64 + 20], packet);
        wait_packet(packet);
    endtask

    // Words of table B whose packets find the encoder holding a flushed
    // payload codeword, and the cycles from the last beat of that codeword's
    // frame to the disable of its queue and to the table packet. The builder
    // sends the codeword's last chunk 464 cycles after that beat and the
    // flush follows 2 cycles later, and the encoder writes the last word at
    // 495, so each packet's last beat lands between the two, 5 to 7 cycles
    // after its offset.
    localparam int FLUSHED_WORDS  [4] = '{5, 22, 41, 62};
    localparam int FLUSHED_DELAY  [4] = '{100, 250, 400, 455};
    localparam int FLUSHED_PACKET [4] = '{465, 470, 475, 480};

    // Channel 1 is enabled, and an 1,800-byte frame to its profile 0 starts
    // a payload codeword. The channel is disabled while the codeword is
    // built, so the flush of the queue waits for the codeword's last chunk.
    // A table packet then arrives while the encoder still holds the
    // codeword, and a core reset follows it as in write_across_core_resets.
    task automatic write_behind_flushed_codewords();
        int     packet;
        int     frame;
        longint first_edge;

        ingress_idle_percent = 0;
        for (int round = 0; round < 4; round++) begin
            send_settings(1, 1, 4'b0001, 0);
            send_frame_beats(1, 0, 1800, FRAME_REJECTED, 0, 0, frame);
            while (frame_last_accept[frame] < 0) begin
                @(negedge clk_core);
            end
            wait_until(frame_last_accept[frame] + FLUSHED_DELAY[round]);
            disable_channel(1);
            wait_until(frame_last_accept[frame] + FLUSHED_PACKET[round]);
            wait_ingress_slot(first_edge);
            send_table_word(FLUSHED_WORDS[round], table_b[FLUSHED_WORDS[round]], packet);
            core_reset_after_packet(packet, first_edge, round);
        end
        ingress_idle_percent = 10;
    endtask

    // Every channel is disabled and the encoder idle. Each word of table B
    // not written by write_behind_flushed_codewords and each row of map
    // pattern 4 for profile 0 of channel 0 is written by a packet followed
    // by a core reset, whose core_rst_n falls half a core cycle to three
    // and a half after the packet's last beat. Every later codeword must use
    // them.
    task automatic write_across_core_resets();
        int     packet;
        longint first_edge;
        bit     written;

        ingress_idle_percent = 0;
        for (int address = 0; address < TABLE_WORDS; address++) begin
            written = 0;
            for (int round = 0; round < 4; round++) begin
                written |= FLUSHED_WORDS[round] == address;
            end
            if (written) begin
                continue;
            end
            wait_ingress_slot(first_edge);
            send_table_word(address, table_b[address], packet);
            core_reset_after_packet(packet, first_edge, address % 4);
        end
        table_in_use = 1;
        table_history[1] = $sformatf(", whose words were written by packets each taken just before a core reset, words %0d, %0d, %0d and %0d while the encoder held a payload codeword of a queue disabled and flushed meanwhile; a code-table word whose packet was taken must be used by every later codeword (specification sections 8.3 and 10)",
                                     FLUSHED_WORDS[0], FLUSHED_WORDS[1], FLUSHED_WORDS[2], FLUSHED_WORDS[3]);
        for (int row = 0; row < PROFILE_ROWS; row++) begin
            wait_ingress_slot(first_edge);
            send_map_row(0, 0, row, pattern_rows[4 * 64 + row], packet);
            core_reset_after_packet(packet, first_edge + 8, row % 4);
            map_reset_row[0][row] = 1;
        end
        map_pattern[0][0] = 4;
        ingress_idle_percent = 10;
    endtask

    // core_rst_n alone: after configuration writes, inside frames and in
    // the middle of a symbol.
    // The run list pins this run's start state at all zeros, because sign-off
    // starts its mutant and gate-level runs from all ones or at random.
    // Registers without a reset are then also tried from 0.
    task automatic run_reset_core();
        int packet;

        watchdog_limit = 110000;
        minimum_codewords = 3;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 0, 0);
        setup_map(0, 1, 2);
        setup_map(2, 3, 7);
        write_behind_flushed_codewords();
        write_across_core_resets();
        pace_tight = 0;
        pace_first_slack = 2 * SUBCARRIERS + 1000;
        send_settings(0, 1, 4'b0011, 0);
        send_settings(2, 1, 4'b1000, 0);
        make_counters(3);
        expect_counters(1, 0, 0, 1, 1, 0, 1, 0);

        // in_valid high at every clk_d2 edge, core_rst_n falling in each
        // core cycle of the clk_d4 cycle
        ingress_idle_percent = 0;
        for (int round = 0; round < 24; round++) begin
            core_reset_in_frame(0, 0, round % 4);
        end
        ingress_idle_percent = 10;
        expect_counters(1, 0, 0, 1, 1, 0, 1, 0);
        traffic_strict(64, 600);
        traffic_profiles[0] = 4'b0011;
        traffic_profiles[2] = 4'b1000;
        traffic_on = 1;

        wait_into_symbol(0, 1, 1500);
        traffic_on = 0;
        wait_ingress_empty();
        pulse_core_reset(0, 0);
        traffic_on = 1;
        wait_symbols(0, 1);
        wait_symbols(2, 1);
        traffic_on = 0;
        expect_counters(1, 0, 0, 1, 1, 0, 1, 0);
    endtask

    // d2_rst_n alone, in the middle of a frame and of a symbol. The code table
    // is rewritten while every channel is disabled.
    task automatic run_reset_d2();
        int packet;
        int frame;

        watchdog_limit = 65000;
        minimum_codewords = 3;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 0, 1);
        setup_map(1, 0, 6);
        pace_tight = 0;
        pace_first_slack = 2 * SUBCARRIERS + 1000;
        send_settings(0, 1, 4'b0001, 0);
        send_settings(1, 1, 4'b0001, 2);
        make_counters(3);
        send_frame(1, 0, 2049, FRAME_REJECTED);
        send_table_word(9, table_b[9], packet);
        wait_packet(packet);
        expect_counters(1, 0, 1, 1, 1, 1, 1, 0);
        traffic_strict(64, 600);
        traffic_profiles[0] = 4'b0001;
        traffic_profiles[1] = 4'b0001;
        traffic_on = 1;

        wait_into_symbol(0, 1, 1000);
        traffic_on = 0;
        send_frame_beats(0, 0, 1200, FRAME_EXPECTED, 0, 0, frame);
        while (beat_head < beat_tail - 100) begin
            @(negedge clk_core);
        end
        pulse_d2_reset();

        send_table(1, packet);
        wait_packet(packet);
        send_settings(0, 1, 4'b0001, 0);
        table_in_use = 1;
        send_settings(1, 1, 4'b0001, 2);
        expect_counters(0, 0, 0, 0, 0, 0, 0, 0);
        traffic_on = 1;
        wait_symbols(0, 1);
        wait_symbols(1, 1);
        traffic_on = 0;
        if (codewords_by_table[1] < 2) begin
            error($sformatf("%0d codewords were checked with the new code table, 2 expected", codewords_by_table[1]));
        end
    endtask

    // d4_rst_n alone, in the middle of a symbol.
    task automatic run_reset_d4();
        int packet;
        int count_before;

        watchdog_limit = 70000;
        minimum_codewords = 6;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 0, 0);
        setup_map(0, 1, 4);
        setup_map(3, 2, 1);
        pace_tight = 0;
        pace_first_slack = 2 * SUBCARRIERS + 1000;
        send_settings(0, 1, 4'b0011, 0);
        send_settings(3, 1, 4'b0100, 0);
        send_frame(2, 0, 100, FRAME_REJECTED);
        send_stray_beat(3, 2, 0);
        traffic_strict(64, 600);
        traffic_profiles[0] = 4'b0011;
        traffic_profiles[3] = 4'b0100;
        traffic_on = 1;

        wait_into_symbol(0, 1, 2000);
        pulse_d4_reset();
        count_before = codewords_checked;
        wait_symbols(0, 2);
        wait_symbols(3, 2);
        traffic_on = 0;
        if (codewords_checked < count_before + 3) begin
            error($sformatf("only %0d codewords were checked after the clk_d4 reset", codewords_checked - count_before));
        end
        expect_counters(1, 0, 0, 1, 0, 0, 0, 0);
    endtask

    // The three resets together, from a random start, asserted and released
    // between clock edges and sampled once on each core edge of the clk_d4
    // cycle, while frames, a map write and status records cross between the
    // clocks. The run goes on long enough to show that no frame and no block
    // was lost.
    task automatic run_reset_all();
        int packet;

        watchdog_limit = 95000;
        minimum_codewords = 8;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(1, 0, 0);
        setup_map(2, 0, 4);
        setup_map(2, 1, 1);
        setup_map(2, 2, 0);
        setup_map(3, 0, 0);
        setup_map(3, 1, 7);
        pace_tight = 0;
        pace_first_slack = 2000;
        traffic_strict(64, 400);
        traffic_profiles[1] = 4'b0001;
        for (int phase_offset = 0; phase_offset < 4; phase_offset++) begin
            send_settings(1, 1, 4'b0001, 0);
            traffic_on = 1;
            wait_cycles(120);
            send_map_row(1, 2, 7, pattern_rows[7], packet);
            expect_counter(1, 0);
            send_status_request(2);
            wait_cycles(20 + 7 * phase_offset);
            pulse_all_resets(phase_offset);
            wait_cycles(100);
        end

        // Two symbols of traffic after the last reset, in which every frame
        // must appear exactly once
        send_settings(1, 1, 4'b0001, 0);
        traffic_on = 1;
        wait_symbols(1, 2);
        traffic_on = 0;
        wait_frames_resolved(16'h0010, cycle + period_floor(1) + 8000);
        expect_counters(0, 0, 0, 0, 0, 0, 0, 0);

        // The free list must still hold all 64 blocks. Channels 2 and 3 are
        // enabled, both slots of each are filled, and the blocks are filled
        // to the last one.
        pace_first_slack = 2 * SUBCARRIERS + 1000;
        send_settings(2, 1, 4'b0111, 4);
        send_settings(3, 1, 4'b0011, 4);
        send_split_payload(2, 0, 1);
        send_split_payload(3, 0, 1);
        send_split_payload(2, 0, 2);
        send_split_payload(3, 0, 3);
        wait_ingress_empty();
        wait_cycles(2500);
        fill_blocks({4'd13, 4'd12, 4'd9, 4'd8}, 10, 0);
        expect_counters(0, 2, 0, 0, 0, 0, 0, 0);
    endtask

    // Profile 0 of channel 0 always holds a full payload, and one 100-byte
    // frame waits on profile 1. Once its wait limit has passed, the next
    // codeword that the builder starts on the channel must take it. A
    // codeword's slot is released at most 64 cycles before its last cell
    // leaves on eg_, and the frame is complete and counting within 32 cycles
    // of its last beat.
    task automatic run_wait_limit();
        int     packet;
        int     frame;
        int     taken;
        int     first_after;
        longint expiry;
        longint due;

        watchdog_limit = 52000;
        minimum_codewords = 3;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 0, 0);
        setup_map(0, 1, 4);
        pace_tight = 0;
        pace_first_slack = 2000;
        send_settings(0, 1, 4'b0011, 0);

        // Frames of profile 0 are sent while the bench's count of its words,
        // including the two codewords in the slots, is under 16 blocks and two
        // payloads. The frames are short enough for the queue to hold a full
        // payload and a frame in progress under the cap, so profile 0 always
        // has a full payload when a slot frees. Longer frames meet the cap,
        // and the profile-1 frame then rightly goes into the next codeword.
        traffic_droppable = 1;
        traffic_queue_words = 512 + 2 * 448;
        traffic_total_blocks = 200;
        traffic_min_length = 64;
        traffic_max_length = 128;
        traffic_profiles[0] = 4'b0001;
        traffic_on = 1;

        // The limit is placed 500 cycles into the first symbol.
        due = pace_base_time[0] + period_floor(0);
        wait_until(due + 500 - 16384 - 32 - 40);
        send_frame_beats(0, 1, 100, FRAME_EXPECTED, 0, 0, frame);
        while (frame_last_accept[frame] < 0) begin
            @(negedge clk_core);
        end
        expiry = frame_last_accept[frame] + 16384 + 32;
        wait_frames_resolved(16'h0002, expiry + 2 * period_floor(0) + 4000);
        traffic_on = 0;

        taken = frame_codeword[frame];
        first_after = -1;
        for (int k = 2; k < log_count[0] && k < LOG_SLOTS; k++) begin
            if (first_after < 0 && log_end[0][k - 2] >= expiry + 64) begin
                first_after = k;
            end
        end
        for (int k = 0; k < taken && k < LOG_SLOTS; k++) begin
            if (log_profile[0][k] != 0 || log_stuffed[0][k]) begin
                error($sformatf("codeword %0d of channel 0 is of profile %0d with stuffing %0d, so profile 0 did not always hold a full payload",
                                k, log_profile[0][k], log_stuffed[0][k]));
            end
        end
        if (taken < 0 || first_after >= 0 && taken > first_after) begin
            error($sformatf("the profile-1 frame is in codeword %0d of channel 0, but codeword %0d started after its wait limit",
                            taken, first_after));
        end
        else begin
            note($sformatf("profile-1 frame: last beat at %0d, limit at %0d, its codeword %0d mapped from %0d, %0d cycles after the limit",
                           frame_last_accept[frame], expiry, taken, log_record[0][taken], log_record[0][taken] - expiry));
        end
        if (taken < 2 || log_profile[0][taken] != 1) begin
            error("the run did not map the profile-1 codeword after two of profile 0");
        end
    endtask

    // Settings packets back to back, each turning one of profiles 1 and 2 of
    // the channel off and the other on, so every packet flushes a queue.
    task automatic send_flush_train(input int channel, input int cp_code, input int count);
        int          packet;
        logic [63:0] data;
        reserve_beats(count);
        for (int k = 0; k < count; k++) begin
            packet = new_packet();
            data = '0;
            data[63:60] = 4'(OPCODE_SETTINGS);
            data[0] = 1'b1;
            data[7:4] = k % 2 == 0 ? 4'b0011 : 4'b0101;
            data[10:8] = 3'(cp_code);
            push_beat(data, 7, channel, 0, 1, 1, 1, -1, packet);
        end
    endtask

    // ------------------------------------------------------------------------
    // Ports held at their worst moment
    // ------------------------------------------------------------------------
    // Four channels are enabled one after another at CP code 0, so that each
    // one's first symbol falls due about 4 cycles before the previous
    // channel's symbol maps its last cell. The new symbol then starts before
    // its first map row can have been fetched, and its first cell must wait
    // for that row. Channel 0 starts at its due time, and each later symbol
    // about 9 cycles after the one before it ends, hence the spacings.
    localparam int CHAIN_SPACING [3] = '{3802, 3808, 3808};
    localparam int CHAIN_PATTERN [4] = '{7, 6, 0, 4};

    // channel_due rises this long before the due flag
    localparam int DUE_LEAD = 4094;

    // The first eg_ beat of a symbol leaves about 22 cycles after the mapper
    // takes its first cell: 11 cycles of cell pipeline, three more cells to
    // fill the beat and the hand-over at a clk_d4 edge.
    localparam int FIRST_BEAT_LAG = 22;

    // The builder starts about 12 cycles after the last flush, a stuffing
    // codeword takes 346 cycles to cw_done, and the mapper reads the last
    // word of a codeword about 20 cycles before its last cell. A train that
    // stops about 360 cycles before that cell puts the parity drain on the
    // last read. The two trains lie 4 cycles either side.
    localparam int FLUSH_LEAD [2] = '{364, 360};

    task automatic run_port_holds();
        int     frame;
        int     first_end;
        int     second_end;
        longint accept [4];
        longint window;
        longint first_cell;
        longint last_flush;
        bit     held;

        eg_ready_mode = READY_HIGH;
        ncp_ready_mode = READY_HIGH;
        for (int channel = 0; channel < 4; channel++) begin
            if (chan_enabled[channel]) begin
                disable_channel(channel);
            end
        end
        for (int channel = 0; channel < 4; channel++) begin
            setup_map(channel, 0, CHAIN_PATTERN[channel]);
        end
        wait_cycles(100);
        accept[0] = cycle + 20;
        if (!d2_edge(accept[0])) begin
            accept[0]++;
        end
        for (int channel = 1; channel < 4; channel++) begin
            accept[channel] = accept[channel - 1] + CHAIN_SPACING[channel - 1];
        end

        // Each channel's first codeword takes 800 bytes of profile 0, which
        // the builder reads when the channel becomes due. Channel 0 also
        // enables profile 1 for the long frames below.
        for (int channel = 0; channel < 4; channel++) begin
            send_settings_at(channel, 1, channel == 0 ? 4'b0011 : 4'b0001, 0, accept[channel]);
            wait_until(accept[channel] + 1000);
            send_exact_bytes(channel, 0, 800);
        end

        // While the builder reads those bytes the frame-buffer port takes no
        // ingress word for about 200 cycles. A 2,049-byte frame is held before
        // its last four beats, which are sent into that window, so the length
        // drop of beat 257 waits in the beat FIFO behind the other three. Each
        // such frame moves the FIFO by 257 entries, so the four drops meet
        // the four FIFO entries.
        ingress_idle_percent = 0;
        for (int channel = 0; channel < 4; channel++) begin
            window = accept[channel] + period_half_cycles(0) / 2 + 1 - DUE_LEAD;
            wait_until(window - 700);
            send_held_frame(0, 1, 2049, FRAME_REJECTED, 253, window + 60, frame);
            while (frame_last_accept[frame] < 0) begin
                @(negedge clk_core);
            end
            held = 0;
            repeat (8) begin
                @(negedge clk_core);
                held |= in_ready !== 1'b1;
            end
            if (!held || frame_last_accept[frame] > window + 120) begin
                error($sformatf("beat 257 of the long frame was taken at %0d, outside the builder's read from %0d or with the beat FIFO free",
                                frame_last_accept[frame], window));
            end
        end
        ingress_idle_percent = 10;

        // Channels 2 and 3 map two whole codewords in their first symbol. A
        // train of settings packets flushes a queue every four cycles from
        // just before the first codeword's end, so the builder starts the
        // stuffing codeword for the freed slot only when the train stops. Its
        // parity drain then meets the mapper's last reads of the second
        // codeword, and a store write held there must be neither lost nor
        // repeated, or the mapper waits for the third codeword for good.
        for (int channel = 2; channel < 4; channel++) begin
            wait_into_symbol(channel, 1, 0);
            first_cell = symbol_start[channel][pace_base_ordinal[channel]] - FIRST_BEAT_LAG;
            first_end = codeword_last_subcarrier(CHAIN_PATTERN[channel], 0);
            second_end = codeword_last_subcarrier(CHAIN_PATTERN[channel], first_end + 1);
            wait_until(first_cell + longint'(first_end) - 80);
            last_flush = first_cell + longint'(second_end) - longint'(FLUSH_LEAD[channel - 2]);
            ingress_idle_percent = 0;
            send_flush_train(channel, 0, int'((last_flush - cycle) / 4));
            wait_ingress_empty();
            ingress_idle_percent = 10;
            while (symbol_end[channel][pace_base_ordinal[channel]] < 0) begin
                @(negedge clk_core);
                if (cycle > first_cell + 2 * SUBCARRIERS) begin
                    error($sformatf("channel %0d did not finish its first symbol, its third codeword never reached its slot",
                                    channel));
                    return;
                end
            end
        end
        for (int channel = 0; channel < 4; channel++) begin
            wait_symbols(channel, 1);
        end
        wait_frames_resolved(16'h1111, cycle + 2000);
    endtask

    // ------------------------------------------------------------------------
    // Due order
    // ------------------------------------------------------------------------
    // Channel 2 falls due first and is mapped at once. Channel 3 falls due
    // 1,000 cycles later, and channels 1 and 0 both 2,000 cycles later, in
    // one cycle, since channel 0 runs at CP code 1 and is enabled 312 cycles
    // earlier. The three wait behind channel 2 and must follow it as 3, 0, 1.
    localparam int ORDER_ACCEPT [4] = '{1688, 2000, 0, 1000};
    localparam int ORDER_CP     [4] = '{1, 0, 0, 0};
    localparam int ORDER_RANK   [4] = '{2, 3, 0, 1};

    task automatic run_due_order();
        longint base;
        longint start [4];
        int     channel;

        for (int other = 0; other < 4; other++) begin
            if (chan_enabled[other]) begin
                disable_channel(other);
            end
        end
        wait_cycles(100);
        base = cycle + 20;
        if (!d2_edge(base)) begin
            base++;
        end
        for (int rank = 0; rank < 4; rank++) begin
            for (int other = 0; other < 4; other++) begin
                if (ORDER_RANK[other] == rank) begin
                    channel = other;
                end
            end
            send_settings_at(channel, 1, 4'b0001, ORDER_CP[channel], base + ORDER_ACCEPT[channel]);
        end
        if (symbol_due(0, pace_base_ordinal[0]) != symbol_due(1, pace_base_ordinal[1])) begin
            error($sformatf("the first symbols of channels 0 and 1 fall due at %0d and %0d, not in one cycle",
                            symbol_due(0, pace_base_ordinal[0]), symbol_due(1, pace_base_ordinal[1])));
        end
        for (int other = 0; other < 4; other++) begin
            send_exact_bytes(other, 0, 800);
        end

        due_order_on = 1;
        pace_first_slack = 3 * SUBCARRIERS + 1000;
        for (int other = 0; other < 4; other++) begin
            wait_symbols(other, 1);
        end
        due_order_on = 0;
        for (int other = 0; other < 4; other++) begin
            start[other] = symbol_start[other][pace_base_ordinal[other]];
        end
        for (int other = 0; other < 4; other++) begin
            for (int later = 0; later < 4; later++) begin
                if (ORDER_RANK[later] > ORDER_RANK[other] && start[later] <= start[other]) begin
                    error($sformatf("the first symbol of channel %0d started at %0d, not after that of channel %0d at %0d; symbols are mapped in the order they fell due, and those due in one cycle in channel order (specification section 6.2)",
                                    later, start[later], other, start[other]));
                end
            end
        end
        note($sformatf("due order: first symbols of channels 2, 3, 0 and 1 started at %0d, %0d, %0d and %0d",
                       start[2], start[3], start[0], start[1]));
        wait_frames_resolved(16'h1111, cycle + 2000);
    endtask

    // Subcarrier that holds the last bit of a codeword that starts at the
    // first data subcarrier from first on, in a map pattern
    function automatic int codeword_last_subcarrier(input int pattern, input int first);
        int bits;
        int code;
        bits = 0;
        for (int position = first; position < SUBCARRIERS; position++) begin
            code = int'(pattern_rows[pattern * 64 + position / 64][4 * (position % 64) +: 4]);
            if (code >= 2 && code <= 12) begin
                bits += code;
                if (bits >= CODEWORD_BITS) begin
                    return position;
                end
            end
        end
        return SUBCARRIERS;
    endfunction

    // Every channel is disabled while channel 0 holds two codewords of
    // profile 0 and channel 1 has one in the encoder. The code table and the
    // map of profile 0 are then rewritten, and no beat may wait longer than
    // the codeword in the encoder. Channel 3 then runs out of codewords
    // inside a symbol, because the builder serves three other channels
    // first, and continues with a codeword of another profile. Last, each
    // channel's profile 0 is disabled while its codeword is built, with one
    // frame open in the frame buffer and one held behind the builder's
    // reads, and enabled again.
    task automatic run_disable();
        int     packet;
        int     first_end;
        int     second_end;
        longint release_edge;

        watchdog_limit = 260000;
        minimum_codewords = 8;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(0, 0, 0);
        setup_map(1, 0, 1);
        setup_map(2, 0, 2);
        setup_map(3, 1, 0);
        setup_map(3, 2, 4);
        pace_tight = 0;
        pace_first_slack = 3 * SUBCARRIERS + 1000;

        send_settings(0, 1, 4'b0001, 0);
        send_settings(1, 1, 4'b0001, 0);
        send_split_payload(0, 0, 2);
        send_split_payload(0, 0, 3);
        wait_ingress_empty();
        wait_cycles(1500);
        send_split_payload(1, 0, 2);
        wait_ingress_empty();
        wait_cycles(150);

        // A codeword takes about 480 cycles to encode, 1,779 bytes at one
        // frame-buffer word per cycle, so no beat may wait 1,000.
        offer_wait_longest = 0;
        disable_channel(0);
        disable_channel(1);
        send_table(1, packet);
        wait_packet(packet);
        send_map(0, 0, 5, packet);
        wait_packet(packet);
        map_pattern[0][0] = 5;
        table_in_use = 1;
        send_settings(0, 1, 4'b0001, 0);
        send_settings(1, 1, 4'b0001, 0);
        note($sformatf("longest wait for in_ready after the disable: %0d cycles", offer_wait_longest));
        if (offer_wait_longest > 1000) begin
            error($sformatf("a beat waited %0d cycles for in_ready after every channel was disabled, the bound is 1,000",
                            offer_wait_longest));
        end
        send_split_payload(0, 0, 3);
        send_exact_bytes(1, 0, 900);

        wait_symbols(0, 1);
        wait_symbols(1, 1);
        wait_frames_resolved(16'h0011, cycle + 2000);
        disable_channel(0);
        disable_channel(1);

        // Channel 3 holds two codewords of profile 1 and a payload of
        // profile 2. Channels 0 to 2 become due for a codeword about 200
        // cycles before the first codeword of channel 3 leaves its slot, so
        // the builder serves them first, and the codeword of profile 2 is
        // not in its slot when the second one ends.
        send_settings(3, 1, 4'b0110, 0);
        send_split_payload(3, 1, 2);
        send_split_payload(3, 1, 3);
        send_split_payload(3, 2, 2);
        first_end = codeword_last_subcarrier(0, 0);
        second_end = codeword_last_subcarrier(0, first_end + 1);
        release_edge = pace_base_time[3] + period_floor(3) + longint'(first_end);
        wait_until(release_edge - 200 - period_floor(3) + 4094);
        for (int channel = 0; channel < 3; channel++) begin
            send_settings(channel, 1, 4'b0001, 0);
        end
        for (int channel = 0; channel < 3; channel++) begin
            send_exact_bytes(channel, 0, 1700);
        end

        watch_channel = 3;
        watch_from = release_edge + longint'(second_end - first_end) + 100;
        watch_skip = 2;
        watch_left = 64;
        watch_checked = 0;
        wait_symbols(3, 2);
        wait_symbols(0, 1);
        wait_symbols(1, 1);
        wait_symbols(2, 1);
        wait_frames_resolved(16'h6111, cycle + 2000);
        if (watch_checked < 64) begin
            error($sformatf("only %0d eg_ beats of channel 3 were checked after its stall", watch_checked));
        end
        if (codewords_by_table[0] != 0 || codewords_by_table[1] < minimum_codewords) begin
            error($sformatf("%0d codewords were checked with the old code table and %0d with the new one",
                            codewords_by_table[0], codewords_by_table[1]));
        end
        if (codewords_by_pattern[5] < 1) begin
            error("no codeword was checked with the rewritten map");
        end
        expect_counters(0, 0, 0, 0, 0, 0, 0, 0);

        // Queues disabled while their codewords are built, in three batches
        // of four rounds, one round on each channel. In the first two the
        // queue is enabled again while its flush is owed, in the third only
        // after the flush. Dense maps on profile 0 let both codewords of a
        // round fit in the channel's first symbol since it last became
        // active. The four first symbols fall due within a few thousand
        // cycles and are mapped one after another, so each batch waits for
        // all of them to end.
        for (int channel = 0; channel < 4; channel++) begin
            disable_channel(channel);
        end
        setup_map(0, 0, 0);
        setup_map(0, 1, 1);
        setup_map(1, 1, 0);
        setup_map(2, 0, 4);
        setup_map(2, 1, 1);
        setup_map(3, 0, 4);
        for (int batch = 0; batch < 3; batch++) begin
            for (int channel = 0; channel < 4; channel++) begin
                requeue_round(channel, (channel + batch) % 4, REQUEUE_DELAY[batch], batch < 2);
                wait_cycles(1000);
            end
            for (int channel = 0; channel < 4; channel++) begin
                wait_symbols(channel, 1);
            end
            wait_frames_resolved(16'h3333, cycle + 2000);
            for (int channel = 0; channel < 4; channel++) begin
                disable_channel(channel);
            end
        end
        for (int index = 0; index < counter_total; index++) begin
            expect_counter_because(index, 0, "no frame of the requeue rounds is counted, since each passed the enable check at its first beat and a frame open when its queue is disabled is ended by the flush without a count (specification section 3.2)");
        end
    endtask

    // Cycles from the last beat of the frame that starts a round's codeword
    // to the disable, by batch
    localparam int REQUEUE_DELAY [3] = '{60, 300, 150};

    // The channel is enabled with profiles 0 and 1, both slots free, and
    // an 1,800-byte frame to queue 0 of the channel starts a codeword. The
    // first beat of a second frame follows at once, so its words are written
    // before the builder's reads take the frame-buffer port. After the given
    // delay the second frame's last beat and a one-beat frame are taken,
    // and their words wait behind the reads while a settings packet disables
    // the queue in one of four ways. The flush waits for the codeword's last
    // chunk. It finds the second frame open and ends it, and the one-beat
    // frame reaches the frame buffer only after the flush. With early set
    // the next packet enables the queue again at once, else only once the
    // flush is done, 1,000 cycles after the first frame, because a codeword
    // takes about 480. Two frames follow the enable.
    task automatic requeue_round(input int channel, input int variant, input int delay, input bit early);
        int     frame;
        int     open_frame;
        int     held_frame;
        int     later;
        int     idle_percent;
        longint disabled_edge;
        longint enabled_edge;
        string  rule;
        send_settings(channel, 1, 4'b0011, 0);
        idle_percent = ingress_idle_percent;
        ingress_idle_percent = 0;
        send_frame_beats(channel, 0, 1800, FRAME_EXPECTED, 0, 0, frame);
        new_frame(channel, 0, random_range(9, 16), FRAME_REJECTED, open_frame);
        push_frame_beats(open_frame, 0, 1, 0, 0);
        while (frame_last_accept[frame] < 0) begin
            @(negedge clk_core);
        end

        // disable behind the held beats
        wait_until(frame_last_accept[frame] + delay);
        push_frame_beats(open_frame, 1, 2, 0, 0);
        send_frame_beats(channel, 0, random_range(1, 8), early ? FRAME_EXPECTED : FRAME_REJECTED, 0, 0, held_frame);
        case (variant)
            0:       send_settings(channel, 1, 4'b0010, 0);
            1:       send_settings(channel, 0, 4'b0011, 0);
            2:       send_settings(channel, 0, 4'b0010, 0);
            default: send_settings(channel, 1, 4'b0000, 0);
        endcase
        disabled_edge = packet_last_accept[packet_count - 1];
        if (chan_enabled[channel]) begin
            // The codeword goes on to its slot with the frame's first 1,779
            // bytes, and the rest of the frame is flushed.
            queue_words[channel * 4] -= (1800 + 3) / 4 - (PAYLOAD_BYTES + 3) / 4;
            frame_length[frame] = PAYLOAD_BYTES;
        end
        else begin
            push_marker_at(MARK_FRAMES_LOST, 16'hF << (4 * channel), frame_first_accept[held_frame]);
        end

        // enable again and send two frames
        if (!early) begin
            wait_until(frame_last_accept[frame] + 1000);
        end
        send_settings(channel, 1, 4'b0011, 0);
        enabled_edge = packet_last_accept[packet_count - 1];
        ingress_idle_percent = idle_percent;
        if (early) begin
            frame_rule[held_frame] = $sformatf("its first beat was taken at core edge %0d, before queue %0d was disabled at %0d, and its words reached the frame buffer only after the flush that the codeword being built delayed, so it is taken as the enables stand then, enabled again at %0d (specification section 4.4); the frame open in the frame buffer when the enable fell is ended by the flush and may not come ahead of it (section 3.2)",
                                               frame_first_accept[held_frame], channel * 4, disabled_edge, enabled_edge);
            rule = $sformatf("sent after queue %0d was disabled at core edge %0d and enabled again at %0d while its codeword was built; only what the queue held when its enable fell is flushed (specification section 4.4)",
                             channel * 4, disabled_edge, enabled_edge);
        end
        else begin
            rule = $sformatf("sent after queue %0d, disabled at core edge %0d, was enabled again at %0d after its delayed flush; neither the frame that was open in the frame buffer when the enable fell (specification section 3.2) nor the one-beat frame whose words reached the frame buffer after the flush, with the queue still disabled (section 4.4), may come ahead of it",
                             channel * 4, disabled_edge, enabled_edge);
        end
        wait_until(enabled_edge + 4);
        send_frame_beats(channel, 0, 200, FRAME_EXPECTED, 0, 0, later);
        frame_rule[later] = rule;
        send_frame_beats(channel, 0, random_range(300, 1200), FRAME_EXPECTED, 0, 0, later);
        frame_rule[later] = rule;
    endtask

    // Block accounting of the frame buffer. Frames are cut by the next first
    // beat while the beat FIFO is backed up, frames left open in a payload's
    // last block are cut after the builder has read that block, and the 64
    // blocks are then filled exactly. Last, a queue of whole frames is
    // flushed behind frames of another queue.
    task automatic run_blocks();
        int packet;
        int length;
        int part;
        int cuts;

        watchdog_limit = 165000;
        minimum_codewords = 6;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(2, 0, 0);
        setup_map(2, 3, 4);
        setup_map(3, 0, 4);
        setup_map(3, 3, 0);
        setup_map(0, 0, 1);
        setup_map(0, 1, 0);
        setup_map(1, 0, 4);
        setup_map(1, 1, 7);
        pace_tight = 0;
        pace_first_slack = 2 * SUBCARRIERS + 1000;

        // Each payload that fills a slot holds the frame-buffer port for
        // about 450 cycles, while the beat FIFO fills with short frames and a
        // first beat that the next frame cuts off. The fillers move the cut
        // to each FIFO entry in turn, and every complete frame must still
        // join its queue.
        send_settings(2, 1, 4'b1001, 0);
        send_settings(3, 1, 4'b1001, 0);
        ingress_idle_percent = 0;
        cuts = 0;
        for (int burst = 0; burst < 4; burst++) begin
            send_split_payload(2 + burst / 2, 0, 1);
            for (int filler = 0; filler < burst; filler++) begin
                send_frame(2 + burst / 2, 3, 8, FRAME_EXPECTED);
            end
            for (int pair = 0; pair < 4; pair++) begin
                send_frame(2 + burst / 2, 3, 16, FRAME_EXPECTED);
                send_open_frame(2 + burst / 2, 3, 1);
                cuts++;
            end
            send_frame(2 + burst / 2, 3, 16, FRAME_EXPECTED);
            wait_ingress_empty();
            wait_cycles(600);
        end
        ingress_idle_percent = 10;
        expect_counters(0, 0, 0, cuts, 0, 0, 0, 0);

        // Open frames cut after the builder has read their queue. Channels 0
        // and 1 are enabled late enough that no slot of theirs frees before
        // the fill below.
        wait_cycles(4000);
        send_settings(0, 1, 4'b0111, 4);
        send_settings(1, 1, 4'b0011, 4);
        drained_abort(0, 0, 2, 1, 2, 1);
        drained_abort(0, 1, 3, 2, 2, 1);
        drained_abort(1, 0, 3, 1, 3, 2);
        drained_abort(1, 1, 2, 2, 3, 2);
        expect_counters(4, 0, 0, cuts + 4, 0, 0, 0, 0);

        // The first symbols of channels 2 and 3 free their queues, and the
        // 64 blocks are filled before channels 0 and 1 free a slot.
        wait_symbols(2, 1);
        wait_symbols(3, 1);
        fill_blocks({4'd5, 4'd4, 4'd1, 4'd0}, 2, 0);
        wait_symbols(2, 2);
        wait_symbols(3, 2);
        wait_frames_resolved(16'h9900, cycle + 1000);
        expect_counters(4, 2, 0, cuts + 4, 0, 0, 0, 0);

        flush_behind_later_frames();
        expect_counter_because(1, 2, "a flush returns every block of its queue, so every frame of the flush round finds a free block (specification section 3.2, Frame drops, and section 4.4, Flushes)");
        expect_counters(4, 2, 0, cuts + 4, 0, 0, 0, 0);
    endtask

    // Queue 0 holds only whole frames when it is flushed. The frames of
    // queue 1, written after them, took the blocks that followed queue 0's
    // last block on the free list, so the last block written belongs to
    // queue 1 and the flushed blocks end at another. Payloads to channels 1
    // to 3 then take every block on the free list and more before the
    // builder first reads queue 1, and its frames must come out intact.
    task automatic flush_behind_later_frames();
        int     later_first;
        longint flushed_edge;
        string  rule;

        // drain and restart every channel with empty queues
        wait_frames_resolved(16'h0033, cycle + 60000);
        for (int channel = 0; channel < 4; channel++) begin
            disable_channel(channel);
        end

        // The four first symbols fall due together and are mapped one after
        // another, so the last starts three symbols late.
        pace_first_slack = 3 * SUBCARRIERS + 1000;
        send_settings(0, 1, 4'b0011, 0);
        send_settings(1, 1, 4'b0001, 0);
        send_settings(2, 1, 4'b1001, 0);
        send_settings(3, 1, 4'b1001, 0);

        // flushed queue, then later queue
        send_exact_bytes(0, 0, 600);
        later_first = frame_count;
        send_exact_bytes(0, 1, 900);
        wait_ingress_empty();
        wait_cycles(32);
        send_settings(0, 1, 4'b0010, 0);
        flushed_edge = packet_last_accept[packet_count - 1];
        push_marker(MARK_FRAMES_LOST, 16'h0001);

        // Five payloads allocate about 70 blocks, more than the 64 less
        // those of queue 1, and the first of them is read and freed
        // before the last is written.
        send_split_payload(1, 0, 2);
        send_split_payload(2, 0, 3);
        send_split_payload(2, 3, 2);
        send_split_payload(3, 0, 3);
        send_split_payload(3, 3, 2);
        rule = $sformatf("queue 0, whose last block was followed on the free list by the first block of queue 1, was flushed at core edge %0d with queue 1 unread, and payloads then took every free block; a flush frees exactly the blocks of its own queue, so every frame of another queue keeps its words (specification section 4.4, Flushes, and section 3.3, Frame-buffer words and blocks)",
                         flushed_edge);
        for (int frame = later_first; frame < frame_count; frame++) begin
            frame_rule[frame] = rule;
        end

        for (int channel = 0; channel < 4; channel++) begin
            wait_symbols(channel, 1);
        end
        wait_frames_resolved(16'h9913, cycle + 2000);
    endtask

    // A sync pulse in phase while a symbol is being sent, and one that moves
    // the phase while d2_rst_n and d4_rst_n are asserted.
    task automatic run_sync();
        int     changes_before [3];
        int     packet;
        int     beats_earlier;
        longint pulse_edge;

        watchdog_limit = 60000;
        minimum_codewords = 4;
        bring_up();
        send_table(0, packet);
        wait_packet(packet);
        table_in_use = 0;
        setup_map(2, 0, 0);
        pace_tight = 0;
        pace_first_slack = 2000;
        send_settings(2, 1, 4'b0001, 0);
        traffic_strict(64, 600);
        traffic_profiles[2] = 4'b0001;
        traffic_on = 1;

        // in phase: the beats go on at one every clk_d4 cycle
        wait_into_symbol(2, 1, 1500);
        wait_phase(0);
        pulse_edge = cycle + 1;
        send_sync(0);
        wait_until(pulse_edge + 3);
        beats_earlier = beats_taken;
        wait_until(pulse_edge + 67);
        if (beats_taken - beats_earlier != 16) begin
            error($sformatf("%0d eg_ beats in the 64 cycles after a sync in phase, 16 expected",
                            beats_taken - beats_earlier));
        end
        wait_symbols(2, 1);
        traffic_on = 0;
        wait_ingress_empty();
        expect_counters(0, 0, 0, 0, 0, 0, 0, 0);

        // out of phase, inside the divided resets
        d2_rst_n = 1'b0;
        d4_rst_n = 1'b0;
        ingress_blocked_from = cycle + 1 + 8;
        ingress_blocked_to = cycle + 1000000;
        ingress_blocked_cause = $sformatf("d2_rst_n fell before core edge %0d", cycle + 1);
        egress_blocked_from = cycle + 1 + 16;
        egress_blocked_to = cycle + 1000000;
        lose_west_state();
        wait_cycles(24);
        wait_phase(1);
        send_sync(1);
        wait_cycles(72);
        d2_rst_n = 1'b1;
        d4_rst_n = 1'b1;
        ingress_blocked_to = cycle + 1;
        egress_blocked_to = cycle + 1;
        note($sformatf("sync moved the phase: clk_d2 and clk_d4 now rise on core edge %0d", sync_edge + 2));
        changes_before[0] = in_ready_changes;
        changes_before[1] = egress_changes;
        changes_before[2] = pointer_changes;
        expect_counters(0, 0, 0, 0, 0, 0, 0, 0);
        send_settings(2, 1, 4'b0001, 0);
        traffic_on = 1;
        wait_symbols(2, 1);
        traffic_on = 0;

        // the new phase was seen on every port group
        if (in_ready_changes == changes_before[0] || egress_changes == changes_before[1]
                || pointer_changes == changes_before[2]) begin
            error("in_ready, eg_ or ncp_ did not change after the sync that moved the phase");
        end
    endtask

    // ------------------------------------------------------------------------
    // Bench set-up
    // ------------------------------------------------------------------------
    task automatic parse_table(input int which);
        int          group;
        int          count;
        logic [27:0] word;
        group = 0;
        count = 0;
        for (int address = 0; address < TABLE_WORDS && group < GROUPS; address++) begin
            word = which == 0 ? table_a[address] : table_b[address];
            for (int half = 0; half < 2 && group < GROUPS; half++) begin
                if (half == 1 && !word[24]) begin
                    break;
                end
                if (count >= MAX_ADDRESSES || word[12 * half +: 11] >= PARITY_BITS) begin
                    error($sformatf("code table %0d word %0d is not a table of the specification's shape", which, address));
                    return;
                end
                table_group_address[which][group][count] = int'(word[12 * half +: 11]);
                count++;
                if (word[12 * half + 11]) begin
                    table_group_count[which][group] = count;
                    group++;
                    count = 0;
                end
            end
        end
        if (group != GROUPS) begin
            error($sformatf("code table %0d closes %0d groups, not %0d", which, group, GROUPS));
        end
    endtask

    task automatic init_bench();
        group_total = GROUPS;
        counter_total = 8;
        cycle = 0;
        error_count = 0;
        error_limit = 1;
        watchdog_limit = 200000;
        minimum_codewords = 0;
        sync_edge = -1;
        previous_sync_edge = -1;
        check_from = -1;
        exempt_from = -1;
        exempt_to = -1;
        last_in_ready = 0;
        last_egress = '0;
        last_pointer = '0;
        in_ready_changes = 0;
        egress_changes = 0;
        pointer_changes = 0;
        ingress_blocked_from = -1;
        ingress_blocked_to = -1;
        ingress_blocked_cause = "";
        config_last_edge = -1;
        egress_blocked_from = -1;
        egress_blocked_to = -1;
        quiet_from = -1;
        quiet_to = -1;
        reset_release_edge = -1;

        sync = 1'b0;
        core_rst_n = 1'b0;
        d2_rst_n = 1'b0;
        d4_rst_n = 1'b0;
        scan_clk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        in_valid = 1'b0;
        in_data = '0;
        in_first = 1'b0;
        in_last = 1'b0;
        in_bytes = '0;
        in_channel = '0;
        in_profile = '0;
        in_config = 1'b0;
        eg_ready = 1'b1;
        ncp_ready = 1'b1;

        beat_head = 0;
        beat_tail = 0;
        beat_offered = 0;
        ingress_fire = 0;
        ingress_idle_percent = 10;
        packet_count = 0;
        frame_count = 0;
        byte_count = 0;
        for (int queue = 0; queue < 16; queue++) begin
            queue_last[queue] = -1;
            queue_next[queue] = -1;
            queue_open[queue] = -1;
            queue_open_offset[queue] = 0;
            queue_words[queue] = 0;
            queue_resync[queue] = 0;
        end
        traffic_on = 0;
        traffic_droppable = 0;
        traffic_channel = 0;
        traffic_strict(64, 600);
        eg_ready_mode = READY_HIGH;
        eg_ready_percent = 100;
        ncp_ready_mode = READY_HIGH;
        ncp_ready_percent = 100;

        active_symbol_channel = -1;
        beats_taken = 0;
        pace_tight = 0;
        pace_first_slack = 100000;
        due_order_on = 0;
        for (int channel = 0; channel < 4; channel++) begin
            traffic_profiles[channel] = 0;
            traffic_profile[channel] = 0;
            traffic_chunk[channel] = 0;
            chan_position[channel] = 0;
            chan_position_known[channel] = 0;
            chan_ordinal[channel] = 0;
            chan_time_resync[channel] = 0;
            for (int ordinal = 0; ordinal < SYMBOL_SLOTS; ordinal++) begin
                symbol_start[channel][ordinal] = -1;
                symbol_end[channel][ordinal] = -1;
            end
            pace_on[channel] = 0;
            pace_base_time[channel] = -1;
            pace_base_ordinal[channel] = 1;
            pace_half[channel] = period_half_cycles(0);
            marker_pending[channel] = 0;
            marker_time[channel] = -1;
            record_head[channel] = 0;
            record_tail[channel] = 0;
            chan_mode[channel] = MODE_IDLE;
            chan_event[channel] = 0;
            offset_known[channel] = 0;
            offset[channel] = 0;
            offset_zero[channel] = 0;
            cw_open[channel] = 0;
            cw_count[channel] = 0;
            cw_last_profile[channel] = -1;
            chan_enabled[channel] = 0;
            for (int profile = 0; profile < 4; profile++) begin
                map_pattern[channel][profile] = -1;
            end
        end
        cell_head = 0;
        cell_tail = 0;
        blocked_since = -1;
        record_seq_next = 0;
        last_open_seq = -1;
        event_count = 0;
        table_in_use = 0;
        table_history[0] = "";
        table_history[1] = "";
        for (int queue = 0; queue < 16; queue++) begin
            for (int row = 0; row < 64; row++) begin
                map_reset_row[queue][row] = 0;
            end
        end
        for (int channel = 0; channel < 4; channel++) begin
            cw_reset_rows[channel] = 0;
        end
        for (int index = 0; index < 8; index++) begin
            status_count[index] = 0;
            status_value[index] = 0;
        end
        codewords_checked = 0;
        codewords_stuffed = 0;
        for (int which = 0; which < 2; which++) begin
            codewords_by_table[which] = 0;
        end
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            codewords_by_pattern[pattern] = 0;
        end
        stuffing_bytes_seen = 0;
        droppable_skips = 0;
        profile_changes = 0;
        cells_ignored = 0;
        records_stale = 0;
        offer_edge = 0;
        offer_wait_longest = 0;
        for (int channel = 0; channel < 4; channel++) begin
            log_count[channel] = 0;
            cw_end_time[channel] = -1;
        end
        eg_ready_low_edge = -1;
        gaps_excused = 0;
        for (int channel = 0; channel < 4; channel++) begin
            beat_previous[channel] = -1;
            gap_open[channel] = 0;
            gap_position[channel] = 0;
            gap_ordinal[channel] = -1;
            gap_length[channel] = 0;
            end_position[channel] = -1;
            end_ordinal[channel] = -1;
        end
        watch_channel = -1;
        watch_from = -1;
        watch_skip = 0;
        watch_left = 0;
        watch_checked = 0;
        watch_last = -1;
    endtask

    task automatic finish_run();
        if (codewords_checked < minimum_codewords) begin
            error($sformatf("only %0d codewords were checked, the run needs %0d", codewords_checked, minimum_codewords));
        end
        note($sformatf("%0d codewords checked, %0d with stuffing, %0d cells and %0d records set aside at resets, %0d beats late at a codeword change",
                       codewords_checked, codewords_stuffed, cells_ignored, records_stale, gaps_excused));
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Main order
    // ------------------------------------------------------------------------
    // The state is set in a process of its own. When the main sequence set
    // it, the simulator took counts that other processes raise later as
    // constants at the end of the run.
    bit bench_ready;

    initial begin
        init_bench();
        bench_ready = 1;
    end

    initial begin
        int seed;
        wait (bench_ready);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("max_errors=%d", error_limit)) begin
            error_limit = 1;
        end
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
        if (random_state == 0) begin
            random_state = 1;
        end

        for (int row = 0; row < PATTERNS * 64; row++) begin
            pattern_rows[row] = 'x;
        end
        $readmemh("tests/cases/bench_maps.hex", pattern_rows);
        $readmemh("tests/cases/code_table.hex", table_a);
        $readmemh("tests/cases/bench_table_b.hex", table_b);
        if ($isunknown(pattern_rows[PATTERNS * 64 - 1]) || $isunknown(table_a[TABLE_WORDS - 1])
                || $isunknown(table_b[TABLE_WORDS - 1])) begin
            error("the test inputs in tests/cases could not be read");
        end
        parse_table(0);
        parse_table(1);

        if (test_name == "workload") begin
            run_workload();
        end
        else if (test_name == "backpressure") begin
            run_backpressure();
        end
        else if (test_name == "config") begin
            run_config();
        end
        else if (test_name == "bad_frames") begin
            run_bad_frames();
        end
        else if (test_name == "reset_core") begin
            run_reset_core();
        end
        else if (test_name == "reset_d2") begin
            run_reset_d2();
        end
        else if (test_name == "reset_d4") begin
            run_reset_d4();
        end
        else if (test_name == "reset_all") begin
            run_reset_all();
        end
        else if (test_name == "sync") begin
            run_sync();
        end
        else if (test_name == "blocks") begin
            run_blocks();
        end
        else if (test_name == "disable") begin
            run_disable();
        end
        else if (test_name == "wait_limit") begin
            run_wait_limit();
        end
        else begin
            error($sformatf("no run is called %s", test_name));
        end
        finish_run();
    end

endmodule
