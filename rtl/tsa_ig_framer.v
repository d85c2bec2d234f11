// ============================================================================
// tsa_ig_framer.v : fragment framing, room check and CRC check
// ============================================================================
module tsa_ig_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        head_valid,
    input  wire [63:0] head_data,
    input  wire        head_header,
    input  wire        head_mapped,
    input  wire [1:0]  head_dest,
    output wire        pop,
    input  wire [35:0] free_words,
    input  wire [3:0]  descriptor_room,
    output wire        write_valid,
    output wire        write_first,
    output reg  [31:0] fragment_slice,
    output reg  [6:0]  fragment_count,
    output reg  [1:0]  fragment_dest,
    output reg         event_reserve,
    output reg         event_cancel,
    output reg         event_commit,
    output reg         event_map_drop,
    output reg         event_crc_drop,
    output reg         event_hunt_drop
);

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] CHECK   = 2'd1;
    localparam [1:0] PAYLOAD = 2'd2;
    localparam [1:0] TRAILER = 2'd3;

    reg [1:0]  state;
    reg [6:0]  remaining;
    reg [31:0] crc;
    reg        fragment_mapped;
    reg        in_step;
    reg        after_upper_zero;
    reg        after_strong;
    reg        qualified_drawn;
    reg        qualified_failed;
    reg        qualified_weak;
    reg [15:0] draw_lfsr;

    wire in_hunt    = state == HUNT;
    wire in_check   = state == CHECK;
    wire in_payload = state == PAYLOAD;
    wire in_trailer = state == TRAILER;

    // ------------------------------------------------------------------------
    // Room check
    // ------------------------------------------------------------------------
    // The header is taken from the skid buffer without a check. The first
    // payload word waits at the head until the queue has room for the whole
    // payload and a descriptor, so the check starts from registers only.
    wire [8:0] free_at_dest = free_words[9 * fragment_dest +: 9];
    wire       room_words   = free_at_dest >= {2'b00, fragment_count};
    wire       room         = ~fragment_mapped | (room_words & descriptor_room[fragment_dest]);

    // ------------------------------------------------------------------------
    // Word handling
    // ------------------------------------------------------------------------
    wire head_upper_zero = head_data[63:32] == 32'd0;
    wire qualified_busy;
    wire qualified_trailer;
    wire qualified_pass;
    wire plain_busy;
    wire plain_trailer;
    wire plain_pass;
    wire checker_pass = qualified_pass | plain_pass;

    // Out of step, a failing trailer that reads as a header stays at the
    // head for one cycle and is then taken by the hunt. The failed
    // fragment's rewind thus acts before the header registers change. In
    // step, the boundaries hold and the failing word is the trailer.
    wire trailer_good = head_data == {32'd0, ~crc};
    wire trailer_hold = head_valid & in_trailer & ~trailer_good & head_header & ~checker_pass & ~in_step;

    assign pop = head_valid & (~in_check | room) & ~trailer_hold;

    // A passing checker trailer shows that the framer has locked onto a
    // payload word. The framer then drops its fragment on that word, and the
    // word is neither written nor taken as a header.
    wire realign      = pop & checker_pass;
    wire in_fragment  = in_check | in_payload;
    wire trailer_pop  = pop & in_trailer;
    wire trailer_done = trailer_pop | trailer_hold;
    wire trailer_bad  = trailer_done & ~trailer_good;
    wire header_pop   = pop & in_hunt & ~realign & head_header;
    wire drop_pop     = pop & in_hunt & ~header_pop;
    wire payload_pop  = pop & in_fragment & ~realign;
    wire abandon      = pop & in_fragment & realign;
    wire last_payload = remaining == 7'd1;

    assign write_valid = payload_pop & fragment_mapped;
    assign write_first = payload_pop & in_check & fragment_mapped;

    // ------------------------------------------------------------------------
    // CRC engines
    // ------------------------------------------------------------------------
    // The update is linear, so the data term is shared by the framer and the
    // checkers and each adds only the term of its own state.
    wire [31:0] crc_seed = in_hunt ? 32'hFFFFFFFF : crc;
    wire [31:0] data_term;
    wire [31:0] crc_term;

    tsa_ig_crc32 #(
        .USE_STATE (0)
    ) u_crc_data (
        .crc_in  (32'd0),
        .data    (head_data),
        .crc_out (data_term)
    );

    tsa_ig_crc32 #(
        .USE_DATA (0)
    ) u_crc_state (
        .crc_in  (crc_seed),
        .data    (64'd0),
        .crc_out (crc_term)
    );

    wire [31:0] crc_next = crc_term ^ data_term;

    // ------------------------------------------------------------------------
    // Checkers
    // ------------------------------------------------------------------------
    // Out of step, every header-like word that the framer takes as payload is
    // a candidate boundary. A true header follows a trailer, whose bits 63:32
    // are zero, so a candidate after such a word goes to the free qualified
    // checker, which after a failing trailer takes one only on a draw of one
    // in two until it takes one. Bits 31:16 of a trailer are its CRC's upper
    // half and seldom zero, as they are in small payload values, so a strong
    // candidate, after a word with bits 31:16 not zero, replaces a weak one
    // that the qualified checker holds. The plain checker takes any
    // candidate, also one that the qualified checker takes, on a draw of one
    // in 64, so that no payload keeps it off the true boundary for long.
    // Both are freed when a trailer of the framer or of a checker passes.
    function [15:0] lfsr_step7;
        input [15:0] value;
        integer step;
        begin
            lfsr_step7 = value;
            for (step = 0; step < 7; step = step + 1)
                lfsr_step7 = {lfsr_step7[14:0], lfsr_step7[15] ^ lfsr_step7[13] ^ lfsr_step7[12] ^ lfsr_step7[10]};
        end
    endfunction

    wire candidate       = payload_pop & head_header & ~in_step;
    wire qualified_open  = candidate & after_upper_zero & (~qualified_busy | qualified_trailer);
    wire qualified_swap  = candidate & after_upper_zero & after_strong & qualified_busy & ~qualified_trailer
                           & qualified_weak;
    wire take_qualified  = (qualified_open & (~qualified_drawn | draw_lfsr[6])) | qualified_swap;
    wire plain_coin      = draw_lfsr[5:0] == 6'd0;
    wire take_plain      = candidate & (~plain_busy | plain_trailer) & plain_coin;
    wire checker_clear   = (trailer_pop & trailer_good) | realign;
    wire qualified_fail  = pop & qualified_trailer & ~qualified_pass;

    // In step both checkers are free and take nothing, so their word inputs
    // are held at zero there and their logic stays still while the stream
    // flows.
    wire [31:0] checker_low  = head_data[31:0] & {32{~in_step}};
    wire [31:0] checker_term = data_term & {32{~in_step}};

    tsa_ig_checker u_qualified (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .pop             (pop),
        .take            (take_qualified),
        .clear           (checker_clear),
        .head_low        (checker_low),
        .head_upper_zero (head_upper_zero),
        .data_term       (checker_term),
        .busy            (qualified_busy),
        .trailer         (qualified_trailer),
        .pass            (qualified_pass)
    );

    tsa_ig_checker u_plain (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .pop             (pop),
        .take            (take_plain),
        .clear           (checker_clear),
        .head_low        (checker_low),
        .head_upper_zero (head_upper_zero),
        .data_term       (checker_term),
        .busy            (plain_busy),
        .trailer         (plain_trailer),
        .pass            (plain_pass)
    );

    // Out of step, the shift register moves seven places on every word, so
    // that each word's draws have bits of their own.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_step          <= 1'b0;
            after_upper_zero <= 1'b1;
            after_strong     <= 1'b1;
            qualified_drawn  <= 1'b0;
            qualified_failed <= 1'b0;
            qualified_weak   <= 1'b0;
            draw_lfsr        <= 16'hACE1;
        end else begin
            if (checker_clear)
                in_step <= 1'b1;
            else if (trailer_bad | drop_pop)
                in_step <= 1'b0;

            if (pop) begin
                after_upper_zero <= head_upper_zero;
                after_strong     <= head_data[31:16] != 16'd0;
            end

            if (take_qualified)
                qualified_weak <= ~after_strong;

            if (pop & ~in_step)
                draw_lfsr <= lfsr_step7(draw_lfsr);

            // The qualified checker draws from its second failing trailer on
            // strong candidates since the checkers were last freed, so that
            // one CRC error leaves no draw behind
            if (checker_clear | take_qualified)
                qualified_drawn <= 1'b0;
            else if (qualified_fail & ~qualified_weak & qualified_failed)
                qualified_drawn <= 1'b1;

            if (checker_clear)
                qualified_failed <= 1'b0;
            else if (qualified_fail & ~qualified_weak)
                qualified_failed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Fragment header fields
    // ------------------------------------------------------------------------
    wire header_clk;

    tsa_clock_gate u_header_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (header_pop),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            fragment_slice  <= 32'd0;
            fragment_count  <= 7'd0;
            fragment_dest   <= 2'd0;
            fragment_mapped <= 1'b0;
        end else begin
            fragment_slice  <= head_data[63:32];
            fragment_count  <= head_data[6:0];
            fragment_dest   <= head_dest;
            fragment_mapped <= head_mapped;
        end
    end

    // ------------------------------------------------------------------------
    // State, CRC register and events
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= HUNT;
            remaining       <= 7'd0;
            crc             <= 32'd0;
            event_reserve   <= 1'b0;
            event_cancel    <= 1'b0;
            event_commit    <= 1'b0;
            event_map_drop  <= 1'b0;
            event_crc_drop  <= 1'b0;
            event_hunt_drop <= 1'b0;
        end else begin
            event_reserve   <= write_first;
            event_cancel    <= (trailer_bad | (abandon & in_payload)) & fragment_mapped;
            event_commit    <= trailer_pop & trailer_good & fragment_mapped;
            event_map_drop  <= trailer_pop & trailer_good & ~fragment_mapped;
            event_crc_drop  <= trailer_bad | abandon;
            event_hunt_drop <= drop_pop;

            if (pop)
                crc <= crc_next;

            if (header_pop)
                remaining <= head_data[6:0];
            else if (payload_pop)
                remaining <= remaining - 7'd1;

            case (state)
                HUNT: begin
                    if (header_pop)
                        state <= CHECK;
                end
                CHECK: begin
                    if (abandon)
                        state <= HUNT;
                    else if (payload_pop)
                        state <= last_payload ? TRAILER : PAYLOAD;
                end
                PAYLOAD: begin
                    if (abandon)
                        state <= HUNT;
                    else if (payload_pop & last_payload)
                        state <= TRAILER;
                end
                TRAILER: begin
                    if (trailer_done)
                        state <= HUNT;
                end
            endcase
        end
    end

endmodule
