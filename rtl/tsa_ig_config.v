// ============================================================================
// tsa_ig_config.v : configuration slave, counters and register read
// ============================================================================
module tsa_ig_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  port_id,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire        cfg_bcast,
    input  wire [1:0]  cfg_part,
    input  wire [6:0]  cfg_addr,
    input  wire [2:0]  cfg_wdata,
    output reg  [31:0] cfg_rdata,
    output reg         cfg_ack,
    output wire        map_write_enable,
    output wire [5:0]  map_write_index,
    output wire [2:0]  map_write_entry,
    output wire [5:0]  map_read_index,
    input  wire [2:0]  map_read_entry,
    input  wire        event_commit,
    input  wire        event_hunt_drop,
    input  wire        event_map_drop,
    input  wire        event_crc_drop,
    input  wire [35:0] queue_words,
    input  wire [19:0] queue_descriptors
);

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------
    reg        request_valid;
    reg        request_write;
    reg        request_broadcast;
    reg [1:0]  request_partition;
    reg [6:0]  request_address;
    reg [2:0]  request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid     <= 1'b0;
            request_write     <= 1'b0;
            request_broadcast <= 1'b0;
            request_partition <= 2'd0;
            request_address   <= 7'd0;
            request_data      <= 3'd0;
        end else begin
            request_valid     <= cfg_valid;
            request_write     <= cfg_write;
            request_broadcast <= cfg_bcast;
            request_partition <= cfg_part;
            request_address   <= cfg_addr;
            request_data      <= cfg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Decode and table write
    // ------------------------------------------------------------------------
    // A broadcast selects every partition, but only a read addressed to this
    // partition alone returns data.
    wire selected = request_valid & (request_broadcast | request_partition == port_id);

    assign map_write_enable = selected & request_write & ~request_address[6];
    assign map_write_index  = request_address[5:0];
    assign map_write_entry  = request_data;

    reg       ack_pending;
    reg       read_pending;
    reg [6:0] read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_pending  <= 1'b0;
            read_pending <= 1'b0;
            read_address <= 7'd0;
        end else begin
            ack_pending  <= selected;
            read_pending <= selected & ~request_write & ~request_broadcast;
            read_address <= request_address;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    wire [3:0]   count_events = {event_crc_drop, event_map_drop, event_hunt_drop, event_commit};
    wire [127:0] counter_bits;

    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 4; counter_index = counter_index + 1) begin : g_counter
            wire       counter_clk;
            reg [31:0] value;

            tsa_clock_gate u_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (count_events[counter_index]),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= value + 32'd1;
            end

            assign counter_bits[32 * counter_index +: 32] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Queue levels
    // ------------------------------------------------------------------------
    wire [127:0] level_bits;

    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_level
            assign level_bits[32 * dest +: 32] = {11'd0, queue_descriptors[5 * dest +: 5], 7'd0, queue_words[9 * dest +: 9]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    wire [31:0] map_value      = {29'd0, map_read_entry};
    wire [31:0] register_value = read_address[2] ? level_bits[32 * read_address[1:0] +: 32]
                                                 : counter_bits[32 * read_address[1:0] +: 32];
    wire        register_hit   = read_address[5:3] == 3'd0;
    wire [31:0] read_value     = ~read_address[6] ? map_value
                               : register_hit     ? register_value
                               : 32'd0;

    assign map_read_index = read_address[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack   <= ack_pending;
            cfg_rdata <= {32{read_pending}} & read_value;
        end
    end

endmodule
