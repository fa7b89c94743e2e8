// Slice ingress: beat framing, SEC-DED correction and the crossbar output register.

`include "xcf_defines.vh"

module xcf_ingress #(
    parameter OPEN_COPIES = `XCF_OPEN_COPIES
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         early_reset_n,   // reset pin, one cycle ahead of reset_n
    input  wire         scan_en,

    // slice ingress port
    input  wire         slice_in_valid,
    output reg          slice_in_ready,
    input  wire [127:0] slice_in_data,
    input  wire [15:0]  slice_in_check,
    input  wire [11:0]  slice_in_header,
    input  wire [1:0]   slice_in_beat,
    input  wire [2:0]   slice_in_dest,

    // crossbar source port
    output reg          xbar_out_valid,
    output wire [2:0]   xbar_out_dest,
    output wire [155:0] xbar_out_data,
    input  wire         xbar_out_credit,

    // counter events
    output reg          line_sent,
    output reg  [1:0]   corrected_words,
    output reg  [1:0]   uncorrectable_words,
    output reg  [1:0]   protocol_errors
);

    // A beat is {dest, beat index, header piece, check, data}; bits 155:0 are the crossbar format.
    localparam BEAT_BITS = 161;

    // PORT REGISTER AND SKID ENTRY
    // Ready comes from a flop, so one more beat can arrive after the decode stage stalls.
    reg                  port_valid;
    reg  [BEAT_BITS-1:0] port_beat;
    reg                  skid_valid;
    reg  [BEAT_BITS-1:0] skid_beat;
    wire                 port_clk;
    wire                 skid_clk;

    wire accept = slice_in_valid & slice_in_ready;
    wire head_take;
    wire skid_load = ~skid_valid & port_valid & ~head_take & accept;
    wire skid_valid_next = skid_valid ? ~head_take : skid_load;
    wire port_valid_next = accept | (port_valid & (skid_valid | ~head_take));

    xcf_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (accept | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (!reset_n)
            port_beat <= {BEAT_BITS{1'b0}};
        else
            port_beat <= {slice_in_dest, slice_in_beat, slice_in_header, slice_in_check, slice_in_data};
    end

    xcf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (!reset_n)
            skid_beat <= {BEAT_BITS{1'b0}};
        else
            skid_beat <= port_beat;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // Ready falls one cycle before the logic clears, so no beat is taken on the clearing edge.
    always @(posedge clk) begin
        if (!reset_n || !early_reset_n)
            slice_in_ready <= 1'b0;
        else
            slice_in_ready <= ~skid_valid_next;
    end

    // HEAD OF THE INGRESS QUEUE
    // The skid entry is only ever full behind a full port register, and it holds the older beat.
    wire [BEAT_BITS-1:0] head = skid_valid ? skid_beat : port_beat;
    wire                 head_valid = port_valid;
    wire [127:0]         head_data = head[127:0];
    wire [15:0]          head_check = head[143:128];
    wire [11:0]          head_header = head[155:144];
    wire [1:0]           head_beat = head[157:156];
    wire [2:0]           head_dest = head[160:158];

    // FRAMING
    reg       framed;                   // a beat 0 has arrived since reset
    reg [1:0] expected_beat;
    reg       line_discard;             // bad copy ID in this line's beat 0
    reg [2:0] line_dest;

    wire       unframed = ~framed & (head_beat != 2'd0);
    wire [1:0] position = framed ? expected_beat : 2'd0;
    wire       index_error = framed & (head_beat != expected_beat);
    wire       first_beat = position == 2'd0;
    wire       copy_bad = {27'd0, head_header[4:0]} >= OPEN_COPIES;
    wire       discard = unframed | (first_beat ? copy_bad : line_discard);
    wire       decode_accept;
    wire       head_forward = head_valid & ~discard & decode_accept;
    wire       head_counted = head_take & ~unframed;

    assign head_take = head_valid & (discard | decode_accept);

    always @(posedge clk) begin
        if (!reset_n) begin
            framed <= 1'b0;
            expected_beat <= 2'd0;
            line_discard <= 1'b0;
            line_dest <= 3'd0;
        end else if (head_counted) begin
            framed <= 1'b1;
            expected_beat <= position + 2'd1;
            if (first_beat) begin
                line_discard <= copy_bad;
                line_dest <= head_dest;
            end
        end
    end

    // SEC-DED
    wire [127:0] corrected_data;
    wire [15:0]  corrected_check;
    wire         corrected_low;
    wire         corrected_high;
    wire         uncorrectable_low;
    wire         uncorrectable_high;

    xcf_secded_decoder u_secded_low (
        .data            (head_data[63:0]),
        .check           (head_check[7:0]),
        .corrected_data  (corrected_data[63:0]),
        .corrected_check (corrected_check[7:0]),
        .corrected       (corrected_low),
        .uncorrectable   (uncorrectable_low)
    );

    xcf_secded_decoder u_secded_high (
        .data            (head_data[127:64]),
        .check           (head_check[15:8]),
        .corrected_data  (corrected_data[127:64]),
        .corrected_check (corrected_check[15:8]),
        .corrected       (corrected_high),
        .uncorrectable   (uncorrectable_high)
    );

    // DECODE REGISTER
    reg         decode_valid;
    reg [155:0] decode_beat;
    reg [2:0]   decode_dest;
    reg         decode_last;
    wire        decode_clk;

    xcf_clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (head_forward | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    always @(posedge decode_clk) begin
        if (!reset_n) begin
            decode_beat <= 156'd0;
            decode_dest <= 3'd0;
            decode_last <= 1'b0;
        end else begin
            decode_beat <= {head_header, corrected_check, corrected_data};
            decode_dest <= first_beat ? head_dest : line_dest;
            decode_last <= position == 2'd3;
        end
    end

    // QUEUE CREDITS
    // A credit registered at the pin is spent at the next edge, so four credits cover the four-cycle loop.
    reg       credit_return;
    reg [2:0] credits;

    wire credit_available = (credits != 3'd0) | credit_return;
    wire send = decode_valid & credit_available;

    assign decode_accept = ~decode_valid | send;

    always @(posedge clk) begin
        if (!reset_n) begin
            decode_valid <= 1'b0;
            credit_return <= 1'b0;
            credits <= 3'd4;
        end else begin
            decode_valid <= head_forward | (decode_valid & ~send);
            credit_return <= xbar_out_credit;
            credits <= credits + {2'd0, credit_return} - {2'd0, send};
        end
    end

    // CROSSBAR OUTPUT REGISTER
    // It holds the complement, and the flops' inverted outputs drive the pins.
    reg  [2:0]   xbar_out_dest_n;
    reg  [155:0] xbar_out_data_n;
    wire         xbar_clk;

    xcf_clock_gate u_xbar_gate (
        .clk         (clk),
        .enable      (send | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (xbar_clk)
    );

    always @(posedge xbar_clk) begin
        if (!reset_n) begin
            xbar_out_dest_n <= 3'b111;
            xbar_out_data_n <= {156{1'b1}};
        end else begin
            xbar_out_dest_n <= ~decode_dest;
            xbar_out_data_n <= ~decode_beat;
        end
    end

    assign xbar_out_dest = ~xbar_out_dest_n;
    assign xbar_out_data = ~xbar_out_data_n;

    // EVENTS
    always @(posedge clk) begin
        if (!reset_n) begin
            xbar_out_valid <= 1'b0;
            line_sent <= 1'b0;
            corrected_words <= 2'd0;
            uncorrectable_words <= 2'd0;
            protocol_errors <= 2'd0;
        end else begin
            xbar_out_valid <= send;
            line_sent <= send & decode_last;
            corrected_words <= head_forward ? {1'b0, corrected_low} + {1'b0, corrected_high} : 2'd0;
            uncorrectable_words <= head_forward ? {1'b0, uncorrectable_low} + {1'b0, uncorrectable_high} : 2'd0;
            protocol_errors <= head_counted ? {1'b0, index_error} + {1'b0, first_beat & copy_bad} : 2'd0;
        end
    end

endmodule
