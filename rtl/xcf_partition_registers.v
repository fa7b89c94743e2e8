// Partition registers and counters behind the ring node's access port.

module xcf_partition_registers (
    input  wire        clk,
    input  wire        reset_n,

    // access from the ring node
    input  wire        register_valid,
    input  wire        register_write,
    input  wire [7:0]  register_address,
    input  wire [31:0] register_write_data,
    output reg  [31:0] register_read_data,
    output wire        register_unmapped,

    // counter events, registered by their units
    input  wire        line_sent,
    input  wire        line_filled,
    input  wire [1:0]  corrected_words,
    input  wire [1:0]  uncorrectable_words,
    input  wire        line_dropped,
    input  wire [1:0]  protocol_errors,
    input  wire        parity_error,
    input  wire        line_released,
    input  wire        any_waiting,
    input  wire [6:0]  held_lines
);

    localparam [31:0] ID = 32'h5843_0001;

    // ADDRESS MAP
    localparam [7:0] ADDRESS_ID              = 8'h00;
    localparam [7:0] ADDRESS_SCRATCH         = 8'h01;
    localparam [7:0] ADDRESS_LINES_IN        = 8'h02;
    localparam [7:0] ADDRESS_LINES_OUT       = 8'h03;
    localparam [7:0] ADDRESS_CORRECTED       = 8'h04;
    localparam [7:0] ADDRESS_UNCORRECTABLE   = 8'h05;
    localparam [7:0] ADDRESS_DROPPED         = 8'h06;
    localparam [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h07;
    localparam [7:0] ADDRESS_PARITY_ERRORS   = 8'h08;
    localparam [7:0] ADDRESS_STALL_CYCLES    = 8'h09;
    localparam [7:0] ADDRESS_WAITING         = 8'h0A;

    reg [31:0] scratch;
    reg [31:0] lines_in;
    reg [31:0] lines_out;
    reg [31:0] corrected;
    reg [31:0] uncorrectable;
    reg [31:0] dropped;
    reg [31:0] protocol_error_count;
    reg [31:0] parity_error_count;
    reg [31:0] stall_cycles;

    // SATURATING ADDITION
    // The error and stall counters stop at all ones instead of wrapping
    // (release 1.3.1). An addend of up to three is cut to the room left, so
    // that a count never passes all ones.
    localparam [31:0] COUNT_MAX = 32'hFFFF_FFFF;

    function [31:0] saturating_add;
        input [31:0] count;
        input [1:0]  addend;
        reg   [32:0] sum;
        begin
            sum = {1'b0, count} + {31'd0, addend};
            saturating_add = sum[32] ? COUNT_MAX : sum[31:0];
        end
    endfunction

    // COUNTERS
    // LINES_IN and LINES_OUT wrap, because software reads them as differences.
    always @(posedge clk) begin
        if (!reset_n) begin
            scratch <= 32'd0;
            lines_in <= 32'd0;
            lines_out <= 32'd0;
            corrected <= 32'd0;
            uncorrectable <= 32'd0;
            dropped <= 32'd0;
            protocol_error_count <= 32'd0;
            parity_error_count <= 32'd0;
            stall_cycles <= 32'd0;
        end else begin
            if (register_valid && register_write && register_address == ADDRESS_SCRATCH)
                scratch <= register_write_data;
            lines_in <= lines_in + {31'd0, line_sent};
            lines_out <= lines_out + {31'd0, line_filled};
            corrected <= saturating_add(corrected, corrected_words);
            uncorrectable <= saturating_add(uncorrectable, uncorrectable_words);
            dropped <= saturating_add(dropped, {1'b0, line_dropped});
            protocol_error_count <= saturating_add(protocol_error_count, protocol_errors);
            parity_error_count <= saturating_add(parity_error_count, {1'b0, parity_error});
            // STALL_CYCLES runs while a line is held and none is released.
            if (!any_waiting || line_released)
                stall_cycles <= 32'd0;
            else
                stall_cycles <= saturating_add(stall_cycles, 2'd1);
        end
    end

    // READ SELECT
    // Writes to read-only registers are ignored and complete as mapped.
    assign register_unmapped = register_address > ADDRESS_WAITING;

    always @(*) begin
        case (register_address)
            ADDRESS_ID:              register_read_data = ID;
            ADDRESS_SCRATCH:         register_read_data = scratch;
            ADDRESS_LINES_IN:        register_read_data = lines_in;
            ADDRESS_LINES_OUT:       register_read_data = lines_out;
            ADDRESS_CORRECTED:       register_read_data = corrected;
            ADDRESS_UNCORRECTABLE:   register_read_data = uncorrectable;
            ADDRESS_DROPPED:         register_read_data = dropped;
            ADDRESS_PROTOCOL_ERRORS: register_read_data = protocol_error_count;
            ADDRESS_PARITY_ERRORS:   register_read_data = parity_error_count;
            ADDRESS_STALL_CYCLES:    register_read_data = stall_cycles;
            ADDRESS_WAITING:         register_read_data = {25'd0, held_lines};
            default:                 register_read_data = 32'd0;
        endcase
    end

endmodule
