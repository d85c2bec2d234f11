// ============================================================================
// canary_tsa.v : Canary-TSA time-slice aggregation switch, top level
// ============================================================================

module canary_tsa (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,

    input  wire [63:0]  ig0_data,
    input  wire         ig0_valid,
    output wire         ig0_ready,

    input  wire [63:0]  ig1_data,
    input  wire         ig1_valid,
    output wire         ig1_ready,

    input  wire [63:0]  ig2_data,
    input  wire         ig2_valid,
    output wire         ig2_ready,

    input  wire [63:0]  ig3_data,
    input  wire         ig3_valid,
    output wire         ig3_ready,

    output wire [63:0]  eg0_data,
    output wire         eg0_valid,

    output wire [63:0]  eg1_data,
    output wire         eg1_valid,

    output wire [63:0]  eg2_data,
    output wire         eg2_valid,

    output wire [63:0]  eg3_data,
    output wire         eg3_valid,

    input  wire [127:0] snap_in,
    output wire [127:0] snap_out,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    // ------------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------------

    wire [3:0]   partition_rst_n;
    wire         top_rst_n;
    wire         apb_rst_n;

    wire [3:0]   ig_valid;
    wire [255:0] ig_data;
    wire [3:0]   ig_ready;

    wire [3:0]   req_valid;
    wire [7:0]   req_dest;
    wire [127:0] req_slice;
    wire [27:0]  req_words;

    wire [3:0]   gnt_valid;
    wire [7:0]   gnt_dest;
    wire [3:0]   gnt_delay;

    wire [3:0]   hdr_valid;
    wire [127:0] hdr_slice;
    wire [27:0]  hdr_words;
    wire [7:0]   hdr_src;

    wire [255:0] dat_data;
    wire [3:0]   dat_valid;
    wire [3:0]   dat_first;
    wire [3:0]   dat_last;
    wire [7:0]   dat_dest;
    wire [7:0]   dat_src;
    wire [3:0]   dat_parity;

    wire [255:0] bus_data;
    wire [3:0]   bus_valid;
    wire [3:0]   bus_first;
    wire [3:0]   bus_last;
    wire [7:0]   bus_dest;
    wire [7:0]   bus_src;
    wire [3:0]   bus_parity;

    wire [255:0] eg_data;
    wire [3:0]   eg_valid;
    wire [3:0]   frag_sent;
    wire [3:0]   check_error;

    wire         cmd_valid;
    wire         cmd_write;
    wire [9:0]   cmd_addr;
    wire [31:0]  cmd_wdata;
    wire         rsp_valid;
    wire         rsp_error;
    wire [31:0]  rsp_rdata;
    wire         core_armed;

    wire         cfg_valid;
    wire         cfg_write;
    wire         cfg_bcast;
    wire [1:0]   cfg_part;
    wire [6:0]   cfg_addr;
    wire [2:0]   cfg_wdata;
    wire [127:0] cfg_rdata;
    wire [3:0]   cfg_ack;

    // ------------------------------------------------------------------------
    // Port bundles
    // ------------------------------------------------------------------------

    assign ig_valid = {ig3_valid, ig2_valid, ig1_valid, ig0_valid};
    assign ig_data  = {ig3_data, ig2_data, ig1_data, ig0_data};

    assign ig0_ready = ig_ready[0];
    assign ig1_ready = ig_ready[1];
    assign ig2_ready = ig_ready[2];
    assign ig3_ready = ig_ready[3];

    assign eg0_data  = eg_data[63:0];
    assign eg1_data  = eg_data[127:64];
    assign eg2_data  = eg_data[191:128];
    assign eg3_data  = eg_data[255:192];
    assign eg0_valid = eg_valid[0];
    assign eg1_valid = eg_valid[1];
    assign eg2_valid = eg_valid[2];
    assign eg3_valid = eg_valid[3];

    // The top's own chains, scan_in[19:16] to scan_out[19:16], are stitched
    // by the flow.
    assign scan_out[19:16] = 4'b0000;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    tsa_reset_dist u_reset_dist (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .test_mode       (test_mode),
        .partition_rst_n (partition_rst_n),
        .top_rst_n       (top_rst_n),
        .apb_rst_n       (apb_rst_n)
    );

    // ------------------------------------------------------------------------
    // Ingress partitions
    // ------------------------------------------------------------------------

    tsa_ingress u_ingress0 (
        .clk        (clk),
        .rst_n      (partition_rst_n[0]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0]),
        .port_id    (2'd0),
        .ig_data    (ig_data[63:0]),
        .ig_valid   (ig_valid[0]),
        .ig_ready   (ig_ready[0]),
        .req_valid  (req_valid[0]),
        .req_dest   (req_dest[1:0]),
        .req_slice  (req_slice[31:0]),
        .req_words  (req_words[6:0]),
        .gnt_valid  (gnt_valid[0]),
        .gnt_dest   (gnt_dest[1:0]),
        .gnt_delay  (gnt_delay[0]),
        .dat_data   (dat_data[63:0]),
        .dat_valid  (dat_valid[0]),
        .dat_first  (dat_first[0]),
        .dat_last   (dat_last[0]),
        .dat_dest   (dat_dest[1:0]),
        .dat_src    (dat_src[1:0]),
        .dat_parity (dat_parity[0]),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_bcast  (cfg_bcast),
        .cfg_part   (cfg_part),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[31:0]),
        .cfg_ack    (cfg_ack[0])
    );

    tsa_ingress u_ingress1 (
        .clk        (clk),
        .rst_n      (partition_rst_n[1]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .port_id    (2'd1),
        .ig_data    (ig_data[127:64]),
        .ig_valid   (ig_valid[1]),
        .ig_ready   (ig_ready[1]),
        .req_valid  (req_valid[1]),
        .req_dest   (req_dest[3:2]),
        .req_slice  (req_slice[63:32]),
        .req_words  (req_words[13:7]),
        .gnt_valid  (gnt_valid[1]),
        .gnt_dest   (gnt_dest[3:2]),
        .gnt_delay  (gnt_delay[1]),
        .dat_data   (dat_data[127:64]),
        .dat_valid  (dat_valid[1]),
        .dat_first  (dat_first[1]),
        .dat_last   (dat_last[1]),
        .dat_dest   (dat_dest[3:2]),
        .dat_src    (dat_src[3:2]),
        .dat_parity (dat_parity[1]),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_bcast  (cfg_bcast),
        .cfg_part   (cfg_part),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[63:32]),
        .cfg_ack    (cfg_ack[1])
    );

    tsa_ingress u_ingress2 (
        .clk        (clk),
        .rst_n      (partition_rst_n[2]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .port_id    (2'd2),
        .ig_data    (ig_data[191:128]),
        .ig_valid   (ig_valid[2]),
        .ig_ready   (ig_ready[2]),
        .req_valid  (req_valid[2]),
        .req_dest   (req_dest[5:4]),
        .req_slice  (req_slice[95:64]),
        .req_words  (req_words[20:14]),
        .gnt_valid  (gnt_valid[2]),
        .gnt_dest   (gnt_dest[5:4]),
        .gnt_delay  (gnt_delay[2]),
        .dat_data   (dat_data[191:128]),
        .dat_valid  (dat_valid[2]),
        .dat_first  (dat_first[2]),
        .dat_last   (dat_last[2]),
        .dat_dest   (dat_dest[5:4]),
        .dat_src    (dat_src[5:4]),
        .dat_parity (dat_parity[2]),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_bcast  (cfg_bcast),
        .cfg_part   (cfg_part),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[95:64]),
        .cfg_ack    (cfg_ack[2])
    );

    tsa_ingress u_ingress3 (
        .clk        (clk),
        .rst_n      (partition_rst_n[3]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .port_id    (2'd3),
        .ig_data    (ig_data[255:192]),
        .ig_valid   (ig_valid[3]),
        .ig_ready   (ig_ready[3]),
        .req_valid  (req_valid[3]),
        .req_dest   (req_dest[7:6]),
        .req_slice  (req_slice[127:96]),
        .req_words  (req_words[27:21]),
        .gnt_valid  (gnt_valid[3]),
        .gnt_dest   (gnt_dest[7:6]),
        .gnt_delay  (gnt_delay[3]),
        .dat_data   (dat_data[255:192]),
        .dat_valid  (dat_valid[3]),
        .dat_first  (dat_first[3]),
        .dat_last   (dat_last[3]),
        .dat_dest   (dat_dest[7:6]),
        .dat_src    (dat_src[7:6]),
        .dat_parity (dat_parity[3]),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_bcast  (cfg_bcast),
        .cfg_part   (cfg_part),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[127:96]),
        .cfg_ack    (cfg_ack[3])
    );

    // ------------------------------------------------------------------------
    // Matcher
    // ------------------------------------------------------------------------

    tsa_matcher u_matcher (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .scan_en   (scan_en),
        .req_valid (req_valid),
        .req_dest  (req_dest),
        .req_slice (req_slice),
        .req_words (req_words),
        .gnt_valid (gnt_valid),
        .gnt_dest  (gnt_dest),
        .gnt_delay (gnt_delay),
        .hdr_valid (hdr_valid),
        .hdr_slice (hdr_slice),
        .hdr_words (hdr_words),
        .hdr_src   (hdr_src)
    );

    // ------------------------------------------------------------------------
    // Crossbar and egress units
    // ------------------------------------------------------------------------

    tsa_crossbar u_crossbar (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .in_data    (dat_data),
        .in_valid   (dat_valid),
        .in_first   (dat_first),
        .in_last    (dat_last),
        .in_dest    (dat_dest),
        .in_src     (dat_src),
        .in_parity  (dat_parity),
        .out_data   (bus_data),
        .out_valid  (bus_valid),
        .out_first  (bus_first),
        .out_last   (bus_last),
        .out_dest   (bus_dest),
        .out_src    (bus_src),
        .out_parity (bus_parity)
    );

    tsa_egress u_egress0 (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .egress_id   (2'd0),
        .hdr_valid   (hdr_valid[0]),
        .hdr_slice   (hdr_slice[31:0]),
        .hdr_words   (hdr_words[6:0]),
        .hdr_src     (hdr_src[1:0]),
        .bus_data    (bus_data[63:0]),
        .bus_valid   (bus_valid[0]),
        .bus_first   (bus_first[0]),
        .bus_last    (bus_last[0]),
        .bus_dest    (bus_dest[1:0]),
        .bus_src     (bus_src[1:0]),
        .bus_parity  (bus_parity[0]),
        .eg_data     (eg_data[63:0]),
        .eg_valid    (eg_valid[0]),
        .frag_sent   (frag_sent[0]),
        .check_error (check_error[0])
    );

    tsa_egress u_egress1 (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .egress_id   (2'd1),
        .hdr_valid   (hdr_valid[1]),
        .hdr_slice   (hdr_slice[63:32]),
        .hdr_words   (hdr_words[13:7]),
        .hdr_src     (hdr_src[3:2]),
        .bus_data    (bus_data[127:64]),
        .bus_valid   (bus_valid[1]),
        .bus_first   (bus_first[1]),
        .bus_last    (bus_last[1]),
        .bus_dest    (bus_dest[3:2]),
        .bus_src     (bus_src[3:2]),
        .bus_parity  (bus_parity[1]),
        .eg_data     (eg_data[127:64]),
        .eg_valid    (eg_valid[1]),
        .frag_sent   (frag_sent[1]),
        .check_error (check_error[1])
    );

    tsa_egress u_egress2 (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .egress_id   (2'd2),
        .hdr_valid   (hdr_valid[2]),
        .hdr_slice   (hdr_slice[95:64]),
        .hdr_words   (hdr_words[20:14]),
        .hdr_src     (hdr_src[5:4]),
        .bus_data    (bus_data[191:128]),
        .bus_valid   (bus_valid[2]),
        .bus_first   (bus_first[2]),
        .bus_last    (bus_last[2]),
        .bus_dest    (bus_dest[5:4]),
        .bus_src     (bus_src[5:4]),
        .bus_parity  (bus_parity[2]),
        .eg_data     (eg_data[191:128]),
        .eg_valid    (eg_valid[2]),
        .frag_sent   (frag_sent[2]),
        .check_error (check_error[2])
    );

    tsa_egress u_egress3 (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .egress_id   (2'd3),
        .hdr_valid   (hdr_valid[3]),
        .hdr_slice   (hdr_slice[127:96]),
        .hdr_words   (hdr_words[27:21]),
        .hdr_src     (hdr_src[7:6]),
        .bus_data    (bus_data[255:192]),
        .bus_valid   (bus_valid[3]),
        .bus_first   (bus_first[3]),
        .bus_last    (bus_last[3]),
        .bus_dest    (bus_dest[7:6]),
        .bus_src     (bus_src[7:6]),
        .bus_parity  (bus_parity[3]),
        .eg_data     (eg_data[255:192]),
        .eg_valid    (eg_valid[3]),
        .frag_sent   (frag_sent[3]),
        .check_error (check_error[3])
    );

    // ------------------------------------------------------------------------
    // Snapshot bus
    // ------------------------------------------------------------------------

    tsa_snapshot u_snapshot (
        .clk      (clk),
        .snap_in  (snap_in),
        .snap_out (snap_out)
    );

    // ------------------------------------------------------------------------
    // APB access
    // ------------------------------------------------------------------------

    tsa_apb_bridge u_apb_bridge (
        .pclk        (pclk),
        .apb_rst_n   (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr[11:2]),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_write   (cmd_write),
        .cmd_addr    (cmd_addr),
        .cmd_wdata   (cmd_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_error   (rsp_error),
        .rsp_rdata   (rsp_rdata),
        .core_armed  (core_armed)
    );

    tsa_config u_config (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_write   (cmd_write),
        .cmd_addr    (cmd_addr),
        .cmd_wdata   (cmd_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_error   (rsp_error),
        .rsp_rdata   (rsp_rdata),
        .core_armed  (core_armed),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_bcast   (cfg_bcast),
        .cfg_part    (cfg_part),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .cfg_ack     (cfg_ack),
        .frag_sent   (frag_sent),
        .check_error (check_error),
        .grant       (hdr_valid)
    );

endmodule
