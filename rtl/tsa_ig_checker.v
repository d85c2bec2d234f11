// ============================================================================
// tsa_ig_checker.v : boundary checker beside the framer
// ============================================================================
module tsa_ig_checker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pop,
    input  wire        take,
    input  wire        clear,
    input  wire [31:0] head_low,
    input  wire        head_upper_zero,
    input  wire [31:0] data_term,
    output reg         busy,
    output wire        trailer,
    output wire        pass
);

    reg [6:0]  remaining;
    reg [31:0] crc;

    // ------------------------------------------------------------------------
    // CRC state terms
    // ------------------------------------------------------------------------
    // A take can replace a running candidate, so the seed is chosen after
    // the XOR tree, since take arrives late behind the room check and pop.
    // The seed's own term is a constant.
    function [31:0] zero_word_update;
        input [31:0] state;
        integer step;
        begin
            zero_word_update = state;
            for (step = 0; step < 64; step = step + 1)
                zero_word_update = (zero_word_update >> 1) ^ (zero_word_update[0] ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    localparam [31:0] SEED_TERM = zero_word_update(32'hFFFFFFFF);

    wire [31:0] state_term;

    tsa_ig_crc32 #(
        .USE_DATA (0)
    ) u_state (
        .crc_in  (crc),
        .data    (64'd0),
        .crc_out (state_term)
    );

    // ------------------------------------------------------------------------
    // Count and trailer
    // ------------------------------------------------------------------------
    assign trailer = busy & (remaining == 7'd0);
    assign pass    = trailer & head_upper_zero & (head_low == ~crc);

    // The registers are clocked only on words that the checker takes or
    // counts. Count and CRC are left stale after the trailer, since the next
    // take loads both.
    wire checker_clk;

    tsa_clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pop & (take | busy)),
        .test_enable (scan_en),
        .gated_clk   (checker_clk)
    );

    always @(posedge checker_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            remaining <= 7'd0;
            crc       <= 32'd0;
        end else begin
            busy      <= take | ~(clear | trailer);
            remaining <= take ? head_low[6:0] : remaining - 7'd1;
            crc       <= (take ? SEED_TERM : state_term) ^ data_term;
        end
    end

endmodule
