// Four-state run of one partition, as RTL or as a netlist: no control output is unknown once both resets have acted.

`timescale 1ns/1ps

module xcf_fourstate_partition_tb;

    // CLOCKS AND RESETS
    // The resets are the partition's synchronous pins, which the top's
    // reset pipeline drives.
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    localparam integer RING_RESET_CYCLES = 16;    // interface minimum for ring_rst_n, in ring cycles

    always #0.444 clk = ~clk;
    always #2.0 ring_clk = ~ring_clk;

    // PORTS
    // Inputs that carry no transfer are driven unknown.
    reg          slice_in_valid = 1'b0;
    wire         slice_in_ready;
    reg  [127:0] slice_in_data = 'x;
    reg  [15:0]  slice_in_check = 'x;
    reg  [11:0]  slice_in_header = 'x;
    reg  [1:0]   slice_in_beat = 'x;
    reg  [2:0]   slice_in_dest = 'x;
    wire         slice_out_valid;
    reg          slice_out_ready = 1'b0;
    wire [127:0] slice_out_data;
    wire [15:0]  slice_out_check;
    wire [11:0]  slice_out_header;
    wire [1:0]   slice_out_beat;
    wire         xbar_out_valid;
    wire [2:0]   xbar_out_dest;
    wire [155:0] xbar_out_data;
    reg          xbar_out_credit = 1'b0;
    reg          xbar_in_valid = 1'b0;
    reg  [2:0]   xbar_in_source = 'x;
    reg  [155:0] xbar_in_data = 'x;
    wire         retire_valid;
    wire [2:0]   retire_source;
    wire [4:0]   retire_copy;
    wire         retire_drop;
    wire         retire_error;
    reg          clear_valid = 1'b0;
    reg  [4:0]   clear_copy = 'x;
    reg  [7:0]   ring_in_data = 'x;
    reg          ring_in_valid = 1'b0;
    wire [7:0]   ring_out_data;
    wire         ring_out_valid;
    wire [3:0]   scan_out;

    xcf_partition dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .slice_in_valid   (slice_in_valid),
        .slice_in_ready   (slice_in_ready),
        .slice_in_data    (slice_in_data),
        .slice_in_check   (slice_in_check),
        .slice_in_header  (slice_in_header),
        .slice_in_beat    (slice_in_beat),
        .slice_in_dest    (slice_in_dest),
        .slice_out_valid  (slice_out_valid),
        .slice_out_ready  (slice_out_ready),
        .slice_out_data   (slice_out_data),
        .slice_out_check  (slice_out_check),
        .slice_out_header (slice_out_header),
        .slice_out_beat   (slice_out_beat),
        .xbar_out_valid   (xbar_out_valid),
        .xbar_out_dest    (xbar_out_dest),
        .xbar_out_data    (xbar_out_data),
        .xbar_out_credit  (xbar_out_credit),
        .xbar_in_valid    (xbar_in_valid),
        .xbar_in_source   (xbar_in_source),
        .xbar_in_data     (xbar_in_data),
        .retire_valid     (retire_valid),
        .retire_source    (retire_source),
        .retire_copy      (retire_copy),
        .retire_drop      (retire_drop),
        .retire_error     (retire_error),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (4'b0),
        .scan_out         (scan_out)
    );

    // UNKNOWN CONTROL
    // Checks start on the eighth edge of each clock with its reset low and
    // run at every falling edge to the end.
    integer core_edges = 0;
    integer ring_edges = 0;
    integer unknowns = 0;
    integer early_unknowns = 0;
    integer core_checks = 0;
    integer ring_checks = 0;
    integer retires = 0;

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

    task automatic unknown(input string name);
        unknowns = unknowns + 1;
        if (unknowns <= 20)
            $display("[%0.3f ns] unknown %s", $realtime, name);
    endtask

    always @(negedge clk) begin
        if (core_edges < 8 && $isunknown({slice_in_ready, slice_out_valid, xbar_out_valid, retire_valid}))
            early_unknowns = early_unknowns + 1;
        if (core_edges >= 8) begin
            core_checks = core_checks + 1;
            if ($isunknown(slice_in_ready)) unknown("slice_in_ready");
            if ($isunknown(slice_out_valid)) unknown("slice_out_valid");
            if ($isunknown(slice_out_beat)) unknown("slice_out_beat");
            if ($isunknown(xbar_out_valid)) unknown("xbar_out_valid");
            if (xbar_out_valid === 1'b1 && $isunknown(xbar_out_dest)) unknown("xbar_out_dest");
            if ($isunknown(retire_valid)) unknown("retire_valid");
            if (retire_valid === 1'b1 && $isunknown({retire_source, retire_copy, retire_drop, retire_error}))
                unknown("retire_source, copy, drop or error");
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= 8) begin
            ring_checks = ring_checks + 1;
            if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data");
        end
    end

    // CROSSBAR
    // The top's side of one partition sending to itself: each beat taken
    // from xbar_out returns its queue credit two cycles later and comes back
    // on xbar_in three cycles later, so lines stay whole.
    reg [155:0] loop_data [4];
    reg [3:0]   loop_valid = '0;
    reg [1:0]   credit_delay = '0;

    always @(posedge clk) begin
        if (!rst_n) begin
            loop_valid <= '0;
            credit_delay <= '0;
        end else begin
            loop_valid <= {loop_valid[2:0], xbar_out_valid === 1'b1};
            loop_data[0] <= xbar_out_data;
            loop_data[1] <= loop_data[0];
            loop_data[2] <= loop_data[1];
            credit_delay <= {credit_delay[0], xbar_out_valid === 1'b1};
        end
    end

    always @(negedge clk) begin
        xbar_out_credit = credit_delay[1];
        xbar_in_valid = loop_valid[2];
        xbar_in_source = loop_valid[2] ? 3'd0 : 'x;
        xbar_in_data = loop_valid[2] ? loop_data[2] : 'x;
    end

    always @(posedge clk)
        if (retire_valid === 1'b1)
            retires <= retires + 1;

    always @(negedge clk)
        slice_out_ready <= $urandom;

    // SLICE
    reg stop_slice = 1'b0;

    task automatic idle_slice();
        slice_in_valid = 1'b0;
        slice_in_data = 'x;
        slice_in_check = 'x;
        slice_in_header = 'x;
        slice_in_beat = 'x;
        slice_in_dest = 'x;
    endtask

    task automatic send_line(input integer copy, input integer line_sequence);
        reg [47:0] header;
        header = {$urandom, $urandom} << 14 | line_sequence[8:0] << 5 | copy[4:0];
        for (int beat = 0; beat < 4 && !stop_slice; beat = beat + 1) begin
            @(negedge clk);
            slice_in_valid = 1'b1;
            slice_in_data = {$urandom, $urandom, $urandom, $urandom};
            slice_in_check = $urandom;
            slice_in_header = header[12 * beat +: 12];
            slice_in_beat = beat;
            slice_in_dest = 3'd0;
            @(posedge clk);
            while (slice_in_ready !== 1'b1 && !stop_slice)
                @(posedge clk);
        end
        @(negedge clk);
        idle_slice();
    endtask

    task automatic clear(input integer copy);
        @(negedge clk);
        clear_valid = 1'b1;
        clear_copy = copy;
        @(negedge clk);
        clear_valid = 1'b0;
        clear_copy = 'x;
    endtask

    task automatic wait_retires(input integer count, input integer limit);
        integer waited;
        waited = 0;
        while (retires < count && waited < limit) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (retires < count)
            $display("[%0.3f ns] note: %0d of %0d retires within %0d cycles", $realtime, retires, count, limit);
    endtask

    // RING HOST
    task automatic ring_frame(input integer operation, input integer address);
        reg [7:0] bytes [7];
        bytes[0] = {4'd0, 2'b00, operation[1:0]};
        bytes[1] = address;
        for (int index = 2; index < 7; index = index + 1)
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
        integer address;
        wait (ring_rst_n === 1'b1);
        address = 0;
        while (!stop_ring) begin
            ring_frame(2, address);
            ring_frame(3, 0);
            address = (address + 1) % 11;
        end
    end

    // SEQUENCE
    // Power-up with both resets, six lines of copy 0 and its clear, a core
    // reset alone in mid-traffic, then six lines of copy 1 with a ring reset
    // alone in the middle.
    initial begin
        integer seed;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));

        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        for (int line = 0; line < 6; line = line + 1)
            send_line(0, line);
        wait_retires(6, 400);
        clear(0);

        fork
            for (int line = 0; line < 6; line = line + 1)
                send_line(1, line);
        join_none
        repeat (12) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        stop_slice = 1'b1;
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        stop_slice = 1'b0;
        idle_slice();
        retires = 0;
        repeat (10) @(posedge clk);

        fork
            for (int line = 0; line < 6; line = line + 1)
                send_line(2, line);
        join_none
        repeat (20) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait_retires(6, 600);
        clear(2);
        stop_ring = 1'b1;
        repeat (100) @(posedge clk);

        $display("%0d core checks, %0d ring checks, %0d cycles with unknown handshakes before the reset acted, %0d retires after the core reset", core_checks, ring_checks, early_unknowns, retires);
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
