// Two-port 128 x 64 register file, the kit macro behind a wrapper.

module xcf_ram_128x64 (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,        // registered in the macro, held while read_enable is low

    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    // Each port's clock runs only in the cycles that use the port: the
    // macro's clock pins draw their energy at every edge, whatever the
    // enables. A read that is gated off keeps the last read word, as the
    // macro does with read_enable low, and a write that is gated off writes
    // nothing. The enables stay on the macro's pins as well.
    wire read_clk;
    wire write_clk;

    xcf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    xcf_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .rclk      (read_clk),
        .wdata_in  (write_data),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wclk      (write_clk),
        .wmask_in  (write_mask)
    );

endmodule
