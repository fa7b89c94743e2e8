`timescale 1ns/1ps

module xcf_tb;

    // SIZES AND CODES
    localparam int SLICES    = 8;
    localparam int COPIES    = 16;
    localparam int NODES     = 9;
    localparam int MAX_LINES = 40000;
    localparam int VECTORS   = 256;
    localparam int STEPS     = 512;

    localparam int FILL    = 0;
    localparam int DROP    = 1;
    localparam int DISCARD = 2;
    localparam int DAMAGED = 3;    // header word read with bad parity, never filled

    localparam int QUEUED  = 0;
    localparam int SENDING = 1;
    localparam int SENT    = 2;
    localparam int FILLED  = 3;
    localparam int LOST    = 4;

    localparam int OP_NONE  = 0;
    localparam int OP_WRITE = 1;
    localparam int OP_READ  = 2;
    localparam int OP_FETCH = 3;

    localparam int STATUS_NONE     = 0;
    localparam int STATUS_OK       = 1;
    localparam int STATUS_BUSY     = 2;
    localparam int STATUS_RESET    = 3;
    localparam int STATUS_UNMAPPED = 4;
    localparam int STATUS_NOTHING  = 5;
    localparam int STATUS_LOST     = -1;

    localparam int REG_ID              = 'h00;
    localparam int REG_SCRATCH         = 'h01;
    localparam int REG_LINES_IN        = 'h02;
    localparam int REG_LINES_OUT       = 'h03;
    localparam int REG_CORRECTED       = 'h04;
    localparam int REG_UNCORRECTABLE   = 'h05;
    localparam int REG_DROPPED         = 'h06;
    localparam int REG_PROTOCOL_ERRORS = 'h07;
    localparam int REG_PARITY_ERRORS   = 'h08;
    localparam int REG_STALL_CYCLES    = 'h09;
    localparam int REG_WAITING         = 'h0A;
    localparam int PART_REGS           = 11;

    localparam int REG_COPIES_OPENED = 'h02;
    localparam int REG_COPIES_DONE   = 'h03;
    localparam int REG_OPEN_ERRORS   = 'h04;
    localparam int REG_OPEN_MASK     = 'h05;
    localparam int REG_FAILED_COPIES = 'h06;
    localparam int TOP_REGS          = 7;

    localparam logic [31:0] PARTITION_ID = 32'h5843_0001;
    localparam logic [31:0] TOP_ID       = 32'h5843_0100;

    localparam int RING_RESET_CYCLES = 16;    // interface minimum for ring_rst_n, in ring cycles

    // RUN CONTROL
    real    period_ns      = 0.888;
    real    ring_period_ns = 4.0;
    string  test_name      = "smoke";
    int     seed           = 1;
    longint cycle          = 0;
    longint ring_cycle     = 0;
    int     errors         = 0;
    longint watchdog_ns    = 400000;
    bit     damage_header  = 1'b0;    // +damage_header adds the header parity case to smoke
    int     ring_reset_cycles = RING_RESET_CYCLES;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
        if (errors == 40) begin
            $display("BENCH FAIL: %0d errors, stopping", errors);
            $finish;
        end
    endfunction

    // CLOCKS AND RESETS
    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
        damage_header = $test$plusargs("damage_header");
        // A shorter ring reset breaks the interface, so the run must then fail.
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(ring_period_ns * 0.37);
                forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
            end
        join_none
    end

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    // DEVICE UNDER TEST
    logic         in_valid  [SLICES] = '{default: 1'b0};
    wire          in_ready  [SLICES];
    logic [127:0] in_data   [SLICES] = '{default: '0};
    logic [15:0]  in_check  [SLICES] = '{default: '0};
    logic [11:0]  in_header [SLICES] = '{default: '0};
    logic [1:0]   in_beat   [SLICES] = '{default: '0};
    logic [2:0]   in_dest   [SLICES] = '{default: '0};
    wire          out_valid [SLICES];
    logic         out_ready [SLICES] = '{default: 1'b0};
    wire  [127:0] out_data  [SLICES];
    wire  [15:0]  out_check [SLICES];
    wire  [11:0]  out_header[SLICES];
    wire  [1:0]   out_beat  [SLICES];

    logic        hub_open_valid = 1'b0;
    wire         hub_open_ready;
    logic [4:0]  hub_open_copy  = '0;
    logic [11:0] hub_open_lines = '0;
    wire         hub_done_valid;
    logic        hub_done_ready = 1'b0;
    wire  [4:0]  hub_done_copy;
    wire         hub_done_error;

    logic [7:0] ring_in_data   = '0;
    logic       ring_in_valid  = 1'b0;
    wire  [7:0] ring_out_data;
    wire        ring_out_valid;

    logic       scan_en   = 1'b0;
    logic       scan_mode = 1'b0;
    logic [8:0] scan_in   = '0;
    wire  [8:0] scan_out;

`define XCF_SLICE(k) \
        .slice``k``_in_valid   (in_valid[k]), \
        .slice``k``_in_ready   (in_ready[k]), \
        .slice``k``_in_data    (in_data[k]), \
        .slice``k``_in_check   (in_check[k]), \
        .slice``k``_in_header  (in_header[k]), \
        .slice``k``_in_beat    (in_beat[k]), \
        .slice``k``_in_dest    (in_dest[k]), \
        .slice``k``_out_valid  (out_valid[k]), \
        .slice``k``_out_ready  (out_ready[k]), \
        .slice``k``_out_data   (out_data[k]), \
        .slice``k``_out_check  (out_check[k]), \
        .slice``k``_out_header (out_header[k]), \
        .slice``k``_out_beat   (out_beat[k]),

    xcf_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        `XCF_SLICE(0)
        `XCF_SLICE(1)
        `XCF_SLICE(2)
        `XCF_SLICE(3)
        `XCF_SLICE(4)
        `XCF_SLICE(5)
        `XCF_SLICE(6)
        `XCF_SLICE(7)
        .hub_open_valid (hub_open_valid),
        .hub_open_ready (hub_open_ready),
        .hub_open_copy  (hub_open_copy),
        .hub_open_lines (hub_open_lines),
        .hub_done_valid (hub_done_valid),
        .hub_done_ready (hub_done_ready),
        .hub_done_copy  (hub_done_copy),
        .hub_done_error (hub_done_error),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

