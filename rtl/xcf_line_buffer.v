// Line buffer: crossbar input register, data, check-bit and header macros.

module xcf_line_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // crossbar destination port
    input  wire         xbar_in_valid,
    input  wire [2:0]   xbar_in_source,
    input  wire [155:0] xbar_in_data,

    // slot allocator
    input  wire [5:0]   next_slot,
    output wire         allocate,

    // tag of the line whose last beat is written at this edge
    output wire         tag_valid,
    output wire [5:0]   tag_slot,
    output wire [4:0]   tag_copy,
    output wire [8:0]   tag_sequence,
    output wire [2:0]   tag_source,

    // egress reads
    input  wire         header_read_enable,
    input  wire [5:0]   header_read_slot,
    output wire [63:0]  header_read_data,
    input  wire         beat_read_enable,
    input  wire [5:0]   beat_read_slot,
    input  wire [1:0]   beat_read_index,
    output wire [127:0] beat_read_data,
    output wire [63:0]  check_read_data  // four 16-bit lanes, lane b for beat b
);

    // CROSSBAR INPUT REGISTER
    reg         in_valid;
    reg [2:0]   in_source;
    reg [155:0] in_beat_n;   // complement, whose inverted outputs drive the macros
    wire        in_clk;

    xcf_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (xbar_in_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        if (!reset_n) begin
            in_source <= 3'd0;
            in_beat_n <= {156{1'b1}};
        end else begin
            in_source <= xbar_in_source;
            in_beat_n <= ~xbar_in_data;
        end
    end

    wire [155:0] in_beat = ~in_beat_n;

    // BEAT POSITION
    // The crossbar carries no beat index: lines arrive whole, so the position is counted here.
    reg [1:0] write_beat;

    always @(posedge clk) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
            write_beat <= 2'd0;
        end else begin
            in_valid <= xbar_in_valid;
            if (in_valid)
                write_beat <= write_beat + 2'd1;
        end
    end

    // LINE REGISTERS
    // Beat 0 takes the slot and source; beats 0 to 2 keep their header pieces until beat 3 lands.
    reg [5:0]  line_slot;
    reg [2:0]  line_source;
    wire [35:0] header_pieces;

    wire        first_beat = write_beat == 2'd0;
    wire [5:0]  write_slot = first_beat ? next_slot : line_slot;

    genvar piece;
    generate
        for (piece = 0; piece < 3; piece = piece + 1) begin : g_piece
            localparam [1:0] INDEX = piece;

            reg [11:0] header_piece;
            wire       piece_clk;

            xcf_clock_gate u_piece_gate (
                .clk         (clk),
                .enable      ((in_valid & (write_beat == INDEX)) | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (piece_clk)
            );

            always @(posedge piece_clk) begin
                if (!reset_n)
                    header_piece <= 12'd0;
                else
                    header_piece <= in_beat[155:144];
            end

            assign header_pieces[12*piece +: 12] = header_piece;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            line_slot <= 6'd0;
            line_source <= 3'd0;
        end else if (in_valid && first_beat) begin
            line_slot <= next_slot;
            line_source <= in_source;
        end
    end

    assign allocate = in_valid & first_beat;

    // TAG AND HEADER WORD
    wire [47:0] header = {in_beat[155:144], header_pieces};
    wire        header_parity = ^{line_source, header};
    wire [63:0] header_word = {header_parity, 12'd0, line_source, header};

    assign tag_valid = in_valid & (write_beat == 2'd3);
    assign tag_slot = line_slot;
    assign tag_copy = header[4:0];
    assign tag_sequence = header[13:5];
    assign tag_source = line_source;

    // DATA MACROS
    // Address {slot, beat}: slot bit 5 picks the pair, and each pair is two macros wide for 128 bits.
    wire [6:0]  write_address = {write_slot[4:0], write_beat};
    wire [6:0]  read_address = {beat_read_slot[4:0], beat_read_index};
    wire        write_pair_0 = in_valid & ~write_slot[5];
    wire        write_pair_1 = in_valid & write_slot[5];
    wire        read_pair_0 = beat_read_enable & ~beat_read_slot[5];
    wire        read_pair_1 = beat_read_enable & beat_read_slot[5];
    wire [63:0] read_data_0_0;
    wire [63:0] read_data_0_1;
    wire [63:0] read_data_1_0;
    wire [63:0] read_data_1_1;

    xcf_ram_128x64 u_data_0_0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_pair_0),
        .read_address  (read_address),
        .read_data     (read_data_0_0),
        .write_enable  (write_pair_0),
        .write_address (write_address),
        .write_data    (in_beat[63:0]),
        .write_mask    ({64{1'b1}})
    );

    xcf_ram_128x64 u_data_0_1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_pair_0),
        .read_address  (read_address),
        .read_data     (read_data_0_1),
        .write_enable  (write_pair_0),
        .write_address (write_address),
        .write_data    (in_beat[127:64]),
        .write_mask    ({64{1'b1}})
    );

    xcf_ram_128x64 u_data_1_0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_pair_1),
        .read_address  (read_address),
        .read_data     (read_data_1_0),
        .write_enable  (write_pair_1),
        .write_address (write_address),
        .write_data    (in_beat[63:0]),
        .write_mask    ({64{1'b1}})
    );

    xcf_ram_128x64 u_data_1_1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_pair_1),
        .read_address  (read_address),
        .read_data     (read_data_1_1),
        .write_enable  (write_pair_1),
        .write_address (write_address),
        .write_data    (in_beat[127:64]),
        .write_mask    ({64{1'b1}})
    );

    // the pair whose macros hold the last read
    reg read_pair;

    always @(posedge clk) begin
        if (!reset_n)
            read_pair <= 1'b0;
        else if (beat_read_enable)
            read_pair <= beat_read_slot[5];
    end

    assign beat_read_data = read_pair ? {read_data_1_1, read_data_1_0} : {read_data_0_1, read_data_0_0};

    // CHECK-BIT MACRO
    // Every beat writes its own 16-bit lane of the slot's word under the mask.
    wire [63:0] lane_mask = {{16{write_beat == 2'd3}}, {16{write_beat == 2'd2}}, {16{write_beat == 2'd1}}, {16{write_beat == 2'd0}}};

    xcf_ram_64x64 u_check (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (beat_read_enable),
        .read_address  (beat_read_slot),
        .read_data     (check_read_data),
        .write_enable  (in_valid),
        .write_address (write_slot),
        .write_data    ({4{in_beat[143:128]}}),
        .write_mask    (lane_mask)
    );

    // HEADER MACRO
    xcf_ram_64x64 u_header (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (header_read_enable),
        .read_address  (header_read_slot),
        .read_data     (header_read_data),
        .write_enable  (tag_valid),
        .write_address (line_slot),
        .write_data    (header_word),
        .write_mask    ({64{1'b1}})
    );

endmodule
