// ============================================================================
// tsa_ingress.v : ingress partition, one port and its queues
// ============================================================================
module tsa_ingress #(
    parameter DESC_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire [1:0]  port_id,

    input  wire [63:0] ig_data,
    input  wire        ig_valid,
    output wire        ig_ready,

    output wire        req_valid,
    output wire [1:0]  req_dest,
    output wire [31:0] req_slice,
    output wire [6:0]  req_words,

    input  wire        gnt_valid,
    input  wire [1:0]  gnt_dest,
    input  wire        gnt_delay,

    output wire [63:0] dat_data,
    output wire        dat_valid,
    output wire        dat_first,
    output wire        dat_last,
    output wire [1:0]  dat_dest,
    output wire [1:0]  dat_src,
    output wire        dat_parity,

    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire        cfg_bcast,
    input  wire [1:0]  cfg_part,
    input  wire [6:0]  cfg_addr,
    input  wire [2:0]  cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        cfg_ack
);

    // Scan chains are stitched by the flow, and the test-mode reset bypass
    // sits at the top, so scan_in and test_mode have no load here.
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Port number
    // ------------------------------------------------------------------------

    // port_id is a tie at the top. It is registered here so that the parity
    // tree and the config select start from a flop like every other input.
    reg [1:0] port_number;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_number <= 2'b00;
        else
            port_number <= port_id;
    end

    // ------------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------------
    wire [5:0]   lookup_index;
    wire [2:0]   lookup_entry;
    wire         pop;
    wire         head_valid;
    wire [63:0]  head_data;
    wire         head_header;
    wire         head_mapped;
    wire [1:0]   head_dest;

    wire [35:0]  free_words;
    wire [3:0]   descriptor_room;
    wire [35:0]  queue_words;
    wire [19:0]  queue_descriptors;
    wire         write_valid;
    wire         write_first;
    wire [31:0]  fragment_slice;
    wire [6:0]   fragment_count;
    wire [1:0]   fragment_dest;
    wire [7:0]   fragment_start;
    wire         event_reserve;
    wire         event_cancel;
    wire         event_commit;
    wire         event_map_drop;
    wire         event_crc_drop;
    wire         event_hunt_drop;

    wire [1:0]   bank_write_enable;
    wire [8:0]   write_address;
    wire [63:0]  write_data;
    wire [1:0]   bank_read_enable;
    wire [8:0]   read_address;
    wire [63:0]  bank0_read_data;
    wire [63:0]  bank1_read_data;

    wire [3:0]   descriptor_ready;
    wire [187:0] descriptor_head;
    wire [3:0]   descriptor_pop;
    wire [3:0]   word_release;
    wire [31:0]  posted_address;
    wire [27:0]  posted_words;

    wire         map_write_enable;
    wire [5:0]   map_write_index;
    wire [2:0]   map_write_entry;
    wire [5:0]   map_read_index;
    wire [2:0]   map_read_entry;

    // ------------------------------------------------------------------------
    // Receive and framing
    // ------------------------------------------------------------------------
    tsa_ig_receive u_receive (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .ig_data      (ig_data),
        .ig_valid     (ig_valid),
        .ig_ready     (ig_ready),
        .lookup_index (lookup_index),
        .lookup_entry (lookup_entry),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_header  (head_header),
        .head_mapped  (head_mapped),
        .head_dest    (head_dest)
    );

    tsa_ig_map_table u_map_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (map_write_enable),
        .write_index  (map_write_index),
        .write_entry  (map_write_entry),
        .lookup_index (lookup_index),
        .lookup_entry (lookup_entry),
        .read_index   (map_read_index),
        .read_entry   (map_read_entry)
    );

    tsa_ig_framer u_framer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_header     (head_header),
        .head_mapped     (head_mapped),
        .head_dest       (head_dest),
        .pop             (pop),
        .free_words      (free_words),
        .descriptor_room (descriptor_room),
        .write_valid     (write_valid),
        .write_first     (write_first),
        .fragment_slice  (fragment_slice),
        .fragment_count  (fragment_count),
        .fragment_dest   (fragment_dest),
        .event_reserve   (event_reserve),
        .event_cancel    (event_cancel),
        .event_commit    (event_commit),
        .event_map_drop  (event_map_drop),
        .event_crc_drop  (event_crc_drop),
        .event_hunt_drop (event_hunt_drop)
    );

    // ------------------------------------------------------------------------
    // Queue write
    // ------------------------------------------------------------------------
    tsa_ig_queue_write #(
        .DESC_DEPTH (DESC_DEPTH)
    ) u_queue_write (
        .clk               (clk),
        .rst_n             (rst_n),
        .head_data         (head_data),
        .write_valid       (write_valid),
        .write_first       (write_first),
        .fragment_dest     (fragment_dest),
        .fragment_count    (fragment_count),
        .event_reserve     (event_reserve),
        .event_cancel      (event_cancel),
        .word_release      (word_release),
        .descriptor_pop    (descriptor_pop),
        .free_words        (free_words),
        .descriptor_room   (descriptor_room),
        .queue_words       (queue_words),
        .fragment_start    (fragment_start),
        .bank_write_enable (bank_write_enable),
        .write_address     (write_address),
        .write_data        (write_data)
    );

    // ------------------------------------------------------------------------
    // Descriptor FIFOs
    // ------------------------------------------------------------------------
    wire [46:0] push_descriptor = {fragment_slice, fragment_count, fragment_start};

    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_descriptors
            tsa_ig_desc_fifo #(
                .DEPTH (DESC_DEPTH),
                .WIDTH (47)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .push      (event_commit && fragment_dest == dest),
                .push_data (push_descriptor),
                .pop       (descriptor_pop[dest]),
                .head_data (descriptor_head[47 * dest +: 47]),
                .count     (queue_descriptors[5 * dest +: 5])
            );

            assign descriptor_ready[dest] = queue_descriptors[5 * dest +: 5] != 5'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Requests and reads
    // ------------------------------------------------------------------------
    tsa_ig_request u_request (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .descriptor_ready (descriptor_ready),
        .descriptor_head  (descriptor_head),
        .descriptor_pop   (descriptor_pop),
        .req_valid        (req_valid),
        .req_dest         (req_dest),
        .req_slice        (req_slice),
        .req_words        (req_words),
        .posted_address   (posted_address),
        .posted_words     (posted_words)
    );

    tsa_ig_burst_read u_burst_read (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .port_id          (port_number),
        .gnt_valid        (gnt_valid),
        .gnt_dest         (gnt_dest),
        .gnt_delay        (gnt_delay),
        .posted_address   (posted_address),
        .posted_words     (posted_words),
        .descriptor_pop   (descriptor_pop),
        .word_release     (word_release),
        .bank_read_enable (bank_read_enable),
        .read_address     (read_address),
        .bank0_read_data  (bank0_read_data),
        .bank1_read_data  (bank1_read_data),
        .dat_data         (dat_data),
        .dat_valid        (dat_valid),
        .dat_first        (dat_first),
        .dat_last         (dat_last),
        .dat_dest         (dat_dest),
        .dat_src          (dat_src),
        .dat_parity       (dat_parity)
    );

    // ------------------------------------------------------------------------
    // Queue memory
    // ------------------------------------------------------------------------
    // Bank 0 holds destinations 0 and 1, bank 1 holds 2 and 3, and address
    // bit 8 selects the destination inside a bank.
    tsa_sram_2p512x32 u_bank0_low (
        .clk           (clk),
        .write_enable  (bank_write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data[31:0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (read_address),
        .read_data     (bank0_read_data[31:0])
    );

    tsa_sram_2p512x32 u_bank0_high (
        .clk           (clk),
        .write_enable  (bank_write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data[63:32]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (read_address),
        .read_data     (bank0_read_data[63:32])
    );

    tsa_sram_2p512x32 u_bank1_low (
        .clk           (clk),
        .write_enable  (bank_write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data[31:0]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (read_address),
        .read_data     (bank1_read_data[31:0])
    );

    tsa_sram_2p512x32 u_bank1_high (
        .clk           (clk),
        .write_enable  (bank_write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data[63:32]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (read_address),
        .read_data     (bank1_read_data[63:32])
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    tsa_ig_config u_config (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .port_id           (port_number),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_bcast         (cfg_bcast),
        .cfg_part          (cfg_part),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .cfg_ack           (cfg_ack),
        .map_write_enable  (map_write_enable),
        .map_write_index   (map_write_index),
        .map_write_entry   (map_write_entry),
        .map_read_index    (map_read_index),
        .map_read_entry    (map_read_entry),
        .event_commit      (event_commit),
        .event_hunt_drop   (event_hunt_drop),
        .event_map_drop    (event_map_drop),
        .event_crc_drop    (event_crc_drop),
        .queue_words       (queue_words),
        .queue_descriptors (queue_descriptors)
    );

endmodule
