// ============================================================================
// tsa_apb_bridge.v : APB slave with request-acknowledge crossing to clk
// ============================================================================

module tsa_apb_bridge (
    // APB side
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:2] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    // core side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         cmd_valid,
    output wire        cmd_write,
    output wire [9:0]  cmd_addr,
    output wire [31:0] cmd_wdata,
    input  wire        rsp_valid,
    input  wire        rsp_error,
    input  wire [31:0] rsp_rdata,
    output reg         core_armed
);

    // ------------------------------------------------------------------------
    // Handshake signals
    // ------------------------------------------------------------------------

    // The synchronizers have no reset. Each keeps sampling while its own
    // side is in reset, so the first value seen after release is a real
    // sample of the other side and not a reset value.
    reg  request;
    reg  acknowledge;
    reg  unarmed_seen;
    wire request_sync;
    wire acknowledge_sync;
    wire armed_sync;
    wire unarmed_seen_sync;

    tsa_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_sync)
    );

    tsa_sync2 u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    tsa_sync2 u_armed_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_armed),
        .q     (armed_sync)
    );

    tsa_sync2 u_unarmed_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (unarmed_seen),
        .q     (unarmed_seen_sync)
    );

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    localparam [1:0] APB_IDLE = 2'd0;
    localparam [1:0] APB_WAIT = 2'd1;
    localparam [1:0] APB_DONE = 2'd2;

    reg  [1:0]  apb_state;
    reg         apb_armed;
    reg         hold_write;
    reg  [9:0]  hold_addr;
    reg  [31:0] hold_wdata;

    wire        start;
    wire        refuse;
    wire        answer;
    wire        abort;
    wire        hold_clk;
    wire        read_clk;

    // A request is raised only from a finished handshake, and after its own
    // reset this side is armed only once it has sampled the acknowledge low.
    // While the core side is unarmed a transfer ends with PSLVERR.
    assign start  = (apb_state == APB_IDLE) & apb_psel & apb_armed & armed_sync & ~request & ~acknowledge_sync;
    assign refuse = (apb_state == APB_IDLE) & apb_psel & apb_penable & ~armed_sync;
    assign answer = (apb_state == APB_WAIT) & acknowledge_sync;
    assign abort  = (apb_state == APB_WAIT) & ~acknowledge_sync & ~armed_sync;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_state   <= APB_IDLE;
            apb_armed   <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            if (!acknowledge_sync)
                apb_armed <= 1'b1;
            case (apb_state)
                APB_IDLE: begin
                    if (start) begin
                        apb_state <= APB_WAIT;
                    end else if (refuse) begin
                        apb_state   <= APB_DONE;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end
                end
                APB_WAIT: begin
                    if (answer) begin
                        apb_state   <= APB_DONE;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= rsp_error;
                    end else if (abort) begin
                        apb_state   <= APB_DONE;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end
                end
                default: begin
                    apb_state   <= APB_IDLE;
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                end
            endcase
        end
    end

    // The request has no reset and only falls once the core side has
    // answered or is seen unarmed. An APB reset therefore never shortens a
    // request that the core side may already be serving.
    always @(posedge pclk) begin
        if (start)
            request <= 1'b1;
        else if (acknowledge_sync | ~armed_sync)
            request <= 1'b0;
    end

    // Unarmed state seen here, returned to the core side. It rises on the
    // edge that drops the request, and no request is raised while it is
    // high. Like the request it has no reset, so an APB reset leaves the
    // core side's arming alone.
    always @(posedge pclk)
        unarmed_seen <= ~armed_sync;

    // Transfer held for the core side, stable while the request is up
    tsa_clock_gate u_hold_gate (
        .clk         (pclk),
        .rst_n       (1'b1),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_write <= apb_pwrite;
        hold_addr  <= apb_paddr[11:2];
        hold_wdata <= apb_pwdata;
    end

    assign cmd_write = hold_write;
    assign cmd_addr  = hold_addr;
    assign cmd_wdata = hold_wdata;

    // Read data, taken from the core side's held response
    tsa_clock_gate u_read_gate (
        .clk         (pclk),
        .rst_n       (apb_rst_n),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            apb_prdata <= 32'b0;
        else
            apb_prdata <= rsp_rdata;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // After its own reset the core side arms only once the APB side has
    // seen it unarmed and the request is low. A reset shorter than the APB
    // side's view of it can end before a request raised in that view has
    // arrived here, so a low request alone does not show that it was dropped.
    // Both must also hold for 12 edges, because after a second short reset
    // the flag can still stand from the first one while a request raised
    // in between is on its way.
    localparam [3:0] ARM_EDGES = 4'd11;

    reg  [3:0] arm_count;
    reg        core_busy;
    wire       arm_ready;
    wire       issue;

    assign arm_ready = unarmed_seen_sync & ~request_sync;
    assign issue     = core_armed & request_sync & ~core_busy & ~acknowledge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            arm_count <= 4'd0;
        else if (!arm_ready)
            arm_count <= 4'd0;
        else if (arm_count != ARM_EDGES)
            arm_count <= arm_count + 4'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_armed  <= 1'b0;
            core_busy   <= 1'b0;
            cmd_valid   <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (arm_ready & (arm_count == ARM_EDGES))
                core_armed <= 1'b1;
            cmd_valid <= issue;
            if (issue)
                core_busy <= 1'b1;
            else if (rsp_valid)
                core_busy <= 1'b0;
            if (core_busy & rsp_valid)
                acknowledge <= 1'b1;
            else if (!request_sync)
                acknowledge <= 1'b0;
        end
    end

endmodule
