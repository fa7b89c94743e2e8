// Slot tags, in-order release of each copy's lines and the retire queue.

`include "xcf_defines.vh"

module xcf_scoreboard #(
    parameter OPEN_COPIES = `XCF_OPEN_COPIES
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // tag of the line whose last beat is written at this edge
    input  wire        tag_valid,
    input  wire [5:0]  tag_slot,
    input  wire [4:0]  tag_copy,
    input  wire [8:0]  tag_sequence,
    input  wire [2:0]  tag_source,

    // clear port pins
    input  wire        clear_valid,
    input  wire [4:0]  clear_copy,

    // release to egress
    input  wire        release_ready,
    output wire        release_valid,
    output wire [5:0]  release_slot,

    // egress outcomes
    input  wire        filled_valid,     // last beat accepted at the slice
    input  wire [5:0]  filled_slot,
    input  wire        failed_valid,     // header parity error, line not filled
    input  wire [5:0]  failed_slot,

    // retire port
    output reg         retire_valid,
    output reg  [2:0]  retire_source,
    output reg  [4:0]  retire_copy,
    output reg         retire_drop,
    output reg         retire_error,
    output wire [63:0] freed_slots,      // one-hot, back to the free map at this edge

    // status
    output reg         released,
    output reg         any_waiting,      // a line is held in the buffer: held_lines above 0
    output reg  [6:0]  held_lines
);

    localparam SLOTS = 64;

    // CLEAR PORT
    reg       clear_valid_q;
    reg [4:0] clear_copy_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_valid_q <= 1'b0;
            clear_copy_q <= 5'd0;
        end else begin
            clear_valid_q <= clear_valid;
            clear_copy_q <= clear_copy;
        end
    end

    // SLOT STATE
    reg [SLOTS-1:0] waiting;
    reg [SLOTS-1:0] ready;               // waiting at its copy's next sequence, one cycle old
    reg [SLOTS-1:0] candidate;           // one-hot round-robin pick
    reg [5:0]       pointer;             // slot of the last release
    reg [SLOTS-1:0] retire_pending;
    reg [SLOTS-1:0] retire_as_drop;
    reg [SLOTS-1:0] retire_as_error;

    wire [SLOTS*5-1:0]        slot_copy;
    wire [SLOTS*9-1:0]        slot_sequence;
    wire [SLOTS*3-1:0]        slot_source;
    wire [SLOTS-1:0]          slot_ready;
    wire [SLOTS-1:0]          clear_hit;
    wire [SLOTS-1:0]          duplicate_hit;
    wire [SLOTS-1:0]          tag_load;
    wire [SLOTS-1:0]          filled_load;
    wire [SLOTS-1:0]          failed_load;
    wire [OPEN_COPIES*10-1:0] next_sequence;

    wire       commit;
    reg  [4:0] release_copy;
    reg  [8:0] release_sequence;

    // NEXT SEQUENCE PER COPY
    // Ten bits, so a copy that has released sequence 511 sees every later line as stale.
    wire [9:0] release_next = {1'b0, release_sequence} + 10'd1;

    genvar copy;
    generate
        for (copy = 0; copy < OPEN_COPIES; copy = copy + 1) begin : g_copy
            localparam [4:0] ID = copy;

            reg [9:0] next;

            always @(posedge clk) begin
                if (!reset_n)
                    next <= 10'd0;
                else if (clear_valid_q && clear_copy_q == ID)
                    next <= 10'd0;
                else if (commit && release_copy == ID)
                    next <= release_next;
            end

            assign next_sequence[copy*10 +: 10] = next;
        end
    endgenerate

    // PER-SLOT TAGS AND COMPARES
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            localparam [5:0] ID = slot;

            wire      tag_clk;
            reg [4:0] copy_id;
            reg [8:0] sequence_number;
            reg [2:0] source_slice;
            reg [8:0] copy_next;         // low bits of the next sequence of this slot's copy
            integer   index;

            assign tag_load[slot] = tag_valid & (tag_slot == ID);
            assign filled_load[slot] = filled_valid & (filled_slot == ID);
            assign failed_load[slot] = failed_valid & (failed_slot == ID);

            xcf_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (tag_load[slot] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                if (!reset_n) begin
                    copy_id <= 5'd0;
                    sequence_number <= 9'd0;
                    source_slice <= 3'd0;
                end else begin
                    copy_id <= tag_copy;
                    sequence_number <= tag_sequence;
                    source_slice <= tag_source;
                end
            end

            always @(*) begin
                copy_next = 9'd0;
                for (index = 0; index < OPEN_COPIES; index = index + 1) begin
                    copy_next = copy_next | ({9{copy_id == index[4:0]}} & next_sequence[index*10 +: 9]);
                end
            end

            // A waiting slot's sequence is never below its copy's next, so the low nine bits suffice.
            assign slot_ready[slot] = waiting[slot] & (sequence_number == copy_next);
            assign clear_hit[slot] = clear_valid_q & (copy_id == clear_copy_q);
            assign duplicate_hit[slot] = waiting[slot] & (copy_id == tag_copy) & (sequence_number == tag_sequence);

            assign slot_copy[slot*5 +: 5] = copy_id;
            assign slot_sequence[slot*9 +: 9] = sequence_number;
            assign slot_source[slot*3 +: 3] = source_slice;
        end
    endgenerate

    // TAG WRITE CHECKS
    reg [9:0] tag_next;
    integer   copy_index;

    always @(*) begin
        tag_next = 10'd0;
        for (copy_index = 0; copy_index < OPEN_COPIES; copy_index = copy_index + 1) begin
            tag_next = tag_next | ({10{tag_copy == copy_index[4:0]}} & next_sequence[copy_index*10 +: 10]);
        end
    end

    wire tag_stale = {1'b0, tag_sequence} < tag_next;
    wire tag_duplicate = |duplicate_hit;
    wire tag_cleared = clear_valid_q & (tag_copy == clear_copy_q);
    wire tag_drop = tag_stale | tag_duplicate | tag_cleared;

    // ROUND-ROBIN PICK
    // The pick skips last cycle's candidate, whose ready bit is one cycle old when it is released.
    wire [SLOTS-1:0] eligible = ready & waiting & ~candidate;
    wire [SLOTS-1:0] after_pointer = ({SLOTS{1'b1}} << pointer) << 1;
    wire [SLOTS-1:0] eligible_after = eligible & after_pointer;
    wire [SLOTS-1:0] grant_after;
    wire [SLOTS-1:0] grant_any;

    xcf_find_first u_pick_after (
        .request (eligible_after),
        .grant   (grant_after)
    );

    xcf_find_first u_pick_any (
        .request (eligible),
        .grant   (grant_any)
    );

    wire [SLOTS-1:0] pick = (|eligible_after) ? grant_after : grant_any;

    // RELEASE
    // A clear in the same cycle wins over the release of its copy's candidate.
    assign commit = release_ready & (|(candidate & waiting & ~clear_hit));

    reg [5:0] candidate_slot;
    integer   slot_index;

    always @(*) begin
        candidate_slot = 6'd0;
        release_copy = 5'd0;
        release_sequence = 9'd0;
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            candidate_slot = candidate_slot | ({6{candidate[slot_index]}} & slot_index[5:0]);
            release_copy = release_copy | ({5{candidate[slot_index]}} & slot_copy[slot_index*5 +: 5]);
            release_sequence = release_sequence | ({9{candidate[slot_index]}} & slot_sequence[slot_index*9 +: 9]);
        end
    end

    assign release_valid = commit;
    assign release_slot = candidate_slot;

    // RETIRE PICK
    // Lowest slot first: lines arrive at most one in four cycles, so a backlog after a clear always drains.
    wire [SLOTS-1:0] retire_pick;

    xcf_find_first u_retire_pick (
        .request (retire_pending),
        .grant   (retire_pick)
    );

    reg [2:0] picked_source;
    reg [4:0] picked_copy;
    reg       picked_drop;
    reg       picked_error;

    integer retire_index;

    always @(*) begin
        picked_source = 3'd0;
        picked_copy = 5'd0;
        picked_drop = 1'b0;
        picked_error = 1'b0;
        for (retire_index = 0; retire_index < SLOTS; retire_index = retire_index + 1) begin
            picked_source = picked_source | ({3{retire_pick[retire_index]}} & slot_source[retire_index*3 +: 3]);
            picked_copy = picked_copy | ({5{retire_pick[retire_index]}} & slot_copy[retire_index*5 +: 5]);
            picked_drop = picked_drop | (retire_pick[retire_index] & retire_as_drop[retire_index]);
            picked_error = picked_error | (retire_pick[retire_index] & retire_as_error[retire_index]);
        end
    end

    assign freed_slots = retire_pick;

    // STATE UPDATE
    wire [SLOTS-1:0] released_slot = candidate & {SLOTS{commit}};
    wire [SLOTS-1:0] drop_set = (tag_load & {SLOTS{tag_drop}}) | (waiting & clear_hit);
    wire [SLOTS-1:0] pending_set = drop_set | filled_load | failed_load;
    wire             any_pending = |retire_pending;

    // HELD LINES
    // A line is held from its tag write to its retire, so the count includes
    // the up to four lines that egress has taken and not yet filled.
    // any_waiting is high while the count is above 0 (WAITING).
    wire [6:0] held_lines_next = held_lines + {6'd0, tag_valid} - {6'd0, any_pending};

    always @(posedge clk) begin
        if (!reset_n) begin
            waiting <= {SLOTS{1'b0}};
            ready <= {SLOTS{1'b0}};
            candidate <= {SLOTS{1'b0}};
            pointer <= 6'd63;
            retire_pending <= {SLOTS{1'b0}};
            retire_as_drop <= {SLOTS{1'b0}};
            retire_as_error <= {SLOTS{1'b0}};
            retire_valid <= 1'b0;
            retire_source <= 3'd0;
            retire_copy <= 5'd0;
            retire_drop <= 1'b0;
            retire_error <= 1'b0;
            released <= 1'b0;
            any_waiting <= 1'b0;
            held_lines <= 7'd0;
        end else begin
            waiting <= (waiting & ~released_slot & ~clear_hit) | (tag_load & {SLOTS{~tag_drop}});
            ready <= slot_ready;
            candidate <= pick;
            if (commit)
                pointer <= candidate_slot;
            retire_pending <= (retire_pending & ~retire_pick) | pending_set;
            retire_as_drop <= (retire_as_drop & ~pending_set) | drop_set;
            retire_as_error <= (retire_as_error & ~pending_set) | failed_load;
            retire_valid <= any_pending;
            retire_source <= picked_source;
            retire_copy <= picked_copy;
            retire_drop <= picked_drop;
            retire_error <= picked_error;
            released <= commit;
            any_waiting <= |held_lines_next;
            held_lines <= held_lines_next;
        end
    end

endmodule