`undef XCF_SLICE

    // RANDOM NUMBERS
    // The bench keeps its own generator, so a run repeats whatever the simulator seeds.
    logic [63:0] random_state = 64'h0;

    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] x;
        x = value + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic logic [63:0] random64();
        random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
        return mix64(random_state);
    endfunction

    function automatic int random_below(input int limit);
        logic [63:0] value;
        value = random64();
        return int'(value[62:32] % limit);
    endfunction

    function automatic bit chance(input int percent);
        return random_below(100) < percent;
    endfunction

    // SEC-DED CODE
    logic [7:0] hsiao_column [64] = '{default: '0};

    initial begin
        int count;
        count = 0;
        for (int value = 0; value < 256; value++)
            if ($countones(value) == 3) begin
                hsiao_column[count] = value[7:0];
                count++;
            end
        for (int value = 0; value < 256 && count < 64; value++)
            if ($countones(value) == 5) begin
                hsiao_column[count] = value[7:0];
                count++;
            end
    end

    function automatic logic [7:0] hsiao_encode(input logic [63:0] data);
        logic [7:0] check;
        check = '0;
        for (int i = 0; i < 64; i++)
            if (data[i])
                check = check ^ hsiao_column[i];
        return check;
    endfunction

    // kind: 0 clean, 1 corrected, 2 uncorrectable
    function automatic void hsiao_decode(input logic [63:0] data, input logic [7:0] check,
                                         output logic [63:0] data_out, output logic [7:0] check_out,
                                         output int kind);
        logic [7:0] syndrome;
        syndrome  = check ^ hsiao_encode(data);
        data_out  = data;
        check_out = check;
        kind      = 0;
        if (syndrome != 0) begin
            kind = 2;
            for (int i = 0; i < 64; i++)
                if (hsiao_column[i] == syndrome) begin
                    data_out[i] = ~data[i];
                    kind = 1;
                end
            if ($countones(syndrome) == 1) begin
                check_out = check ^ syndrome;
                kind = 1;
            end
        end
    endfunction

    function automatic logic [15:0] beat_encode(input logic [127:0] data);
        return {hsiao_encode(data[127:64]), hsiao_encode(data[63:0])};
    endfunction

    // CASE FILES
    logic [295:0] secded_vector [VECTORS] = '{default: '0};
    logic [31:0]  secded_totals [3]       = '{default: '0};
    logic [63:0]  protocol_step [STEPS]   = '{default: '0};

    // The simulator only warns on a file that it cannot open and leaves the
    // table at zero, which ends the protocol steps at once. A missing case
    // file therefore stops the bench.
    function automatic void require_case_file(input string path);
        int file;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL: cannot read case file %s (the bench runs from the repository's root)", path);
            $fatal(1);
        end
        $fclose(file);
    endfunction

    initial begin
        require_case_file("tests/cases/secded.hex");
        require_case_file("tests/cases/secded_totals.hex");
        require_case_file("tests/cases/protocol.hex");
        $readmemh("tests/cases/secded.hex", secded_vector);
        $readmemh("tests/cases/secded_totals.hex", secded_totals);
        $readmemh("tests/cases/protocol.hex", protocol_step);
    end

    // LINES
    int          line_count = 0;
    int          line_source   [MAX_LINES] = '{default: 0};
    int          line_dest     [MAX_LINES] = '{default: 0};
    int          line_copy     [MAX_LINES] = '{default: 0};
    int          line_seq      [MAX_LINES] = '{default: 0};
    logic [33:0] line_address  [MAX_LINES] = '{default: '0};
    int          line_fate     [MAX_LINES] = '{default: 0};
    int          line_errors   [MAX_LINES] = '{default: 0};  // 0 none, 1 single, 2 single and double
    int          line_vector   [MAX_LINES] = '{default: 0};  // first case-file beat, or -1
    int          line_index    [MAX_LINES] = '{default: 0};  // beat-index mode
    int          line_pause    [MAX_LINES] = '{default: 0};  // idle cycles before beat 2
    bit          line_unopened [MAX_LINES] = '{default: 1'b0};
    int          line_state    [MAX_LINES] = '{default: 0};
    longint      line_first    [MAX_LINES] = '{default: 0};  // cycle of beat 0 at ingress
    longint      line_last     [MAX_LINES] = '{default: 0};  // cycle of beat 3 at ingress
    longint      line_filled   [MAX_LINES] = '{default: 0};  // cycle of beat 3 at egress

    int     expect_line [longint];   // (dest, copy, seq) of a line that must fill
    int     pending_fills = 0;
    longint line_key_base = 0;

    function automatic longint line_key(input int dest, input int copy, input int seq);
        return (longint'(dest) << 24) | (longint'(copy) << 12) | longint'(seq);
    endfunction

    function automatic logic [47:0] line_header(input int id);
        return {line_address[id], line_seq[id][8:0], line_copy[id][4:0]};
    endfunction

    function automatic logic [127:0] clean_data(input int id, input int beat);
        logic [63:0] key;
        key = {32'(seed), 24'(id), 6'(beat), 2'b00};
        return {mix64(key ^ 64'h1), mix64(key ^ 64'h2)};
    endfunction

    // error masks of one beat from the line's error level
    function automatic void beat_errors(input int id, input int beat,
                                        output logic [127:0] data_mask, output logic [15:0] check_mask);
        logic [63:0] draw;
        int          choice;
        int          first;
        int          second;
        data_mask  = '0;
        check_mask = '0;
        if (line_errors[id] == 0)
            return;
        for (int word = 0; word < 2; word++) begin
            draw   = mix64({32'(seed), 24'(id), 6'(beat), 1'(word), 1'b1});
            choice = int'(draw[3:0]);
            first  = int'(draw[31:8] % 72);
            second = int'(draw[55:32] % 71);
            if (second >= first)
                second++;
            if (choice >= 8 && (choice < 14 || line_errors[id] == 1)) begin
                if (first < 64) data_mask[word * 64 + first] = 1'b1;
                else            check_mask[word * 8 + first - 64] = 1'b1;
            end
            else if (choice >= 14) begin
                if (first < 64)  data_mask[word * 64 + first] = 1'b1;
                else             check_mask[word * 8 + first - 64] = 1'b1;
                if (second < 64) data_mask[word * 64 + second] = 1'b1;
                else             check_mask[word * 8 + second - 64] = 1'b1;
            end
        end
    endfunction

    // beat as sent at ingress
    function automatic void ingress_beat(input int id, input int beat,
                                         output logic [127:0] data, output logic [15:0] check);
        logic [127:0] data_mask;
        logic [15:0]  check_mask;
        logic [127:0] clean;
        if (line_vector[id] >= 0) begin
            data  = secded_vector[line_vector[id] + beat][295:168];
            check = secded_vector[line_vector[id] + beat][167:152];
            return;
        end
        clean = clean_data(id, beat);
        beat_errors(id, beat, data_mask, check_mask);
        data  = clean ^ data_mask;
        check = beat_encode(clean) ^ check_mask;
    endfunction

    // beat as it must leave at egress, with the code words' kinds
    function automatic void egress_beat(input int id, input int beat,
                                        output logic [127:0] data, output logic [15:0] check,
                                        output int corrected, output int uncorrectable);
        logic [127:0] sent_data;
        logic [15:0]  sent_check;
        int           kind;
        ingress_beat(id, beat, sent_data, sent_check);
        corrected     = 0;
        uncorrectable = 0;
        for (int word = 0; word < 2; word++) begin
            hsiao_decode(sent_data[word * 64 +: 64], sent_check[word * 8 +: 8],
                         data[word * 64 +: 64], check[word * 8 +: 8], kind);
            if (kind == 1) corrected++;
            if (kind == 2) uncorrectable++;
        end
    endfunction

    // COPIES AND EXPECTED COUNTERS
    bit     copy_busy     [32] = '{default: 1'b0};   // open queued, or open, until its done is taken
    bit     copy_open     [32] = '{default: 1'b0};
    int     copy_total    [32] = '{default: 0};
    int     copy_filled   [32] = '{default: 0};
    longint copy_complete [32] = '{default: -1};     // cycle its count reached its total
    int     copy_dones    [32] = '{default: 0};
    int     issue_seq     [SLICES][32] = '{default: '{default: 0}};
    int     expect_next   [SLICES][32] = '{default: '{default: 0}};

    // Counts are kept past 32 bits, and expected_register wraps or saturates them.
    longint expected_part [SLICES][PART_REGS] = '{default: '{default: 0}};
    longint expected_top  [TOP_REGS]          = '{default: 0};
    logic [31:0] scratch_part [SLICES] = '{default: '0};
    logic [31:0] scratch_top           = '0;

    // HEADER DAMAGE
    // The register-file model inverts bit 0 of a word whose bits 47:14 hold this address.
    // In a header macro that is a line whose header fails its parity check at egress.
    localparam logic [33:0] HEADER_TRAP = 34'h3_DEAD_0BAD;

    int damaged_line   = -1;
    bit damaged_passed = 1'b0;                        // its place in its copy has been passed
    bit copy_damaged [32] = '{default: 1'b0};         // completion must carry hub_done_error
    int error_dones    = 0;

    function automatic logic [31:0] open_mask();
        logic [31:0] mask;
        mask = '0;
        for (int c = 0; c < COPIES; c++)
            mask[c] = copy_open[c];
        return mask;
    endfunction

    // RESET STATE
    bit     judge_outputs  = 1'b0;     // set once the power-up reset has acted
    bit     reset_prev     = 1'b0;     // rst_n at the previous edge
    int     assert_edges   = 0;        // edges since rst_n was first sampled low
    int     release_edges  = -1;       // edges since rst_n was first sampled high again
    bit     forget_pending = 1'b0;     // the forwarder's state is still to be dropped
    logic [31:0] failed_copies = '0;   // copies open or opening when the last core reset came
    int     core_reset_request = 0;    // cycles of core reset asked for by the test
    bit     core_release_pending = 1'b0;
    bit     release_burst  = 1'b1;     // every port busy from the first cycle after a core reset
    int     core_resets    = 0;
    longint core_reset_at  = -1;       // cycle of the last assertion
    longint core_release_at = -1;
    int     ring_reset_request = 0;
    bit     ring_release_pending = 1'b0;
    int     ring_release_frame   = -1; // frame whose first byte enters as the ring reset ends
    int     ring_resets    = 0;
    longint ring_reset_ns  = -1;       // time of the last ring reset's release

    // SLICE SOURCES
    int  source_queue    [SLICES][$];
    int  source_line     [SLICES] = '{default: -1};
    int  source_beat     [SLICES] = '{default: 0};
    int  source_wait     [SLICES] = '{default: 0};   // idle cycles before the next beat
    bit  source_hold     [SLICES] = '{default: 1'b0};
    bit  source_taken    [SLICES] = '{default: 1'b0};
    bit  source_dead     [SLICES] = '{default: 1'b0};  // held beat of a line that a core reset failed
    bit  source_reset    [SLICES] = '{default: 1'b0};  // slice in its own reset until the core release
    int  release_dest    [SLICES] = '{default: -1};    // destination of the slice's first line after a release
    int  release_line    [SLICES] = '{default: -1};    // that line
    int  source_gap_pct   = 0;
    int  source_pause_pct = 0;

    // SLICE SINKS
    int          sink_ready_pct [SLICES] = '{default: 100};
    bit          sink_block     [SLICES] = '{default: 1'b0};
    int          sink_low_run   [SLICES] = '{default: 0};
    int          fill_beat      [SLICES] = '{default: 0};
    bit          fill_may_drop  [SLICES] = '{default: 1'b0};
    logic [127:0] fill_data   [SLICES][4] = '{default: '{default: '0}};
    logic [15:0]  fill_check  [SLICES][4] = '{default: '{default: '0}};
    logic [11:0]  fill_header [SLICES][4] = '{default: '{default: '0}};
    bit          out_offered    [SLICES] = '{default: 1'b0};
    logic [157:0] out_offer     [SLICES] = '{default: '0};
    longint      out_beats      = 0;
    longint      out_beats_slice [SLICES] = '{default: 0};
    longint      out_first_beat [SLICES] = '{default: -1};
    longint      out_last_beat  [SLICES] = '{default: -1};

    // HUB
    int   open_queue_copy  [$];
    int   open_queue_lines [$];
    int   open_queue_expect[$];      // -1 by the bench's rules, else 0 taken or 1 ignored
    bit   open_taken       = 1'b0;
    int   done_ready_pct   = 100;
    bit   done_offered     = 1'b0;
    logic [5:0] done_offer = '0;

    // LINE CREATION
    function automatic int new_line(input int source, input int dest, input int copy, input int seq,
                                    input logic [33:0] address, input int fate, input int error_level);
        int id;
        longint key;
        id = line_count;
        if (id >= MAX_LINES) begin
            fail("line table full");
            return 0;
        end
        line_count++;
        line_source[id]   = source;
        line_dest[id]     = dest;
        line_copy[id]     = copy;
        line_seq[id]      = seq;
        line_address[id]  = address;
        line_fate[id]     = fate;
        line_errors[id]   = error_level;
        line_vector[id]   = -1;
        line_index[id]    = 0;
        line_pause[id]    = 0;
        line_unopened[id] = 1'b0;
        line_state[id]    = QUEUED;
        if (fate == FILL) begin
            key = line_key(dest, copy, seq);
            if (expect_line.exists(key))
                fail($sformatf("bench: two lines expected to fill as slice %0d copy %0d seq %0d", dest, copy, seq));
            expect_line[key] = id;
            pending_fills++;
        end
        return id;
    endfunction

    task automatic send_line(input int id);
        source_queue[line_source[id]].push_back(id);
    endtask

    function automatic logic [33:0] random_address();
        logic [63:0] value;
        value = random64();
        if (value[33:0] == HEADER_TRAP)
            fail("bench: a random address equals the header trap address");
        return value[33:0];
    endfunction

    // a line of an open copy to a slice, numbered in issue order
    function automatic int issue_line(input int source, input int dest, input int copy,
                                      input logic [33:0] address, input int error_level);
        int seq;
        seq = issue_seq[dest][copy];
        issue_seq[dest][copy]++;
        if (seq > 511)
            fail($sformatf("bench: copy %0d sends more than 512 lines to slice %0d", copy, dest));
        return new_line(source, dest, copy, seq, address, FILL, error_level);
    endfunction

    task automatic open_copy(input int copy, input int lines, input int expect_result = -1);
        open_queue_copy.push_back(copy);
        open_queue_lines.push_back(lines - 1);
        open_queue_expect.push_back(expect_result);
        if (copy < 32 && expect_result != 1)
            copy_busy[copy] = 1'b1;
    endtask

    task automatic wait_copy_free(input int copy);
        while (copy_busy[copy])
            @(posedge clk);
    endtask

    function automatic int free_copy();
        int start;
        start = random_below(COPIES);
        for (int i = 0; i < COPIES; i++)
            if (!copy_busy[(start + i) % COPIES])
                return (start + i) % COPIES;
        return -1;
    endfunction

    function automatic int queued_lines();
        int total;
        total = 0;
        for (int s = 0; s < SLICES; s++)
            total += source_queue[s].size() + (source_line[s] >= 0 ? 1 : 0);
        return total;
    endfunction

    // CORE-CLOCK EDGE: SAMPLE AND CHECK
    // Counted from the first edge with rst_n sampled low, transfers on edges 0 to 3 are real,
    // the handshakes fall on edge 3 and the logic clears on edge 4. Counted from the first
    // edge with rst_n sampled high, they stay low through edge 3 and rise on edge 4 at the
    // earliest, so they are sampled low from edge 4 after the assertion to edge 4 after the release.
    bit reset_edge = 1'b0;    // an edge at which the ports must hold their handshakes low

    always @(posedge clk) begin
        if (!rst_n) begin
            assert_edges  = reset_prev ? 0 : assert_edges + 1;
            release_edges = -1;
        end
        else begin
            release_edges = !reset_prev ? 0 : release_edges >= 0 ? release_edges + 1 : -1;
            assert_edges++;
        end
        reset_edge = assert_edges >= 4 && (!rst_n || (release_edges >= 0 && release_edges <= 4));
        if (forget_pending && assert_edges >= 4)
            forget_forwarder();
        if (judge_outputs)
            check_reset_outputs();
        sample_sources();
        sample_sinks();
        sample_hub();
        check_overdue();
        reset_prev <= rst_n;
    end

    // One report a run for handshakes seen up in core reset, so that the run goes on
    // to judge everything else.
    string  reset_offenders   = "";
    int     reset_offending   = 0;
    longint reset_first_edge  = -1;
    longint reset_last_edge   = -1;
    int     reset_faults      = 0;

    task automatic check_reset_outputs();
        string offenders;
        if (!reset_edge) begin
            if (reset_offending > 0) begin
                if (reset_faults == 0)
                    fail($sformatf("handshakes up in core reset (asserted at cycle %0d): %0d edges from %0d to %0d after it, %s",
                                   core_reset_at, reset_offending, reset_first_edge - core_reset_at,
                                   reset_last_edge - core_reset_at, reset_offenders));
                reset_faults++;
            end
            reset_offending = 0;
            reset_offenders = "";
            return;
        end
        offenders = "";
        for (int k = 0; k < SLICES; k++) begin
            if (in_ready[k] !== 1'b0)
                offenders = {offenders, $sformatf(" slice%0d_in_ready=%b", k, in_ready[k])};
            if (out_valid[k] !== 1'b0)
                offenders = {offenders, $sformatf(" slice%0d_out_valid=%b", k, out_valid[k])};
        end
        if (hub_open_ready !== 1'b0)
            offenders = {offenders, $sformatf(" hub_open_ready=%b", hub_open_ready)};
        if (hub_done_valid !== 1'b0)
            offenders = {offenders, $sformatf(" hub_done_valid=%b", hub_done_valid)};
        if (offenders != "") begin
            if (reset_offending == 0) begin
                reset_first_edge = cycle;
                reset_offenders  = offenders;
            end
            reset_offending++;
            reset_last_edge = cycle;
        end
    endtask

    task automatic sample_sources();
        int id;
        int beat;
        logic [127:0] data;
        logic [15:0]  check;
        int corrected;
        int uncorrectable;
        for (int s = 0; s < SLICES; s++) begin
            source_taken[s] = 1'b0;
            if (!judge_outputs || !in_valid[s])
                continue;
            if (in_ready[s] !== 1'b1) begin
                if (in_ready[s] !== 1'b0)
                    fail($sformatf("slice%0d_in_ready is %b", s, in_ready[s]));
                continue;
            end
            if (reset_edge)
                continue;
            source_taken[s] = 1'b1;
            id   = source_line[s];
            beat = source_beat[s];
            source_beat[s]++;
            if (source_dead[s]) begin
                source_dead[s] = 1'b0;
                source_line[s] = -1;
                continue;
            end
            if (beat == 0) begin
                line_first[id] = cycle;
                line_state[id] = SENDING;
            end
            egress_beat(id, beat, data, check, corrected, uncorrectable);
            if (line_copy[id] < COPIES) begin
                expected_part[s][REG_CORRECTED]     += corrected;
                expected_part[s][REG_UNCORRECTABLE] += uncorrectable;
            end
            if (int'(in_beat[s]) != beat)
                expected_part[s][REG_PROTOCOL_ERRORS]++;
            if (beat == 3) begin
                line_last[id]  = cycle;
                line_state[id] = SENT;
                source_line[s] = -1;
                if (line_fate[id] == DISCARD)
                    expected_part[s][REG_PROTOCOL_ERRORS]++;
                else
                    expected_part[s][REG_LINES_IN]++;
                if (line_fate[id] == DROP)
                    expected_part[line_dest[id]][REG_DROPPED]++;
                if (line_fate[id] == FILL || line_fate[id] == DAMAGED)
                    expected_part[line_dest[id]][REG_WAITING]++;
            end
        end
    endtask

    task automatic sample_sinks();
        logic [157:0] offer;
        for (int d = 0; d < SLICES; d++) begin
            offer = {out_data[d], out_check[d], out_header[d], out_beat[d]};
            if (!judge_outputs) begin
                out_offered[d] = 1'b0;
                continue;
            end
            if (out_valid[d] !== 1'b0 && out_valid[d] !== 1'b1)
                fail($sformatf("slice%0d_out_valid is %b", d, out_valid[d]));
            if (!reset_edge && out_offered[d]) begin
                if (out_valid[d] !== 1'b1)
                    fail($sformatf("slice%0d_out_valid dropped before the fill beat was taken", d));
                else if (offer !== out_offer[d])
                    fail($sformatf("slice%0d fill beat changed while it waited for ready", d));
            end
            if (out_valid[d] === 1'b1 && !reset_edge) begin
                if ($isunknown(offer))
                    fail($sformatf("slice%0d fill beat has unknown bits while valid", d));
                if (out_ready[d])
                    take_fill_beat(d);
            end
            out_offered[d] = out_valid[d] === 1'b1 && !out_ready[d] && !reset_edge;
            out_offer[d]   = offer;
        end
    endtask

    task automatic take_fill_beat(input int d);
        int beat;
        beat = int'(out_beat[d]);
        out_beats++;
        out_beats_slice[d]++;
        if (out_first_beat[d] < 0)
            out_first_beat[d] = cycle;
        out_last_beat[d] = cycle;
        if (beat == 0 && fill_beat[d] != 0) begin
            if (!fill_may_drop[d])
                fail($sformatf("slice%0d fill restarted at beat 0 after beat %0d with no core reset", d, fill_beat[d] - 1));
            fill_beat[d] = 0;
        end
        if (beat != fill_beat[d]) begin
            fail($sformatf("slice%0d fill beat index %0d, expected %0d", d, beat, fill_beat[d]));
            beat = fill_beat[d];
        end
        fill_data[d][beat]   = out_data[d];
        fill_check[d][beat]  = out_check[d];
        fill_header[d][beat] = out_header[d];
        fill_beat[d] = beat + 1;
        if (fill_beat[d] == 4) begin
            fill_beat[d] = 0;
            fill_may_drop[d] = 1'b0;
            check_fill(d);
        end
    endtask

    task automatic check_fill(input int d);
        logic [47:0]  header;
        logic [127:0] data;
        logic [15:0]  check;
        logic [47:0]  sent_header;
        int copy;
        int seq;
        int id;
        int corrected;
        int uncorrectable;
        longint key;
        header = {fill_header[d][3], fill_header[d][2], fill_header[d][1], fill_header[d][0]};
        copy = int'(header[4:0]);
        seq  = int'(header[13:5]);
        key  = line_key(d, copy, seq);
        if (!expect_line.exists(key)) begin
            fail($sformatf("slice%0d filled a line that is not expected: copy %0d seq %0d address %h", d, copy, seq, header[47:14]));
            return;
        end
        id = expect_line[key];
        expect_line.delete(key);
        pending_fills--;
        if (damaged_line >= 0 && !damaged_passed && d == line_dest[damaged_line] && copy == line_copy[damaged_line] &&
            expect_next[d][copy] == line_seq[damaged_line] && seq > line_seq[damaged_line])
            pass_damaged_line();
        if (seq != expect_next[d][copy])
            fail($sformatf("slice%0d copy %0d filled seq %0d, expected seq %0d next", d, copy, seq, expect_next[d][copy]));
        expect_next[d][copy] = seq + 1;
        sent_header = line_header(id);
        if (header !== sent_header)
            fail($sformatf("slice%0d line %0d header %h, expected %h", d, id, header, sent_header));
        for (int b = 0; b < 4; b++) begin
            egress_beat(id, b, data, check, corrected, uncorrectable);
            if (fill_data[d][b] !== data)
                fail($sformatf("slice%0d line %0d (copy %0d seq %0d from slice %0d) beat %0d data %h, expected %h",
                               d, id, copy, seq, line_source[id], b, fill_data[d][b], data));
            if (fill_check[d][b] !== check)
                fail($sformatf("slice%0d line %0d beat %0d check %h, expected %h", d, id, b, fill_check[d][b], check));
        end
        line_state[id]  = FILLED;
        line_filled[id] = cycle;
        expected_part[d][REG_LINES_OUT]++;
        expected_part[d][REG_WAITING]--;
        copy_filled[copy]++;
        if (copy_open[copy] && copy_filled[copy] > copy_total[copy])
            fail($sformatf("copy %0d filled %0d lines of %0d", copy, copy_filled[copy], copy_total[copy]));
        if (copy_open[copy] && copy_filled[copy] == copy_total[copy])
            copy_complete[copy] = cycle;
    endtask

    // The damaged line leaves its slot without a fill and counts for its copy.
    task automatic pass_damaged_line();
        int d;
        int c;
        d = line_dest[damaged_line];
        c = line_copy[damaged_line];
        damaged_passed = 1'b1;
        line_state[damaged_line] = LOST;
        expect_next[d][c]++;
        copy_filled[c]++;
        expected_part[d][REG_WAITING]--;
        expected_part[d][REG_PARITY_ERRORS]++;
    endtask

    task automatic sample_hub();
        int c;
        if (!judge_outputs) begin
            open_taken   = 1'b0;
            done_offered = 1'b0;
            return;
        end
        open_taken = 1'b0;
        if (hub_open_ready !== 1'b0 && hub_open_ready !== 1'b1)
            fail($sformatf("hub_open_ready is %b", hub_open_ready));
        if (hub_open_valid && hub_open_ready === 1'b1 && !reset_edge) begin
            open_taken = 1'b1;
            take_open();
        end

        if (hub_done_valid !== 1'b0 && hub_done_valid !== 1'b1)
            fail($sformatf("hub_done_valid is %b", hub_done_valid));
        if (!reset_edge && done_offered) begin
            if (hub_done_valid !== 1'b1)
                fail("hub_done_valid dropped before the completion was taken");
            else if ({hub_done_error, hub_done_copy} !== done_offer)
                fail("hub_done copy or error changed while it waited for ready");
        end
        if (hub_done_valid === 1'b1 && !reset_edge) begin
            c = int'(hub_done_copy);
            if (!done_offered) begin
                if ($isunknown({hub_done_error, hub_done_copy}))
                    fail("hub_done copy or error unknown while valid");
                else if (c >= COPIES || !copy_open[c])
                    fail($sformatf("hub_done offers copy %0d, which is not open", c));
                else if (copy_filled[c] != copy_total[c])
                    fail($sformatf("hub_done offers copy %0d after %0d of its %0d lines", c, copy_filled[c], copy_total[c]));
                if (hub_done_error !== copy_damaged[c])
                    fail($sformatf("hub_done_error is %b for copy %0d, expected %0d", hub_done_error, c, copy_damaged[c]));
            end
            if (hub_done_ready && hub_done_error === 1'b1)
                error_dones++;
            if (hub_done_ready)
                take_done(c);
        end
        done_offered = hub_done_valid === 1'b1 && !hub_done_ready && !reset_edge;
        done_offer   = {hub_done_error, hub_done_copy};
    endtask

    task automatic take_open();
        int copy;
        int lines;
        int expect_result;
        bit ok;
        copy          = open_queue_copy.pop_front();
        lines         = open_queue_lines.pop_front();
        expect_result = open_queue_expect.pop_front();
        ok = copy < COPIES && !copy_open[copy];
        if (expect_result >= 0 && ok != (expect_result == 0))
            fail($sformatf("bench and model disagree on the open of copy %0d", copy));
        if (ok) begin
            copy_open[copy]  = 1'b1;
            copy_busy[copy]  = 1'b1;
            copy_total[copy] = lines + 1;
            expected_top[REG_COPIES_OPENED]++;
            if (copy_filled[copy] >= copy_total[copy])
                copy_complete[copy] = cycle;
        end
        else
            expected_top[REG_OPEN_ERRORS]++;
    endtask

    task automatic take_done(input int c);
        if (c >= 32)
            return;
        failed_copies[c] = 1'b0;
        if (copy_damaged[c])
            expected_top[REG_FAILED_COPIES]++;
        copy_damaged[c]  = 1'b0;
        copy_open[c]     = 1'b0;
        copy_busy[c]     = 1'b0;
        copy_filled[c]   = 0;
        copy_complete[c] = -1;
        copy_dones[c]++;
        expected_top[REG_COPIES_DONE]++;
        for (int d = 0; d < SLICES; d++) begin
            expect_next[d][c] = 0;
            issue_seq[d][c]   = 0;
        end
    endtask

    // a completed copy must be offered to the hub soon after its last fill
    task automatic check_overdue();
        for (int c = 0; c < COPIES; c++)
            if (copy_complete[c] >= 0 && cycle - copy_complete[c] > 200 && !done_offered) begin
                fail($sformatf("copy %0d completed at cycle %0d and no hub_done followed", c, copy_complete[c]));
                copy_complete[c] = -1;
            end
    endtask

    // CORE-CLOCK FALLING EDGE: DRIVE
    always @(negedge clk) begin
        drive_core_reset();
        drive_sources();
        drive_sinks();
        drive_hub();
    end

    task automatic drive_core_reset();
        if (core_reset_request > 0) begin
            if (rst_n) begin
                rst_n = 1'b0;
                core_resets++;
                core_reset_at = cycle;
                slices_and_hub_on_reset();
            end
            core_reset_request--;
            if (core_reset_request == 0)
                core_release_pending = 1'b1;
        end
        else if (core_release_pending) begin
            core_release_pending = 1'b0;
            for (int s = 0; s < SLICES; s++)
                source_reset[s] = 1'b0;
            if (release_burst)
                queue_release_burst();
            rst_n = 1'b1;
            core_release_at = cycle;
        end
    endtask

    // two lines from every source and an open for each, offered on the first edge after the release
    task automatic queue_release_burst();
        int copy;
        for (int s = 0; s < SLICES; s++) begin
            release_line[s] = -1;
            copy = free_copy();
            if (copy < 0)
                continue;
            open_copy(copy, 2);
            // a slice that was in its own reset starts with a line to where its partial line went
            if (release_dest[s] >= 0) begin
                release_line[s] = issue_line(s, release_dest[s], copy, random_address(), 0);
                source_queue[s].push_front(release_line[s]);
                release_dest[s] = -1;
            end
            else
                send_line(issue_line(s, (s + 1) % SLICES, copy, random_address(), 0));
            send_line(issue_line(s, (s + 3) % SLICES, copy, random_address(), 0));
        end
    endtask

    // the slices and the hub react to a core reset as the interface requires
    task automatic slices_and_hub_on_reset();
        int id;
        for (int c = 0; c < 32; c++)
            failed_copies[c] = copy_busy[c];
        forget_pending = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
            while (source_queue[s].size() > 0) begin
                id = source_queue[s].pop_front();
                line_state[id] = LOST;
            end
            id = source_line[s];
            if (id >= 0) begin
                line_state[id] = LOST;
                // A line stopped mid-line offers its next beat and holds it until it is
                // taken, and the forwarder must discard it if it comes after the reset.
                // A line not started is withdrawn.
                if (source_beat[s] > 0)
                    source_dead[s] = 1'b1;
                else
                    source_line[s] = -1;
            end
            source_wait[s] = 0;
        end
        open_queue_copy.delete();
        open_queue_lines.delete();
        open_queue_expect.delete();
        if (hub_open_valid)
            hub_open_valid = 1'b0;
    endtask

    // On edge 4 after the assertion nothing more can pass the ports, and the forwarder's
    // lines, copies and registers are gone. Fills and completions before it were real.
    task automatic forget_forwarder();
        int ids [$];
        forget_pending = 1'b0;
        for (int d = 0; d < SLICES; d++)
            if (fill_beat[d] != 0)
                fill_may_drop[d] = 1'b1;
        foreach (expect_line[key])
            if (failed_copies[line_copy[expect_line[key]]])
                ids.push_back(expect_line[key]);
        foreach (ids[i]) begin
            expect_line.delete(line_key(line_dest[ids[i]], line_copy[ids[i]], line_seq[ids[i]]));
            pending_fills--;
            line_state[ids[i]] = LOST;
        end
        for (int c = 0; c < 32; c++) begin
            if (!failed_copies[c])
                continue;
            copy_damaged[c]  = 1'b0;
            copy_open[c]     = 1'b0;
            copy_busy[c]     = 1'b0;
            copy_filled[c]   = 0;
            copy_complete[c] = -1;
            for (int d = 0; d < SLICES; d++) begin
                expect_next[d][c] = 0;
                issue_seq[d][c]   = 0;
            end
        end
        for (int s = 0; s < SLICES; s++) begin
            for (int r = 0; r < PART_REGS; r++)
                expected_part[s][r] = 0;
            scratch_part[s] = '0;
        end
        for (int r = 0; r < TOP_REGS; r++)
            expected_top[r] = 0;
        scratch_top = '0;
    endtask

    task automatic drive_sources();
        int id;
        int beat;
        logic [127:0] data;
        logic [15:0]  check;
        logic [47:0]  header;
        for (int s = 0; s < SLICES; s++) begin
            if (in_valid[s] && !source_taken[s] && source_line[s] >= 0)
                continue;
            in_valid[s] = 1'b0;
            // a line stopped by a core reset offers its next beat once the handshakes are down
            if (source_line[s] >= 0 && source_dead[s] && !rst_n && assert_edges < 4) begin
                idle_source(s);
                continue;
            end
            if (source_line[s] < 0)
                start_line(s);
            if (source_line[s] < 0) begin
                idle_source(s);
                continue;
            end
            id   = source_line[s];
            beat = source_beat[s];
            if (source_taken[s] && beat > 0 && !source_dead[s]) begin
                if (beat == 2 && line_pause[id] > 0)
                    source_wait[s] = line_pause[id];
                else if (source_pause_pct > 0 && chance(source_pause_pct))
                    source_wait[s] = 1 + random_below(6);
            end
            if (source_wait[s] > 0) begin
                source_wait[s]--;
                idle_source(s);
                continue;
            end
            ingress_beat(id, beat, data, check);
            header = line_header(id);
            in_valid[s]  = 1'b1;
            in_data[s]   = data;
            in_check[s]  = check;
            in_header[s] = header[beat * 12 +: 12];
            in_dest[s]   = line_dest[id][2:0];
            case (line_index[id])
                1:       in_beat[s] = beat == 2 ? 2'd1 : beat[1:0];
                2:       in_beat[s] = 2'd0;
                3:       in_beat[s] = beat == 0 ? 2'd1 : beat[1:0];
                default: in_beat[s] = beat[1:0];
            endcase
        end
    endtask

    task automatic start_line(input int s);
        int id;
        if (source_hold[s] || source_reset[s] || source_queue[s].size() == 0 || !rst_n)
            return;
        id = source_queue[s][0];
        if (!line_unopened[id] && line_copy[id] < 32 && !copy_busy[line_copy[id]] && line_copy[id] < COPIES)
            return;
        if (source_gap_pct > 0 && chance(source_gap_pct))
            return;
        void'(source_queue[s].pop_front());
        source_line[s] = id;
        source_beat[s] = 0;
        source_wait[s] = 0;
    endtask

    // idle inputs carry noise, which the forwarder must ignore
    task automatic idle_source(input int s);
        logic [63:0] noise;
        noise = random64();
        in_valid[s]  = 1'b0;
        in_data[s]   = {noise, ~noise};
        in_check[s]  = noise[15:0];
        in_header[s] = noise[27:16];
        in_beat[s]   = noise[29:28];
        in_dest[s]   = noise[32:30];
    endtask

    task automatic drive_sinks();
        for (int d = 0; d < SLICES; d++) begin
            if (sink_block[d])
                out_ready[d] = 1'b0;
            else if (sink_ready_pct[d] >= 100 || sink_low_run[d] >= 12)
                out_ready[d] = 1'b1;
            else
                out_ready[d] = chance(sink_ready_pct[d]);
            sink_low_run[d] = out_ready[d] ? 0 : sink_low_run[d] + 1;
        end
    endtask

    task automatic drive_hub();
        logic [63:0] noise;
        if (!(hub_open_valid && !open_taken)) begin
            if (open_queue_copy.size() > 0 && rst_n) begin
                hub_open_valid = 1'b1;
                hub_open_copy  = open_queue_copy[0][4:0];
                hub_open_lines = open_queue_lines[0][11:0];
            end
            else begin
                noise = random64();
                hub_open_valid = 1'b0;
                hub_open_copy  = noise[4:0];
                hub_open_lines = noise[16:5];
            end
        end
        hub_done_ready = done_ready_pct >= 100 ? 1'b1 : chance(done_ready_pct);
    endtask

    // RING HOST
    int           ring_tx   [$];           // bytes to send, -1 for an idle byte
    int           frame_count = 0;
    logic [55:0]  frame_sent   [int];      // frame as sent, byte 0 lowest
    longint       frame_end_ns [int];      // time its last byte entered the ring
    longint       frame_start_ns [int];    // time its first byte entered the ring
    int           frame_status [int];
    logic [31:0]  frame_data   [int];
    bit           frame_back   [int];
    bit           frame_lossy  [int];
    int           ring_flight  [$];        // frames not yet back, in order
    logic [7:0]   rx_bytes     [7]   = '{default: '0};
    int           rx_count      = 0;
    int           ring_tx_frame [$];       // frame of each queued byte, or -1
    bit           ring_judge    = 1'b0;

    always @(negedge ring_clk) begin
        int value;
        int owner;
        logic [63:0] noise;
        if (ring_reset_request > 0) begin
            if (ring_rst_n)
                ring_resets++;
            ring_rst_n = 1'b0;
            ring_reset_ns = -2;
            ring_reset_request--;
            if (ring_reset_request == 0)
                ring_release_pending = 1'b1;
        end
        else if (ring_release_pending) begin
            ring_release_pending = 1'b0;
            ring_rst_n = 1'b1;
            ring_reset_ns = longint'($realtime);
        end
        if (ring_tx.size() > 0) begin
            value = ring_tx.pop_front();
            owner = ring_tx_frame.pop_front();
        end
        else begin
            value = -1;
            owner = -1;
        end
        if (value >= 0) begin
            ring_in_valid = 1'b1;
            ring_in_data  = value[7:0];
            if (owner >= 0)
                frame_end_ns[owner] = longint'($realtime);
            if (owner <= -2)
                frame_start_ns[-2 - owner] = longint'($realtime);
        end
        else begin
            noise = random64();
            ring_in_valid = 1'b0;
            ring_in_data  = noise[7:0];
        end
    end

    // frames leave the ring in the order they entered it
    always @(posedge ring_clk) begin
        if (ring_judge) begin
            if (ring_out_valid === 1'b1) begin
                if (rx_count < 7)
                    rx_bytes[rx_count] = ring_out_data;
                rx_count++;
                if (rx_count == 8 && !ring_reset_near())
                    fail("ring_out_valid high for more than seven bytes");
            end
            else begin
                if (ring_out_valid !== 1'b0 && !ring_reset_near())
                    fail($sformatf("ring_out_valid is %b", ring_out_valid));
                if (rx_count == 7)
                    frame_back_from_ring();
                else if (rx_count != 0 && !ring_reset_near())
                    fail($sformatf("ring returned a frame of %0d bytes", rx_count));
                rx_count = 0;
            end
        end
    end

    // RING RESET LENGTH
    int ring_reset_edges = 0;    // ring edges with ring_rst_n sampled low

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_reset_edges <= ring_reset_edges + 1;
        end
        else begin
            assert (ring_reset_edges == 0 || ring_reset_edges >= RING_RESET_CYCLES)
            else fail($sformatf("ring reset of %0d ring cycles, shorter than the minimum of %0d",
                                ring_reset_edges, RING_RESET_CYCLES));
            ring_reset_edges <= 0;
        end
    end

    function automatic bit ring_reset_near();
        return !ring_rst_n || ring_reset_ns == -2 ||
               (ring_reset_ns >= 0 && $realtime - real'(ring_reset_ns) < 60.0 * ring_period_ns);
    endfunction

    task automatic frame_back_from_ring();
        logic [55:0] sent;
        logic [55:0] got;
        int id;
        int hop;
        int op;
        bit match;
        got = {rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2], rx_bytes[1], rx_bytes[0]};
        forever begin
            if (ring_flight.size() == 0) begin
                fail($sformatf("ring returned a frame that was not sent: %h", got));
                return;
            end
            id   = ring_flight[0];
            sent = frame_sent[id];
            hop  = int'(sent[7:4]);
            op   = int'(sent[1:0]);
            match = got[15:8] == sent[15:8] && got[1:0] == sent[1:0];
            if (match || !frame_lossy[id])
                break;
            void'(ring_flight.pop_front());
            frame_status[id] = STATUS_LOST;
            frame_back[id]   = 1'b1;
        end
        void'(ring_flight.pop_front());
        frame_back[id] = 1'b1;
        frame_status[id] = int'(got[23:16]);
        frame_data[id]   = got[55:24];
        if (op == OP_NONE || hop == 15) begin
            if (got !== sent)
                fail($sformatf("ring changed a frame it must pass: sent %h, got %h", sent, got));
            frame_status[id] = STATUS_NONE;
        end
        else if (hop >= NODES) begin
            if (got !== {sent[55:24], 8'h00, sent[15:8], 4'(hop - NODES), sent[3:0]})
                fail($sformatf("frame to hop %0d: sent %h, got %h", hop, sent, got));
        end
        else begin
            if (got[7:0] !== {4'hF, 2'b00, sent[1:0]})
                fail($sformatf("frame to hop %0d came back with byte 0 %h", hop, got[7:0]));
            if (got[15:8] !== sent[15:8])
                fail($sformatf("frame to hop %0d came back with address %h, sent %h", hop, got[15:8], sent[15:8]));
            if (op != OP_FETCH && got[55:24] !== sent[55:24])
                fail($sformatf("%s frame to hop %0d came back with data %h, sent %h",
                               op == OP_READ ? "read" : "write", hop, got[55:24], sent[55:24]));
            if (got[23:16] > 5 || (op != OP_FETCH && got[23:16] != STATUS_OK && got[23:16] != STATUS_BUSY))
                fail($sformatf("frame to hop %0d op %0d came back with status %0d", hop, op, got[23:16]));
        end
    endtask

    task automatic ring_send(input int hop, input int op, input int address, input logic [31:0] data,
                             output int id, input int gap = 1);
        logic [55:0] frame;
        id = frame_count;
        frame_count++;
        frame = {data, 8'h00, 8'(address), 4'(hop), 2'b00, 2'(op)};
        frame_sent[id]   = frame;
        frame_end_ns[id] = -1;
        frame_start_ns[id] = -1;
        frame_status[id] = STATUS_LOST;
        frame_data[id]   = '0;
        frame_back[id]   = 1'b0;
        frame_lossy[id]  = 1'b0;
        ring_flight.push_back(id);
        for (int b = 0; b < 7; b++) begin
            ring_tx.push_back(int'(frame[b * 8 +: 8]));
            ring_tx_frame.push_back(b == 6 ? id : b == 0 ? -2 - id : -1);
        end
        for (int g = 0; g < gap; g++) begin
            ring_tx.push_back(-1);
            ring_tx_frame.push_back(-1);
        end
    endtask

    task automatic ring_wait(input int id);
        longint start;
        start = ring_cycle;
        while (!frame_back[id]) begin
            @(posedge ring_clk);
            if (ring_cycle - start > (frame_lossy[id] ? 60 : 400)) begin
                if (frame_lossy[id] || ring_reset_near()) begin
                    frame_status[id] = STATUS_LOST;
                    frame_back[id] = 1'b1;
                    foreach (ring_flight[i])
                        if (ring_flight[i] == id) begin
                            ring_flight.delete(i);
                            break;
                        end
                end
                else begin
                    fail($sformatf("ring frame %0d to hop %0d did not come back", id, frame_sent[id][7:4]));
                    frame_back[id] = 1'b1;
                end
            end
        end
    endtask

    task automatic ring_access(input int hop, input int op, input int address, input logic [31:0] data,
                               output int status, output logic [31:0] value);
        int id;
        ring_send(hop, op, address, data, id);
        ring_wait(id);
        status = frame_status[id];
        value  = frame_data[id];
    endtask

    function automatic bit mapped(input int hop, input int address);
        return hop == 0 ? address < TOP_REGS : address < PART_REGS;
    endfunction

    // read or write one register; strict unless a reset is in play
    task automatic register_access(input int hop, input int op, input int address, input logic [31:0] data,
                                   output int status, output logic [31:0] value, input bit relaxed = 1'b0);
        int tries;
        status = STATUS_LOST;
        value  = '0;
        tries  = 0;
        forever begin
            ring_access(hop, op, address, data, status, value);
            tries++;
            if (status == STATUS_OK)
                break;
            if (status == STATUS_LOST && relaxed && tries < 8)
                continue;
            if (status == STATUS_BUSY && relaxed && tries < 8) begin
                repeat (8) @(posedge ring_clk);
                continue;
            end
            fail($sformatf("%s frame to hop %0d address %h got status %0d", op == OP_READ ? "read" : "write",
                           hop, address, status));
            return;
        end
        tries = 0;
        repeat (2) @(posedge ring_clk);
        forever begin
            ring_access(hop, OP_FETCH, address, 32'h0, status, value);
            tries++;
            if ((status == STATUS_BUSY || status == STATUS_LOST) && relaxed && tries < 8) begin
                repeat (4) @(posedge ring_clk);
                continue;
            end
            break;
        end
        if (!relaxed) begin
            if (mapped(hop, address) && status != STATUS_OK)
                fail($sformatf("fetch from hop %0d address %h got status %0d", hop, address, status));
            if (!mapped(hop, address) && status != STATUS_UNMAPPED)
                fail($sformatf("fetch from hop %0d unmapped address %h got status %0d", hop, address, status));
            if ((op == OP_WRITE || !mapped(hop, address)) && status != STATUS_LOST && value !== 32'h0)
                fail($sformatf("fetch after a write or unmapped access at hop %0d returned data %h", hop, value));
        end
    endtask

    task automatic read_register(input int hop, input int address, output logic [31:0] value);
        int status;
        register_access(hop, OP_READ, address, 32'h0, status, value);
    endtask

    task automatic write_register(input int hop, input int address, input logic [31:0] data);
        int status;
        logic [31:0] value;
        register_access(hop, OP_WRITE, address, data, status, value);
        if (status == STATUS_OK && address == REG_SCRATCH) begin
            if (hop == 0) scratch_top = data;
            else          scratch_part[hop - 1] = data;
        end
    endtask

    // The error and stall counters stop at all ones, the others wrap.
    function automatic bit saturating(input int hop, input int address);
        if (hop == 0)
            return address == REG_OPEN_ERRORS || address == REG_FAILED_COPIES;
        return address >= REG_CORRECTED && address <= REG_STALL_CYCLES;
    endfunction

    function automatic logic [31:0] counter_value(input int hop, input int address, input longint count);
        if (saturating(hop, address) && count >= 64'hFFFF_FFFF)
            return 32'hFFFF_FFFF;
        return 32'(count);
    endfunction

    function automatic logic [31:0] expected_register(input int hop, input int address);
        if (hop == 0) begin
            case (address)
                REG_ID:        return TOP_ID;
                REG_SCRATCH:   return scratch_top;
                REG_OPEN_MASK: return open_mask();
                default:       return counter_value(hop, address, expected_top[address]);
            endcase
        end
        case (address)
            REG_ID:      return PARTITION_ID;
            REG_SCRATCH: return scratch_part[hop - 1];
            default:     return counter_value(hop, address, expected_part[hop - 1][address]);
        endcase
    endfunction

    // Reads of many registers, one access a node at a time, with every frame sent back to back.
    // Each fetch goes at least eight ring cycles after its node's read, so it must find the read done.
    int          batch_hop     [$];
    int          batch_address [$];
    logic [31:0] batch_value   [$];
    int          batch_status  [$];

    task automatic read_batch();
        int round_read  [NODES];
        int round_fetch [NODES];
        int item        [NODES];
        bit done        [];
        int reads       [$];
        int fetches     [$];
        int items       [$];
        int count;
        int members;
        done = new[batch_hop.size()];
        foreach (done[i])
            done[i] = 1'b0;
        batch_value.delete();
        batch_status.delete();
        foreach (batch_hop[i]) begin
            batch_value.push_back(32'h0);
            batch_status.push_back(STATUS_LOST);
        end
        count = 0;
        while (count < batch_hop.size()) begin
            for (int hop = 0; hop < NODES; hop++)
                item[hop] = -1;
            foreach (batch_hop[i])
                if (!done[i] && item[batch_hop[i]] < 0) begin
                    item[batch_hop[i]] = i;
                    done[i] = 1'b1;
                end
            members = 0;
            for (int hop = 0; hop < NODES; hop++)
                if (item[hop] >= 0) begin
                    ring_send(hop, OP_READ, batch_address[item[hop]], 32'(hop), round_read[hop]);
                    members++;
                end
            if (members < 2)
                ring_send_idle(8);
            for (int hop = 0; hop < NODES; hop++)
                if (item[hop] >= 0) begin
                    ring_send(hop, OP_FETCH, batch_address[item[hop]], 32'h0, round_fetch[hop]);
                    reads.push_back(round_read[hop]);
                    fetches.push_back(round_fetch[hop]);
                    items.push_back(item[hop]);
                    count++;
                end
        end
        foreach (fetches[i]) begin
            ring_wait(fetches[i]);
            if (frame_status[reads[i]] != STATUS_OK) begin
                batch_status[items[i]] = frame_status[reads[i]];
                fail($sformatf("read of hop %0d address %h got status %0d", batch_hop[items[i]],
                               batch_address[items[i]], frame_status[reads[i]]));
            end
            else begin
                batch_status[items[i]] = frame_status[fetches[i]];
                batch_value[items[i]]  = frame_data[fetches[i]];
                if (frame_status[fetches[i]] != STATUS_OK)
                    fail($sformatf("fetch of hop %0d address %h got status %0d", batch_hop[items[i]],
                                   batch_address[items[i]], frame_status[fetches[i]]));
            end
        end
        batch_hop.delete();
        batch_address.delete();
    endtask

    // SCRATCH of all nine nodes, written back to back
    task automatic write_scratch_all(input logic [31:0] base);
        int writes  [NODES];
        int fetches [NODES];
        for (int hop = 0; hop < NODES; hop++)
            ring_send(hop, OP_WRITE, REG_SCRATCH, base + 32'(hop * 4099), writes[hop]);
        for (int hop = 0; hop < NODES; hop++)
            ring_send(hop, OP_FETCH, REG_SCRATCH, 32'h0, fetches[hop]);
        for (int hop = 0; hop < NODES; hop++) begin
            ring_wait(fetches[hop]);
            if (frame_status[writes[hop]] != STATUS_OK || frame_status[fetches[hop]] != STATUS_OK ||
                frame_data[fetches[hop]] !== 32'h0)
                fail($sformatf("SCRATCH write at hop %0d: status %0d, fetch status %0d data %h", hop,
                               frame_status[writes[hop]], frame_status[fetches[hop]], frame_data[fetches[hop]]));
            if (hop == 0) scratch_top = base;
            else          scratch_part[hop - 1] = base + 32'(hop * 4099);
        end
    endtask

    task automatic ring_send_idle(input int count);
        for (int g = 0; g < count; g++) begin
            ring_tx.push_back(-1);
            ring_tx_frame.push_back(-1);
        end
    endtask

    // registers against the bench's own counts while nothing moves:
    // 0 the counters of the lines' path, 1 every register of every node
    localparam int PATH_REGISTERS = 0;
    localparam int ALL_REGISTERS  = 1;

    task automatic check_registers(input int scope = PATH_REGISTERS);
        for (int address = 0; address < PART_REGS; address++)
            for (int hop = 0; hop < NODES; hop++) begin
                if (!mapped(hop, address))
                    continue;
                if (scope == PATH_REGISTERS && (hop == 0 ? address < REG_COPIES_OPENED || address > REG_OPEN_MASK
                                                         : address < REG_LINES_IN || address > REG_PROTOCOL_ERRORS))
                    continue;
                batch_hop.push_back(hop);
                batch_address.push_back(address);
            end
        compare_batch();
    endtask

    task automatic compare_batch();
        int hops      [$];
        int addresses [$];
        hops      = batch_hop;
        addresses = batch_address;
        read_batch();
        foreach (hops[i])
            if (batch_status[i] == STATUS_OK && batch_value[i] !== expected_register(hops[i], addresses[i]))
                fail($sformatf("register %h of hop %0d reads %0d (%h), expected %0d", addresses[i], hops[i],
                               batch_value[i], batch_value[i], expected_register(hops[i], addresses[i])));
    endtask

    // WAITING FOR THE FORWARDER
    function automatic void phase(input string name);
        $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, name);
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit quiet();
        if (queued_lines() != 0 || pending_fills != 0)
            return 1'b0;
        for (int c = 0; c < 32; c++)
            if (copy_complete[c] >= 0)
                return 1'b0;
        return open_queue_copy.size() == 0;
    endfunction

    task automatic settle(input int limit = 20000);
        longint start;
        start = cycle;
        while (!quiet()) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("forwarder did not settle in %0d cycles: %0d lines queued, %0d fills missing",
                               limit, queued_lines(), pending_fills));
                report_missing();
                return;
            end
        end
        wait_cycles(40);
    endtask

    task automatic report_missing();
        int shown;
        shown = 0;
        foreach (expect_line[key]) begin
            if (shown < 8)
                $display("  missing: line %0d from slice %0d to slice %0d copy %0d seq %0d, state %0d",
                         expect_line[key], line_source[expect_line[key]], line_dest[expect_line[key]],
                         line_copy[expect_line[key]], line_seq[expect_line[key]], line_state[expect_line[key]]);
            shown++;
        end
    endtask

    // POWER-UP
    // both resets from time zero, as at power-up
    task automatic power_up();
        core_reset_request = 24;
        ring_reset_request = ring_reset_cycles;
        repeat (16) @(posedge clk);
        // from here the power-up reset has acted on every output
        judge_outputs = 1'b1;
        while (!rst_n || !ring_rst_n || ring_reset_request > 0)
            @(posedge clk);
        repeat (2) @(posedge ring_clk);
        ring_judge = 1'b1;
    endtask

    task automatic core_reset(input int cycles = 6);
        core_reset_request = cycles;
        while (core_reset_request > 0 || core_release_pending || !rst_n)
            @(posedge clk);
    endtask

    // with a hop, a read of that node's address starts in the first ring cycle after the release
    task automatic ring_reset(input int hop = -1, input int address = 0, output int id);
        id = -1;
        ring_reset_request = ring_reset_cycles;
        foreach (ring_flight[i])
            frame_lossy[ring_flight[i]] = 1'b1;
        while (ring_reset_request > 0)
            @(posedge ring_clk);
        if (hop >= 0) begin
            ring_send(hop, OP_READ, address, 32'h0, id);
            frame_lossy[id] = 1'b1;
        end
        while (ring_release_pending || !ring_rst_n)
            @(posedge ring_clk);
    endtask

    // TRAFFIC
    int traffic_error_level = 0;
    int traffic_max_lines   = 24;
    bit traffic_running     = 1'b0;
    bit traffic_stop        = 1'b0;

    // random copies over random sources and slices, until enough lines are issued
    task automatic random_traffic(input int lines_total, input bit hashed_only = 1'b0);
        int issued;
        int copy;
        int count;
        int sources;
        int source;
        int dest;
        traffic_running = 1'b1;
        issued = 0;
        while (issued < lines_total && !traffic_stop) begin
            while (queued_lines() > 96)
                @(posedge clk);
            copy = free_copy();
            if (copy < 0) begin
                @(posedge clk);
                continue;
            end
            count = 1 + random_below(traffic_max_lines);
            if (count > lines_total - issued)
                count = lines_total - issued;
            open_copy(copy, count);
            sources = 1 + random_below(3);
            source  = random_below(SLICES);
            for (int i = 0; i < count; i++) begin
                if (sources > 1 && chance(40))
                    source = random_below(SLICES);
                dest = random_below(SLICES);
                send_line(issue_line(source, dest, copy, random_address(), traffic_error_level));
            end
            issued += count;
        end
        traffic_running = 1'b0;
        traffic_stop    = 1'b0;
    endtask

    task automatic start_traffic(input int lines_total);
        traffic_running = 1'b1;
        fork
            random_traffic(lines_total);
        join_none
    endtask

    // FIGURES
    longint window_start_cycle = 0;
    longint window_start_beats = 0;
    longint window_end_cycle   = 0;
    longint window_end_beats   = 0;

    task automatic measure_window(input longint base, input longint total_beats);
        while (out_beats - base < total_beats / 10)
            @(posedge clk);
        window_start_cycle = cycle;
        window_start_beats = out_beats;
        while (out_beats - base < total_beats * 9 / 10)
            @(posedge clk);
        window_end_cycle = cycle;
        window_end_beats = out_beats;
    endtask

    function automatic real window_gbps();
        real bytes;
        real nanoseconds;
        bytes = real'(window_end_beats - window_start_beats) * 16.0;
        nanoseconds = real'(window_end_cycle - window_start_cycle) * period_ns;
        return nanoseconds > 0.0 ? bytes / nanoseconds : 0.0;
    endfunction

    // TESTS
    task automatic test_smoke();
        int id;
        int first [2];
        int last  [2];
        longint previous;
        int worst;

        // every pair, eight sources at once in each rotation
        for (int d = 0; d < SLICES; d++)
            open_copy(d, 8);
        for (int p = 0; p < SLICES; p++)
            for (int s = 0; s < SLICES; s++)
                send_line(issue_line(s, (s + p) % SLICES, (s + p) % SLICES, random_address(), 0));
        settle();

        // two sources contend for one slice and share it by round robin
        open_copy(9, 12);
        open_copy(10, 12);
        first[0] = line_count;
        for (int i = 0; i < 12; i++)
            send_line(issue_line(2, 0, 9, random_address(), 0));
        first[1] = line_count;
        for (int i = 0; i < 12; i++)
            send_line(issue_line(5, 0, 10, random_address(), 0));
        settle();
        for (int k = 0; k < 2; k++) begin
            worst = 0;
            for (int i = 3; i < 11; i++) begin
                previous = line_last[first[k] + i - 1];
                if (line_last[first[k] + i] - previous > worst)
                    worst = int'(line_last[first[k] + i] - previous);
            end
            if (worst > 12)
                fail($sformatf("slice%0d waited %0d cycles between lines while sharing slice0, round robin gives 8",
                               k == 0 ? 2 : 5, worst));
        end

        // a slice pauses mid-line and keeps its grant; another waits behind it
        open_copy(11, 1);
        open_copy(12, 3);
        id = issue_line(1, 4, 11, random_address(), 0);
        line_pause[id] = 20;
        send_line(id);
        wait_cycles(2);
        for (int i = 0; i < 3; i++)
            send_line(issue_line(6, 4, 12, random_address(), 0));
        settle();

        // copies of one line
        for (int i = 0; i < 12; i++) begin
            wait_copy_free(13 + i % 3);
            open_copy(13 + i % 3, 1);
            send_line(issue_line(i % SLICES, (i * 3) % SLICES, 13 + i % 3, random_address(), 0));
        end
        settle();
        check_registers();
        if (damage_header)
            header_damage();
    endtask

    // Copy 14 sends six lines from slice 3 to slice 0, and the header word of its seq 2 is damaged
    // in partition 0. Copy 15 runs beside it from slice 6 to slice 0 and must complete clean.
    // Copy 13 then sends three lines from slice 5 to slice 0 with its seq 1 damaged, so that the
    // failed count of a second copy is seen.
    task automatic header_damage();
        damaged_copy(14, 3, 6, 2, 15, 6, 4, 1);
        damaged_copy(13, 5, 3, 1, -1, 0, 0, 2);
        damaged_slots(2);
    endtask

    // Each slot's retire has its own term in the error flag that reaches the completion tracker.
    // With slice 0's fills held off, lines take partition 0's slots from 0 up, so copy 11 puts
    // its damaged line in slot 0, 1, 2 and then 3, and must complete with hub_done_error each time.
    task automatic damaged_slots(input int damage_before);
        logic [31:0] value;
        for (int slot = 0; slot < 4; slot++) begin
            phase($sformatf("header parity error in slot %0d of slice0", slot));
            wait_copy_free(11);
            damaged_line = -1;
            damaged_passed = 1'b0;
            sink_block[0] = 1'b1;
            open_copy(11, slot + 2);
            for (int q = 0; q < slot; q++)
                send_line(issue_line(2, 0, 11, random_address(), 0));
            damaged_line = new_line(2, 0, 11, issue_seq[0][11], HEADER_TRAP, DAMAGED, 0);
            issue_seq[0][11]++;
            copy_damaged[11] = 1'b1;
            send_line(damaged_line);
            send_line(issue_line(2, 0, 11, random_address(), 0));
            while (line_state[damaged_line] != SENT)
                @(posedge clk);
            wait_cycles(40);
            sink_block[0] = 1'b0;
            settle();
            if (line_state[damaged_line] != LOST || !damaged_passed)
                fail($sformatf("damaged line %0d in slot %0d: state %0d, the line after it did not pass it",
                               damaged_line, slot, line_state[damaged_line]));
            if (error_dones != damage_before + slot + 1)
                fail($sformatf("%0d completions with hub_done_error after slot %0d, expected %0d", error_dones, slot,
                               damage_before + slot + 1));
        end
        damaged_line = -1;
        read_register(1, REG_PARITY_ERRORS, value);
        if (value !== 32'(damage_before + 4))
            fail($sformatf("PARITY_ERRORS of slice0 reads %0d, expected %0d", value, damage_before + 4));
        read_register(0, REG_FAILED_COPIES, value);
        if (value !== 32'(damage_before + 4))
            fail($sformatf("FAILED_COPIES reads %0d, expected %0d", value, damage_before + 4));
    endtask

    task automatic damaged_copy(input int copy, input int source, input int lines, input int bad_seq,
                                input int clean_copy, input int clean_source, input int clean_lines,
                                input int damage_count);
        logic [31:0] value;
        int dones_before;
        int clean_before;
        phase($sformatf("header parity error on copy %0d seq %0d at slice0", copy, bad_seq));
        wait_copy_free(copy);
        if (clean_copy >= 0)
            wait_copy_free(clean_copy);
        dones_before = copy_dones[copy];
        clean_before = clean_copy >= 0 ? copy_dones[clean_copy] : 0;
        damaged_line = -1;
        damaged_passed = 1'b0;
        open_copy(copy, lines);
        if (clean_copy >= 0)
            open_copy(clean_copy, clean_lines);
        for (int q = 0; q < lines; q++) begin
            if (q == bad_seq) begin
                damaged_line = new_line(source, 0, copy, issue_seq[0][copy], HEADER_TRAP, DAMAGED, 0);
                issue_seq[0][copy]++;
                copy_damaged[copy] = 1'b1;
                send_line(damaged_line);
            end
            else
                send_line(issue_line(source, 0, copy, random_address(), 0));
            if (q < clean_lines)
                send_line(issue_line(clean_source, 0, clean_copy, random_address(), 0));
        end
        settle();
        if (line_state[damaged_line] != LOST || !damaged_passed)
            fail($sformatf("damaged line %0d: state %0d, later lines of copy %0d did not pass it", damaged_line,
                           line_state[damaged_line], copy));
        if (copy_dones[copy] != dones_before + 1)
            fail($sformatf("copy %0d done %0d times, expected 1", copy, copy_dones[copy] - dones_before));
        if (clean_copy >= 0 && copy_dones[clean_copy] != clean_before + 1)
            fail($sformatf("copy %0d done %0d times, expected 1", clean_copy, copy_dones[clean_copy] - clean_before));
        if (error_dones != damage_count)
            fail($sformatf("%0d completions with hub_done_error, expected %0d", error_dones, damage_count));
        read_register(1, REG_PARITY_ERRORS, value);
        if (value !== 32'(damage_count))
            fail($sformatf("PARITY_ERRORS of slice0 reads %0d, expected %0d", value, damage_count));
        read_register(0, REG_FAILED_COPIES, value);
        if (value !== 32'(damage_count))
            fail($sformatf("FAILED_COPIES reads %0d, expected %0d", value, damage_count));

        // the rest of slice0's counters and the top's copy counters against the bench's counts
        for (int address = REG_LINES_IN; address < PART_REGS; address++) begin
            batch_hop.push_back(1);
            batch_address.push_back(address);
        end
        for (int address = REG_COPIES_OPENED; address < TOP_REGS; address++) begin
            batch_hop.push_back(0);
            batch_address.push_back(address);
        end
        compare_batch();
    endtask

    task automatic test_random();
        int id;
        int copy;
        int corrected;
        int uncorrectable;
        int words [3];
        logic [127:0] data;
        logic [15:0]  check;
        int kind_low;
        int kind_high;

        // case-file beats through every source to every slice
        words = '{0, 0, 0};
        for (int v = 0; v < VECTORS; v++)
            for (int w = 0; w < 2; w++)
                words[int'(secded_vector[v][w * 4 +: 4])]++;
        if (32'(VECTORS) != secded_totals[0] || 32'(words[1]) != secded_totals[1] || 32'(words[2]) != secded_totals[2])
            fail("bench count of the case file's kinds differs from the model's totals");
        for (int d = 0; d < SLICES; d++)
            open_copy(d, VECTORS / 4 / SLICES);
        for (int i = 0; i < VECTORS / 4; i++) begin
            id = issue_line(i % SLICES, (i / SLICES + i) % SLICES, (i / SLICES + i) % SLICES, random_address(), 0);
            line_vector[id] = i * 4;
            send_line(id);
        end
        settle();

        // random traffic with single and double errors
        traffic_error_level = 2;
        traffic_max_lines   = 32;
        random_traffic(700);
        settle();
        check_registers();
    endtask

    // the bench's decoder against the model's vectors, in every run
    task automatic check_case_decoder();
        logic [127:0] data;
        logic [15:0]  check;
        int kind;
        int mismatches;
        mismatches = 0;
        for (int v = 0; v < VECTORS; v++) begin
            for (int w = 0; w < 2; w++) begin
                hsiao_decode(secded_vector[v][168 + w * 64 +: 64], secded_vector[v][152 + w * 8 +: 8],
                             data[w * 64 +: 64], check[w * 8 +: 8], kind);
                if (kind != int'(secded_vector[v][w * 4 +: 4]))
                    mismatches++;
            end
            if (data !== secded_vector[v][151:24] || check !== secded_vector[v][23:8])
                mismatches++;
        end
        if (mismatches != 0)
            fail($sformatf("bench decoder disagrees with the model's case file on %0d words", mismatches));
    endtask

    task automatic test_copies();
        logic [33:0] base;
        int count;
        int first;
        int last;

        // one source streams 100 lines to an idle slice at a beat a cycle
        open_copy(8, 100);
        first = line_count;
        for (int i = 0; i < 100; i++)
            send_line(issue_line(0, 5, 8, 34'h0_1000_0000 + i, 0));
        last = line_count - 1;
        settle();
        if (line_last[last] - line_first[first] != 399)
            fail($sformatf("100 lines took %0d cycles at slice0 ingress, expected 400",
                           line_last[last] - line_first[first] + 1));
        if (line_filled[last] - line_filled[first] != 396)
            fail($sformatf("100 lines took %0d cycles at slice5 egress, expected 400",
                           line_filled[last] - line_filled[first] + 4));

        // back-to-back copies that reuse one ID as soon as its done is taken
        for (int round = 0; round < 10; round++) begin
            wait_copy_free(5);
            count = 1 + random_below(8);
            open_copy(5, count);
            for (int i = 0; i < count; i++)
                send_line(issue_line(random_below(SLICES), random_below(SLICES), 5, random_address(), 0));
        end
        // copies of one line on several IDs at once
        for (int i = 0; i < 24; i++) begin
            wait_copy_free(i % 4);
            open_copy(i % 4, 1);
            send_line(issue_line(random_below(SLICES), random_below(SLICES), i % 4, random_address(), 0));
        end
        settle();

        // 4,096 lines, 512 to each slice
        base = 34'h2_ABCD_1235;
        open_copy(12, 4096);
        for (int i = 0; i < 4096; i++)
            send_line(issue_line((i / SLICES + i) % SLICES, i % SLICES, 12, base + i, 0));
        settle(40000);

        // exactly 512 lines to one slice from an unaligned start
        base = 34'h1_0000_01F3;
        open_copy(13, 512);
        for (int i = 0; i < 512; i++)
            send_line(issue_line(i % SLICES, 6, 13, base + i, 0));
        settle(40000);
        check_registers();
    endtask

    task automatic test_backpressure();
        int dest;
        for (int d = 0; d < SLICES; d++)
            sink_ready_pct[d] = 55 + 5 * d;
        done_ready_pct   = 50;
        source_gap_pct   = 15;
        source_pause_pct = 8;
        traffic_error_level = 1;
        traffic_max_lines   = 20;
        random_traffic(900);
        settle();

        // slice 3's ingress held off while its fills go on
        source_hold[3] = 1'b1;
        for (int i = 0; i < 60; i++) begin
            wait_copy_free(14);
            open_copy(14, 4);
            for (int j = 0; j < 4; j++)
                send_line(issue_line((j * 2 + i) % SLICES == 3 ? 4 : (j * 2 + i) % SLICES, 3, 14, random_address(), 1));
            if (i == 30) begin
                // a line waits at slice 3's ingress the whole time
                wait_copy_free(15);
                open_copy(15, 1);
                send_line(issue_line(3, 0, 15, random_address(), 0));
            end
        end
        wait_cycles(300);
        source_hold[3] = 1'b0;
        settle();
        for (int d = 0; d < SLICES; d++)
            sink_ready_pct[d] = 100;
        done_ready_pct   = 100;
        source_gap_pct   = 0;
        source_pause_pct = 0;
        check_registers();
        test_held_copies();
        test_held_fills();
    endtask

    // Slice 2 copies to itself, and slices 5 and 6 copy to each other. With their fills held
    // off, each source's share of its destination fills up and its ingress stalls behind it.
    // Then each slice holds its own ingress off for a long time and takes its fills again:
    // every line already started must fill during the hold, and the copies complete after it.
    task automatic test_held_copies();
        int source    [3] = '{2, 5, 6};
        int dest      [3] = '{2, 6, 5};
        int copy      [3] = '{1, 6, 7};
        int started   [$];
        int filled    [3];
        int first;
        logic [31:0] value;
        phase("slice2 copies to itself and slices 5 and 6 to each other, fills held off");
        for (int k = 0; k < 3; k++) begin
            wait_copy_free(copy[k]);
            sink_block[dest[k]] = 1'b1;
            open_copy(copy[k], 24);
        end
        first = line_count;
        for (int i = 0; i < 24; i++)
            for (int k = 0; k < 3; k++)
                send_line(issue_line(source[k], dest[k], copy[k], random_address(), 1));
        wait_cycles(300);

        // eight lines of each share wait in the buffers
        for (int k = 0; k < 3; k++) begin
            read_register(dest[k] + 1, REG_WAITING, value);
            if (value !== 32'd8)
                fail($sformatf("WAITING of slice%0d reads %0d with slice%0d's share full", dest[k], value, source[k]));
        end

        // ingress held off, fills taken again
        phase("ingress of slices 2, 5 and 6 held off for 2,000 cycles, fills taken");
        for (int k = 0; k < 3; k++)
            source_hold[source[k]] = 1'b1;
        for (int id = first; id < line_count; id++)
            if (line_state[id] != QUEUED || id == source_line[line_source[id]])
                started.push_back(id);
        for (int k = 0; k < 3; k++)
            sink_block[dest[k]] = 1'b0;
        wait_cycles(2000);
        filled = '{0, 0, 0};
        foreach (started[i]) begin
            for (int k = 0; k < 3; k++)
                if (line_copy[started[i]] == copy[k] && line_state[started[i]] == FILLED)
                    filled[k]++;
            if (line_state[started[i]] != FILLED)
                fail($sformatf("line %0d from slice%0d to slice%0d (copy %0d seq %0d) not filled while its source's ingress was held",
                               started[i], line_source[started[i]], line_dest[started[i]],
                               line_copy[started[i]], line_seq[started[i]]));
        end
        for (int k = 0; k < 3; k++) begin
            if (filled[k] < 9)
                fail($sformatf("only %0d lines from slice%0d to slice%0d filled during the hold, a full share and more expected",
                               filled[k], source[k], dest[k]));
            if (!copy_busy[copy[k]])
                fail($sformatf("copy %0d completed while its slice's ingress was held", copy[k]));
        end

        // released, every copy completes
        for (int k = 0; k < 3; k++)
            source_hold[source[k]] = 1'b0;
        settle();
        for (int k = 0; k < 3; k++)
            if (copy_busy[copy[k]])
                fail($sformatf("copy %0d from slice%0d to slice%0d did not complete after the hold", copy[k], source[k], dest[k]));
        check_registers();
    endtask

    // one register of every partition, added to the next batch
    task automatic batch_partitions(input int address);
        for (int hop = 1; hop < NODES; hop++) begin
            batch_hop.push_back(hop);
            batch_address.push_back(address);
        end
    endtask

    // Slice 2 sends one to five lines of one copy to slices 5, 6, 7, 0 and 1, whose fills are
    // held off. Egress takes up to four lines ahead of the fill, so up to four held lines no
    // longer wait in the scoreboard, and STALL_CYCLES must count for them all the same.
    // Slices 2, 3 and 4 hold nothing and must read 0.
    task automatic test_held_fills();
        int          held  [SLICES] = '{4, 5, 0, 0, 0, 1, 2, 3};
        int          sent  [$];
        logic [31:0] first [SLICES];
        logic [31:0] value;
        string       lines [SLICES];
        phase("one to five lines held at slices 5, 6, 7, 0 and 1, fills held off");
        wait_copy_free(0);
        open_copy(0, 15);
        for (int d = 0; d < SLICES; d++) begin
            lines[d] = held[d] == 1 ? "1 line" : $sformatf("%0d lines", held[d]);
            if (held[d] > 0)
                sink_block[d] = 1'b1;
            for (int i = 0; i < held[d]; i++) begin
                sent.push_back(issue_line(2, d, 0, random_address(), 0));
                send_line(sent[sent.size() - 1]);
            end
        end
        wait_lines_sent(sent);
        wait_cycles(150);

        // two reads 1,000 cycles apart
        batch_partitions(REG_STALL_CYCLES);
        batch_partitions(REG_WAITING);
        read_batch();
        for (int d = 0; d < SLICES; d++) begin
            first[d] = batch_value[d];
            if (batch_value[SLICES + d] !== 32'(held[d]))
                fail($sformatf("WAITING of slice%0d reads %0d with %s held", d, batch_value[SLICES + d], lines[d]));
        end
        wait_cycles(1000);
        batch_partitions(REG_STALL_CYCLES);
        read_batch();
        for (int d = 0; d < SLICES; d++) begin
            value = batch_value[d];
            if (held[d] > 0 && (first[d] == 0 || value < first[d] + 1000))
                fail($sformatf("STALL_CYCLES of slice%0d read %0d, then %0d 1,000 cycles later, with %s held",
                               d, first[d], value, lines[d]));
            if (held[d] == 0 && (first[d] != 0 || value != 0))
                fail($sformatf("STALL_CYCLES of slice%0d read %0d, then %0d, with no line held", d, first[d], value));
        end

        // fills let go
        phase("fills of slices 5, 6, 7, 0 and 1 let go");
        for (int d = 0; d < SLICES; d++)
            sink_block[d] = 1'b0;
        settle();
        batch_partitions(REG_STALL_CYCLES);
        batch_partitions(REG_WAITING);
        read_batch();
        for (int d = 0; d < SLICES; d++) begin
            if (batch_value[d] !== 32'd0)
                fail($sformatf("STALL_CYCLES of slice%0d reads %0d after its held lines were filled", d, batch_value[d]));
            if (batch_value[SLICES + d] !== 32'd0)
                fail($sformatf("WAITING of slice%0d reads %0d after its held lines were filled", d, batch_value[SLICES + d]));
        end
    endtask

    // steps from the model's protocol case file
    task automatic test_protocol();
        logic [63:0] step;
        int op;
        int source;
        int dest;
        int copy;
        int number;
        int expect_result;
        int mode;
        int cycles;
        int id;
        longint key;
        longint start;
        logic [31:0] value;
        logic [31:0] first;
        int status;
        int step_index;
        logic [31:0] model_values [$];
        int hops      [$];
        int addresses [$];
        step_index = 0;
        forever begin
            step = protocol_step[step_index];
            step_index++;
            op            = int'(step[63:60]);
            source        = int'(step[59:56]);
            dest          = int'(step[55:52]);
            copy          = int'(step[51:44]);
            number        = int'(step[43:32]);
            expect_result = int'(step[31:28]);
            mode          = int'(step[27:24]);
            cycles        = int'(step[23:0]);
            case (op)
                0: break;
                1: begin
                    open_copy(copy, number + 1, expect_result);
                    while (open_queue_copy.size() > 0)
                        @(posedge clk);
                end
                2: begin
                    id = new_line(source, dest, copy, number, random_address(), expect_result, 0);
                    line_index[id]    = mode == 1 || mode == 2 ? mode : 0;
                    line_unopened[id] = mode == 3;
                    if (mode == 3)
                        copy_busy[copy] = 1'b1;
                    send_line(id);
                end
                3: settle(cycles);
                4: sink_block[dest] = 1'b1;
                5: sink_block[dest] = 1'b0;
                6: if (copy_dones[copy] == 0)
                       fail($sformatf("protocol step %0d: no hub_done for copy %0d", step_index - 1, copy));
                   else
                       copy_dones[copy]--;
                7: begin
                    key = line_key(dest, copy, number);
                    start = cycle;
                    while (expect_line.exists(key) && cycle - start < cycles)
                        @(posedge clk);
                    if (expect_line.exists(key))
                        fail($sformatf("protocol step %0d: slice%0d copy %0d seq %0d not filled in %0d cycles",
                                       step_index - 1, dest, copy, number, cycles));
                end
                8: begin
                    key = line_key(dest, copy, number);
                    start = cycle;
                    while (cycle - start < cycles) begin
                        @(posedge clk);
                        if (!expect_line.exists(key)) begin
                            fail($sformatf("protocol step %0d: slice%0d copy %0d seq %0d filled past a source's eight credits",
                                           step_index - 1, dest, copy, number));
                            break;
                        end
                    end
                end
                9: begin
                    // the model's values, read together with the rows that follow
                    model_values.delete();
                    step_index--;
                    while (protocol_step[step_index][63:60] == 4'd9) begin
                        batch_hop.push_back(int'(protocol_step[step_index][55:52]));
                        batch_address.push_back(int'(protocol_step[step_index][43:32]));
                        model_values.push_back(protocol_step[step_index][31:0]);
                        step_index++;
                    end
                    hops      = batch_hop;
                    addresses = batch_address;
                    read_batch();
                    foreach (hops[i]) begin
                        if (batch_value[i] !== model_values[i])
                            fail($sformatf("protocol step %0d: register %h of hop %0d reads %0d, model expects %0d",
                                           step_index, addresses[i], hops[i], batch_value[i], model_values[i]));
                        if (model_values[i] !== expected_register(hops[i], addresses[i]))
                            fail($sformatf("protocol step %0d: register %h of hop %0d, model expects %0d, bench counted %0d",
                                           step_index, addresses[i], hops[i], model_values[i],
                                           expected_register(hops[i], addresses[i])));
                    end
                end
                10: begin
                    read_register(dest + 1, REG_STALL_CYCLES, first);
                    read_register(dest + 1, REG_WAITING, value);
                    if (value !== 32'd1)
                        fail($sformatf("WAITING of slice%0d reads %0d with one line held", dest, value));
                    wait_cycles(100);
                    read_register(dest + 1, REG_STALL_CYCLES, value);
                    if (first == 0 || value < first + 100)
                        fail($sformatf("STALL_CYCLES of slice%0d read %0d, then %0d a hundred cycles later", dest, first, value));
                end
                11: wait_cycles(cycles);
                default: fail($sformatf("protocol step %0d has unknown operation %0d", step_index - 1, op));
            endcase
            if (step_index >= STEPS)
                break;
        end
        for (int d = 0; d < SLICES; d++) begin
            batch_hop.push_back(d + 1);
            batch_address.push_back(REG_STALL_CYCLES);
        end
        compare_batch();
        for (int c = 0; c < 32; c++)
            if (copy_dones[c] != 0)
                fail($sformatf("copy %0d was reported %0d more times than the model expects", c, copy_dones[c]));
        protocol_error_flood();
    endtask

    // Every slice sends 4,096 lines of copy 31 with every beat index 0. Each line adds four to
    // PROTOCOL_ERRORS (three beat indices and the copy ID), which takes the count past bit 14.
    task automatic protocol_error_flood();
        int id;
        phase("4096 bad lines from every slice");
        for (int s = 0; s < SLICES; s++)
            for (int i = 0; i < 4096; i++) begin
                id = new_line(s, (s + i) % SLICES, 31, i % 512, random_address(), DISCARD, 0);
                line_index[id] = 2;
                send_line(id);
            end
        settle();
        for (int s = 0; s < SLICES; s++)
            if (expected_part[s][REG_PROTOCOL_ERRORS] < 16384)
                fail($sformatf("bench: PROTOCOL_ERRORS of slice%0d expected at %0d, below 16384", s,
                               expected_part[s][REG_PROTOCOL_ERRORS]));
        check_registers();
    endtask

    // a core reset alone: mid-line at an ingress, mid-line at an egress, and with every port busy after it
    task automatic test_core_reset();
        int victim;
        int id;
        int     stale_line    [3] = '{-1, -1, -1};
        int     fresh_line    [3] = '{-1, -1, -1};
        longint release_cycle [3] = '{0, 0, 0};
        traffic_max_lines = 16;
        start_traffic(1000000);
        // a slice stopped after beat 0, 1 or 2 of a line, still offering the next beat
        for (int stop = 1; stop < 4; stop++) begin
            victim = stop * 3 % SLICES;
            wait_cycles(300);
            for (int tries = 0; tries < 5000; tries++) begin
                @(posedge clk);
                #(period_ns / 4.0);
                if (source_line[victim] >= 0 && source_beat[victim] == stop && source_taken[victim])
                    break;
            end
            if (source_beat[victim] != stop)
                fail($sformatf("slice%0d never came to beat %0d of a line", victim, stop));
            phase($sformatf("core reset with slice%0d stopped after beat %0d", victim, stop - 1));
            core_reset(3 + stop);
        end

        wait_cycles(300);
        traffic_stop = 1'b1;
        wait (!traffic_running);
        settle();
        check_registers();

        // A slice stopped after beat 0, 1 or 2 by its own reset, which withdraws the line, and the
        // core reset some cycles later. At the release the slice starts afresh at beat 0 with a
        // line to the same slice, which must fill whole, and the partial line never. Traffic stops
        // at the slice's reset, so that the release finds free copy IDs.
        for (int stop = 1; stop < 4; stop++) begin
            victim = (stop * 5 + 2) % SLICES;
            start_traffic(1000000);
            wait_cycles(300);
            for (int tries = 0; tries < 5000; tries++) begin
                @(posedge clk);
                #(period_ns / 4.0);
                if (source_line[victim] >= 0 && source_beat[victim] == stop && source_taken[victim])
                    break;
            end
            if (source_beat[victim] != stop || source_line[victim] < 0)
                fail($sformatf("slice%0d never came to beat %0d of a line", victim, stop));
            else begin
                id = source_line[victim];
                stale_line[stop - 1] = id;
                line_state[id] = LOST;
                source_line[victim] = -1;
                source_reset[victim] = 1'b1;
                release_dest[victim] = line_dest[id];
                phase($sformatf("slice%0d reset after beat %0d of a line to slice%0d, core reset %0d cycles later",
                                victim, stop - 1, line_dest[id], stop * stop * 6));
            end
            traffic_stop = 1'b1;
            wait_cycles(stop * stop * 6);
            core_reset(4 + stop);
            release_cycle[stop - 1] = core_release_at;
            fresh_line[stop - 1] = release_line[victim];
            if (fresh_line[stop - 1] < 0)
                fail($sformatf("bench: slice%0d got no line after the release", victim));
            wait (!traffic_running);
        end
        settle();
        check_registers();
        for (int stop = 1; stop < 4; stop++) begin
            id = fresh_line[stop - 1];
            if (stale_line[stop - 1] >= 0 && line_state[stale_line[stop - 1]] == FILLED)
                fail($sformatf("partial line %0d of a reset slice was filled", stale_line[stop - 1]));
            if (id >= 0 && (line_state[id] != FILLED || line_first[id] < release_cycle[stop - 1]))
                fail($sformatf("first line %0d of slice%0d after its reset, to slice%0d: state %0d, beat 0 at cycle %0d, release at %0d",
                               id, line_source[id], line_dest[id], line_state[id], line_first[id], release_cycle[stop - 1]));
        end

        // mid-line at slice 6's egress: beat 1 taken, then ready held low
        start_traffic(1000000);
        victim = 6;
        for (int tries = 0; tries < 5000; tries++) begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (fill_beat[victim] == 2)
                break;
        end
        if (fill_beat[victim] != 2)
            fail("slice6 never came to beat 2 of a fill");
        sink_block[victim] = 1'b1;
        wait_cycles(3);
        phase("core reset with slice6 holding beat 2 of a fill");
        core_reset(4);
        sink_block[victim] = 1'b0;
        wait_cycles(400);
        traffic_stop = 1'b1;
        wait (!traffic_running);
        settle();
        check_registers();

        // a reset with nothing in flight; the release burst keeps every port busy after it
        // Every node's last access before it is a SCRATCH write, whose words the ring side
        // still holds through the reset, and SCRATCH must read 0 afterwards.
        wait (!traffic_running);
        settle();
        write_scratch_all(32'h5A5A_0000);
        phase("core reset with nothing in flight");
        core_reset(7);
        settle();
        random_traffic(150);
        settle();
        check_registers(ALL_REGISTERS);
    endtask

    // a core reset started on each core cycle from before a read frame has passed its node
    // until well after the access, so that it meets the request, the access and the acknowledge
    task automatic test_reset_sweep();
        int hop;
        int id;
        int offset;
        int status;
        logic [31:0] value;
        logic [31:0] right;
        real passed_ns;
        int good;
        int reset_seen;
        string outcomes [2];
        outcomes = '{"", ""};
        good = 0;
        reset_seen = 0;
        for (int trial = 0; trial < 62; trial++) begin
            hop    = trial < 34 ? 5 : 0;
            offset = trial < 34 ? trial - 6 : trial - 40;
            right  = hop == 0 ? TOP_ID : PARTITION_ID;
            ring_send(hop, OP_READ, REG_ID, 32'h0, id);
            while (frame_end_ns[id] < 0)
                @(posedge clk);
            passed_ns = real'(frame_end_ns[id]) + 2.0 * ring_period_ns * hop;
            while ($realtime < passed_ns + offset * period_ns)
                @(negedge clk);
            core_reset(4);
            ring_wait(id);
            if (frame_status[id] != STATUS_OK)
                fail($sformatf("sweep %0d: read frame got status %0d", trial, frame_status[id]));
            repeat (3) @(posedge ring_clk);
            ring_access(hop, OP_FETCH, REG_ID, 32'h0, status, value);
            for (int tries = 0; tries < 8 && status == STATUS_BUSY; tries++) begin
                repeat (4) @(posedge ring_clk);
                ring_access(hop, OP_FETCH, REG_ID, 32'h0, status, value);
            end
            if (status == STATUS_OK && value === right) begin
                good++;
                outcomes[hop == 0] = {outcomes[hop == 0], "1"};
            end
            else if (status == STATUS_RESET && value === 32'h0) begin
                reset_seen++;
                outcomes[hop == 0] = {outcomes[hop == 0], "3"};
            end
            else
                fail($sformatf("sweep %0d, core reset %0d core cycles after the read reached hop %0d: fetch got status %0d data %h, expected %h or status 3",
                               trial, offset, hop, status, value, right));
            wait_cycles(4);
        end
        phase($sformatf("reset sweep: %0d reads finished before the reset, %0d met it", good, reset_seen));
        phase($sformatf("fetch status at hop 5 for resets from -6 to 27 cycles after the read passed: %s", outcomes[0]));
        phase($sformatf("fetch status at hop 0 for resets from -6 to 21 cycles after the read passed: %s", outcomes[1]));
        if (reset_seen == 0 || good == 0)
            fail("the sweep did not cover both outcomes");
        reads_in_reset();
        check_registers(ALL_REGISTERS);
    endtask

    // A read that reaches its node while the core reset is held must end with status 3, at every node.
    task automatic reads_in_reset();
        int ids [NODES];
        int status;
        logic [31:0] value;
        phase("reads at every node during a core reset of 500 cycles");
        fork
            core_reset(500);
            begin
                wait_cycles(12);
                for (int hop = 0; hop < NODES; hop++)
                    ring_send(hop, OP_READ, REG_ID, 32'h0, ids[hop]);
                for (int hop = 0; hop < NODES; hop++)
                    ring_wait(ids[hop]);
                if (rst_n)
                    fail("bench: the reads came back after the core reset ended");
            end
        join
        repeat (4) @(posedge ring_clk);
        for (int hop = 0; hop < NODES; hop++) begin
            if (frame_status[ids[hop]] != STATUS_OK)
                fail($sformatf("read of hop %0d during a core reset got status %0d", hop, frame_status[ids[hop]]));
            ring_access(hop, OP_FETCH, REG_ID, 32'h0, status, value);
            if (status != STATUS_RESET || value !== 32'h0)
                fail($sformatf("fetch at hop %0d after a read during a core reset got status %0d data %h, expected status 3",
                               hop, status, value));
        end
        wait_cycles(20);
    endtask

    // a ring reset alone during traffic, and ring resets from each cycle around an acknowledge
    task automatic test_ring_reset();
        logic [31:0] value;
        int id;
        int next_id;
        int status;
        int hop;
        logic [31:0] pattern;
        write_scratch_all(32'h5C00_0000);
        traffic_max_lines = 20;
        start_traffic(500);
        wait_cycles(300);
        ring_send(3, OP_READ, REG_LINES_IN, 32'h0, id);
        repeat (9) @(posedge ring_clk);
        ring_reset(-1, 0, next_id);
        ring_wait(id);
        repeat (40) @(posedge ring_clk);
        for (int hop = 0; hop < NODES; hop++) begin
            batch_hop.push_back(hop);
            batch_address.push_back(REG_SCRATCH);
        end
        compare_batch();
        wait (!traffic_running);
        settle();
        check_registers();

        // ring reset from each ring cycle after a read reaches its node, then an access at once
        for (int offset = 0; offset < 14; offset++) begin
            hop = offset % 3 == 0 ? 0 : 7;
            pattern = expected_register(hop, REG_SCRATCH);
            ring_send(hop, OP_READ, REG_SCRATCH, 32'h0, id);
            while (frame_end_ns[id] < 0)
                @(posedge ring_clk);
            repeat (2 * hop + offset) @(posedge ring_clk);
            ring_reset(hop, REG_SCRATCH, next_id);
            ring_wait(id);
            ring_wait(next_id);
            repeat (12) @(posedge ring_clk);
            for (int tries = 0; tries < 8; tries++) begin
                ring_access(hop, OP_FETCH, REG_SCRATCH, 32'h0, status, value);
                if (status != STATUS_BUSY && status != STATUS_LOST)
                    break;
                repeat (6) @(posedge ring_clk);
            end
            if (status == STATUS_OK && value !== pattern)
                fail($sformatf("ring reset %0d: fetch returned %h with status 1, expected %h", offset, value, pattern));
            else if (status != STATUS_OK && status != STATUS_NOTHING && status != STATUS_RESET)
                fail($sformatf("ring reset %0d: fetch ended with status %0d", offset, status));
            // the node must serve a whole access again
            repeat (8) @(posedge ring_clk);
            register_access(hop, OP_READ, REG_SCRATCH, 32'h0, status, value, 1'b1);
            if (status != STATUS_OK || value !== pattern)
                fail($sformatf("ring reset %0d: later read of hop %0d got status %0d data %h, expected %h",
                               offset, hop, status, value, pattern));
        end
        outcomes_after_ring_reset();
        check_registers(ALL_REGISTERS);
    endtask

    // A ring reset clears every node's finished outcome, so the fetch after it has nothing to report.
    task automatic outcomes_after_ring_reset();
        int ids [NODES];
        int next_id;
        phase("finished reads at every node, then a ring reset");
        for (int hop = 0; hop < NODES; hop++)
            ring_send(hop, OP_READ, REG_ID, 32'h0, ids[hop]);
        for (int hop = 0; hop < NODES; hop++)
            ring_wait(ids[hop]);
        repeat (12) @(posedge ring_clk);
        ring_reset(-1, 0, next_id);
        repeat (4) @(posedge ring_clk);
        for (int hop = 0; hop < NODES; hop++) begin
            if (frame_status[ids[hop]] != STATUS_OK)
                fail($sformatf("read of hop %0d before the ring reset got status %0d", hop, frame_status[ids[hop]]));
            ring_send(hop, OP_FETCH, REG_ID, 32'h0, ids[hop]);
        end
        for (int hop = 0; hop < NODES; hop++) begin
            ring_wait(ids[hop]);
            if (frame_status[ids[hop]] != STATUS_NOTHING)
                fail($sformatf("fetch at hop %0d after a ring reset got status %0d data %h, expected status 5",
                               hop, frame_status[ids[hop]], frame_data[ids[hop]]));
        end
    endtask

    // frames of every kind to every node
    task automatic test_ring_access();
        int status;
        int id;
        int ids [NODES];
        int fetches [NODES];
        logic [31:0] value;
        logic [31:0] low [NODES];
        logic [31:0] high;
        for (int hop = 0; hop < NODES; hop++) begin
            batch_hop.push_back(hop);
            batch_address.push_back(REG_ID);
        end
        compare_batch();

        // SCRATCH on all nine nodes, written back to back and read back
        write_scratch_all(32'hC0DE_0000);
        for (int hop = 0; hop < NODES; hop++) begin
            batch_hop.push_back(hop);
            batch_address.push_back(REG_SCRATCH);
        end
        compare_batch();
        // one node at a time: write, then read back
        for (int hop = 0; hop < NODES; hop += 2) begin
            write_register(hop, REG_SCRATCH, ~expected_register(hop, REG_SCRATCH));
            read_register(hop, REG_SCRATCH, value);
            if (value !== expected_register(hop, REG_SCRATCH))
                fail($sformatf("SCRATCH of hop %0d reads %h after rewrite, expected %h", hop, value,
                               expected_register(hop, REG_SCRATCH)));
        end

        // unmapped addresses, and fetches with nothing to report
        for (int hop = 0; hop < NODES; hop += 4) begin
            register_access(hop, OP_READ, hop == 0 ? TOP_REGS : PART_REGS, 32'h0, status, value);
            register_access(hop, OP_WRITE, 8'hFF, 32'hFFFF_FFFF, status, value);
            register_access(hop, OP_READ, 8'h80, 32'h0, status, value);
            ring_access(hop, OP_FETCH, 0, 32'h0, status, value);
            if (status != STATUS_NOTHING)
                fail($sformatf("second fetch at hop %0d got status %0d, expected 5", hop, status));
        end
        ring_access(2, OP_FETCH, 0, 32'h0, status, value);
        if (status != STATUS_NOTHING)
            fail($sformatf("fetch with no access at hop 2 got status %0d, expected 5", status));

        // frames that no node takes
        ring_access(3, OP_NONE, 7, 32'h1234_5678, status, value);
        ring_access(9, OP_READ, 2, 32'h0BAD_F00D, status, value);
        ring_access(14, OP_FETCH, 2, 32'h0BAD_F00D, status, value);
        ring_access(15, OP_READ, 2, 32'h0BAD_F00D, status, value);

        // A read or write sent right behind a read of the same node meets the access
        // still running, so it must be refused with status 2 and change nothing.
        for (int hop = 0; hop < NODES; hop++) begin
            ring_send(hop, OP_READ, REG_ID, 32'h1357_9BDF, ids[0]);
            ring_send(hop, hop % 2 == 0 ? OP_WRITE : OP_READ, REG_SCRATCH, 32'hA5A5_0000 + 32'(hop), ids[1]);
            ring_wait(ids[1]);
            if (frame_status[ids[0]] != STATUS_OK || frame_status[ids[1]] != STATUS_BUSY)
                fail($sformatf("two frames back to back at hop %0d got status %0d and %0d, expected 1 and 2",
                               hop, frame_status[ids[0]], frame_status[ids[1]]));
            repeat (10) @(posedge ring_clk);
            ring_access(hop, OP_FETCH, 0, 32'h0, status, value);
            if (status != STATUS_OK || value !== (hop == 0 ? TOP_ID : PARTITION_ID))
                fail($sformatf("fetch after a refused frame at hop %0d got status %0d data %h", hop, status, value));
        end

        // a read of SCRATCH after a write elsewhere must not store that write's data
        for (int hop = 0; hop < NODES; hop++) begin
            write_register(hop, REG_SCRATCH, 32'h3C00_0000 + 32'(hop * 257));
            write_register(hop, REG_ID, 32'h0F0F_F0F0);
            for (int i = 0; i < 2; i++) begin
                read_register(hop, REG_SCRATCH, value);
                if (value !== expected_register(hop, REG_SCRATCH))
                    fail($sformatf("SCRATCH of hop %0d reads %h after a write of ID, expected %h", hop, value,
                                   expected_register(hop, REG_SCRATCH)));
            end
        end

        // counters read while lines move stay within what the bench has seen
        traffic_max_lines = 20;
        start_traffic(600);
        for (int round = 0; round < 6; round++) begin
            wait_cycles(150);
            for (int hop = 1; hop < NODES; hop++) begin
                low[hop] = 32'(expected_part[hop - 1][round % 2 == 0 ? REG_LINES_IN : REG_LINES_OUT]);
                ring_send(hop, OP_READ, round % 2 == 0 ? REG_LINES_IN : REG_LINES_OUT, 32'h0, ids[hop]);
            end
            for (int hop = 1; hop < NODES; hop++)
                ring_send(hop, OP_FETCH, 0, 32'h0, fetches[hop]);
            for (int hop = 1; hop < NODES; hop++) begin
                ring_wait(fetches[hop]);
                high  = 32'(expected_part[hop - 1][round % 2 == 0 ? REG_LINES_IN : REG_LINES_OUT]) + 1;
                value = frame_data[fetches[hop]];
                if (frame_status[fetches[hop]] != STATUS_OK || value < low[hop] || value > high)
                    fail($sformatf("%s of hop %0d reads %0d with status %0d during traffic, bench saw %0d to %0d",
                                   round % 2 == 0 ? "LINES_IN" : "LINES_OUT", hop, value,
                                   frame_status[fetches[hop]], low[hop], high));
            end
        end
        wait (!traffic_running);
        settle();
        check_registers(ALL_REGISTERS);
    endtask

    // sustained traffic: source s sends 16-line blocks to slice (s + p) mod 8 in phase p
    task automatic test_workload(input bit hashed, input int lines_per_source);
        longint start;
        longint base_beats;
        real gbps;
        base_beats = out_beats;
        for (int s = 0; s < SLICES; s++) begin
            automatic int source = s;
            fork
                begin
                    int block;
                    int instance_count;
                    int sent;
                    int dest;
                    int copy_id;
                    int per_copy;
                    block = 0;
                    instance_count = 0;
                    sent = 0;
                    while (sent < lines_per_source) begin
                        copy_id = instance_count % 2 == 0 ? source : source + SLICES;
                        wait_copy_free(copy_id);
                        per_copy = lines_per_source - sent < 256 ? lines_per_source - sent : 256;
                        open_copy(copy_id, per_copy);
                        for (int i = 0; i < per_copy; i++) begin
                            if (hashed)
                                dest = random_below(SLICES);
                            else
                                dest = (source + block) % SLICES;
                            send_line(issue_line(source, dest, copy_id, random_address(), 0));
                            if (i % 16 == 15)
                                block++;
                        end
                        sent += per_copy;
                        instance_count++;
                    end
                end
            join_none
        end
        start = cycle;
        measure_window(base_beats, longint'(lines_per_source) * SLICES * 4);
        settle(80000);
        gbps = window_gbps();
        if (hashed)
            $display("FIGURE hashed_throughput_gbps %0.2f", gbps);
        else begin
            $display("FIGURE throughput_gbps %0.2f", gbps);
            $display("FIGURE cycles %0d", cycle - start);
            // rotating destinations never contend, so every port must move a beat a cycle
            if (window_end_beats - window_start_beats < (window_end_cycle - window_start_cycle) * 8 * 999 / 1000)
                fail($sformatf("workload moved %0d beats in %0d cycles, below 99.9%% of the port rate",
                               window_end_beats - window_start_beats, window_end_cycle - window_start_cycle));
        end
        $display("%s: %0d beats in %0d cycles of the window, %0.1f%% of the port rate",
                 hashed ? "hashed" : "workload", window_end_beats - window_start_beats,
                 window_end_cycle - window_start_cycle,
                 100.0 * real'(window_end_beats - window_start_beats) / real'(8 * (window_end_cycle - window_start_cycle)));
        check_registers();
    endtask

    // DEEP BUFFER
    // registers of the partitions' line path, all but STALL_CYCLES, against the bench's counts
    task automatic check_line_counters();
        for (int hop = 1; hop < NODES; hop++)
            for (int address = REG_LINES_IN; address <= REG_WAITING; address++)
                if (address != REG_STALL_CYCLES) begin
                    batch_hop.push_back(hop);
                    batch_address.push_back(address);
                end
        compare_batch();
    endtask

    task automatic wait_lines_sent(input int ids [$]);
        longint start;
        start = cycle;
        foreach (ids[i])
            while (line_state[ids[i]] < SENT) begin
                @(posedge clk);
                if (cycle - start > 20000) begin
                    fail($sformatf("line %0d from slice %0d was not taken at ingress", ids[i], line_source[ids[i]]));
                    return;
                end
            end
    endtask

    // A loop bound the compiler can't unroll, so that the deep run's nested loops stay loops.
    int slice_total = SLICES;

    // random order of items first to last - 1 of a list
    function automatic void shuffle(ref int items [$], input int first, input int last);
        int j;
        int swap;
        for (int i = last - 1; i > first; i--) begin
            j = first + random_below(i - first + 1);
            swap = items[i];
            items[i] = items[j];
            items[j] = swap;
        end
    endfunction

    // Every slice's fills are held off while all eight sources fill its 64 slots with the lines of
    // sixteen copies, out of sequence order. One source is held back until the others have sent,
    // so its lines, the lowest sequence numbers of the round, land in the top slots. Each source
    // also repeats one of its own waiting lines, which must be dropped.
    task automatic test_deep(input int rounds);
        int held;
        int pairs    [$];
        int chunk    [8];
        int order    [$];
        int others   [$];
        int late     [$];
        int id;
        int copy;
        int seq;
        int repeat_index;
        int extra;
        logic [31:0] value;
        logic [33:0] address [SLICES][SLICES][8];
        int          ids_of_pair [SLICES][SLICES][8];
        int          swap;
        for (int c = 0; c < COPIES; c++) begin
            wait_copy_free(c);
            open_copy(c, 32 * rounds + (c < SLICES ? 1 : 0));
        end
        // fills are taken at random once let go, so beats wait in the egress with the macros holding them
        for (int d = 0; d < SLICES; d++)
            sink_ready_pct[d] = 50;
        for (int round = 0; round < rounds; round++) begin
            held = (round * 5 + 3) % SLICES;
            phase($sformatf("deep round %0d, slice%0d held back", round, held));
            for (int d = 0; d < SLICES; d++)
                sink_block[d] = 1'b1;
            source_hold[held] = 1'b1;
            others.delete();
            late.delete();
            for (int d = 0; d < slice_total; d++) begin
                // pair = copy * 64 + sequence; the held source takes the eight lowest sequences
                pairs.delete();
                order.delete();
                for (int q = 0; q < 4; q++)
                    for (int c = 0; c < COPIES; c++)
                        pairs.push_back(c * 64 + round * 4 + q);
                // the sixteen lowest come first, in a random order of copies
                shuffle(pairs, 0, 16);
                shuffle(pairs, 16, 64);
                shuffle(pairs, 8, 64);
                order = pairs;
                // source s sends order[8k .. 8k+7] for its turn k, with the held source first in the list
                for (int s = 0; s < slice_total; s++) begin
                    int turn;
                    turn = (s - held + SLICES) % SLICES;
                    for (int j = 0; j < 8; j++)
                        chunk[j] = order[turn * 8 + j];
                    // each source sends a copy's lines in sequence order
                    for (int a = 0; a < 8; a++)
                        for (int b = 0; b < 7 - a; b++)
                            if (chunk[b] % 64 > chunk[b + 1] % 64) begin
                                swap = chunk[b];
                                chunk[b] = chunk[b + 1];
                                chunk[b + 1] = swap;
                            end
                    for (int j = 0; j < 8; j++)
                        address[s][d][j] = random_address();
                    for (int j = 0; j < 8; j++)
                        ids_of_pair[s][d][j] = chunk[j];
                end
            end
            for (int s = 0; s < slice_total; s++) begin
                for (int j = 0; j < 9; j++)
                    for (int d = 0; d < slice_total; d++) begin
                        if (j == 7) begin
                            repeat_index = random_below(7);
                            copy = ids_of_pair[s][d][repeat_index] / 64;
                            seq  = ids_of_pair[s][d][repeat_index] % 64;
                            id = new_line(s, d, copy, seq, random_address(), DROP, 0);
                        end
                        else begin
                            copy = ids_of_pair[s][d][j == 8 ? 7 : j] / 64;
                            seq  = ids_of_pair[s][d][j == 8 ? 7 : j] % 64;
                            id = new_line(s, d, copy, seq, address[s][d][j == 8 ? 7 : j], FILL, 1);
                        end
                        send_line(id);
                        if (s == held) late.push_back(id);
                        else           others.push_back(id);
                    end
            end
            for (int d = 0; d < SLICES; d++)
                for (int c = 0; c < COPIES; c++)
                    issue_seq[d][c] = round * 4 + 4;

            // 56 lines wait in every slice, each source's repeat dropped
            wait_lines_sent(others);
            wait_cycles(150);
            check_line_counters();

            // the held source fills the top eight slots
            source_hold[held] = 1'b0;
            wait_lines_sent(late);
            wait_cycles(150);
            check_line_counters();
            for (int hop = 1; hop < NODES; hop++) begin
                read_register(hop, REG_STALL_CYCLES, value);
                if (value == 0)
                    fail($sformatf("STALL_CYCLES of slice%0d reads 0 with 64 lines held", hop - 1));
            end

            // in the last round every source queues a line that waits for a credit in the crossbar
            if (round == rounds - 1)
                for (int s = 0; s < SLICES; s++) begin
                    extra = new_line(s, (s + 1) % SLICES, s, round * 4 + 4, random_address(), FILL, 0);
                    issue_seq[(s + 1) % SLICES][s]++;
                    send_line(extra);
                end
            wait_cycles(100);
            for (int d = 0; d < SLICES; d++)
                sink_block[d] = 1'b0;
            if (round < rounds - 1) begin
                while (pending_fills > 0)
                    @(posedge clk);
                wait_cycles(40);
            end
        end
        settle();
        for (int d = 0; d < SLICES; d++)
            sink_ready_pct[d] = 100;
        upper_slot_heads();
        check_registers(ALL_REGISTERS);
    endtask

    // The second lines of copies 8 to 15 wait in slots 41 to 48 of every slice while copies 0 to 7,
    // whose IDs differ only in bit 3, are one sequence further. Slot 41 of slice d holds copy 15 - d.
    // A slot that drops a bit of its copy ID when it looks up the next sequence then holds its line
    // or releases it early. Copies 0 to 7 stay open until copies 8 to 15 are done, since their
    // clear would let such a line go.
    task automatic upper_slot_heads();
        int ids [$];
        int id;
        longint start;
        phase("second lines of copies 8 to 15 in slots 41 to 48, copies 0 to 7 one sequence further");
        for (int c = 0; c < COPIES; c++) begin
            wait_copy_free(c);
            open_copy(c, c == 0 ? 65 : (c < 8 ? 57 : 16));
        end

        // copies 0 to 7 fill two lines at every slice, copies 8 to 15 one
        for (int d = 0; d < slice_total; d++)
            for (int c = 0; c < COPIES; c++) begin
                send_line(issue_line(c % 8, d, c, random_address(), 0));
                if (c < 8)
                    send_line(issue_line(c, d, c, random_address(), 0));
            end
        while (pending_fills > 0)
            @(posedge clk);
        wait_cycles(40);

        // 41 lines of copies 0 to 7 take slots 0 to 40, from sources 0 to 5
        for (int d = 0; d < SLICES; d++)
            sink_block[d] = 1'b1;
        for (int d = 0; d < slice_total; d++)
            for (int k = 0; k < 41; k++) begin
                id = issue_line(k / 8, d, k % 8, random_address(), 0);
                send_line(id);
                ids.push_back(id);
            end
        wait_lines_sent(ids);
        wait_cycles(150);

        // then sequence 1 of copies 8 to 15 from source 6, copy 15 - d first
        ids.delete();
        for (int d = 0; d < slice_total; d++)
            for (int j = 0; j < 8; j++) begin
                id = issue_line(6, d, 8 + (15 - d + j) % 8, random_address(), 0);
                send_line(id);
                ids.push_back(id);
            end
        wait_lines_sent(ids);
        wait_cycles(150);
        check_line_counters();
        for (int d = 0; d < SLICES; d++)
            sink_block[d] = 1'b0;

        // copies 8 to 15 must be done while copies 0 to 7 wait for their last line
        start = cycle;
        for (int c = 8; c < COPIES; c++)
            while (copy_busy[c] && cycle - start < 2000)
                @(posedge clk);
        for (int c = 8; c < COPIES; c++)
            if (copy_busy[c])
                fail($sformatf("copy %0d not done 2000 cycles after the fills were let go", c));
        for (int c = 0; c < 8; c++)
            send_line(issue_line(7, 0, c, random_address(), 0));
        settle();
    endtask

    // one source a slice in each of eight rotations, for the latency table
    task automatic test_latency();
        for (int p = 0; p < SLICES; p++) begin
            for (int s = 0; s < SLICES; s++) begin
                wait_copy_free(s);
                open_copy(s, 4);
                for (int i = 0; i < 4; i++)
                    send_line(issue_line(s, (s + p) % SLICES, s, random_address(), 0));
            end
            settle();
        end
        check_registers();
    endtask

    // SATURATING COUNTERS
    // No port can count 2^32 events in a short run, so the saturation run brings each counter
    // near its end by a deposit on its register. Sign-off's bench must not reach inside the
    // design, and its gate-level runs keep no register names, so the deposits build only with
    // XCF_DEPOSIT defined and the run is not in design.json's list.
`ifdef XCF_DEPOSIT
    localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

