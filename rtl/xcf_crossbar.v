// Eight-by-eight line crossbar between the partitions' xbar_out and xbar_in buses.

module xcf_crossbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [7:0]    xbar_out_valid,    // per source partition
    input  wire [23:0]   xbar_out_dest,
    input  wire [1247:0] xbar_out_data,
    output wire [7:0]    xbar_out_credit,
    input  wire [63:0]   line_credit,       // [dest*8+source]
    output wire [63:0]   line_take,         // [dest*8+source]
    output wire [7:0]    xbar_in_valid,     // per destination partition
    output wire [23:0]   xbar_in_source,
    output wire [1247:0] xbar_in_data
);

    localparam DATA_WIDTH = 156;

    genvar source;
    genvar dest;

    // INPUT QUEUES
    wire [7:0]    head_valid;
    wire [7:0]    head_first;
    wire [23:0]   head_dest;
    wire [1247:0] head_data;
    reg  [7:0]    pop;

    generate
        for (source = 0; source < 8; source = source + 1) begin : source_queue
            xcf_input_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (xbar_out_valid[source]),
                .push_dest  (xbar_out_dest[source*3 +: 3]),
                .push_data  (xbar_out_data[source*DATA_WIDTH +: DATA_WIDTH]),
                .pop        (pop[source]),
                .head_valid (head_valid[source]),
                .head_first (head_first[source]),
                .head_dest  (head_dest[source*3 +: 3]),
                .head_data  (head_data[source*DATA_WIDTH +: DATA_WIDTH])
            );
        end
    endgenerate

    // REQUESTS
    wire [63:0] request;

    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : dest_request
            localparam [2:0] DEST = dest;
            for (source = 0; source < 8; source = source + 1) begin : source_request
                assign request[dest*8+source] = head_valid[source] & head_first[source] & (head_dest[source*3 +: 3] == DEST) & line_credit[dest*8+source];
            end
        end
    endgenerate

    // ARBITERS, SELECTS AND OUTPUT REGISTERS
    wire [63:0] select;

    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : dest_port
            wire send;

            xcf_arbiter u_arbiter (
                .clk        (clk),
                .rst_n      (rst_n),
                .request    (request[dest*8 +: 8]),
                .head_valid (head_valid),
                .select     (select[dest*8 +: 8]),
                .line_grant (line_take[dest*8 +: 8]),
                .send       (send)
            );

            wire [7:0] dest_select = select[dest*8 +: 8];

            reg [DATA_WIDTH-1:0] data_next;
            reg [2:0]            source_next;
            integer              index;

            always @(*) begin
                data_next = {DATA_WIDTH{1'b0}};
                source_next = 3'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    data_next = data_next | ({DATA_WIDTH{dest_select[index]}} & head_data[index*DATA_WIDTH +: DATA_WIDTH]);
                    source_next = source_next | ({3{dest_select[index]}} & index[2:0]);
                end
            end

            wire output_clk;

            xcf_clock_gate u_output_gate (
                .clk         (clk),
                .enable      (send),
                .test_enable (scan_en),
                .gated_clk   (output_clk)
            );

            // The output registers hold the complement. The flops' inverted
            // outputs then drive the partition pins without an inverter.
            reg                  valid_q_n;
            reg [2:0]            source_q_n;
            reg [DATA_WIDTH-1:0] data_q_n;

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q_n <= 1'b1;
                else
                    valid_q_n <= ~send;
            end

            always @(posedge output_clk) begin
                source_q_n <= ~source_next;
                data_q_n <= ~data_next;
            end

            assign xbar_in_valid[dest] = ~valid_q_n;
            assign xbar_in_source[dest*3 +: 3] = ~source_q_n;
            assign xbar_in_data[dest*DATA_WIDTH +: DATA_WIDTH] = ~data_q_n;
        end
    endgenerate

    // POPS AND QUEUE CREDITS
    // Every queue entry freed returns one credit on the next edge.
    integer sink;

    always @(*) begin
        pop = 8'd0;
        for (sink = 0; sink < 8; sink = sink + 1)
            pop = pop | select[sink*8 +: 8];
    end

    reg [7:0] queue_credit_n;   // complement, as the output registers

    always @(posedge clk) begin
        if (!rst_n)
            queue_credit_n <= 8'hff;
        else
            queue_credit_n <= ~pop;
    end

    assign xbar_out_credit = ~queue_credit_n;

endmodule
