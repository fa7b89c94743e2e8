// Simulation model of the kit's 64 x 64 two-port register file, with the pins of its abstract.

module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [5:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [63:0] wdata_in,
    input  wire [5:0]  waddr_in,
    input  wire        wen_in,
    input  wire        wclk,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // READ ERROR HOOK
    // A word whose bits 47:14 hold TRAP_ADDRESS reads out with bit 0 inverted. In the header
    // macro these bits are the line address, so a test can damage one header word from the
    // slice ports. The hook is plain logic, not a plusarg, because the mutant check of sign-off
    // synthesizes this model into its netlist, where no plusarg can be read.
    localparam [33:0] TRAP_ADDRESS = 34'h3_DEAD_0BAD;

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
            if (memory[raddr_in][47:14] == TRAP_ADDRESS)
                rdata_out[0] <= ~memory[raddr_in][0];
        end
    end

endmodule
