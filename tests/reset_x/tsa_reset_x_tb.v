// ============================================================================
// tsa_reset_x_tb.v : no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps

module tsa_reset_x_tb;

    reg clk     = 1'b0;
    reg pclk    = 1'b0;
    reg rst_n   = 1'b1;
    reg presetn = 1'b1;

    wire [3:0]   ig_ready;
    wire [3:0]   eg_valid;
    wire [63:0]  eg_data [0:3];
    wire [127:0] snap_out;
    wire [19:0]  scan_out;
    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;

    // Every input at a known level, as after power-up at the pins
    canary_tsa dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (20'd0),
        .scan_out    (scan_out),
        .ig0_data    (64'd0),
        .ig0_valid   (1'b0),
        .ig0_ready   (ig_ready[0]),
        .ig1_data    (64'd0),
        .ig1_valid   (1'b0),
        .ig1_ready   (ig_ready[1]),
        .ig2_data    (64'd0),
        .ig2_valid   (1'b0),
        .ig2_ready   (ig_ready[2]),
        .ig3_data    (64'd0),
        .ig3_valid   (1'b0),
        .ig3_ready   (ig_ready[3]),
        .eg0_data    (eg_data[0]),
        .eg0_valid   (eg_valid[0]),
        .eg1_data    (eg_data[1]),
        .eg1_valid   (eg_valid[1]),
        .eg2_data    (eg_data[2]),
        .eg2_valid   (eg_valid[2]),
        .eg3_data    (eg_data[3]),
        .eg3_valid   (eg_valid[3]),
        .snap_in     (128'd0),
        .snap_out    (snap_out),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (prdata),
        .apb_pready  (pready),
        .apb_pslverr (pslverr)
    );

    always #4.3475 clk = ~clk;

    initial begin
        #3.1;
        forever #10 pclk = ~pclk;
    end

    // ========================================================================
    // Check
    // ========================================================================

    // The control outputs are the handshakes of every port. scan_out is a
    // test output: in functional mode it shows the last register of each
    // chain, and on the final netlist a chain may end on a data register
    // without a functional reset (the configuration response, the snapshot
    // stages), so its unknown bits are counted and printed, not judged.
    wire [9:0] control = {ig_ready, eg_valid, pready, pslverr};

    integer scan_unknowns = 0;
    reg [19:0] scan_unknown_bits = 20'd0;

    reg     judging  = 1'b0;
    integer unknowns = 0;

    task check;
        input [8*8-1:0] clock_name;
        begin
            if (judging && ^scan_out === 1'bx) begin
                scan_unknowns = scan_unknowns + 1;
                scan_unknown_bits = scan_unknown_bits | (scan_out ^ scan_out);
            end
            if (judging && ^control === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 5)
                    $display("%0.1f ns, %0s edge: unknown control output, ig_ready %b eg_valid %b pready %b pslverr %b scan_out %b",
                             $realtime, clock_name, ig_ready, eg_valid, pready, pslverr, scan_out);
            end
        end
    endtask

    always @(posedge clk)
        check("clk");

    always @(posedge pclk)
        check("pclk");

    // ========================================================================
    // Sequence
    // ========================================================================

    // With +inject=no_reset the resets stay released, so that the check
    // must fail
    initial begin
        #1;
        if (!$test$plusargs("inject=no_reset")) begin
            rst_n   = 1'b0;
            presetn = 1'b0;
        end
        repeat (4) @(posedge pclk);
        judging = 1'b1;
        repeat (6) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(posedge clk);
        if (scan_unknowns != 0)
            $display("note: scan_out unknown at %0d edges, bits %b (x marks a chain that ends on a register without reset)",
                     scan_unknowns, scan_unknown_bits);
        if (unknowns == 0)
            $display("RESET_X PASS");
        else
            $display("RESET_X FAIL: %0d edges with an unknown control output", unknowns);
        $finish;
    end

endmodule
