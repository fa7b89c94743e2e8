`timescale 1ns/1ps

module xcf_parity_tb;

    // SIZES
    localparam int SLICES    = 8;
    localparam int MAX_LINES = 256;
    localparam int TARGET    = 4;            // slice whose header macro is damaged
    localparam int HOP       = TARGET + 1;

    localparam int REG_LINES_OUT     = 'h03;
    localparam int REG_DROPPED       = 'h06;
    localparam int REG_PARITY_ERRORS = 'h08;
    localparam int REG_WAITING       = 'h0A;
    localparam int REG_COPIES_DONE   = 'h03;
    localparam int REG_OPEN_MASK     = 'h05;
    localparam int REG_FAILED_COPIES = 'h06;

    localparam int RING_RESET_CYCLES = 16;    // interface minimum for ring_rst_n, in ring cycles

    // RUN CONTROL
    real    period_ns      = 0.888;
    real    ring_period_ns = 4.0;
    bit     damage         = 1'b1;     // +no_damage leaves the header macro alone
    longint cycle          = 0;
    int     errors         = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30)
            $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
    endfunction

    // CLOCKS AND RESETS
    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        if ($test$plusargs("no_damage"))
            damage = 1'b0;
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(ring_period_ns * 0.37);
                forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
            end
        join_none
    end

    always @(posedge clk) cycle <= cycle + 1;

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

    // DEVICE UNDER TEST
    logic         in_valid  [SLICES] = '{default: 1'b0};
    wire          in_ready  [SLICES];
    logic [127:0] in_data   [SLICES] = '{default: '0};
    logic [15:0]  in_check  [SLICES] = '{default: '0};
    logic [11:0]  in_header [SLICES] = '{default: '0};
    logic [1:0]   in_beat   [SLICES] = '{default: '0};
    logic [2:0]   in_dest   [SLICES] = '{default: '0};
    wire          out_valid [SLICES];
    logic         out_ready [SLICES] = '{default: 1'b1};
    wire  [127:0] out_data  [SLICES];
    wire  [15:0]  out_check [SLICES];
    wire  [11:0]  out_header[SLICES];
    wire  [1:0]   out_beat  [SLICES];

    logic        hub_open_valid = 1'b0;
    wire         hub_open_ready;
    logic [4:0]  hub_open_copy  = '0;
    logic [11:0] hub_open_lines = '0;
    wire         hub_done_valid;
    wire  [4:0]  hub_done_copy;
    wire         hub_done_error;

    logic [7:0] ring_in_data  = '0;
    logic       ring_in_valid = 1'b0;
    wire  [7:0] ring_out_data;
    wire        ring_out_valid;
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
        .hub_done_ready (1'b1),
        .hub_done_copy  (hub_done_copy),
        .hub_done_error (hub_done_error),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

`undef XCF_SLICE

    // HEADER DAMAGE
    // The bench keeps its own copy of the header macro from the macro's write and read pins,
    // since the forced word can't be read back. The macro's read word is then forced to that
    // copy, with one bit inverted while it holds the armed line's word. The match is on the
    // whole header and source, so exactly one line is damaged each time.
    logic        damage_armed = 1'b0;
    logic [50:0] damage_word  = '0;
    int          damage_bit   = 0;
    int          damage_edges = 0;      // edges at which the damaged word was read out
    int          shadow_misses = 0;

    logic [63:0] header_copy [64];
    logic [63:0] header_stored = '0;

    always @(posedge clk) begin
        if (dut.u_partition_4.u_line_buffer.u_header.write_enable)
            header_copy[dut.u_partition_4.u_line_buffer.u_header.write_address] <=
                (header_copy[dut.u_partition_4.u_line_buffer.u_header.write_address] &
                 ~dut.u_partition_4.u_line_buffer.u_header.write_mask) |
                (dut.u_partition_4.u_line_buffer.u_header.write_data &
                 dut.u_partition_4.u_line_buffer.u_header.write_mask);
        if (dut.u_partition_4.u_line_buffer.u_header.read_enable)
            header_stored <= header_copy[dut.u_partition_4.u_line_buffer.u_header.read_address];
    end

    wire        damage_hit     = damage_armed && header_stored[50:0] == damage_word;
    wire [63:0] header_damaged = header_stored ^ (damage_hit ? 64'd1 << damage_bit : 64'd0);

    // The force is applied again on every change, because the simulator takes the value of
    // its expression only when the force is executed.
    always @(header_damaged)
        if (damage)
            force dut.u_partition_4.u_line_buffer.u_header.read_data = header_damaged;

    // without damage the bench's copy must read as the macro does
    always @(negedge clk)
        if (!damage && rst_n && cycle > 60 && header_stored !== dut.u_partition_4.u_line_buffer.u_header.read_data)
            shadow_misses++;

    always @(posedge clk)
        if (damage_hit)
            damage_edges++;

    // SEC-DED ENCODER
    logic [7:0] hsiao_column [64];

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

    // LINES
    int          line_count = 0;
    int          line_source  [MAX_LINES];
    int          line_dest    [MAX_LINES];
    int          line_copy    [MAX_LINES];
    int          line_seq     [MAX_LINES];
    logic [33:0] line_address [MAX_LINES];
    bit          line_damaged [MAX_LINES];
    int          line_fills   [MAX_LINES];
    bit          line_sent    [MAX_LINES];

    int order [int][$];       // lines that must fill, in order, by (slice, copy)

    function automatic int order_key(input int dest, input int copy);
        return dest * 64 + copy;
    endfunction

    function automatic logic [127:0] beat_data(input int id, input int beat);
        logic [63:0] x;
        x = {32'h5843_7061, 16'(id), 16'(beat)} * 64'h9E37_79B9_7F4A_7C15;
        return {x ^ 64'hA5A5_0F0F_3C3C_9696, ~x};
    endfunction

    function automatic logic [47:0] line_header(input int id);
        return {line_address[id], line_seq[id][8:0], line_copy[id][4:0]};
    endfunction

    function automatic int new_line(input int source, input int dest, input int copy, input int seq);
        int id;
        id = line_count;
        line_count++;
        line_source[id]  = source;
        line_dest[id]    = dest;
        line_copy[id]    = copy;
        line_seq[id]     = seq;
        line_address[id] = 34'h1_2340_0000 + 34'(id * 97);
        line_damaged[id] = 1'b0;
        line_fills[id]   = 0;
        line_sent[id]    = 1'b0;
        return id;
    endfunction

    // SLICE SOURCES
    int source_queue [SLICES][$];
    int source_line  [SLICES] = '{default: -1};
    int source_beat  [SLICES] = '{default: 0};

    always @(posedge clk)
        for (int s = 0; s < SLICES; s++)
            if (in_valid[s] && in_ready[s] === 1'b1 && source_line[s] >= 0) begin
                source_beat[s]++;
                if (source_beat[s] == 4) begin
                    line_sent[source_line[s]] = 1'b1;
                    source_line[s] = -1;
                end
            end

    always @(negedge clk)
        for (int s = 0; s < SLICES; s++) begin
            logic [47:0] header;
            if (source_line[s] < 0 && source_queue[s].size() > 0 && rst_n) begin
                source_line[s] = source_queue[s].pop_front();
                source_beat[s] = 0;
            end
            if (source_line[s] < 0) begin
                in_valid[s] = 1'b0;
                continue;
            end
            in_valid[s]  = 1'b1;
            in_data[s]   = beat_data(source_line[s], source_beat[s]);
            in_check[s]  = {hsiao_encode(in_data[s][127:64]), hsiao_encode(in_data[s][63:0])};
            header       = line_header(source_line[s]);
            in_header[s] = header[source_beat[s] * 12 +: 12];
            in_beat[s]   = source_beat[s][1:0];
            in_dest[s]   = line_dest[source_line[s]][2:0];
        end

    // SLICE SINKS
    logic [127:0] fill_data   [SLICES][4];
    logic [15:0]  fill_check  [SLICES][4];
    logic [11:0]  fill_header [SLICES][4];
    int           fill_beat   [SLICES] = '{default: 0};
    int           fills       [SLICES] = '{default: 0};

    always @(posedge clk)
        for (int d = 0; d < SLICES; d++)
            if (out_valid[d] === 1'b1 && out_ready[d]) begin
                if (int'(out_beat[d]) != fill_beat[d])
                    fail($sformatf("slice%0d fill beat %0d, expected %0d", d, out_beat[d], fill_beat[d]));
                fill_data[d][fill_beat[d]]   = out_data[d];
                fill_check[d][fill_beat[d]]  = out_check[d];
                fill_header[d][fill_beat[d]] = out_header[d];
                fill_beat[d] = (fill_beat[d] + 1) % 4;
                if (fill_beat[d] == 0)
                    check_fill(d);
            end

    task automatic check_fill(input int d);
        logic [47:0] header;
        logic [127:0] data;
        int copy;
        int seq;
        int id;
        header = {fill_header[d][3], fill_header[d][2], fill_header[d][1], fill_header[d][0]};
        copy = int'(header[4:0]);
        seq  = int'(header[13:5]);
        fills[d]++;
        if (!order.exists(order_key(d, copy)) || order[order_key(d, copy)].size() == 0) begin
            fail($sformatf("slice%0d filled copy %0d seq %0d, which is not expected", d, copy, seq));
            return;
        end
        id = order[order_key(d, copy)].pop_front();
        line_fills[id]++;
        if (header !== line_header(id))
            fail($sformatf("slice%0d filled header %h, expected line %0d (copy %0d seq %0d) with %h",
                           d, header, id, line_copy[id], line_seq[id], line_header(id)));
        for (int b = 0; b < 4; b++) begin
            data = beat_data(id, b);
            if (fill_data[d][b] !== data || fill_check[d][b] !== {hsiao_encode(data[127:64]), hsiao_encode(data[63:0])})
                fail($sformatf("slice%0d line %0d beat %0d data or check bits differ from those sent", d, id, b));
        end
    endtask

    // HUB
    int copy_dones  [32] = '{default: 0};
    int copy_errors [32] = '{default: 0};
    int dones        = 0;
    int error_dones  = 0;

    task automatic open_copy(input int copy, input int lines);
        @(negedge clk);
        hub_open_valid = 1'b1;
        hub_open_copy  = 5'(copy);
        hub_open_lines = 12'(lines - 1);
        @(posedge clk);
        while (hub_open_ready !== 1'b1)
            @(posedge clk);
        @(negedge clk);
        hub_open_valid = 1'b0;
    endtask

    always @(posedge clk)
        if (hub_done_valid === 1'b1) begin
            copy_dones[hub_done_copy]++;
            dones++;
            if (hub_done_error === 1'b1) begin
                copy_errors[hub_done_copy]++;
                error_dones++;
            end
        end

    // RETIRES OF THE DAMAGED SLICE
    int retire_errors = 0;
    int retire_error_source [$];
    int retire_error_copy   [$];

    always @(posedge clk)
        if (dut.u_partition_4.retire_valid && dut.u_partition_4.retire_error) begin
            retire_errors++;
            retire_error_source.push_back(int'(dut.u_partition_4.retire_source));
            retire_error_copy.push_back(int'(dut.u_partition_4.retire_copy));
            if (dut.u_partition_4.retire_drop)
                fail("retire with both drop and error set");
        end

    // RING HOST
    int          ring_tx [$];
    logic [55:0] ring_rx [$];
    logic [7:0]  rx_bytes [7];
    int          rx_count = 0;

    always @(negedge ring_clk) begin
        int value;
        value = ring_tx.size() > 0 ? ring_tx.pop_front() : -1;
        ring_in_valid = value >= 0;
        ring_in_data  = value >= 0 ? value[7:0] : 8'h00;
    end

    always @(posedge ring_clk)
        if (ring_rst_n) begin
            if (ring_out_valid === 1'b1) begin
                if (rx_count < 7)
                    rx_bytes[rx_count] = ring_out_data;
                rx_count++;
            end
            else begin
                if (rx_count == 7)
                    ring_rx.push_back({rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3],
                                       rx_bytes[2], rx_bytes[1], rx_bytes[0]});
                else if (rx_count != 0)
                    fail($sformatf("ring returned a frame of %0d bytes", rx_count));
                rx_count = 0;
            end
        end

    task automatic ring_frame(input int hop, input int op, input int address, output logic [55:0] back);
        logic [55:0] frame;
        int waited;
        frame = {32'h0, 8'h00, 8'(address), 4'(hop), 2'b00, 2'(op)};
        for (int b = 0; b < 7; b++)
            ring_tx.push_back(int'(frame[b * 8 +: 8]));
        ring_tx.push_back(-1);
        waited = 0;
        while (ring_rx.size() == 0 && waited < 200) begin
            @(posedge ring_clk);
            waited++;
        end
        if (ring_rx.size() == 0) begin
            fail($sformatf("ring frame to hop %0d did not come back", hop));
            back = '0;
            return;
        end
        back = ring_rx.pop_front();
    endtask

    task automatic read_register(input int hop, input int address, output logic [31:0] value);
        logic [55:0] back;
        ring_frame(hop, 2, address, back);
        if (back[23:16] != 8'd1)
            fail($sformatf("read of hop %0d address %h got status %0d", hop, address, back[23:16]));
        repeat (10) @(posedge ring_clk);
        ring_frame(hop, 3, address, back);
        if (back[23:16] != 8'd1)
            fail($sformatf("fetch of hop %0d address %h got status %0d", hop, address, back[23:16]));
        value = back[55:24];
    endtask

    task automatic expect_register(input int hop, input int address, input string name, input int expected);
        logic [31:0] value;
        read_register(hop, address, value);
        if (value !== 32'(expected))
            fail($sformatf("%s of hop %0d reads %0d, expected %0d", name, hop, value, expected));
    endtask

    // SEQUENCES
    // Lines of one copy from one source to the damaged slice. The damaged line, if any, is
    // armed before its copy starts and must never fill.
    task automatic send_copy(input int source, input int dest, input int copy, input int lines,
                             input int damaged_seq = -1, input int bit_index = 0);
        int id;
        for (int q = 0; q < lines; q++) begin
            id = new_line(source, dest, copy, q);
            if (q == damaged_seq) begin
                line_damaged[id] = 1'b1;
                damage_word  = {3'(source), line_header(id)};
                damage_bit   = bit_index;
                damage_armed = 1'b1;
            end
            else
                order[order_key(dest, copy)].push_back(id);
            source_queue[source].push_back(id);
        end
    endtask

    task automatic wait_done(input int copy, input int count, input int limit = 4000);
        longint start;
        start = cycle;
        while (copy_dones[copy] < count && cycle - start < limit)
            @(posedge clk);
        if (copy_dones[copy] < count)
            fail($sformatf("copy %0d not reported done within %0d cycles", copy, limit));
        repeat (20) @(posedge clk);
    endtask

    task automatic expect_done(input int copy, input bit error, input string what);
        if (copy_dones[copy] != 1)
            fail($sformatf("%s: copy %0d reported %0d times, expected once", what, copy, copy_dones[copy]));
        if (copy_errors[copy] != int'(error))
            fail($sformatf("%s: copy %0d reported with hub_done_error %0d times, expected %0d",
                           what, copy, copy_errors[copy], error));
    endtask

    task automatic expect_retire_error(input int index, input int source, input int copy, input string what);
        if (retire_error_source.size() <= index) begin
            fail($sformatf("%s: no retire with retire_error for the damaged line", what));
            return;
        end
        if (retire_error_source[index] != source || retire_error_copy[index] != copy)
            fail($sformatf("%s: retire_error for source %0d copy %0d, expected source %0d copy %0d", what,
                           retire_error_source[index], retire_error_copy[index], source, copy));
    endtask

    // MAIN
    initial begin
        int lines_at_target;
        logic [31:0] value;
        fork
            begin
                #200000;
                $display("BENCH FAIL: watchdog at %0d ns", 200000);
                $finish;
            end
        join_none
        $display("header parity bench, core clock %0.3f ns, damage %0d", period_ns, damage);

        // power-up: both resets together
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait (ring_reset_edges >= RING_RESET_CYCLES);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(posedge clk);

        // copy ID bit flipped, mid-copy
        // Seq 2 of copy 3 reads back as copy 2, which runs beside it. The outcome must still go to copy 3.
        $display("[cycle %0d] copy bit of copy 3 seq 2 damaged", cycle);
        open_copy(3, 6);
        open_copy(2, 3);
        send_copy(5, TARGET, 2, 3);
        send_copy(1, TARGET, 3, 6, 2, 0);
        wait_done(3, 1);
        wait_done(2, 1);
        damage_armed = 1'b0;
        expect_done(3, 1'b1, "copy bit");
        expect_done(2, 1'b0, "copy bit, neighbour copy");
        expect_retire_error(0, 1, 3, "copy bit");

        // source bit flipped
        // The damaged word names source 4; the credit must return to source 6, so with the fills
        // held off source 6 still places exactly eight lines and the ninth waits.
        $display("[cycle %0d] source bit of copy 6 seq 1 damaged", cycle);
        open_copy(6, 4);
        send_copy(6, TARGET, 6, 4, 1, 49);
        wait_done(6, 1);
        damage_armed = 1'b0;
        expect_done(6, 1'b1, "source bit");
        expect_retire_error(1, 6, 6, "source bit");
        out_ready[TARGET] = 1'b0;
        open_copy(7, 9);
        send_copy(6, TARGET, 7, 9);
        repeat (300) @(posedge clk);
        expect_register(HOP, REG_WAITING, "WAITING with source 6's share held", 8);
        if (line_fills[line_count - 1] != 0)
            fail("ninth line of source 6 filled while its share was held");
        out_ready[TARGET] = 1'b1;
        wait_done(7, 1);
        expect_done(7, 1'b0, "source share");

        // parity bit flipped on the last line, so the error retire completes the copy
        $display("[cycle %0d] parity bit of copy 9 seq 2, its last line, damaged", cycle);
        open_copy(9, 3);
        send_copy(2, TARGET, 9, 3, 2, 63);
        wait_done(9, 1);
        damage_armed = 1'b0;
        expect_done(9, 1'b1, "parity bit");
        expect_retire_error(2, 2, 9, "parity bit");

        // sources 1 and 2 also have their whole shares back
        out_ready[TARGET] = 1'b0;
        open_copy(11, 18);
        for (int s = 1; s <= 2; s++)
            for (int q = 0; q < 9; q++) begin
                int id;
                id = new_line(s, TARGET, 11, (s - 1) * 9 + q);
                order[order_key(TARGET, 11)].push_back(id);
                source_queue[s].push_back(id);
            end
        repeat (300) @(posedge clk);
        expect_register(HOP, REG_WAITING, "WAITING with the shares of sources 1 and 2 held", 16);
        out_ready[TARGET] = 1'b1;
        wait_done(11, 1);
        expect_done(11, 1'b0, "shares of sources 1 and 2");

        // following lines unaffected, every source to the damaged slice
        $display("[cycle %0d] clean lines from every source", cycle);
        open_copy(10, 32);
        for (int s = 0; s < SLICES; s++)
            for (int q = 0; q < 4; q++) begin
                int id;
                id = new_line(s, TARGET, 10, s * 4 + q);
                order[order_key(TARGET, 10)].push_back(id);
                source_queue[s].push_back(id);
            end
        wait_done(10, 1);
        expect_done(10, 1'b0, "clean lines");

        // every line accounted for
        lines_at_target = 0;
        for (int id = 0; id < line_count; id++) begin
            if (line_damaged[id] && line_fills[id] != 0)
                fail($sformatf("damaged line %0d (copy %0d seq %0d) was filled", id, line_copy[id], line_seq[id]));
            if (!line_damaged[id] && line_fills[id] != 1)
                fail($sformatf("line %0d (copy %0d seq %0d) filled %0d times", id, line_copy[id], line_seq[id], line_fills[id]));
            if (!line_damaged[id])
                lines_at_target++;
        end
        if (retire_errors != 3)
            fail($sformatf("%0d retires with retire_error, expected 3", retire_errors));
        if (dones != 7 || error_dones != 3)
            fail($sformatf("%0d completions with %0d in error, expected 7 with 3", dones, error_dones));

        // registers
        expect_register(HOP, REG_PARITY_ERRORS, "PARITY_ERRORS", 3);
        expect_register(HOP, REG_LINES_OUT, "LINES_OUT", lines_at_target);
        expect_register(HOP, REG_DROPPED, "DROPPED", 0);
        expect_register(HOP, REG_WAITING, "WAITING", 0);
        expect_register(1, REG_PARITY_ERRORS, "PARITY_ERRORS", 0);
        expect_register(0, REG_FAILED_COPIES, "FAILED_COPIES", 3);
        expect_register(0, REG_COPIES_DONE, "COPIES_DONE", 7);
        expect_register(0, REG_OPEN_MASK, "OPEN_MASK", 0);

        if (shadow_misses != 0)
            fail($sformatf("the bench's copy of the header macro differed from its read word on %0d edges", shadow_misses));
        $display("header parity bench: %0d lines, %0d fills at slice%0d, damaged word read on %0d edges, %0d cycles",
                 line_count, fills[TARGET], TARGET, damage_edges, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
