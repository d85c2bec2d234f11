// ============================================================================
// tsa_config.v : register decode, partition config bus, top counters
// ============================================================================

module tsa_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // commands from the APB bridge
    input  wire         cmd_valid,
    input  wire         cmd_write,
    input  wire [9:0]   cmd_addr,
    input  wire [31:0]  cmd_wdata,
    output reg          rsp_valid,
    output reg          rsp_error,
    output reg  [31:0]  rsp_rdata,
    input  wire         core_armed,

    // shared partition configuration bus
    output reg          cfg_valid,
    output reg          cfg_write,
    output reg          cfg_bcast,
    output reg  [1:0]   cfg_part,
    output reg  [6:0]   cfg_addr,
    output reg  [2:0]   cfg_wdata,
    input  wire [127:0] cfg_rdata,
    input  wire [3:0]   cfg_ack,

    // counter events
    input  wire [3:0]   frag_sent,
    input  wire [3:0]   check_error,
    input  wire [3:0]   grant
);

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    localparam [31:0] ID_VALUE = 32'h5453_4101;

    wire [2:0] region;
    wire [6:0] word;
    wire       top_access;
    wire       partition_access;
    wire       broadcast_write;
    wire       bad_access;
    wire       cfg_issue;
    wire       immediate;

    assign region           = cmd_addr[9:7];
    assign word             = cmd_addr[6:0];
    assign top_access       = (region == 3'd0);
    assign partition_access = (region >= 3'd1) & (region <= 3'd4);
    assign broadcast_write  = (region == 3'd5) & cmd_write;
    assign bad_access       = (region >= 3'd6) | ((region == 3'd5) & ~cmd_write);
    assign cfg_issue        = cmd_valid & (partition_access | broadcast_write);
    assign immediate        = cmd_valid & (top_access | bad_access);

    // ------------------------------------------------------------------------
    // Partition configuration bus
    // ------------------------------------------------------------------------

    wire       cfg_clk;
    wire [1:0] part_index;

    assign part_index = region[1:0] - 2'd1;

    tsa_clock_gate u_cfg_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (cfg_issue),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    // Only write data bits 2:0 are sent, because the 3-bit map entries are
    // the only writable registers, here and in the partitions.
    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write <= 1'b0;
            cfg_bcast <= 1'b0;
            cfg_part  <= 2'b0;
            cfg_addr  <= 7'b0;
            cfg_wdata <= 3'b0;
        end else begin
            cfg_write <= cmd_write;
            cfg_bcast <= broadcast_write;
            cfg_part  <= part_index;
            cfg_addr  <= word;
            cfg_wdata <= cmd_wdata[2:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_valid <= 1'b0;
        else
            cfg_valid <= cfg_issue;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg  [3:0]   frag_event;
    reg  [3:0]   error_event;
    reg  [3:0]   grant_event;

    wire [127:0] frag_count;
    wire [127:0] error_count;
    wire [31:0]  grant_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frag_event  <= 4'b0;
            error_event <= 4'b0;
            grant_event <= 4'b0;
        end else begin
            frag_event  <= frag_sent;
            error_event <= check_error;
            grant_event <= grant;
        end
    end

    genvar egress;

    generate
        for (egress = 0; egress < 4; egress = egress + 1) begin : g_egress
            reg  [31:0] frags;
            reg  [31:0] errors;
            wire        frags_clk;
            wire        errors_clk;

            tsa_clock_gate u_frags_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (frag_event[egress]),
                .test_enable (scan_en),
                .gated_clk   (frags_clk)
            );

            tsa_clock_gate u_errors_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (error_event[egress]),
                .test_enable (scan_en),
                .gated_clk   (errors_clk)
            );

            always @(posedge frags_clk or negedge rst_n) begin
                if (!rst_n)
                    frags <= 32'b0;
                else
                    frags <= frags + 32'd1;
            end

            always @(posedge errors_clk or negedge rst_n) begin
                if (!rst_n)
                    errors <= 32'b0;
                else
                    errors <= errors + 32'd1;
            end

            assign frag_count[32 * egress +: 32]  = frags;
            assign error_count[32 * egress +: 32] = errors;
        end
    endgenerate

    // Several grants can share one edge, one per destination
    reg  [31:0] grants;
    wire [2:0]  grant_sum;
    wire        grants_clk;

    assign grant_sum = {2'b0, grant_event[0]} + {2'b0, grant_event[1]} + {2'b0, grant_event[2]} + {2'b0, grant_event[3]};

    tsa_clock_gate u_grants_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (|grant_event),
        .test_enable (scan_en),
        .gated_clk   (grants_clk)
    );

    always @(posedge grants_clk or negedge rst_n) begin
        if (!rst_n)
            grants <= 32'b0;
        else
            grants <= grants + {29'b0, grant_sum};
    end

    assign grant_count = grants;

    // ------------------------------------------------------------------------
    // Top register read
    // ------------------------------------------------------------------------

    reg [31:0] top_value;

    always @* begin
        top_value = 32'b0;
        case (word)
            7'h00:   top_value = ID_VALUE;
            7'h01:   top_value = {31'b0, core_armed};
            7'h04:   top_value = frag_count[31:0];
            7'h05:   top_value = frag_count[63:32];
            7'h06:   top_value = frag_count[95:64];
            7'h07:   top_value = frag_count[127:96];
            7'h08:   top_value = error_count[31:0];
            7'h09:   top_value = error_count[63:32];
            7'h0A:   top_value = error_count[95:64];
            7'h0B:   top_value = error_count[127:96];
            7'h0C:   top_value = grant_count;
            default: top_value = 32'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // Partitions drive zero read data unless they acknowledge, and no top
    // read is issued while a partition access is open, so both sources are
    // simply ORed into the held response.
    wire        any_ack;
    wire [31:0] partition_rdata;
    wire [31:0] top_rdata;
    wire        capture;
    wire        rsp_clk;

    assign any_ack         = |cfg_ack;
    assign partition_rdata = cfg_rdata[31:0] | cfg_rdata[63:32] | cfg_rdata[95:64] | cfg_rdata[127:96];
    assign top_rdata       = (cmd_valid & top_access & ~cmd_write) ? top_value : 32'b0;
    assign capture         = immediate | any_ack;

    tsa_clock_gate u_rsp_gate (
        .clk         (clk),
        .rst_n       (1'b1),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (rsp_clk)
    );

    // The held response has no reset. A core reset can fall after the
    // acknowledge has left for the APB side, which must still read the data.
    always @(posedge rsp_clk) begin
        rsp_rdata <= partition_rdata | top_rdata;
        rsp_error <= cmd_valid & bad_access;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= capture;
    end

endmodule
