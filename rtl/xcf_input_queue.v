// Four-beat crossbar input queue of one source, with its head always in entry 0.

module xcf_input_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire [2:0]   push_dest,
    input  wire [155:0] push_data,
    input  wire         pop,
    output wire         head_valid,
    output wire         head_first,    // head is beat 0 of a line
    output wire [2:0]   head_dest,
    output wire [155:0] head_data
);

    localparam WIDTH = 159;

    // OCCUPANCY
    reg [3:0] valid;   // thermometer code, entry 0 filled first
    reg [1:0] beat;    // beat index of the head within its line

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 4'b0000;
            beat <= 2'd0;
        end else begin
            if (pop & ~push)
                valid <= {1'b0, valid[3:1]};
            else if (push & ~pop)
                valid <= {valid[2:0], 1'b1};
            if (pop)
                beat <= beat + 2'd1;
        end
    end

    // ENTRY LOADS
    // An entry takes the entry above it on a pop while that one is filled,
    // and the pushed beat otherwise, so its data select is a plain flop.
    // The pop comes late from the arbiters and only picks between two
    // prepared enables.
    wire [3:0] valid_above = {1'b0, valid[3:1]};
    wire [3:0] valid_below = {valid[2:0], 1'b1};
    wire [3:0] load_on_pop = valid_above | ({4{push}} & valid & ~valid_above);
    wire [3:0] load_no_pop = {4{push}} & ~valid & valid_below;
    wire [3:0] load = pop ? load_on_pop : load_no_pop;

    wire [WIDTH-1:0] push_entry = {push_dest, push_data};
    wire [WIDTH-1:0] push_entry_n = ~push_entry;

    // ENTRIES
    wire [3:0] entry_clk;

    xcf_clock_gate u_entry_gate_0 (
        .clk         (clk),
        .enable      (load[0]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[0])
    );

    xcf_clock_gate u_entry_gate_1 (
        .clk         (clk),
        .enable      (load[1]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[1])
    );

    xcf_clock_gate u_entry_gate_2 (
        .clk         (clk),
        .enable      (load[2]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[2])
    );

    xcf_clock_gate u_entry_gate_3 (
        .clk         (clk),
        .enable      (load[3]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[3])
    );

    // Entries 0 and 2 hold the complement of their beat. The flops give only
    // an inverted output, and with alternate entries inverted each shift reads
    // it directly. The selects are written as terms, because synthesis built
    // the choice form on the true values and added two inverters a bit.
    reg [WIDTH-1:0] entry_0_n;
    reg [WIDTH-1:0] entry_1;
    reg [WIDTH-1:0] entry_2_n;
    reg [WIDTH-1:0] entry_3;

    always @(posedge entry_clk[0])
        entry_0_n <= ({WIDTH{valid[1]}} & ~entry_1) | ({WIDTH{~valid[1]}} & push_entry_n);

    always @(posedge entry_clk[1])
        entry_1 <= ({WIDTH{valid[2]}} & ~entry_2_n) | ({WIDTH{~valid[2]}} & push_entry);

    always @(posedge entry_clk[2])
        entry_2_n <= ({WIDTH{valid[3]}} & ~entry_3) | ({WIDTH{~valid[3]}} & push_entry_n);

    always @(posedge entry_clk[3])
        entry_3 <= push_entry;

    // HEAD
    assign head_valid = valid[0];
    assign head_first = (beat == 2'd0);
    assign head_dest = ~entry_0_n[158:156];
    assign head_data = ~entry_0_n[155:0];

endmodule
