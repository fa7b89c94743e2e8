// Slice egress: header check, beat reads from the line buffer and the fill port.

module xcf_egress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         early_reset_n,   // reset pin, one cycle ahead of reset_n
    input  wire         scan_en,

    // lines released by the scoreboard
    input  wire         release_valid,
    input  wire [5:0]   release_slot,
    output wire         release_ready,

    // line buffer reads
    output wire         header_read_enable,
    output wire [5:0]   header_read_slot,
    input  wire [63:0]  header_read_data,
    output wire         beat_read_enable,
    output wire [5:0]   beat_read_slot,
    output wire [1:0]   beat_read_index,
    input  wire [127:0] beat_read_data,
    input  wire [63:0]  check_read_data,

    // slice egress port
    output reg          slice_out_valid,
    input  wire         slice_out_ready,
    output wire [127:0] slice_out_data,
    output wire [15:0]  slice_out_check,
    output wire [11:0]  slice_out_header,
    output wire [1:0]   slice_out_beat,

    // line outcomes
    output reg          filled_valid,    // last beat accepted
    output reg  [5:0]   filled_slot,
    output reg          failed_valid,    // header parity error, not filled
    output reg  [5:0]   failed_slot
);

    // RELEASE QUEUE
    // Two entries behind a registered ready keep the next header read ahead of the current line.
    reg  [5:0] queue_slot_0;
    reg  [5:0] queue_slot_1;
    reg  [1:0] queue_count;
    wire       header_issue;

    wire [1:0] count_after_pop = queue_count - {1'b0, header_issue};

    assign release_ready = queue_count != 2'd2;

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_slot_0 <= 6'd0;
            queue_slot_1 <= 6'd0;
            queue_count <= 2'd0;
        end else begin
            if (release_valid && count_after_pop == 2'd0)
                queue_slot_0 <= release_slot;
            else if (header_issue)
                queue_slot_0 <= queue_slot_1;
            if (release_valid && count_after_pop == 2'd1)
                queue_slot_1 <= release_slot;
            queue_count <= count_after_pop + {1'b0, release_valid};
        end
    end

    // HEADER READ
    // The header macro holds its output until the next read, so it is the stage register.
    reg        header_valid;
    reg  [5:0] header_slot;
    wire       header_advance;

    assign header_issue = (queue_count != 2'd0) & (~header_valid | header_advance);
    assign header_read_enable = header_issue;
    assign header_read_slot = queue_slot_0;

    wire header_error = ^header_read_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            header_valid <= 1'b0;
            header_slot <= 6'd0;
        end else begin
            header_valid <= header_issue | (header_valid & ~header_advance);
            if (header_issue)
                header_slot <= queue_slot_0;
        end
    end

    // LINE REGISTER
    // A line with a header parity error issues no beats and leaves after one cycle.
    reg         line_valid;
    reg  [5:0]  line_slot;
    reg  [1:0]  line_beat;
    reg         line_error;
    reg  [47:0] line_header;
    wire        line_clk;
    wire        beat_accept;

    wire beat_issue = line_valid & ~line_error & beat_accept;
    wire line_finish = line_valid & (line_error | (beat_issue & (line_beat == 2'd3)));

    assign header_advance = header_valid & (~line_valid | line_finish);

    xcf_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (header_advance | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        if (!reset_n) begin
            line_slot <= 6'd0;
            line_error <= 1'b0;
            line_header <= 48'd0;
        end else begin
            line_slot <= header_slot;
            line_error <= header_error;
            line_header <= header_read_data[47:0];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            line_valid <= 1'b0;
            line_beat <= 2'd0;
        end else begin
            line_valid <= header_advance | (line_valid & ~line_finish);
            if (header_advance)
                line_beat <= 2'd0;
            else if (beat_issue)
                line_beat <= line_beat + 2'd1;
        end
    end

    assign beat_read_enable = beat_issue;
    assign beat_read_slot = line_slot;
    assign beat_read_index = line_beat;

    // BEAT STAGE
    // The data and check macros hold the beat; these flops follow it with its slot, index and header piece.
    reg         beat_valid;
    reg  [5:0]  beat_slot;
    reg  [1:0]  beat_index;
    reg  [11:0] beat_header;
    wire        beat_clk;
    reg         skid_valid;

    wire beat_push = beat_valid & ~skid_valid;

    assign beat_accept = ~beat_valid | ~skid_valid;

    xcf_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_issue | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (!reset_n) begin
            beat_slot <= 6'd0;
            beat_index <= 2'd0;
            beat_header <= 12'd0;
        end else begin
            beat_slot <= line_slot;
            beat_index <= line_beat;
            beat_header <= line_header[12*line_beat +: 12];
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= beat_issue | (beat_valid & ~beat_push);
    end

    // {slot, index, header piece, check, data}
    wire [163:0] beat_word = {beat_slot, beat_index, beat_header, check_read_data[16*beat_index +: 16], beat_read_data};

    // OUTPUT REGISTER AND SKID ENTRY
    // slice_out_ready reaches only these load enables; everything before them sees the registered skid_valid.
    reg  [163:0] skid_word;
    reg  [5:0]   out_slot;
    reg  [1:0]   out_beat_n;     // complement of the port fields, whose pins the
    reg  [11:0]  out_header_n;   // flops' inverted outputs drive
    reg  [15:0]  out_check_n;
    reg  [127:0] out_data_n;
    wire         skid_clk;
    wire         out_clk;

    wire out_load = ~slice_out_valid | slice_out_ready;
    wire skid_load = ~out_load & beat_push;
    wire out_fill = out_load & (skid_valid | beat_push);
    wire [163:0] out_word = skid_valid ? skid_word : beat_word;

    xcf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (!reset_n)
            skid_word <= 164'd0;
        else
            skid_word <= beat_word;
    end

    xcf_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_fill | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!reset_n) begin
            out_slot <= 6'd0;
            out_beat_n <= 2'b11;
            out_header_n <= {12{1'b1}};
            out_check_n <= {16{1'b1}};
            out_data_n <= {128{1'b1}};
        end else begin
            out_slot <= out_word[163:158];
            out_beat_n <= ~out_word[157:156];
            out_header_n <= ~out_word[155:144];
            out_check_n <= ~out_word[143:128];
            out_data_n <= ~out_word[127:0];
        end
    end

    assign slice_out_beat = ~out_beat_n;
    assign slice_out_header = ~out_header_n;
    assign slice_out_check = ~out_check_n;
    assign slice_out_data = ~out_data_n;

    // OUTCOMES
    always @(posedge clk) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
            filled_valid <= 1'b0;
            filled_slot <= 6'd0;
            failed_valid <= 1'b0;
            failed_slot <= 6'd0;
        end else begin
            skid_valid <= ~out_load & (skid_valid | beat_push);
            filled_valid <= slice_out_valid & slice_out_ready & (slice_out_beat == 2'd3);
            filled_slot <= out_slot;
            failed_valid <= line_valid & line_error;
            failed_slot <= line_slot;
        end
    end

    // Valid falls one cycle before the logic clears, so no fill is taken on the clearing edge.
    always @(posedge clk) begin
        if (!reset_n || !early_reset_n)
            slice_out_valid <= 1'b0;
        else
            slice_out_valid <= ~out_load | skid_valid | beat_push;
    end

endmodule
