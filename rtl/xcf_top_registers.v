// Ring-visible registers of the top node.

module xcf_top_registers #(
    parameter OPEN_COPIES = 16
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   register_valid,
    input  wire                   register_write,
    input  wire [7:0]             register_address,
    input  wire [31:0]            register_write_data,
    output reg  [31:0]            register_read_data,
    output wire                   register_unmapped,
    input  wire                   copy_opened,
    input  wire                   open_rejected,
    input  wire                   copy_reported,
    input  wire                   copy_failed,
    input  wire [OPEN_COPIES-1:0] open_mask
);

    // ADDRESS MAP
    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_SCRATCH = 8'h01;
    localparam [7:0] ADDRESS_COPIES_OPENED = 8'h02;
    localparam [7:0] ADDRESS_COPIES_DONE = 8'h03;
    localparam [7:0] ADDRESS_OPEN_ERRORS = 8'h04;
    localparam [7:0] ADDRESS_OPEN_MASK = 8'h05;
    localparam [7:0] ADDRESS_FAILED_COPIES = 8'h06;
    localparam [31:0] ID_VALUE = 32'h5843_0100;

    // EVENT REGISTER
    // The done events follow hub_done_ready straight from its port, so they
    // are registered before they reach the 32-bit counters.
    reg opened_event;
    reg rejected_event;
    reg reported_event;
    reg failed_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            opened_event <= 1'b0;
            rejected_event <= 1'b0;
            reported_event <= 1'b0;
            failed_event <= 1'b0;
        end else begin
            opened_event <= copy_opened;
            rejected_event <= open_rejected;
            reported_event <= copy_reported;
            failed_event <= copy_failed;
        end
    end

    // REGISTERS
    // OPEN_ERRORS and FAILED_COPIES stop at all ones instead of wrapping
    // (release 1.3.1). COPIES_OPENED and COPIES_DONE wrap, because software
    // reads them as differences.
    localparam [31:0] COUNT_MAX = 32'hFFFF_FFFF;

    reg [31:0] scratch;
    reg [31:0] copies_opened;
    reg [31:0] copies_done;
    reg [31:0] open_errors;
    reg [31:0] failed_copies;

    always @(posedge clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
            copies_opened <= 32'd0;
            copies_done <= 32'd0;
            open_errors <= 32'd0;
            failed_copies <= 32'd0;
        end else begin
            if (register_valid & register_write & (register_address == ADDRESS_SCRATCH))
                scratch <= register_write_data;
            if (opened_event)
                copies_opened <= copies_opened + 32'd1;
            if (reported_event)
                copies_done <= copies_done + 32'd1;
            if (rejected_event && open_errors != COUNT_MAX)
                open_errors <= open_errors + 32'd1;
            if (failed_event && failed_copies != COUNT_MAX)
                failed_copies <= failed_copies + 32'd1;
        end
    end

    // READ SELECT
    always @(*) begin
        case (register_address)
            ADDRESS_ID:            register_read_data = ID_VALUE;
            ADDRESS_SCRATCH:       register_read_data = scratch;
            ADDRESS_COPIES_OPENED: register_read_data = copies_opened;
            ADDRESS_COPIES_DONE:   register_read_data = copies_done;
            ADDRESS_OPEN_ERRORS:   register_read_data = open_errors;
            ADDRESS_OPEN_MASK:     register_read_data = {{(32-OPEN_COPIES){1'b0}}, open_mask};
            ADDRESS_FAILED_COPIES: register_read_data = failed_copies;
            default:               register_read_data = 32'd0;
        endcase
    end

    assign register_unmapped = (register_address > ADDRESS_FAILED_COPIES);

endmodule