`ifdef XCF_DEPOSIT_NETLISTS
    // On the final netlists the deposits write each counter flop's state, in
    // tasks that scripts/saturation_deposits.py writes from the netlists.
    `include "xcf_deposits.svh"
`endif

    task automatic deposit(input int hop, input int address, input logic [31:0] value);
        @(negedge clk);
`ifdef XCF_DEPOSIT_NETLISTS
        if (hop == 0) begin
            deposit_top_netlist(address, value);
            expected_top[address] = longint'(value);
        end
        else if (hop == 1) begin
            deposit_partition_netlist(address, value);
            expected_part[0][address] = longint'(value);
        end
        else
            fail($sformatf("bench: deposits are made only at hops 0 and 1, not %0d", hop));
`else
        if (hop == 0) begin
            case (address)
                REG_COPIES_OPENED: dut.u_top_registers.copies_opened = value;
                REG_COPIES_DONE:   dut.u_top_registers.copies_done = value;
                REG_OPEN_ERRORS:   dut.u_top_registers.open_errors = value;
                REG_FAILED_COPIES: dut.u_top_registers.failed_copies = value;
                default:           fail($sformatf("bench: no deposit for top register %h", address));
            endcase
            expected_top[address] = longint'(value);
        end
        else if (hop == 1) begin
            case (address)
                REG_LINES_IN:        dut.u_partition_0.u_registers.lines_in = value;
                REG_LINES_OUT:       dut.u_partition_0.u_registers.lines_out = value;
                REG_CORRECTED:       dut.u_partition_0.u_registers.corrected = value;
                REG_UNCORRECTABLE:   dut.u_partition_0.u_registers.uncorrectable = value;
                REG_DROPPED:         dut.u_partition_0.u_registers.dropped = value;
                REG_PROTOCOL_ERRORS: dut.u_partition_0.u_registers.protocol_error_count = value;
                REG_PARITY_ERRORS:   dut.u_partition_0.u_registers.parity_error_count = value;
                REG_STALL_CYCLES:    dut.u_partition_0.u_registers.stall_cycles = value;
                default:             fail($sformatf("bench: no deposit for partition register %h", address));
            endcase
            expected_part[0][address] = longint'(value);
        end
        else
            fail($sformatf("bench: deposits are made only at hops 0 and 1, not %0d", hop));
`endif
    endtask

    // a register against the bench's count and against the value that the run states
    task automatic expect_counter(input int hop, input int address, input logic [31:0] stated, input string what);
        logic [31:0] value;
        if (expected_register(hop, address) !== stated)
            fail($sformatf("bench: %s expected at %h, bench counted %h", what, stated, expected_register(hop, address)));
        read_register(hop, address, value);
        if (value !== stated)
            fail($sformatf("%s of hop %0d reads %h, expected %h", what, hop, value, stated));
    endtask

    // the first line number from the next one on whose beat 0 both code words are uncorrectable at error level 2
    function automatic int double_error_line();
        logic [127:0] data;
        logic [15:0]  check;
        int corrected;
        int uncorrectable;
        for (int id = line_count; id < line_count + 2000; id++) begin
            line_errors[id] = 2;
            line_vector[id] = -1;
            egress_beat(id, 0, data, check, corrected, uncorrectable);
            if (uncorrectable == 2)
                return id;
        end
        return -1;
    endfunction

    // A line whose copy is damaged in partition 0's header macro, in the middle of a copy of three.
    task automatic damaged_line_to_slice0(input int copy, input int source);
        damaged_line   = -1;
        damaged_passed = 1'b0;
        wait_copy_free(copy);
        open_copy(copy, 3);
        send_line(issue_line(source, 0, copy, random_address(), 0));
        damaged_line = new_line(source, 0, copy, issue_seq[0][copy], HEADER_TRAP, DAMAGED, 0);
        issue_seq[0][copy]++;
        copy_damaged[copy] = 1'b1;
        send_line(damaged_line);
        send_line(issue_line(source, 0, copy, random_address(), 0));
        settle();
        if (line_state[damaged_line] != LOST || !damaged_passed)
            fail($sformatf("damaged line %0d: state %0d, the line after it did not pass it", damaged_line,
                           line_state[damaged_line]));
    endtask

    // Partition 0's six error and stall counters and the top's two error counters are taken to
    // all ones and past it, each by the events that count it and by an addend of two where the
    // port can make one, and read over the ring. LINES_IN and COPIES_OPENED wrap to 0. A core
    // reset then clears every counter.
    task automatic test_saturation();
        int id;
        int first;
        int target;
        int bad_opens [3] = '{16, 20, 31};

        // CORRECTED: beats 200 to 207 of the case file carry one corrected error in each word
        phase("CORRECTED from all ones less one, two words a beat");
        deposit(1, REG_CORRECTED, COUNT_MAX - 1);
        wait_copy_free(0);
        open_copy(0, 2);
        for (int i = 0; i < 2; i++) begin
            id = issue_line(0, 1, 0, random_address(), 0);
            line_vector[id] = 200 + 4 * i;
            send_line(id);
        end
        settle();
        expect_counter(1, REG_CORRECTED, COUNT_MAX, "CORRECTED");

        // UNCORRECTABLE: a line whose beat 0 holds a double error in each word
        phase("UNCORRECTABLE from all ones less one, two words a beat");
        target = double_error_line();
        if (target < 0)
            fail("bench: no line with a double error in both words of beat 0 within 2,000 line numbers");
        else begin
            deposit(1, REG_UNCORRECTABLE, COUNT_MAX - 1);
            wait_copy_free(1);
            open_copy(1, target - line_count + 2);
            while (line_count < target)
                send_line(issue_line(0, 2, 1, random_address(), 0));
            send_line(issue_line(0, 2, 1, random_address(), 2));
            send_line(issue_line(0, 2, 1, random_address(), 2));
            settle();
            expect_counter(1, REG_UNCORRECTABLE, COUNT_MAX, "UNCORRECTABLE");
        end

        // PROTOCOL_ERRORS: beat 0 with index 1 and copy 31 counts two in its cycle
        phase("PROTOCOL_ERRORS from all ones less one, two errors in one beat");
        deposit(1, REG_PROTOCOL_ERRORS, COUNT_MAX - 1);
        for (int i = 0; i < 3; i++) begin
            id = new_line(0, 3, 31, i, random_address(), DISCARD, 0);
            line_index[id] = 3;
            send_line(id);
        end
        settle();
        expect_counter(1, REG_PROTOCOL_ERRORS, COUNT_MAX, "PROTOCOL_ERRORS");

        // DROPPED: stale copies of sequence 0 after it has filled
        phase("DROPPED from all ones less one, three stale lines");
        deposit(1, REG_DROPPED, COUNT_MAX - 1);
        wait_copy_free(2);
        open_copy(2, 2);
        id = issue_line(1, 0, 2, random_address(), 0);
        send_line(id);
        while (line_state[id] != FILLED)
            @(posedge clk);
        for (int i = 0; i < 3; i++)
            send_line(new_line(1 + i, 0, 2, 0, random_address(), DROP, 0));
        wait_cycles(100);
        send_line(issue_line(1, 0, 2, random_address(), 0));
        settle();
        expect_counter(1, REG_DROPPED, COUNT_MAX, "DROPPED");

        // PARITY_ERRORS and FAILED_COPIES: two damaged headers from all ones less one
        phase("PARITY_ERRORS and FAILED_COPIES from all ones less one, two damaged headers");
        deposit(1, REG_PARITY_ERRORS, COUNT_MAX - 1);
        deposit(0, REG_FAILED_COPIES, COUNT_MAX - 1);
        damaged_line_to_slice0(3, 4);
        expect_counter(1, REG_PARITY_ERRORS, COUNT_MAX, "PARITY_ERRORS");
        expect_counter(0, REG_FAILED_COPIES, COUNT_MAX, "FAILED_COPIES");
        damaged_line_to_slice0(4, 5);
        expect_counter(1, REG_PARITY_ERRORS, COUNT_MAX, "PARITY_ERRORS");
        expect_counter(0, REG_FAILED_COPIES, COUNT_MAX, "FAILED_COPIES");
        damaged_line = -1;

        // OPEN_ERRORS: opens of copies 16, 20 and 31
        phase("OPEN_ERRORS from all ones less one, three bad opens");
        deposit(0, REG_OPEN_ERRORS, COUNT_MAX - 1);
        foreach (bad_opens[i]) begin
            open_copy(bad_opens[i], 1, 1);
            while (open_queue_copy.size() > 0)
                @(posedge clk);
        end
        wait_cycles(20);
        expect_counter(0, REG_OPEN_ERRORS, COUNT_MAX, "OPEN_ERRORS");

        // STALL_CYCLES: sequence 1 of copy 5 waits at slice 0 for sequence 0
        phase("STALL_CYCLES from all ones less 100 while a line waits");
        wait_copy_free(5);
        open_copy(5, 2);
        first = issue_line(6, 0, 5, random_address(), 0);
        id = issue_line(6, 0, 5, random_address(), 0);
        send_line(id);
        while (line_state[id] != SENT)
            @(posedge clk);
        wait_cycles(20);
        deposit(1, REG_STALL_CYCLES, COUNT_MAX - 100);
        wait_cycles(300);
        expected_part[0][REG_STALL_CYCLES] = COUNT_MAX;
        expect_counter(1, REG_STALL_CYCLES, COUNT_MAX, "STALL_CYCLES");
        wait_cycles(300);
        expect_counter(1, REG_STALL_CYCLES, COUNT_MAX, "STALL_CYCLES");
        send_line(first);
        settle();
        expected_part[0][REG_STALL_CYCLES] = 0;
        expect_counter(1, REG_STALL_CYCLES, 32'd0, "STALL_CYCLES after the release");

        // LINES_IN and COPIES_OPENED wrap
        phase("LINES_IN and COPIES_OPENED from all ones, one event each");
        deposit(1, REG_LINES_IN, COUNT_MAX);
        deposit(0, REG_COPIES_OPENED, COUNT_MAX);
        wait_copy_free(6);
        open_copy(6, 1);
        send_line(issue_line(0, 7, 6, random_address(), 0));
        settle();
        expect_counter(1, REG_LINES_IN, 32'd0, "LINES_IN");
        expect_counter(0, REG_COPIES_OPENED, 32'd0, "COPIES_OPENED");

        // every counter at its end, then cleared by a core reset with no release burst
        phase("every saturating counter at all ones, then a core reset");
        for (int address = REG_CORRECTED; address <= REG_PARITY_ERRORS; address++) begin
            batch_hop.push_back(1);
            batch_address.push_back(address);
        end
        batch_hop.push_back(0);
        batch_address.push_back(REG_OPEN_ERRORS);
        batch_hop.push_back(0);
        batch_address.push_back(REG_FAILED_COPIES);
        compare_batch();
        release_burst = 1'b0;
        core_reset(6);
        settle();
        for (int address = REG_ID; address < PART_REGS; address++) begin
            batch_hop.push_back(1);
            batch_address.push_back(address);
            if (address < TOP_REGS) begin
                batch_hop.push_back(0);
                batch_address.push_back(address);
            end
        end
        compare_batch();
        release_burst = 1'b1;
    endtask
`else
    task automatic test_saturation();
        fail("the saturation run needs a bench built with XCF_DEPOSIT defined");
    endtask
`endif

    // MAIN
    // RUNS
    // Each run is started from an initial block of its own. Called from one
    // case statement, every run was inlined into a single function of the
    // simulator's C++, which took most of the bench's build.
    bit run_started  = 1'b0;
    bit run_finished = 1'b0;

    initial begin
        wait (run_started);
        if (test_name == "smoke") begin
            test_smoke();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "random") begin
            test_random();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "copies") begin
            test_copies();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "backpressure") begin
            test_backpressure();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "protocol") begin
            test_protocol();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "core_reset") begin
            test_core_reset();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_sweep") begin
            test_reset_sweep();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "ring_reset") begin
            test_ring_reset();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "ring_access") begin
            test_ring_access();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "hashed") begin
            test_workload(1'b1, 1000);
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "workload") begin
            test_workload(1'b0, 2048);
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "deep") begin
            test_deep(3);
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "latency") begin
            test_latency();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "saturation") begin
            test_saturation();
            run_finished = 1'b1;
        end
    end

    initial begin
        random_state = mix64(64'(seed) ^ 64'h5843_F00D);
        #1;
        check_case_decoder();
        fork
            begin
                #(real'(watchdog_ns));
                $display("watchdog: rst_n %b, core reset request %0d, %0d lines queued, %0d fills missing, traffic %b",
                         rst_n, core_reset_request, queued_lines(), pending_fills, traffic_running);
                for (int s = 0; s < SLICES; s++)
                    $display("  slice%0d: line %0d beat %0d wait %0d dead %b queue %0d, in_valid %b in_ready %b",
                             s, source_line[s], source_beat[s], source_wait[s], source_dead[s],
                             source_queue[s].size(), in_valid[s], in_ready[s]);
                report_missing();
                $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
                $finish;
            end
        join_none
        $display("test %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name, seed, period_ns, ring_period_ns);
        release_burst = test_name != "protocol" && test_name != "latency";
        power_up();
        settle();
        if (test_name inside {"smoke", "random", "copies", "backpressure", "protocol", "core_reset",
                              "reset_sweep", "ring_reset", "ring_access", "hashed", "workload", "deep",
                              "latency", "saturation"}) begin
            run_started = 1'b1;
            wait (run_finished);
        end
        else
            fail($sformatf("unknown test %s", test_name));
        settle();
        if (line_count > 0 && pending_fills != 0)
            fail($sformatf("%0d lines never filled", pending_fills));
        for (int c = 0; c < COPIES; c++)
            if (copy_busy[c])
                fail($sformatf("copy %0d still open at the end", c));
        if (reset_faults > 1)
            $display("ERROR handshakes were up in core reset at %0d of the %0d core resets", reset_faults, core_resets);
        $display("test %s: %0d lines, %0d fill beats, %0d cycles, %0d core and %0d ring resets",
                 test_name, line_count, out_beats, cycle, core_resets, ring_resets);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
