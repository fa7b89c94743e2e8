// Four-state run of the forwarder: no control output is unknown once both resets have acted.

`timescale 1ns/1ps

module xcf_fourstate_tb;

    localparam SLICES = 8;

    // CLOCKS AND RESETS
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    localparam integer RING_RESET_CYCLES = 16;    // interface minimum for ring_rst_n, in ring cycles

    always #0.444 clk = ~clk;
    always #2.0 ring_clk = ~ring_clk;

    // PORTS
    // Inputs that carry no transfer are driven unknown, so that only the
    // handshakes can make the design take them.
    reg  [SLICES-1:0] in_valid = '0;
    wire [SLICES-1:0] in_ready;
    reg  [127:0]      in_data [SLICES];
    reg  [15:0]       in_check [SLICES];
    reg  [11:0]       in_header [SLICES];
    reg  [1:0]        in_beat [SLICES];
    reg  [2:0]        in_dest [SLICES];
    wire [SLICES-1:0] out_valid;
    reg  [SLICES-1:0] out_ready = '0;
    wire [127:0]      out_data [SLICES];
    wire [15:0]       out_check [SLICES];
    wire [11:0]       out_header [SLICES];
    wire [1:0]        out_beat [SLICES];

    reg         hub_open_valid = 1'b0;
    wire        hub_open_ready;
    reg  [4:0]  hub_open_copy = 'x;
    reg  [11:0] hub_open_lines = 'x;
    wire        hub_done_valid;
    reg         hub_done_ready = 1'b0;
    wire [4:0]  hub_done_copy;
    wire        hub_done_error;

    reg  [7:0]  ring_in_data = 'x;
    reg         ring_in_valid = 1'b0;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire [8:0]  scan_out;

    `define XCF_SLICE_PORTS(k) \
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
        `XCF_SLICE_PORTS(0)
        `XCF_SLICE_PORTS(1)
        `XCF_SLICE_PORTS(2)
        `XCF_SLICE_PORTS(3)
        `XCF_SLICE_PORTS(4)
        `XCF_SLICE_PORTS(5)
        `XCF_SLICE_PORTS(6)
        `XCF_SLICE_PORTS(7)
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
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'b0),
        .scan_out       (scan_out)
    );

    // UNKNOWN CONTROL
    // Core checks start on the eighth clk edge with rst_n low, when the reset
    // has passed the synchronizer and both pipeline stages, and ring checks
    // likewise on ring_clk. From then on they run at every falling edge to
    // the end, through the later resets as well.
    integer core_edges = 0;
    integer ring_edges = 0;
    integer unknowns = 0;
    integer early_unknowns = 0;
    integer core_checks = 0;
    integer ring_checks = 0;
    integer done_count = 0;

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge ring_clk) ring_edges <= ring_edges + 1;

    // RING RESET LENGTH
    integer ring_reset_edges = 0;    // ring edges with ring_rst_n sampled low
    integer short_ring_resets = 0;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_reset_edges <= ring_reset_edges + 1;
        end else begin
            if (ring_reset_edges != 0 && ring_reset_edges < RING_RESET_CYCLES) begin
                short_ring_resets = short_ring_resets + 1;
                $display("[%0.3f ns] ring reset of %0d ring cycles, shorter than the minimum of %0d",
                         $realtime, ring_reset_edges, RING_RESET_CYCLES);
            end
            ring_reset_edges <= 0;
        end
    end

    task automatic unknown(input string name, input integer index);
        unknowns = unknowns + 1;
        if (unknowns <= 20)
            $display("[%0.3f ns] unknown %s[%0d]", $realtime, name, index);
    endtask

    always @(negedge clk) begin
        if (core_edges < 8 && $isunknown({in_ready, out_valid, hub_open_ready, hub_done_valid}))
            early_unknowns = early_unknowns + 1;
        if (core_edges >= 8) begin
            core_checks = core_checks + 1;
            for (int k = 0; k < SLICES; k = k + 1) begin
                if ($isunknown(in_ready[k])) unknown("slice_in_ready", k);
                if ($isunknown(out_valid[k])) unknown("slice_out_valid", k);
                if ($isunknown(out_beat[k])) unknown("slice_out_beat", k);
                if ($isunknown(dut.xbar_out_valid[k])) unknown("xbar_out_valid", k);
                if ($isunknown(dut.xbar_out_credit[k])) unknown("xbar_out_credit", k);
                if ($isunknown(dut.xbar_in_valid[k])) unknown("xbar_in_valid", k);
                if ($isunknown(dut.retire_valid[k])) unknown("retire_valid", k);
                if (dut.xbar_out_valid[k] === 1'b1 && $isunknown(dut.xbar_out_dest[3*k +: 3]))
                    unknown("xbar_out_dest", k);
                if (dut.xbar_in_valid[k] === 1'b1 && $isunknown(dut.xbar_in_source[3*k +: 3]))
                    unknown("xbar_in_source", k);
                if (dut.retire_valid[k] === 1'b1 && $isunknown({dut.retire_source[3*k +: 3], dut.retire_copy[5*k +: 5],
                                                                dut.retire_drop[k], dut.retire_error[k]}))
                    unknown("retire_source, copy, drop or error", k);
            end
            if ($isunknown(hub_open_ready)) unknown("hub_open_ready", 0);
            if ($isunknown(hub_done_valid)) unknown("hub_done_valid", 0);
            if (hub_done_valid === 1'b1 && $isunknown({hub_done_copy, hub_done_error}))
                unknown("hub_done_copy or error", 0);
            if ($isunknown(dut.clear_valid)) unknown("clear_valid", 0);
            if (dut.clear_valid === 1'b1 && $isunknown(dut.clear_copy)) unknown("clear_copy", 0);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= 8) begin
            ring_checks = ring_checks + 1;
            if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 0);
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", 0);
            if ($isunknown(dut.node_ring_valid)) unknown("node ring valid", 0);
            for (int k = 0; k < SLICES; k = k + 1)
                if ($isunknown(dut.partition_ring_valid[k])) unknown("partition ring valid", k);
        end
    end

    // SLICES
    // Each line's header is {address, sequence, copy}, sent 12 bits a beat.
    // Data and check bits are random, so some beats are corrected and others
    // pass on as uncorrectable.
    reg stop_slices = 1'b0;

    task automatic idle_slice(input integer slice);
        in_valid[slice] = 1'b0;
        in_data[slice] = 'x;
        in_check[slice] = 'x;
        in_header[slice] = 'x;
        in_beat[slice] = 'x;
        in_dest[slice] = 'x;
    endtask

    task automatic send_line(input integer slice, input integer dest, input integer copy, input integer line_sequence);
        reg [47:0] header;
        integer beat;
        header = {$urandom, $urandom} << 14 | line_sequence[8:0] << 5 | copy[4:0];
        for (beat = 0; beat < 4 && !stop_slices; beat = beat + 1) begin
            @(negedge clk);
            in_valid[slice] = 1'b1;
            in_data[slice] = {$urandom, $urandom, $urandom, $urandom};
            in_check[slice] = $urandom;
            in_header[slice] = header[12 * beat +: 12];
            in_beat[slice] = beat;
            in_dest[slice] = dest;
            @(posedge clk);
            while (in_ready[slice] !== 1'b1 && !stop_slices)
                @(posedge clk);
        end
        @(negedge clk);
        idle_slice(slice);
    endtask

    // Slice s sends lines sequences 0 to lines - 1 of copy to slice s + offset.
    task automatic send_round(input integer copy, input integer lines, input integer offset);
        for (int slice = 0; slice < SLICES; slice = slice + 1) begin
            automatic integer source = slice;
            fork
                begin
                    for (int line = 0; line < lines; line = line + 1)
                        send_line(source, (source + offset) % SLICES, copy, line);
                end
            join_none
        end
    endtask

    always @(negedge clk)
        out_ready <= $urandom;

    // HUB
    task automatic open_copy(input integer copy, input integer lines);
        @(negedge clk);
        hub_open_valid = 1'b1;
        hub_open_copy = copy;
        hub_open_lines = lines - 1;
        @(posedge clk);
        while (hub_open_ready !== 1'b1)
            @(posedge clk);
        @(negedge clk);
        hub_open_valid = 1'b0;
        hub_open_copy = 'x;
        hub_open_lines = 'x;
    endtask

    always @(negedge clk)
        hub_done_ready <= $urandom;

    always @(posedge clk)
        if (rst_n && hub_done_valid === 1'b1 && hub_done_ready)
            done_count <= done_count + 1;

    task automatic wait_done(input integer count, input integer limit);
        integer waited;
        waited = 0;
        while (done_count < count && waited < limit) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (done_count < count)
            $display("[%0.3f ns] note: %0d of %0d completions within %0d cycles", $realtime, done_count, count, limit);
    endtask

    // RING HOST
    // A read frame to a node and, a few frames later, the fetch of its outcome.
    task automatic ring_frame(input integer hop, input integer operation, input integer address);
        reg [7:0] bytes [7];
        bytes[0] = {hop[3:0], 2'b00, operation[1:0]};
        bytes[1] = address;
        bytes[2] = 8'h00;
        for (int index = 3; index < 7; index = index + 1)
            bytes[index] = 8'h00;
        for (int index = 0; index < 7; index = index + 1) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 'x;
        repeat (2) @(negedge ring_clk);
    endtask

    reg stop_ring = 1'b0;

    initial begin
        integer hop;
        wait (ring_rst_n === 1'b1);
        hop = 0;
        while (!stop_ring) begin
            ring_frame(hop, 2, hop % 4);
            ring_frame(hop, 3, 0);
            hop = (hop + 1) % 9;
        end
    end

    // SEQUENCE
    // Power-up with both resets, traffic to completion, a core reset alone in
    // mid-traffic, then traffic again with a ring reset alone in the middle.
    initial begin
        integer seed;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        for (int slice = 0; slice < SLICES; slice = slice + 1)
            idle_slice(slice);

        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        open_copy(0, SLICES);
        send_round(0, 1, 1);
        wait_done(1, 400);

        open_copy(1, 4 * SLICES);
        send_round(1, 4, 3);
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        stop_slices = 1'b1;
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        stop_slices = 1'b0;
        repeat (10) @(posedge clk);
        for (int slice = 0; slice < SLICES; slice = slice + 1)
            idle_slice(slice);

        open_copy(2, 2 * SLICES);
        send_round(2, 2, 5);
        repeat (60) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait_done(2, 1000);
        stop_ring = 1'b1;
        repeat (200) @(posedge clk);

        $display("%0d core checks, %0d ring checks, %0d cycles with unknown handshakes before the reset acted, %0d completions", core_checks, ring_checks, early_unknowns, done_count);
        if (unknowns != 0) begin
            $display("FOURSTATE FAIL %0d unknown control values", unknowns);
            $error("unknown control outputs");
        end else if (short_ring_resets != 0) begin
            $display("FOURSTATE FAIL %0d ring resets shorter than %0d ring cycles", short_ring_resets, RING_RESET_CYCLES);
            $error("short ring reset");
        end else begin
            $display("FOURSTATE PASS");
        end
        $finish;
    end

    initial begin
        #20000;
        $display("FOURSTATE FAIL watchdog at %0.3f ns", $realtime);
        $error("watchdog");
        $finish;
    end

endmodule
