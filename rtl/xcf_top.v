// Top level of the forwarder: eight partitions, the crossbar and the cluster-wide state.

`include "xcf_defines.vh"

module xcf_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         slice0_in_valid,
    output wire         slice0_in_ready,
    input  wire [127:0] slice0_in_data,
    input  wire [15:0]  slice0_in_check,
    input  wire [11:0]  slice0_in_header,
    input  wire [1:0]   slice0_in_beat,
    input  wire [2:0]   slice0_in_dest,
    output wire         slice0_out_valid,
    input  wire         slice0_out_ready,
    output wire [127:0] slice0_out_data,
    output wire [15:0]  slice0_out_check,
    output wire [11:0]  slice0_out_header,
    output wire [1:0]   slice0_out_beat,
    input  wire         slice1_in_valid,
    output wire         slice1_in_ready,
    input  wire [127:0] slice1_in_data,
    input  wire [15:0]  slice1_in_check,
    input  wire [11:0]  slice1_in_header,
    input  wire [1:0]   slice1_in_beat,
    input  wire [2:0]   slice1_in_dest,
    output wire         slice1_out_valid,
    input  wire         slice1_out_ready,
    output wire [127:0] slice1_out_data,
    output wire [15:0]  slice1_out_check,
    output wire [11:0]  slice1_out_header,
    output wire [1:0]   slice1_out_beat,
    input  wire         slice2_in_valid,
    output wire         slice2_in_ready,
    input  wire [127:0] slice2_in_data,
    input  wire [15:0]  slice2_in_check,
    input  wire [11:0]  slice2_in_header,
    input  wire [1:0]   slice2_in_beat,
    input  wire [2:0]   slice2_in_dest,
    output wire         slice2_out_valid,
    input  wire         slice2_out_ready,
    output wire [127:0] slice2_out_data,
    output wire [15:0]  slice2_out_check,
    output wire [11:0]  slice2_out_header,
    output wire [1:0]   slice2_out_beat,
    input  wire         slice3_in_valid,
    output wire         slice3_in_ready,
    input  wire [127:0] slice3_in_data,
    input  wire [15:0]  slice3_in_check,
    input  wire [11:0]  slice3_in_header,
    input  wire [1:0]   slice3_in_beat,
    input  wire [2:0]   slice3_in_dest,
    output wire         slice3_out_valid,
    input  wire         slice3_out_ready,
    output wire [127:0] slice3_out_data,
    output wire [15:0]  slice3_out_check,
    output wire [11:0]  slice3_out_header,
    output wire [1:0]   slice3_out_beat,
    input  wire         slice4_in_valid,
    output wire         slice4_in_ready,
    input  wire [127:0] slice4_in_data,
    input  wire [15:0]  slice4_in_check,
    input  wire [11:0]  slice4_in_header,
    input  wire [1:0]   slice4_in_beat,
    input  wire [2:0]   slice4_in_dest,
    output wire         slice4_out_valid,
    input  wire         slice4_out_ready,
    output wire [127:0] slice4_out_data,
    output wire [15:0]  slice4_out_check,
    output wire [11:0]  slice4_out_header,
    output wire [1:0]   slice4_out_beat,
    input  wire         slice5_in_valid,
    output wire         slice5_in_ready,
    input  wire [127:0] slice5_in_data,
    input  wire [15:0]  slice5_in_check,
    input  wire [11:0]  slice5_in_header,
    input  wire [1:0]   slice5_in_beat,
    input  wire [2:0]   slice5_in_dest,
    output wire         slice5_out_valid,
    input  wire         slice5_out_ready,
    output wire [127:0] slice5_out_data,
    output wire [15:0]  slice5_out_check,
    output wire [11:0]  slice5_out_header,
    output wire [1:0]   slice5_out_beat,
    input  wire         slice6_in_valid,
    output wire         slice6_in_ready,
    input  wire [127:0] slice6_in_data,
    input  wire [15:0]  slice6_in_check,
    input  wire [11:0]  slice6_in_header,
    input  wire [1:0]   slice6_in_beat,
    input  wire [2:0]   slice6_in_dest,
    output wire         slice6_out_valid,
    input  wire         slice6_out_ready,
    output wire [127:0] slice6_out_data,
    output wire [15:0]  slice6_out_check,
    output wire [11:0]  slice6_out_header,
    output wire [1:0]   slice6_out_beat,
    input  wire         slice7_in_valid,
    output wire         slice7_in_ready,
    input  wire [127:0] slice7_in_data,
    input  wire [15:0]  slice7_in_check,
    input  wire [11:0]  slice7_in_header,
    input  wire [1:0]   slice7_in_beat,
    input  wire [2:0]   slice7_in_dest,
    output wire         slice7_out_valid,
    input  wire         slice7_out_ready,
    output wire [127:0] slice7_out_data,
    output wire [15:0]  slice7_out_check,
    output wire [11:0]  slice7_out_header,
    output wire [1:0]   slice7_out_beat,
    input  wire         hub_open_valid,
    output wire         hub_open_ready,
    input  wire [4:0]   hub_open_copy,
    input  wire [11:0]  hub_open_lines,
    output wire         hub_done_valid,
    input  wire         hub_done_ready,
    output wire [4:0]   hub_done_copy,
    output wire         hub_done_error,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,
    input  wire         scan_en,
    input  wire         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [8:0]   scan_in,    // joined to the chains in layout
    // verilator lint_on UNUSEDSIGNAL
    output wire [8:0]   scan_out
);

    localparam OPEN_COPIES = `XCF_OPEN_COPIES;

    // RESETS
    wire [7:0] partition_rst_n;
    wire [7:0] partition_ring_rst_n;
    wire       crossbar_rst_n;
    wire       credit_rst_n;
    wire       tracker_rst_n;
    wire       tracker_early_rst_n;
    wire       register_rst_n;
    wire       node_ring_rst_n;

    xcf_reset_control u_reset_control (
        .clk                  (clk),
        .ring_clk             (ring_clk),
        .rst_n                (rst_n),
        .ring_rst_n           (ring_rst_n),
        .scan_mode            (scan_mode),
        .partition_rst_n      (partition_rst_n),
        .partition_ring_rst_n (partition_ring_rst_n),
        .crossbar_rst_n       (crossbar_rst_n),
        .credit_rst_n         (credit_rst_n),
        .tracker_rst_n        (tracker_rst_n),
        .tracker_early_rst_n  (tracker_early_rst_n),
        .register_rst_n       (register_rst_n),
        .node_ring_rst_n      (node_ring_rst_n)
    );

    // PARTITION BUSES
    wire [7:0]    xbar_out_valid;
    wire [23:0]   xbar_out_dest;
    wire [1247:0] xbar_out_data;
    wire [7:0]    xbar_out_credit;
    wire [7:0]    xbar_in_valid;
    wire [23:0]   xbar_in_source;
    wire [1247:0] xbar_in_data;
    wire [7:0]    retire_valid;
    wire [23:0]   retire_source;
    wire [39:0]   retire_copy;
    wire [7:0]    retire_drop;
    wire [7:0]    retire_error;
    wire          clear_valid;
    wire [4:0]    clear_copy;

    // RING
    // The top's node is hop 0, followed by partitions 0 to 7.
    wire [7:0]  node_ring_data;
    wire        node_ring_valid;
    wire [63:0] partition_ring_data;
    wire [7:0]  partition_ring_valid;

    // PARTITIONS
    // Scan chains are stitched in layout, so scan_in is tied off and scan_out left open here.
    // verilator lint_off PINCONNECTEMPTY
    xcf_partition u_partition_0 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[0]),
        .ring_rst_n       (partition_ring_rst_n[0]),
        .slice_in_valid   (slice0_in_valid),
        .slice_in_ready   (slice0_in_ready),
        .slice_in_data    (slice0_in_data),
        .slice_in_check   (slice0_in_check),
        .slice_in_header  (slice0_in_header),
        .slice_in_beat    (slice0_in_beat),
        .slice_in_dest    (slice0_in_dest),
        .slice_out_valid  (slice0_out_valid),
        .slice_out_ready  (slice0_out_ready),
        .slice_out_data   (slice0_out_data),
        .slice_out_check  (slice0_out_check),
        .slice_out_header (slice0_out_header),
        .slice_out_beat   (slice0_out_beat),
        .xbar_out_valid   (xbar_out_valid[0]),
        .xbar_out_dest    (xbar_out_dest[2:0]),
        .xbar_out_data    (xbar_out_data[155:0]),
        .xbar_out_credit  (xbar_out_credit[0]),
        .xbar_in_valid    (xbar_in_valid[0]),
        .xbar_in_source   (xbar_in_source[2:0]),
        .xbar_in_data     (xbar_in_data[155:0]),
        .retire_valid     (retire_valid[0]),
        .retire_source    (retire_source[2:0]),
        .retire_copy      (retire_copy[4:0]),
        .retire_drop      (retire_drop[0]),
        .retire_error     (retire_error[0]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (node_ring_data),
        .ring_in_valid    (node_ring_valid),
        .ring_out_data    (partition_ring_data[7:0]),
        .ring_out_valid   (partition_ring_valid[0]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_1 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[1]),
        .ring_rst_n       (partition_ring_rst_n[1]),
        .slice_in_valid   (slice1_in_valid),
        .slice_in_ready   (slice1_in_ready),
        .slice_in_data    (slice1_in_data),
        .slice_in_check   (slice1_in_check),
        .slice_in_header  (slice1_in_header),
        .slice_in_beat    (slice1_in_beat),
        .slice_in_dest    (slice1_in_dest),
        .slice_out_valid  (slice1_out_valid),
        .slice_out_ready  (slice1_out_ready),
        .slice_out_data   (slice1_out_data),
        .slice_out_check  (slice1_out_check),
        .slice_out_header (slice1_out_header),
        .slice_out_beat   (slice1_out_beat),
        .xbar_out_valid   (xbar_out_valid[1]),
        .xbar_out_dest    (xbar_out_dest[5:3]),
        .xbar_out_data    (xbar_out_data[311:156]),
        .xbar_out_credit  (xbar_out_credit[1]),
        .xbar_in_valid    (xbar_in_valid[1]),
        .xbar_in_source   (xbar_in_source[5:3]),
        .xbar_in_data     (xbar_in_data[311:156]),
        .retire_valid     (retire_valid[1]),
        .retire_source    (retire_source[5:3]),
        .retire_copy      (retire_copy[9:5]),
        .retire_drop      (retire_drop[1]),
        .retire_error     (retire_error[1]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[7:0]),
        .ring_in_valid    (partition_ring_valid[0]),
        .ring_out_data    (partition_ring_data[15:8]),
        .ring_out_valid   (partition_ring_valid[1]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_2 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[2]),
        .ring_rst_n       (partition_ring_rst_n[2]),
        .slice_in_valid   (slice2_in_valid),
        .slice_in_ready   (slice2_in_ready),
        .slice_in_data    (slice2_in_data),
        .slice_in_check   (slice2_in_check),
        .slice_in_header  (slice2_in_header),
        .slice_in_beat    (slice2_in_beat),
        .slice_in_dest    (slice2_in_dest),
        .slice_out_valid  (slice2_out_valid),
        .slice_out_ready  (slice2_out_ready),
        .slice_out_data   (slice2_out_data),
        .slice_out_check  (slice2_out_check),
        .slice_out_header (slice2_out_header),
        .slice_out_beat   (slice2_out_beat),
        .xbar_out_valid   (xbar_out_valid[2]),
        .xbar_out_dest    (xbar_out_dest[8:6]),
        .xbar_out_data    (xbar_out_data[467:312]),
        .xbar_out_credit  (xbar_out_credit[2]),
        .xbar_in_valid    (xbar_in_valid[2]),
        .xbar_in_source   (xbar_in_source[8:6]),
        .xbar_in_data     (xbar_in_data[467:312]),
        .retire_valid     (retire_valid[2]),
        .retire_source    (retire_source[8:6]),
        .retire_copy      (retire_copy[14:10]),
        .retire_drop      (retire_drop[2]),
        .retire_error     (retire_error[2]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[15:8]),
        .ring_in_valid    (partition_ring_valid[1]),
        .ring_out_data    (partition_ring_data[23:16]),
        .ring_out_valid   (partition_ring_valid[2]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_3 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[3]),
        .ring_rst_n       (partition_ring_rst_n[3]),
        .slice_in_valid   (slice3_in_valid),
        .slice_in_ready   (slice3_in_ready),
        .slice_in_data    (slice3_in_data),
        .slice_in_check   (slice3_in_check),
        .slice_in_header  (slice3_in_header),
        .slice_in_beat    (slice3_in_beat),
        .slice_in_dest    (slice3_in_dest),
        .slice_out_valid  (slice3_out_valid),
        .slice_out_ready  (slice3_out_ready),
        .slice_out_data   (slice3_out_data),
        .slice_out_check  (slice3_out_check),
        .slice_out_header (slice3_out_header),
        .slice_out_beat   (slice3_out_beat),
        .xbar_out_valid   (xbar_out_valid[3]),
        .xbar_out_dest    (xbar_out_dest[11:9]),
        .xbar_out_data    (xbar_out_data[623:468]),
        .xbar_out_credit  (xbar_out_credit[3]),
        .xbar_in_valid    (xbar_in_valid[3]),
        .xbar_in_source   (xbar_in_source[11:9]),
        .xbar_in_data     (xbar_in_data[623:468]),
        .retire_valid     (retire_valid[3]),
        .retire_source    (retire_source[11:9]),
        .retire_copy      (retire_copy[19:15]),
        .retire_drop      (retire_drop[3]),
        .retire_error     (retire_error[3]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[23:16]),
        .ring_in_valid    (partition_ring_valid[2]),
        .ring_out_data    (partition_ring_data[31:24]),
        .ring_out_valid   (partition_ring_valid[3]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_4 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[4]),
        .ring_rst_n       (partition_ring_rst_n[4]),
        .slice_in_valid   (slice4_in_valid),
        .slice_in_ready   (slice4_in_ready),
        .slice_in_data    (slice4_in_data),
        .slice_in_check   (slice4_in_check),
        .slice_in_header  (slice4_in_header),
        .slice_in_beat    (slice4_in_beat),
        .slice_in_dest    (slice4_in_dest),
        .slice_out_valid  (slice4_out_valid),
        .slice_out_ready  (slice4_out_ready),
        .slice_out_data   (slice4_out_data),
        .slice_out_check  (slice4_out_check),
        .slice_out_header (slice4_out_header),
        .slice_out_beat   (slice4_out_beat),
        .xbar_out_valid   (xbar_out_valid[4]),
        .xbar_out_dest    (xbar_out_dest[14:12]),
        .xbar_out_data    (xbar_out_data[779:624]),
        .xbar_out_credit  (xbar_out_credit[4]),
        .xbar_in_valid    (xbar_in_valid[4]),
        .xbar_in_source   (xbar_in_source[14:12]),
        .xbar_in_data     (xbar_in_data[779:624]),
        .retire_valid     (retire_valid[4]),
        .retire_source    (retire_source[14:12]),
        .retire_copy      (retire_copy[24:20]),
        .retire_drop      (retire_drop[4]),
        .retire_error     (retire_error[4]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[31:24]),
        .ring_in_valid    (partition_ring_valid[3]),
        .ring_out_data    (partition_ring_data[39:32]),
        .ring_out_valid   (partition_ring_valid[4]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_5 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[5]),
        .ring_rst_n       (partition_ring_rst_n[5]),
        .slice_in_valid   (slice5_in_valid),
        .slice_in_ready   (slice5_in_ready),
        .slice_in_data    (slice5_in_data),
        .slice_in_check   (slice5_in_check),
        .slice_in_header  (slice5_in_header),
        .slice_in_beat    (slice5_in_beat),
        .slice_in_dest    (slice5_in_dest),
        .slice_out_valid  (slice5_out_valid),
        .slice_out_ready  (slice5_out_ready),
        .slice_out_data   (slice5_out_data),
        .slice_out_check  (slice5_out_check),
        .slice_out_header (slice5_out_header),
        .slice_out_beat   (slice5_out_beat),
        .xbar_out_valid   (xbar_out_valid[5]),
        .xbar_out_dest    (xbar_out_dest[17:15]),
        .xbar_out_data    (xbar_out_data[935:780]),
        .xbar_out_credit  (xbar_out_credit[5]),
        .xbar_in_valid    (xbar_in_valid[5]),
        .xbar_in_source   (xbar_in_source[17:15]),
        .xbar_in_data     (xbar_in_data[935:780]),
        .retire_valid     (retire_valid[5]),
        .retire_source    (retire_source[17:15]),
        .retire_copy      (retire_copy[29:25]),
        .retire_drop      (retire_drop[5]),
        .retire_error     (retire_error[5]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[39:32]),
        .ring_in_valid    (partition_ring_valid[4]),
        .ring_out_data    (partition_ring_data[47:40]),
        .ring_out_valid   (partition_ring_valid[5]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_6 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[6]),
        .ring_rst_n       (partition_ring_rst_n[6]),
        .slice_in_valid   (slice6_in_valid),
        .slice_in_ready   (slice6_in_ready),
        .slice_in_data    (slice6_in_data),
        .slice_in_check   (slice6_in_check),
        .slice_in_header  (slice6_in_header),
        .slice_in_beat    (slice6_in_beat),
        .slice_in_dest    (slice6_in_dest),
        .slice_out_valid  (slice6_out_valid),
        .slice_out_ready  (slice6_out_ready),
        .slice_out_data   (slice6_out_data),
        .slice_out_check  (slice6_out_check),
        .slice_out_header (slice6_out_header),
        .slice_out_beat   (slice6_out_beat),
        .xbar_out_valid   (xbar_out_valid[6]),
        .xbar_out_dest    (xbar_out_dest[20:18]),
        .xbar_out_data    (xbar_out_data[1091:936]),
        .xbar_out_credit  (xbar_out_credit[6]),
        .xbar_in_valid    (xbar_in_valid[6]),
        .xbar_in_source   (xbar_in_source[20:18]),
        .xbar_in_data     (xbar_in_data[1091:936]),
        .retire_valid     (retire_valid[6]),
        .retire_source    (retire_source[20:18]),
        .retire_copy      (retire_copy[34:30]),
        .retire_drop      (retire_drop[6]),
        .retire_error     (retire_error[6]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[47:40]),
        .ring_in_valid    (partition_ring_valid[5]),
        .ring_out_data    (partition_ring_data[55:48]),
        .ring_out_valid   (partition_ring_valid[6]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    xcf_partition u_partition_7 (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .rst_n            (partition_rst_n[7]),
        .ring_rst_n       (partition_ring_rst_n[7]),
        .slice_in_valid   (slice7_in_valid),
        .slice_in_ready   (slice7_in_ready),
        .slice_in_data    (slice7_in_data),
        .slice_in_check   (slice7_in_check),
        .slice_in_header  (slice7_in_header),
        .slice_in_beat    (slice7_in_beat),
        .slice_in_dest    (slice7_in_dest),
        .slice_out_valid  (slice7_out_valid),
        .slice_out_ready  (slice7_out_ready),
        .slice_out_data   (slice7_out_data),
        .slice_out_check  (slice7_out_check),
        .slice_out_header (slice7_out_header),
        .slice_out_beat   (slice7_out_beat),
        .xbar_out_valid   (xbar_out_valid[7]),
        .xbar_out_dest    (xbar_out_dest[23:21]),
        .xbar_out_data    (xbar_out_data[1247:1092]),
        .xbar_out_credit  (xbar_out_credit[7]),
        .xbar_in_valid    (xbar_in_valid[7]),
        .xbar_in_source   (xbar_in_source[23:21]),
        .xbar_in_data     (xbar_in_data[1247:1092]),
        .retire_valid     (retire_valid[7]),
        .retire_source    (retire_source[23:21]),
        .retire_copy      (retire_copy[39:35]),
        .retire_drop      (retire_drop[7]),
        .retire_error     (retire_error[7]),
        .clear_valid      (clear_valid),
        .clear_copy       (clear_copy),
        .ring_in_data     (partition_ring_data[55:48]),
        .ring_in_valid    (partition_ring_valid[6]),
        .ring_out_data    (partition_ring_data[63:56]),
        .ring_out_valid   (partition_ring_valid[7]),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'b0000),
        .scan_out         ()
    );

    // verilator lint_on PINCONNECTEMPTY

    assign ring_out_data = partition_ring_data[63:56];
    assign ring_out_valid = partition_ring_valid[7];

    // CROSSBAR
    wire [63:0] line_credit;
    wire [63:0] line_take;

    xcf_crossbar u_crossbar (
        .clk             (clk),
        .rst_n           (crossbar_rst_n),
        .scan_en         (scan_en),
        .xbar_out_valid  (xbar_out_valid),
        .xbar_out_dest   (xbar_out_dest),
        .xbar_out_data   (xbar_out_data),
        .xbar_out_credit (xbar_out_credit),
        .line_credit     (line_credit),
        .line_take       (line_take),
        .xbar_in_valid   (xbar_in_valid),
        .xbar_in_source  (xbar_in_source),
        .xbar_in_data    (xbar_in_data)
    );

    // RETIRE REGISTER
    // The far partitions' retires take most of a cycle to reach the spine, so
    // they are registered here before the credit and count logic sees them.
    reg [7:0]  retire_valid_q;
    reg [23:0] retire_source_q;
    reg [39:0] retire_copy_q;
    reg [7:0]  retire_drop_q;
    reg [7:0]  retire_error_q;

    always @(posedge clk) begin
        if (!credit_rst_n)
            retire_valid_q <= 8'd0;
        else
            retire_valid_q <= retire_valid;
        retire_source_q <= retire_source;
        retire_copy_q <= retire_copy;
        retire_drop_q <= retire_drop;
        retire_error_q <= retire_error;
    end

    // CREDIT POOLS
    xcf_credit_pools u_credit_pools (
        .clk           (clk),
        .rst_n         (credit_rst_n),
        .line_take     (line_take),
        .retire_valid  (retire_valid_q),
        .retire_source (retire_source_q),
        .line_credit   (line_credit)
    );

    // COMPLETION TRACKER
    wire                   copy_opened;
    wire                   open_rejected;
    wire                   copy_reported;
    wire                   copy_failed;
    wire [OPEN_COPIES-1:0] open_mask;

    xcf_completion_tracker #(
        .OPEN_COPIES (OPEN_COPIES)
    ) u_completion_tracker (
        .clk            (clk),
        .rst_n          (tracker_rst_n),
        .rst_early_n    (tracker_early_rst_n),
        .scan_en        (scan_en),
        .hub_open_valid (hub_open_valid),
        .hub_open_ready (hub_open_ready),
        .hub_open_copy  (hub_open_copy),
        .hub_open_lines (hub_open_lines),
        .hub_done_valid (hub_done_valid),
        .hub_done_ready (hub_done_ready),
        .hub_done_copy  (hub_done_copy),
        .hub_done_error (hub_done_error),
        .retire_valid   (retire_valid_q),
        .retire_copy    (retire_copy_q),
        .retire_drop    (retire_drop_q),
        .retire_error   (retire_error_q),
        .clear_valid    (clear_valid),
        .clear_copy     (clear_copy),
        .copy_opened    (copy_opened),
        .open_rejected  (open_rejected),
        .copy_reported  (copy_reported),
        .copy_failed    (copy_failed),
        .open_mask      (open_mask)
    );

    // TOP NODE AND REGISTERS
    wire        register_valid;
    wire        register_write;
    wire [7:0]  register_address;
    wire [31:0] register_write_data;
    wire [31:0] register_read_data;
    wire        register_unmapped;

    xcf_ring_node u_ring_node (
        .clk                 (clk),
        .rst_n               (register_rst_n),
        .ring_clk            (ring_clk),
        .ring_rst_n          (node_ring_rst_n),
        .ring_in_data        (ring_in_data),
        .ring_in_valid       (ring_in_valid),
        .ring_out_data       (node_ring_data),
        .ring_out_valid      (node_ring_valid),
        .register_valid      (register_valid),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .register_unmapped   (register_unmapped)
    );

    xcf_top_registers #(
        .OPEN_COPIES (OPEN_COPIES)
    ) u_top_registers (
        .clk                 (clk),
        .rst_n               (register_rst_n),
        .register_valid      (register_valid),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .register_unmapped   (register_unmapped),
        .copy_opened         (copy_opened),
        .open_rejected       (open_rejected),
        .copy_reported       (copy_reported),
        .copy_failed         (copy_failed),
        .open_mask           (open_mask)
    );

    // SCAN
    assign scan_out = 9'd0;

endmodule
