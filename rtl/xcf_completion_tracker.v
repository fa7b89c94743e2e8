// Per-copy line counts from every partition's retires, with the clear broadcast and hub_done.

module xcf_completion_tracker #(
    parameter OPEN_COPIES = 16
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   rst_early_n,     // the reset one edge ahead of rst_n
    input  wire                   scan_en,
    input  wire                   hub_open_valid,
    output wire                   hub_open_ready,
    input  wire [4:0]             hub_open_copy,
    input  wire [11:0]            hub_open_lines,
    output wire                   hub_done_valid,
    input  wire                   hub_done_ready,
    output wire [4:0]             hub_done_copy,
    output wire                   hub_done_error,
    input  wire [7:0]             retire_valid,    // per partition
    input  wire [39:0]            retire_copy,
    input  wire [7:0]             retire_drop,
    input  wire [7:0]             retire_error,
    output wire                   clear_valid,
    output wire [4:0]             clear_copy,
    output wire                   copy_opened,     // events for the top registers
    output wire                   open_rejected,
    output wire                   copy_reported,
    output wire                   copy_failed,
    output wire [OPEN_COPIES-1:0] open_mask
);

    // Counted lines, with room for lines retired before the open
    localparam COUNT_WIDTH = 14;
    localparam [OPEN_COPIES-1:0] LOWEST = 1;

    // OPEN REGISTER
    // The copy ID is decoded before the register, so the open reaches the
    // line counts through one gate. Ready follows the early reset, so it is
    // already low in the first cycle of reset.
    reg                   open_ready;
    reg                   open_valid;
    reg [OPEN_COPIES-1:0] open_match;
    reg [11:0]            open_lines;

    wire                   open_taken = hub_open_valid & open_ready;
    wire [OPEN_COPIES-1:0] open_decode;

    genvar copy;

    generate
        for (copy = 0; copy < OPEN_COPIES; copy = copy + 1) begin : copy_open
            localparam [4:0] COPY_ID = copy;
            assign open_decode[copy] = (hub_open_copy == COPY_ID);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            open_ready <= 1'b0;
            open_valid <= 1'b0;
            open_match <= {OPEN_COPIES{1'b0}};
        end else begin
            open_ready <= rst_early_n;
            open_valid <= open_taken;
            open_match <= open_taken ? open_decode : {OPEN_COPIES{1'b0}};
        end
        if (open_taken)
            open_lines <= hub_open_lines;
    end

    assign hub_open_ready = open_ready;

    wire [COUNT_WIDTH-1:0] open_total = {2'b00, open_lines} + 14'd1;

    // COPY FLAGS
    reg [OPEN_COPIES-1:0] opened;     // from the open until hub_done is taken
    reg [OPEN_COPIES-1:0] finished;   // all lines retired and the clear sent
    reg [OPEN_COPIES-1:0] waiting;    // cleared, not yet offered on hub_done
    reg [OPEN_COPIES-1:0] failed;     // a counted line had a header parity error

    wire [OPEN_COPIES-1:0] open_apply;
    wire [OPEN_COPIES-1:0] count_reached;
    wire [OPEN_COPIES-1:0] retired_error;
    wire [OPEN_COPIES-1:0] done_close;

    // DONE REGISTER CONTROL
    reg       done_valid;
    reg [4:0] done_copy;
    reg       done_error;

    wire done_take = done_valid & hub_done_ready;
    wire done_free = ~done_valid | hub_done_ready;

    // RETIRE COUNTS
    // Up to eight retires a cycle, any number of them for one copy. The
    // retires of a cycle are summed into a register first, and the count then
    // only adds that sum and compares with the total held since the open.
    function [3:0] count_ones;
        input [7:0] bits;
        reg   [2:0] low;
        reg   [2:0] high;
        begin
            low = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]});
            high = ({2'd0, bits[4]} + {2'd0, bits[5]}) + ({2'd0, bits[6]} + {2'd0, bits[7]});
            count_ones = {1'b0, low} + {1'b0, high};
        end
    endfunction

    genvar port;

    generate
        for (copy = 0; copy < OPEN_COPIES; copy = copy + 1) begin : copy_count
            localparam [4:0] COPY_ID = copy;

            wire [7:0] counted;

            for (port = 0; port < 8; port = port + 1) begin : port_match
                assign counted[port] = retire_valid[port] & ~retire_drop[port] & (retire_copy[port*5 +: 5] == COPY_ID);
            end

            // The sum and count registers hold the complement. The adder then
            // reads the flops' inverted outputs without inverters.
            reg [3:0]             retired_n;       // counted retires of the previous cycle
            reg                   retired_failed;
            reg [COUNT_WIDTH-1:0] count_n;

            wire [3:0]             retired = ~retired_n;
            wire [COUNT_WIDTH-1:0] count = ~count_n;

            always @(posedge clk) begin
                if (!rst_n) begin
                    retired_n <= 4'hf;
                    retired_failed <= 1'b0;
                    count_n <= {COUNT_WIDTH{1'b1}};
                end else begin
                    retired_n <= ~count_ones(counted);
                    retired_failed <= ((counted & retire_error) != 8'd0);
                    if (done_close[copy])
                        count_n <= {COUNT_WIDTH{1'b1}};
                    else
                        count_n <= ~(count + {10'd0, retired});
                end
            end

            // The total is clocked only at its open and in reset. A select
            // that held it would need an inverter on every bit.
            wire total_clk;

            xcf_clock_gate u_total_gate (
                .clk         (clk),
                .enable      (open_apply[copy] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (total_clk)
            );

            reg [COUNT_WIDTH-1:0] total;

            always @(posedge total_clk) begin
                if (!rst_n)
                    total <= {COUNT_WIDTH{1'b0}};
                else
                    total <= open_total;
            end

            assign open_apply[copy] = open_match[copy] & ~opened[copy];
            assign count_reached[copy] = (count == total);
            assign retired_error[copy] = retired_failed;
            assign done_close[copy] = done_take & (done_copy == COPY_ID);
        end
    endgenerate

    // COMPLETION AND DONE PICKS
    // Lowest copy first, one of each a cycle.
    wire [OPEN_COPIES-1:0] complete = opened & ~finished & count_reached;
    wire [OPEN_COPIES-1:0] clear_pick = complete & ~(complete - LOWEST);
    wire [OPEN_COPIES-1:0] done_pick = waiting & ~(waiting - LOWEST);
    wire                   done_load = done_free & (waiting != {OPEN_COPIES{1'b0}});

    reg [4:0] clear_index;
    reg [4:0] done_index;
    integer   index;

    always @(*) begin
        clear_index = 5'd0;
        done_index = 5'd0;
        for (index = 0; index < OPEN_COPIES; index = index + 1) begin
            clear_index = clear_index | ({5{clear_pick[index]}} & index[4:0]);
            done_index = done_index | ({5{done_pick[index]}} & index[4:0]);
        end
    end

    // FLAG UPDATE
    always @(posedge clk) begin
        if (!rst_n) begin
            opened <= {OPEN_COPIES{1'b0}};
            finished <= {OPEN_COPIES{1'b0}};
            waiting <= {OPEN_COPIES{1'b0}};
            failed <= {OPEN_COPIES{1'b0}};
        end else begin
            opened <= (opened | open_apply) & ~done_close;
            finished <= (finished | clear_pick) & ~done_close;
            waiting <= (waiting | clear_pick) & ~(done_load ? done_pick : {OPEN_COPIES{1'b0}});
            failed <= (failed & ~done_close) | retired_error;
        end
    end

    // CLEAR BROADCAST
    reg       clear_valid_q;
    reg [4:0] clear_copy_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_valid_q <= 1'b0;
            clear_copy_q <= 5'd0;
        end else begin
            clear_valid_q <= (complete != {OPEN_COPIES{1'b0}});
            clear_copy_q <= clear_index;
        end
    end

    assign clear_valid = clear_valid_q;
    assign clear_copy = clear_copy_q;

    // HUB DONE
    // A copy is offered one edge after its clear pulse at the earliest.
    // The early reset drops the offer in the cycle the logic enters reset,
    // so the hub never takes a completion from logic in reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_copy <= 5'd0;
            done_error <= 1'b0;
        end else if (!rst_early_n) begin
            done_valid <= 1'b0;
        end else if (done_load) begin
            done_valid <= 1'b1;
            done_copy <= done_index;
            done_error <= ((done_pick & failed) != {OPEN_COPIES{1'b0}});
        end else if (done_take) begin
            done_valid <= 1'b0;
        end
    end

    assign hub_done_valid = done_valid;
    assign hub_done_copy = done_copy;
    assign hub_done_error = done_error;

    // EVENTS
    assign copy_opened = (open_apply != {OPEN_COPIES{1'b0}});
    assign open_rejected = open_valid & (open_apply == {OPEN_COPIES{1'b0}});
    assign copy_reported = done_take;
    assign copy_failed = done_take & done_error;
    assign open_mask = opened;

endmodule
