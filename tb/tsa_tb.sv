// ============================================================================
// tsa_tb.sv : self-checking top-level testbench of canary_tsa
// ============================================================================
`timescale 1ns/1ps

module tsa_tb;

  import tsa_tb_pkg::*;

  // Loops carry unroll_disable because the simulator would otherwise copy a
  // loop body, with every function it calls, once per iteration.

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int     HUNT        = 0;
  localparam int     PAYLOAD     = 1;
  localparam int     TRAILER     = 2;
  localparam int     SKIP        = 3;

  localparam int     QUALIFIED   = 0;
  localparam int     PLAIN       = 1;

  localparam longint NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     DEPTH_LIMIT    = 24;
  localparam int     RESERVE_ROUNDS = 8;

  localparam logic [31:0] ID_VALUE = 32'h5453_4101;

  localparam int     REG_FRAG_COUNT  = 'h40;
  localparam int     REG_HUNT_DROP   = 'h41;
  localparam int     REG_MAP_DROP    = 'h42;
  localparam int     REG_CRC_DROP    = 'h43;
  localparam int     REG_QUEUE_LEVEL = 'h44;

  localparam int     TOP_ID        = 'h00;
  localparam int     TOP_STATUS    = 'h01;
  localparam int     TOP_EG_FRAGS  = 'h04;
  localparam int     TOP_EG_ERRORS = 'h08;
  localparam int     TOP_GRANTS    = 'h0C;

  // ==========================================================================
  // Clocks, resets and design ports
  // ==========================================================================

  real clk_period  = 8.695;
  real pclk_period = 20.0;

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b1;
  logic presetn   = 1'b1;
  logic test_mode = 1'b0;

  logic [3:0][63:0] ig_data  = '0;
  logic [3:0]       ig_valid = '0;
  wire  [3:0]       ig_ready;
  wire  [3:0][63:0] eg_data;
  wire  [3:0]       eg_valid;

  logic [127:0] snap_in = '0;
  wire  [127:0] snap_out;
  wire  [19:0]  scan_out;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = 12'd0;
  logic [31:0] pwdata  = 32'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  canary_tsa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .ig0_data    (ig_data[0]),
    .ig0_valid   (ig_valid[0]),
    .ig0_ready   (ig_ready[0]),
    .ig1_data    (ig_data[1]),
    .ig1_valid   (ig_valid[1]),
    .ig1_ready   (ig_ready[1]),
    .ig2_data    (ig_data[2]),
    .ig2_valid   (ig_valid[2]),
    .ig2_ready   (ig_ready[2]),
    .ig3_data    (ig_data[3]),
    .ig3_valid   (ig_valid[3]),
    .ig3_ready   (ig_ready[3]),
    .eg0_data    (eg_data[0]),
    .eg0_valid   (eg_valid[0]),
    .eg1_data    (eg_data[1]),
    .eg1_valid   (eg_valid[1]),
    .eg2_data    (eg_data[2]),
    .eg2_valid   (eg_valid[2]),
    .eg3_data    (eg_data[3]),
    .eg3_valid   (eg_valid[3]),
    .snap_in     (snap_in),
    .snap_out    (snap_out),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock starts off phase, since the two clocks are asynchronous
  initial begin
    #3.1;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] noise_state  = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  // Idle data and snapshot words come from their own sequence, so that the
  // traffic does not depend on the design's timing
  function automatic logic [63:0] noise64();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  // ==========================================================================
  // Errors, watchdog and run state
  // ==========================================================================

  longint cycle       = 0;
  int     error_count = 0;
  bit     judging     = 1'b0;
  string  test_name   = "normal";

  function automatic void fail(input string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    error_count++;
    if (error_count >= 5) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  initial begin
    #1_000_000;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish;
  end

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  // zlib's CRC-32, reflected, one byte per table step. A word goes least
  // significant byte first. The running value starts at all ones and is
  // inverted at the end.
  logic [31:0] crc_table[256];

  function automatic void fill_crc_table();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      repeat (8)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[index] = value;
    end
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      value = crc_table[value[7:0] ^ word[8 * byte_index +: 8]] ^ (value >> 8);
    return value;
  endfunction

  // One byte step undone. The top byte of a table entry tells the entry,
  // since it differs for all 256 of them.
  function automatic logic [31:0] crc_unstep(input logic [31:0] crc, input logic [7:0] data);
    for (int index = 0; index < 256; index++)
      if (crc_table[index][31:24] == crc[31:24])
        return {crc[23:0] ^ crc_table[index][23:0], 8'(index) ^ data};
    return 32'd0;
  endfunction

  // ==========================================================================
  // Ingress sources
  // ==========================================================================

  // Tests post orders; the falling-edge process alone turns them into words.
  // One entry per cycle: bit 64 set for a word, clear for an idle cycle.
  order_t      orders[4][$];
  logic [64:0] transmit[4][$];

  logic [31:0] feed_slice[4];
  bit   [3:0]  source_hold   = 4'd0;
  bit          feeding       = 1'b0;
  int          feed_low      = 16;
  int          feed_high     = 64;
  logic [63:0] payload_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [63:0] payload64();
    payload_state = payload_state ^ (payload_state << 13);
    payload_state = payload_state ^ (payload_state >> 7);
    payload_state = payload_state ^ (payload_state << 17);
    return payload_state;
  endfunction

  function automatic void send_order(input int port, input order_kind_t kind, input logic [31:0] slice,
                                     input int count, input int gap_percent, input int count_field,
                                     input int header_flip, input int trailer_flip);
    order_t order;
    order.kind            = kind;
    order.slice           = slice;
    order.count           = count;
    order.gap_percent     = gap_percent;
    order.count_field     = count_field;
    order.header_flip     = header_flip;
    order.trailer_flip    = trailer_flip;
    order.markers         = 0;
    order.skip_words      = 0;
    orders[port].push_back(order);
  endfunction

  // Plain payload with given words at payload positions (1 to count).
  // Position 0 places nothing. The first skip_words words of the fragment
  // are left out, as in a stream that is entered in mid-fragment.
  function automatic void send_marked(input int port, input logic [31:0] slice, input int count,
                                      input int positions[$], input logic [63:0] words[$],
                                      input int count_field, input int trailer_flip, input int skip_words);
    if (positions.size() > MARKER_LIMIT || positions.size() != words.size())
      fail($sformatf("bench: %0d payload positions for %0d words", positions.size(), words.size()));
    send_order(port, WORDS_MARKED, slice, count, 0, count_field, -1, trailer_flip);
    /*verilator unroll_disable*/
    for (int marker = 0; marker < positions.size() && marker < MARKER_LIMIT; marker++) begin
      orders[port][$].marker_position[marker] = positions[marker];
      orders[port][$].marker_word[marker]     = words[marker];
    end
    orders[port][$].markers    = positions.size() < MARKER_LIMIT ? positions.size() : MARKER_LIMIT;
    orders[port][$].skip_words = skip_words;
  endfunction

  // Header-like word with a given count, upper half random
  function automatic logic [63:0] marker_of(input int count);
    return {random32(), 16'd0, 16'(count)};
  endfunction

  // Payload word outside the header pattern, bits 63:32 zero if asked
  function automatic logic [63:0] plain_word(input bit upper_zero);
    logic [63:0] word;
    word = {random32(), 1'b1, 31'(random32())};
    if (upper_zero)
      word[63:32] = 32'd0;
    return word;
  endfunction

  // Trailer value of a header and its payload
  function automatic logic [31:0] trailer_crc(input logic [63:0] words[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[index])
      crc = crc_word(crc, words[index]);
    return ~crc;
  endfunction

  function automatic void send_fragment(input int port, input logic [31:0] slice, input int count,
                                        input order_kind_t kind, input int gap_percent);
    send_order(port, kind, slice, count, gap_percent, count, -1, -1);
  endfunction

  function automatic void queue_idle(input int port, input int cycles);
    send_order(port, WORDS_IDLE, 32'd0, cycles, 0, 0, -1, -1);
  endfunction

  // Plain fragment with a failing trailer, which leaves the framer out of step
  function automatic void send_bad_trailer(input int port, input int entries);
    int count;
    count = random_range(1, 4);
    send_order(port, WORDS_PLAIN, fresh_slice(port, random_range(0, entries - 1)), count, 0, count, -1, 0);
  endfunction

  function automatic void push_word(input int port, input logic [63:0] word, input int gap_percent);
    if (gap_percent > 0 && payload64() % 100 < 64'(gap_percent))
      repeat (1 + int'(payload64() % 3)) transmit[port].push_back({1'b0, 64'd0});
    transmit[port].push_back({1'b1, word});
  endfunction

  function automatic void expand_order(input int port, input order_t order);
    logic [63:0] word;
    logic [31:0] crc;
    if (order.kind == WORDS_IDLE) begin
      repeat (order.count) transmit[port].push_back({1'b0, 64'd0});
      return;
    end
    if (order.kind == WORDS_GARBAGE) begin
      repeat (order.count) begin
        word = payload64();
        word[24] = 1'b1;
        push_word(port, word, 0);
      end
      return;
    end
    word = {order.slice, 16'd0, 16'(order.count)};
    crc = crc_word(32'hFFFF_FFFF, word);
    word[15:0] = 16'(order.count_field);
    if (order.header_flip >= 0)
      word[order.header_flip] = ~word[order.header_flip];
    if (order.skip_words == 0)
      push_word(port, word, 0);
    /*verilator unroll_disable*/
    for (int index = 0; index < order.count; index++) begin
      word = payload64();
      if ((order.kind == WORDS_PLAIN || order.kind == WORDS_MARKED) && word[31:16] == 16'd0)
        word[31] = 1'b1;
      if (order.kind == WORDS_TEN)
        word[31:0] = 32'd10;
      /*verilator unroll_disable*/
      for (int marker = 0; marker < order.markers; marker++)
        if (index + 1 == order.marker_position[marker])
          word = order.marker_word[marker];
      crc = crc_word(crc, word);
      if (index + 1 >= order.skip_words)
        push_word(port, word, order.gap_percent);
    end
    word = {32'd0, ~crc};
    if (order.trailer_flip >= 0)
      word[order.trailer_flip] = ~word[order.trailer_flip];
    push_word(port, word, order.gap_percent);
  endfunction

  // Unique slice of a port on a given table entry
  function automatic logic [31:0] fresh_slice(input int port, input int entry);
    feed_slice[port] = feed_slice[port] + 32'd64;
    return {feed_slice[port][31:6], 6'(entry)};
  endfunction

  // Next slice of a port with a given destination under the modulo-4 table
  function automatic logic [31:0] next_slice_to(input int port, input int destination);
    logic [31:0] slice;
    slice = feed_slice[port] + 32'd1;
    while (slice[1:0] != 2'(destination))
      slice = slice + 32'd1;
    feed_slice[port] = slice;
    return slice;
  endfunction

  // Workload feeder: back-to-back fragments of consecutive slices
  function automatic void feed_ports();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      if (feeding && transmit[port].size() < 80) begin
        send_fragment(port, feed_slice[port], random_range(feed_low, feed_high), WORDS_RANDOM, 0);
        feed_slice[port] = feed_slice[port] + 32'd1;
      end
    end
  endfunction

  // Inputs change on the falling edge, away from the design's sampling edge
  always @(negedge clk) begin
    feed_ports();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      while (orders[port].size() > 0)
        expand_order(port, orders[port].pop_front());
      if (source_hold[port]) begin
        ig_valid[port] = 1'b0;
        ig_data[port]  = noise64();
      end
      else if (transmit[port].size() > 0 && !transmit[port][0][64]) begin
        void'(transmit[port].pop_front());
        ig_valid[port] = 1'b0;
        ig_data[port]  = noise64();
      end
      else if (transmit[port].size() > 0) begin
        ig_valid[port] = 1'b1;
        ig_data[port]  = transmit[port][0][63:0];
      end
      else begin
        ig_valid[port] = 1'b0;
        ig_data[port]  = noise64();
      end
    end
    snap_in = {noise64(), noise64()};
  end

  // ==========================================================================
  // Map table shadow
  // ==========================================================================

  // A write in flight may act at any edge from its start to its end. A
  // header transferred at or before its start sees the old entry, one
  // transferred after its end the new entry.
  logic [2:0] map_now[4][64];
  logic [2:0] map_before[4][64];
  longint     map_from[4][64];
  longint     map_until[4][64];

  function automatic void clear_map_shadow();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      /*verilator unroll_disable*/
      for (int entry = 0; entry < 64; entry++) begin
        map_now[port][entry]    = 3'd0;
        map_before[port][entry] = 3'd0;
        map_from[port][entry]   = -1;
        map_until[port][entry]  = -1;
      end
    end
  endfunction

  // Returns {may drop, allowed destinations}
  function automatic logic [4:0] map_lookup(input int port, input int entry, input longint header_cycle);
    logic [2:0] first;
    logic [2:0] second;
    logic [4:0] result;
    first  = map_now[port][entry];
    second = map_now[port][entry];
    if (map_from[port][entry] >= 0) begin
      if (header_cycle <= map_from[port][entry]) begin
        first  = map_before[port][entry];
        second = map_before[port][entry];
      end
      else if (header_cycle < map_until[port][entry])
        first = map_before[port][entry];
    end
    result = 5'd0;
    if (first[2])
      result[first[1:0]] = 1'b1;
    else
      result[4] = 1'b1;
    if (second[2])
      result[second[1:0]] = 1'b1;
    else
      result[4] = 1'b1;
    return result;
  endfunction

  // ==========================================================================
  // Reference framer and counters
  // ==========================================================================

  int          frame_state[4];
  int          frame_count[4];
  logic [31:0] frame_slice[4];
  logic [31:0] frame_crc[4];
  logic [63:0] frame_words[4][$];
  longint      frame_header_cycle[4];
  bit          in_step[4];
  bit          previous_qualifier[4];
  bit          previous_strong[4];
  bit          checker_busy[4][2];
  int          checker_remaining[4][2];
  logic [31:0] checker_crc[4][2];
  bit          qualified_strong[4];
  int          qualified_failures[4];
  int          strong_failures[4];
  bit          qualified_draws[4];
  logic [15:0] draw_lfsr[4];

  logic [31:0] model_frags[4];
  logic [31:0] model_hunt[4];
  logic [31:0] model_map[4];
  logic [31:0] model_crc[4];
  longint      crc_error_cycle[4];

  Fragment     pending[4][$];
  bit          framed[logic [33:0]];
  bit          delivered[logic [33:0]];
  int          accepted_words[4];
  int          stall_cycles[4];

  function automatic void store_fragment(input int port);
    logic [4:0] lookup;
    Fragment    fragment;
    lookup = map_lookup(port, int'(frame_slice[port][5:0]), frame_header_cycle[port]);
    framed[{2'(port), frame_slice[port]}] = 1'b1;
    if (lookup[4] && lookup[3:0] != 4'd0) begin
      fail($sformatf("bench: map entry %0d of partition %0d changes validity under traffic",
                     frame_slice[port][5:0], port));
      return;
    end
    if (lookup[4]) begin
      model_map[port]++;
      return;
    end
    fragment              = new();
    fragment.source       = port;
    fragment.slice        = frame_slice[port];
    fragment.count        = frame_count[port];
    fragment.payload      = frame_words[port];
    fragment.allowed      = lookup[3:0];
    fragment.header_cycle = frame_header_cycle[port];
    fragment.stored_cycle = cycle;
    pending[port].push_back(fragment);
    model_frags[port]++;
  endfunction

  function automatic void start_frame(input int port, input logic [63:0] word);
    frame_state[port]        = PAYLOAD;
    frame_count[port]        = int'(word[15:0]);
    frame_slice[port]        = word[63:32];
    frame_crc[port]          = crc_word(32'hFFFF_FFFF, word);
    frame_header_cycle[port] = cycle;
    frame_words[port].delete();
  endfunction

  function automatic void start_checker(input int port, input int unit, input logic [63:0] word);
    checker_busy[port][unit]      = 1'b1;
    checker_remaining[port][unit] = int'(word[15:0]);
    checker_crc[port][unit]       = crc_word(32'hFFFF_FFFF, word);
  endfunction

  // Seven places of x^16 + x^14 + x^13 + x^11 + 1
  function automatic logic [15:0] lfsr_step7(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    repeat (7)
      result = {result[14:0], result[15] ^ result[13] ^ result[12] ^ result[10]};
    return result;
  endfunction

  // Every word that leaves the skid buffer, in order
  function automatic void model_word(input int port, input logic [63:0] word);
    bit          header_like;
    bit          qualified;
    bit          strong_candidate;
    bit          drawing;
    bit          was_in_step;
    bit          at_trailer[2];
    bit          checker_passed[2];
    bit          realign;
    bit          taken_payload;
    bit          trailer_passed;
    bit          leave_step;
    bit          taken_qualified;
    logic [15:0] draw;

    header_like      = looks_like_header(word);
    qualified        = previous_qualifier[port];
    strong_candidate = previous_strong[port];
    drawing          = qualified_draws[port];
    was_in_step      = in_step[port];
    draw             = draw_lfsr[port];
    realign          = 1'b0;
    taken_payload    = 1'b0;
    trailer_passed   = 1'b0;
    leave_step       = 1'b0;
    /*verilator unroll_disable*/
    for (int unit = 0; unit < 2; unit++) begin
      at_trailer[unit]     = checker_busy[port][unit] && checker_remaining[port][unit] == 0;
      checker_passed[unit] = at_trailer[unit] && word == {32'd0, ~checker_crc[port][unit]};
      realign              = realign || checker_passed[unit];
    end

    // framer
    case (frame_state[port])
      HUNT: begin
        if (header_like && !realign)
          start_frame(port, word);
        else begin
          model_hunt[port]++;
          leave_step = 1'b1;
        end
      end
      PAYLOAD: begin
        if (realign) begin
          frame_state[port]     = HUNT;
          model_crc[port]++;
          crc_error_cycle[port] = cycle;
        end
        else begin
          frame_crc[port] = crc_word(frame_crc[port], word);
          frame_words[port].push_back(word);
          taken_payload = 1'b1;
          if (frame_words[port].size() == frame_count[port])
            frame_state[port] = TRAILER;
        end
      end
      default: begin
        frame_state[port] = HUNT;
        if (word == {32'd0, ~frame_crc[port]}) begin
          trailer_passed = 1'b1;
          store_fragment(port);
        end
        else begin
          model_crc[port]++;
          crc_error_cycle[port] = cycle;
          leave_step            = 1'b1;
          if (!was_in_step && header_like && !realign)
            start_frame(port, word);
        end
      end
    endcase

    // checkers count the word or end on it
    // Failing qualified trailers on strong candidates are counted until both
    // checkers are freed. The second and every later one start the draws,
    // which apply from the next word, so "drawing" keeps the mode from
    // before this word.
    /*verilator unroll_disable*/
    for (int unit = 0; unit < 2; unit++) begin
      if (at_trailer[unit]) begin
        checker_busy[port][unit] = 1'b0;
        if (unit == QUALIFIED && !checker_passed[unit] && qualified_strong[port]) begin
          qualified_failures[port]++;
          strong_failures[port]++;
          if (qualified_failures[port] >= 2)
            qualified_draws[port] = 1'b1;
        end
      end
      else if (checker_busy[port][unit]) begin
        checker_crc[port][unit] = crc_word(checker_crc[port][unit], word);
        checker_remaining[port][unit]--;
      end
    end

    // candidates, out of step only
    // A busy qualified checker drops a weak candidate for a strong one
    // without a draw. A checker freed by a failing trailer on this word can
    // take the word. The plain checker draws on every candidate, also one
    // that the qualified checker takes on the same word.
    if (!was_in_step && taken_payload && header_like) begin
      if (checker_busy[port][QUALIFIED])
        taken_qualified = qualified && strong_candidate && !qualified_strong[port];
      else
        taken_qualified = qualified && (!drawing || draw[6]);
      if (taken_qualified) begin
        start_checker(port, QUALIFIED, word);
        qualified_strong[port] = strong_candidate;
        qualified_draws[port]  = 1'b0;
      end
      if (!checker_busy[port][PLAIN] && draw[5:0] == 6'd0)
        start_checker(port, PLAIN, word);
    end

    // step
    if (!was_in_step)
      draw_lfsr[port] = lfsr_step7(draw_lfsr[port]);
    if (trailer_passed || realign) begin
      in_step[port]            = 1'b1;
      qualified_draws[port]    = 1'b0;
      qualified_failures[port] = 0;
      /*verilator unroll_disable*/
      for (int unit = 0; unit < 2; unit++)
        checker_busy[port][unit] = 1'b0;
    end
    else if (leave_step)
      in_step[port] = 1'b0;
    previous_qualifier[port] = word[63:32] == 32'd0;
    previous_strong[port]    = word[63:32] == 32'd0 && word[31:16] != 16'd0;
  endfunction

  // ==========================================================================
  // Egress checker
  // ==========================================================================

  int          egress_state[4];
  int          egress_count[4];
  int          egress_received[4];
  logic [31:0] egress_crc[4];
  Fragment     egress_fragment[4];
  Fragment     egress_log[4][$];
  logic [31:0] egress_fragments[4];
  logic [31:0] grants_seen;

  bit          measuring     = 1'b0;
  longint      window_cycles = 0;
  longint      window_words  = 0;
  longint      window_idle   = 0;

  bit     [3:0] gapless      = 4'd0;
  int           gap_margin   = 0;
  longint       age_limit    = 4000;

  function automatic void egress_header(input int egress, input logic [63:0] word);
    int      source;
    int      found;
    Fragment fragment;
    source                  = int'(word[17:16]);
    egress_crc[egress]      = crc_word(32'hFFFF_FFFF, word);
    egress_count[egress]    = int'(word[15:0]);
    egress_received[egress] = 0;
    egress_fragment[egress] = null;
    egress_state[egress]    = PAYLOAD;
    if (word[31:18] != 14'd0)
      fail($sformatf("eg%0d header %016h has bits 31:18 set", egress, word));
    if (word[15:0] < 16'd1 || word[15:0] > 16'd64) begin
      fail($sformatf("eg%0d header %016h has count %0d", egress, word, word[15:0]));
      egress_state[egress] = SKIP;
      egress_count[egress] = 0;
      return;
    end

    // The first fragment of this source that may go here must be this one.
    // A fragment that may also go elsewhere is passed over on a mismatch.
    found = -1;
    /*verilator unroll_disable*/
    for (int index = 0; index < pending[source].size(); index++) begin
      fragment = pending[source][index];
      if (fragment.allowed[egress]) begin
        if (fragment.slice == word[63:32]) begin
          found = index;
          break;
        end
        if (fragment.allowed == (4'd1 << egress)) begin
          fail($sformatf("eg%0d: slice %08h from source %0d arrives while slice %08h, stored at cycle %0d, is due first",
                         egress, word[63:32], source, fragment.slice, fragment.stored_cycle));
          egress_state[egress] = SKIP;
          return;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("eg%0d: header %016h (slice %08h, source %0d) matches no stored fragment",
                     egress, word, word[63:32], source));
      egress_state[egress] = SKIP;
      return;
    end

    fragment = pending[source][found];
    pending[source].delete(found);
    if (fragment.count != egress_count[egress]) begin
      fail($sformatf("eg%0d: slice %08h from source %0d has count %0d, expected %0d",
                     egress, fragment.slice, source, egress_count[egress], fragment.count));
      egress_state[egress] = SKIP;
      return;
    end
    if (cycle - fragment.stored_cycle > age_limit)
      fail($sformatf("eg%0d: slice %08h from source %0d waited %0d cycles", egress, fragment.slice, source,
                     cycle - fragment.stored_cycle));
    fragment.destination    = egress;
    fragment.egress_cycle   = cycle;
    egress_fragment[egress] = fragment;
    egress_log[egress].push_back(fragment);
  endfunction

  function automatic void egress_word(input int egress, input logic valid, input logic [63:0] word);
    Fragment fragment;
    fragment = egress_fragment[egress];
    case (egress_state[egress])
      HUNT: begin
        if (valid)
          egress_header(egress, word);
      end
      SKIP: begin
        if (!valid)
          egress_state[egress] = HUNT;
      end
      PAYLOAD: begin
        if (!valid) begin
          fail($sformatf("eg%0d_valid low inside a fragment after %0d of %0d payload words",
                         egress, egress_received[egress], egress_count[egress]));
          egress_state[egress] = HUNT;
          return;
        end
        if (fragment.payload[egress_received[egress]] != word)
          fail($sformatf("eg%0d: slice %08h from source %0d word %0d is %016h, expected %016h", egress,
                         fragment.slice, fragment.source, egress_received[egress], word,
                         fragment.payload[egress_received[egress]]));
        egress_crc[egress] = crc_word(egress_crc[egress], word);
        egress_received[egress]++;
        if (egress_received[egress] >= egress_count[egress])
          egress_state[egress] = TRAILER;
      end
      default: begin
        egress_state[egress] = HUNT;
        if (!valid) begin
          fail($sformatf("eg%0d_valid low in place of the trailer", egress));
          return;
        end
        if (word != {32'd0, ~egress_crc[egress]})
          fail($sformatf("eg%0d: slice %08h from source %0d trailer %016h, expected %016h", egress,
                         fragment.slice, fragment.source, word, {32'd0, ~egress_crc[egress]}));
        delivered[{2'(fragment.source), fragment.slice}] = 1'b1;
        egress_fragments[egress]++;
        grants_seen++;
      end
    endcase
  endfunction

  // An egress with nothing to send while two sources have long held a
  // fragment for it, in a phase where every source sends only there. One
  // source alone may leave a gap while it posts its next head.
  function automatic void check_gapless(input int egress);
    int      waiting;
    Fragment oldest;
    waiting = 0;
    oldest  = null;
    foreach (pending[source]) begin
      if (pending[source].size() > 0 && pending[source][0].allowed == (4'd1 << egress) &&
          cycle - pending[source][0].stored_cycle > gap_margin) begin
        waiting++;
        oldest = pending[source][0];
      end
    end
    if (waiting >= 2) begin
      fail($sformatf("eg%0d idle while %0d sources hold fragments for it, slice %08h of source %0d waiting %0d cycles",
                     egress, waiting, oldest.slice, oldest.source, cycle - oldest.stored_cycle));
      gapless[egress] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Core state after a core reset
  // ==========================================================================

  function automatic void clear_core_model();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      frame_state[port]         = HUNT;
      frame_count[port]         = 0;
      frame_slice[port]         = 32'd0;
      frame_crc[port]           = 32'd0;
      frame_header_cycle[port]  = 0;
      frame_words[port].delete();
      in_step[port]             = 1'b0;
      previous_qualifier[port]  = 1'b0;
      previous_strong[port]     = 1'b0;
      qualified_strong[port]    = 1'b0;
      qualified_failures[port]  = 0;
      strong_failures[port]     = 0;
      qualified_draws[port]     = 1'b0;
      draw_lfsr[port]           = 16'hACE1;
      /*verilator unroll_disable*/
      for (int unit = 0; unit < 2; unit++) begin
        checker_busy[port][unit]      = 1'b0;
        checker_remaining[port][unit] = 0;
        checker_crc[port][unit]       = 32'd0;
      end
      model_frags[port]         = 32'd0;
      model_hunt[port]          = 32'd0;
      model_map[port]           = 32'd0;
      model_crc[port]           = 32'd0;
      pending[port].delete();
      egress_state[port]        = HUNT;
      egress_count[port]        = 0;
      egress_received[port]     = 0;
      egress_crc[port]          = 32'd0;
      egress_fragment[port]     = null;
      egress_fragments[port]    = 32'd0;
    end
    grants_seen = 32'd0;
    clear_map_shadow();
  endfunction

  real core_fell_at = -1.0e9;
  real core_rose_at = -1.0e9;

  function automatic void core_reset_assert();
    rst_n        = 1'b0;
    core_fell_at = $realtime;
    clear_core_model();
  endfunction

  function automatic void core_reset_release();
    rst_n        = 1'b1;
    core_rose_at = $realtime;
  endfunction

  // ==========================================================================
  // Clock-edge monitor
  // ==========================================================================

  logic [127:0] snap_seen[4];
  longint       snap_from = NEVER;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // ingress handshakes
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      if (ig_valid[port] && ig_ready[port] && rst_n) begin
        if (transmit[port].size() == 0 || transmit[port][0] != {1'b1, ig_data[port]})
          fail($sformatf("bench: ig%0d source out of step", port));
        else
          void'(transmit[port].pop_front());
        accepted_words[port]++;
        model_word(port, ig_data[port]);
      end
      if (ig_valid[port] && !ig_ready[port])
        stall_cycles[port]++;
    end

    // egress streams
    /*verilator unroll_disable*/
    for (int egress = 0; egress < 4; egress++) begin
      if (!rst_n) begin
        egress_state[egress]    = HUNT;
        egress_fragment[egress] = null;
      end
      else if (judging) begin
        if (!eg_valid[egress] && eg_data[egress] != 64'd0)
          fail($sformatf("eg%0d_data %016h while eg%0d_valid is low", egress, eg_data[egress], egress));
        egress_word(egress, eg_valid[egress], eg_data[egress]);
        if (gapless[egress] && !eg_valid[egress] && egress_state[egress] == HUNT)
          check_gapless(egress);
      end
    end
    if (measuring) begin
      window_cycles++;
      /*verilator unroll_disable*/
      for (int egress = 0; egress < 4; egress++) begin
        if (eg_valid[egress])
          window_words++;
        else
          window_idle++;
      end
    end

    // core reset holds the ports
    if (judging && !rst_n) begin
      if (eg_data != 256'd0)
        fail("eg_data not zero during core reset");
      if (ig_ready != 4'd0)
        fail($sformatf("ig_ready %b during core reset", ig_ready));
      if (eg_valid != 4'd0)
        fail($sformatf("eg_valid %b during core reset", eg_valid));
    end

    // snapshot bus, three edges from pin to pin
    if (cycle >= snap_from && snap_out != snap_seen[(cycle + 1) % 4])
      fail($sformatf("snap_out %032h, expected %032h from three edges before", snap_out, snap_seen[(cycle + 1) % 4]));
    snap_seen[cycle % 4] = snap_in;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int     apb_epoch     = 0;
  bit     apb_in_access = 1'b0;
  bit     apb_fresh     = 1'b0;
  bit     apb_now       = 1'b0;
  real    apb_last_end  = -1.0e9;

  always @(posedge pclk) begin
    if (judging && !presetn && pready)
      fail("apb_pready high during APB reset");
  end

  // A timed task is copied into every place that calls it by the simulator,
  // so the transfer itself runs in one process and callers post a request.
  bit          apb_go        = 1'b0;
  bit          apb_write     = 1'b0;
  logic [11:0] apb_address   = 12'd0;
  logic [31:0] apb_data      = 32'd0;
  logic [31:0] apb_read_data = 32'd0;
  bit          apb_error     = 1'b0;
  bit          apb_done      = 1'b0;
  real         apb_setup_at  = 0.0;

  // Wait states as the bridge gives them: a transfer within a core reset
  // ends after one, the first after an APB reset within sixteen, and one
  // with both sides long armed within the range of its path. The bridge
  // raises a new request only once the last handshake is back at zero, so a
  // transfer that follows the previous one within two idle cycles may wait
  // up to two cycles more.
  function automatic void check_waits(input int waits, input real started, input real setup_at);
    int idle;
    int low;
    int high;
    if (apb_fresh) begin
      low  = 1;
      high = 16;
    end
    else if (!rst_n && core_fell_at > core_rose_at && started - core_fell_at > 4.0 * pclk_period) begin
      low  = 1;
      high = 1;
      if (!apb_error)
        fail($sformatf("APB %s of %03h during core reset ended without PSLVERR", apb_write ? "write" : "read",
                       apb_address));
    end
    else if (rst_n && core_rose_at > core_fell_at && started - core_rose_at > 30.0 * pclk_period) begin
      if (apb_address[11:9] >= 3'd1 && apb_address[11:9] <= 3'd4 || apb_address[11:9] == 3'd5 && apb_write) begin
        low  = 6;
        high = 7;
      end
      else begin
        low  = 4;
        high = 6;
      end
      idle = int'((setup_at - apb_last_end) / pclk_period + 0.5) - 1;
      if (idle < 2)
        high = high + 2 - idle;
    end
    else begin
      low  = 1;
      high = 16;
    end
    if (waits < low || waits > high)
      fail($sformatf("APB %s of %03h took %0d wait states, expected %0d to %0d", apb_write ? "write" : "read",
                     apb_address, waits, low, high));
  endfunction

  // A transfer starts at once, so the caller chooses the setup cycle, unless
  // it is spaced from the last one by a few idle cycles. An APB reset in
  // flight ends it with apb_done clear.
  initial forever begin : apb_master
    int  epoch;
    int  waits;
    int  spacing;
    real started;
    real setup_at;
    wait (apb_go);
    spacing = apb_now ? 0 : random_range(0, 3);
    if (spacing > 0) begin
      psel    = 1'b0;
      penable = 1'b0;
      repeat (spacing) @(negedge pclk);
    end
    started       = $realtime;
    epoch         = apb_epoch;
    apb_read_data = 32'd0;
    apb_error     = 1'b0;
    apb_done      = 1'b0;
    psel          = 1'b1;
    penable       = 1'b0;
    pwrite        = apb_write;
    paddr         = apb_address;
    pwdata        = apb_data;
    @(posedge pclk);
    setup_at     = $realtime;
    apb_setup_at = setup_at;
    if (epoch == apb_epoch)
      @(negedge pclk);
    if (epoch == apb_epoch) begin
      penable       = 1'b1;
      apb_in_access = 1'b1;
      waits         = 0;
      forever begin
        @(posedge pclk);
        if (epoch != apb_epoch)
          break;
        if (pready) begin
          apb_read_data = prdata;
          apb_error     = pslverr;
          apb_done      = 1'b1;
          check_waits(waits, started, setup_at);
          apb_fresh    = 1'b0;
          apb_last_end = $realtime;
          break;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB %s of %03h never ends", apb_write ? "write" : "read", apb_address));
          break;
        end
      end
    end
    if (epoch == apb_epoch) begin
      apb_in_access = 1'b0;
      @(negedge pclk);
    end
    if (epoch == apb_epoch) begin
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
      paddr   = 12'(noise64());
      pwdata  = 32'(noise64());
    end
    apb_go = 1'b0;
  end

  // A transfer whose setup starts at once, for the first cycle after a reset
  task automatic apb_transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output bit error, output bit done);
    apb_now = 1'b1;
    apb_transfer(write, address, data, read_data, error, done);
    apb_now = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    wait (!apb_go);
    apb_write   = write;
    apb_address = address;
    apb_data    = data;
    apb_go      = 1'b1;
    wait (!apb_go);
    read_data = apb_read_data;
    error     = apb_error;
    done      = apb_done;
  endtask

  task automatic apb_reset_assert();
    presetn       = 1'b0;
    apb_fresh     = 1'b1;
    apb_epoch     = apb_epoch + 1;
    apb_in_access = 1'b0;
    psel          = 1'b0;
    penable       = 1'b0;
  endtask

  function automatic logic [11:0] part_address(input int partition, input int register);
    return {3'(partition + 1), 7'(register), 2'(random_range(0, 3))};
  endfunction

  function automatic logic [11:0] top_address(input int register);
    return {3'd0, 7'(register), 2'(random_range(0, 3))};
  endfunction

  function automatic logic [11:0] broadcast_address(input int register);
    return {3'd5, 7'(register), 2'(random_range(0, 3))};
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'(noise64()), data, error, done);
    if (!done || error)
      fail($sformatf("APB read of %03h ended with PSLVERR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(1'b1, address, data, unused, error, done);
    if (!done || error)
      fail($sformatf("APB write of %03h ended with PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", name, address, data, expected));
  endtask

  // A table write with its shadow. partition -1 is the broadcast address.
  task automatic map_write(input int partition, input int entry, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bit          done;
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      if (partition < 0 || partition == port) begin
        map_before[port][entry] = map_now[port][entry];
        map_now[port][entry]    = value[2:0];
        map_from[port][entry]   = cycle;
        map_until[port][entry]  = NEVER;
      end
    end
    apb_transfer(1'b1, partition < 0 ? broadcast_address(entry) : part_address(partition, entry), value,
                 unused, error, done);
    if (!done || error)
      fail($sformatf("map write of entry %0d ended with PSLVERR", entry));
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      if (partition < 0 || partition == port)
        map_until[port][entry] = cycle;
    end
  endtask

  task automatic program_map_mod4(input int entries);
    /*verilator unroll_disable*/
    for (int entry = 0; entry < entries; entry++)
      map_write(-1, entry, {29'(random32()), 1'b1, 2'(entry % 4)});
  endtask

  // The core side answers only once armed after a reset of either side
  bit arm_go = 1'b0;

  initial forever begin : arm_job
    logic [31:0] data;
    bit          error;
    bit          done;
    bit          armed;
    wait (arm_go);
    armed = 1'b0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 40 && !armed; attempt++) begin
      apb_transfer(1'b0, top_address(TOP_STATUS), 32'd0, data, error, done);
      if (done && !error) begin
        if (data !== 32'd1)
          fail($sformatf("STATUS reads %08h, expected 00000001", data));
        armed = 1'b1;
      end
      else
        repeat (4) @(negedge pclk);
    end
    if (!armed)
      fail("the core side never armed");
    arm_go = 1'b0;
  end

  task automatic wait_armed();
    arm_go = 1'b1;
    wait (!arm_go);
  endtask

  // Every counter against the model, with every queue empty
  bit    check_go    = 1'b0;
  string check_phase = "";

  task automatic check_registers(input string phase);
    check_phase = phase;
    check_go    = 1'b1;
    wait (!check_go);
  endtask

  initial forever begin : check_job
    wait (check_go);
    $display("cycle %0d: registers after %s", cycle, check_phase);
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, REG_FRAG_COUNT), model_frags[partition],
                 $sformatf("partition %0d FRAG_COUNT", partition));
      reg_expect(part_address(partition, REG_HUNT_DROP), model_hunt[partition],
                 $sformatf("partition %0d HUNT_DROP", partition));
      reg_expect(part_address(partition, REG_MAP_DROP), model_map[partition],
                 $sformatf("partition %0d MAP_DROP", partition));
      reg_expect(part_address(partition, REG_CRC_DROP), model_crc[partition],
                 $sformatf("partition %0d CRC_DROP", partition));
      /*verilator unroll_disable*/
      for (int queue = 0; queue < 4; queue++)
        reg_expect(part_address(partition, REG_QUEUE_LEVEL + queue), 32'd0,
                   $sformatf("partition %0d QUEUE_LEVEL[%0d]", partition, queue));
    end
    reg_expect(top_address(TOP_ID), ID_VALUE, "ID");
    reg_expect(top_address(TOP_STATUS), 32'd1, "STATUS");
    /*verilator unroll_disable*/
    for (int egress = 0; egress < 4; egress++) begin
      reg_expect(top_address(TOP_EG_FRAGS + egress), egress_fragments[egress], $sformatf("EG_FRAGS[%0d]", egress));
      reg_expect(top_address(TOP_EG_ERRORS + egress), 32'd0, $sformatf("EG_ERRORS[%0d]", egress));
    end
    reg_expect(top_address(TOP_GRANTS), grants_seen, "GRANTS");
    check_go = 1'b0;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit sources_empty();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      if (transmit[port].size() > 0 || orders[port].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit switch_empty();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      if (pending[port].size() > 0 || egress_state[port] != HUNT)
        return 1'b0;
    return sources_empty();
  endfunction

  task automatic wait_sources(input int limit);
    /*verilator unroll_disable*/
    for (int waited = 0; !sources_empty(); waited++) begin
      if (waited > limit) begin
        fail($sformatf("sources still hold %0d %0d %0d %0d entries", transmit[0].size(), transmit[1].size(),
                       transmit[2].size(), transmit[3].size()));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Every source sent, every stored fragment delivered, every port ready
  bit drain_go    = 1'b0;
  int drain_limit = 0;

  task automatic drain(input int limit);
    drain_limit = limit;
    drain_go    = 1'b1;
    wait (!drain_go);
  endtask

  initial forever begin : drain_job
    wait (drain_go);
    /*verilator unroll_disable*/
    for (int waited = 0; !switch_empty(); waited++) begin
      if (waited > drain_limit) begin
        /*verilator unroll_disable*/
        for (int port = 0; port < 4; port++) begin
          if (pending[port].size() > 0)
            fail($sformatf("%0d fragments of source %0d never left, first slice %08h stored at cycle %0d",
                           pending[port].size(), port, pending[port][0].slice, pending[port][0].stored_cycle));
          if (transmit[port].size() > 0)
            fail($sformatf("ig%0d still holds %0d entries", port, transmit[port].size()));
        end
        break;
      end
      @(negedge clk);
    end
    repeat (24) @(negedge clk);
    if (ig_ready !== 4'hF)
      fail($sformatf("ig_ready %b with every queue empty", ig_ready));
    drain_go = 1'b0;
  end

  // Both resets stay released for some cycles first, so that the reset
  // synchronizers and distribution stages fill with ones from any start
  // state. Their outputs then fall when the resets are asserted, which a
  // simulated asynchronous reset needs in order to act.
  task automatic initial_reset();
    wait_cycles(10);
    #1;
    apb_reset_assert();
    core_reset_assert();
    wait_cycles(3);
    judging   = 1'b1;
    snap_from = cycle + 4;
    wait_cycles(8);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    core_reset_release();
    /*verilator unroll_disable*/
    for (int waited = 0; ig_ready !== 4'hF; waited++) begin
      if (waited > 40) begin
        fail($sformatf("ig_ready %b long after reset", ig_ready));
        break;
      end
      @(negedge clk);
    end
    wait_armed();
  endtask

  // Trailer at the ingress to header at the egress, uncontended
  task automatic calibrate(output int latency);
    Fragment fragment;
    /*verilator unroll_disable*/
    for (int egress = 0; egress < 4; egress++)
      egress_log[egress].delete();
    send_fragment(0, 32'h0000_0000, 4, WORDS_PLAIN, 0);
    drain(400);
    latency = 0;
    if (egress_log[0].size() == 1) begin
      fragment = egress_log[0][0];
      latency  = int'(fragment.egress_cycle - fragment.stored_cycle);
    end
    else
      fail("calibration fragment did not arrive at eg0");
    $display("cycle %0d: uncontended trailer-to-header latency %0d cycles", cycle, latency);
  endtask

  function automatic void clear_logs();
    /*verilator unroll_disable*/
    for (int egress = 0; egress < 4; egress++)
      egress_log[egress].delete();
  endfunction

  function automatic void require_framed(input int port, input logic [31:0] slice, input string why);
    if (!framed.exists({2'(port), slice}))
      fail($sformatf("ig%0d: slice %08h was never framed (%s)", port, slice, why));
  endfunction

  function automatic void require_delivered(input int port, input logic [31:0] slice, input string why);
    if (!delivered.exists({2'(port), slice}))
      fail($sformatf("source %0d: slice %08h was never delivered (%s)", port, slice, why));
  endfunction

  // ==========================================================================
  // Traffic tasks
  // ==========================================================================

  // Fragments of random length on a range of table entries, at every port
  task automatic start_traffic(input int rounds, input int low, input int high, input int entries,
                               input order_kind_t kind, input int gap_percent);
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        send_fragment(port, fresh_slice(port, random_range(0, entries - 1)), random_range(low, high), kind,
                      gap_percent);
    end
  endtask

  // First fragment header that is still waiting in each source
  function automatic void next_headers(output logic [31:0] slices[4], output bit found[4]);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      found[port]  = 1'b0;
      slices[port] = 32'd0;
      foreach (transmit[port][index]) begin
        if (transmit[port][index][64] && looks_like_header(transmit[port][index][63:0])) begin
          found[port]  = 1'b1;
          slices[port] = transmit[port][index][63:32];
          break;
        end
      end
    end
  endfunction

  // Core reset at a given point of the clock cycle, held for some cycles
  task automatic core_reset_pulse(input real phase, input int hold, output logic [31:0] resume[4],
                                  output bit resume_found[4]);
    @(negedge clk);
    #(clk_period * phase);
    next_headers(resume, resume_found);
    core_reset_assert();
    wait_cycles(hold);
    @(negedge clk);
    core_reset_release();
  endtask

  // Every port ready again a few cycles after the release
  task automatic wait_ready_after_reset();
    /*verilator unroll_disable*/
    for (int waited = 0; ig_ready !== 4'hF; waited++) begin
      if (waited > 12) begin
        fail($sformatf("ig_ready %b twelve cycles after core reset", ig_ready));
        break;
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Test normal: mixed traffic, map writes, every register
  // ==========================================================================

  task automatic test_normal();
    logic [31:0] data;
    logic [31:0] value;
    int          count;
    int          pick;
    int          entry;
    bit          error;
    bit          done;
    logic [2:0]  table_value[64];

    // top registers
    reg_expect(top_address(TOP_ID), ID_VALUE, "ID");
    reg_expect(top_address(TOP_STATUS), 32'd1, "STATUS");
    /*verilator unroll_disable*/
    for (int word = 2; word < 128; word += random_range(1, 12))
      if (word < TOP_EG_FRAGS || word > TOP_GRANTS)
        reg_expect(top_address(word), 32'd0, $sformatf("top word %02h", word));
    reg_write(top_address(TOP_ID), 32'hFFFF_FFFF);
    reg_write(top_address(TOP_GRANTS), 32'hFFFF_FFFF);
    reg_expect(top_address(TOP_ID), ID_VALUE, "ID after a write");

    // every entry through the broadcast address, one rewritten per partition
    /*verilator unroll_disable*/
    for (entry = 0; entry < 64; entry++) begin
      table_value[entry] = {1'b1, 2'(random_range(0, 3))};
      map_write(-1, entry, {29'(random32()), table_value[entry]});
    end
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++) begin
      entry = random_range(0, 63);
      map_write(partition, entry, {29'(random32()), 1'b1, 2'(random_range(0, 3))});
      map_write(partition, 5, {29'(random32()), 1'b1, 2'(partition)});
    end
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++) begin
      /*verilator unroll_disable*/
      for (entry = 0; entry < 64; entry += random_range(1, 6))
        reg_expect(part_address(partition, entry), {29'd0, map_now[partition][entry]},
                   $sformatf("partition %0d MAP[%0d]", partition, entry));
      reg_expect(part_address(partition, 5), {29'd0, map_now[partition][5]}, $sformatf("partition %0d MAP[5]", partition));
    end

    // a broadcast read and unmapped targets fail and change nothing
    apb_transfer(1'b0, broadcast_address(7), 32'd0, data, error, done);
    if (!done || !error)
      fail("broadcast read ended without PSLVERR");
    /*verilator unroll_disable*/
    for (int target = 6; target < 8; target++) begin
      apb_transfer(1'b1, {3'(target), 7'd7, 2'(random_range(0, 3))}, 32'h3, data, error, done);
      if (!done || !error)
        fail($sformatf("write to target %0d ended without PSLVERR", target));
      apb_transfer(1'b0, {3'(target), 7'(random_range(0, 127)), 2'd0}, 32'd0, data, error, done);
      if (!done || !error)
        fail($sformatf("read of target %0d ended without PSLVERR", target));
    end
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++)
      reg_expect(part_address(partition, 7), {29'd0, map_now[partition][7]},
                 $sformatf("partition %0d MAP[7] after unmapped writes", partition));

    // read-only and unused partition words
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, REG_FRAG_COUNT + random_range(0, 7)), random32());
      reg_write(part_address(partition, random_range(72, 127)), random32());
      reg_expect(part_address(partition, random_range(72, 127)), 32'd0, $sformatf("partition %0d unused word", partition));
    end

    // traffic at every port, some of it on entry 5, which differs per partition
    /*verilator unroll_disable*/
    for (int round = 0; round < 36; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        pick  = random_range(0, 99);
        count = pick < 25 ? random_range(1, 4) : pick < 80 ? random_range(5, 40) : random_range(41, 64);
        send_fragment(port, fresh_slice(port, round % 9 == 3 ? 5 : random_range(0, 63)), count, WORDS_RANDOM,
                      port == 3 ? 0 : 15);
        if (random_range(0, 3) == 0)
          queue_idle(port, random_range(1, 20));
      end
    end

    // register reads under traffic; the table must hold still
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int read = 0; read < 12; read++) begin
      entry = random_range(0, 63);
      reg_expect(part_address(read % 4, entry), {29'd0, map_now[read % 4][entry]},
                 $sformatf("partition %0d MAP[%0d] under traffic", read % 4, entry));
      reg_read(part_address(read % 4, REG_QUEUE_LEVEL + random_range(0, 3)), value);
      if (value[8:0] > 9'd256 || value[20:16] > 5'(DEPTH_LIMIT) || value[31:21] != 11'd0 || value[15:9] != 7'd0)
        fail($sformatf("partition %0d QUEUE_LEVEL reads %08h", read % 4, value));
    end

    drain(8000);
    check_registers("mixed traffic");

    // a rewritten table takes effect for the next fragments
    /*verilator unroll_disable*/
    for (entry = 0; entry < 64; entry += 3)
      map_write(-1, entry, {29'd0, 1'b1, table_value[entry][1:0] + 2'd1});
    start_traffic(8, 1, 64, 64, WORDS_RANDOM, 10);
    drain(6000);
    check_registers("rewritten table");
  endtask

  // ==========================================================================
  // Test discards: header hunt, invalid entries, CRC errors, bad counts
  // ==========================================================================

  int          recover_port[$];
  logic [31:0] recover_slice[$];

  // Each fault is followed by three good fragments, and the one at position
  // "after" must arrive
  task automatic discard_sequence(input int port);
    logic [31:0] slice;
    int          kind;
    int          count;
    int          after;
    logic [31:0] follow[$];

    /*verilator unroll_disable*/
    for (int item = 0; item < 16; item++) begin
      kind  = item < 8 ? item : random_range(0, 7);
      slice = fresh_slice(port, random_range(0, 31));
      count = random_range(33, 50);
      case (kind)
        0: begin
          // words outside the header pattern
          send_order(port, WORDS_GARBAGE, 32'd0, random_range(1, 5), 0, 0, -1, -1);
          after = 1;
        end
        1: begin
          // invalid map entry
          send_fragment(port, fresh_slice(port, random_range(32, 63)), count, WORDS_PLAIN, 5);
          after = 1;
        end
        2: begin
          // CRC error, mapped or not
          if (random_range(0, 1) == 1)
            slice = fresh_slice(port, random_range(32, 63));
          send_order(port, WORDS_PLAIN, slice, count, 5, count, -1, random_range(0, 31));
          after = 1;
        end
        3: begin
          // two CRC errors in a row, and the next header is taken at once
          repeat (2) begin
            count = random_range(1, 20);
            send_order(port, WORDS_PLAIN, slice, count, 0, count, -1, random_range(0, 31));
            slice = fresh_slice(port, random_range(0, 31));
          end
          after = 1;
        end
        4: begin
          // header with a count out of range, then its payload and trailer
          send_order(port, WORDS_PLAIN, slice, count, 0, random_range(0, 1) == 1 ? 0 : random_range(65, 65535), -1, -1);
          after = 1;
        end
        5: begin
          // count corrupted to another legal value, shorter or longer
          send_order(port, WORDS_PLAIN, slice, count, 0,
                     random_range(0, 1) == 1 ? random_range(1, count - 1) : random_range(count + 1, 64), -1, -1);
          after = 2;
        end
        6: begin
          // trailer with the right CRC but an upper half that is not zero
          send_order(port, WORDS_PLAIN, slice, count, 0, count, -1, random_range(32, 63));
          after = 1;
        end
        default: begin
          send_fragment(port, fresh_slice(port, random_range(0, 63)), random_range(1, 64), WORDS_RANDOM, 10);
          after = 1;
        end
      endcase
      follow.delete();
      /*verilator unroll_disable*/
      for (int good = 0; good < 3; good++) begin
        slice = fresh_slice(port, random_range(0, 31));
        send_fragment(port, slice, random_range(33, 50), WORDS_PLAIN, 0);
        follow.push_back(slice);
      end
      recover_port.push_back(port);
      recover_slice.push_back(follow[after - 1]);
    end
  endtask

  // Runs of two to four fragments whose trailers fail by one bit in bits
  // 31:0, each followed by one to four good fragments. Every boundary stays
  // intact, so every good fragment must leave. Half of the fragments carry a
  // payload word that reads as a header.
  function automatic void crc_error_runs(input int port);
    logic [31:0] slice;
    int          count;
    int          position;

    /*verilator unroll_disable*/
    for (int run = 0; run < 10; run++) begin
      repeat (random_range(2, 4)) begin
        count    = random_range(1, 64);
        slice    = fresh_slice(port, random_range(0, 63));
        position = random_range(0, 1) == 1 ? random_range(1, count) : 0;
        send_marked(port, slice, count, '{position}, '{marker_of(random_range(1, 64))}, count, random_range(0, 31), 0);
      end
      repeat (random_range(1, 4)) begin
        count    = random_range(1, 64);
        slice    = fresh_slice(port, random_range(0, 31));
        position = random_range(0, 1) == 1 ? random_range(1, count) : 0;
        send_marked(port, slice, count, '{position}, '{marker_of(random_range(1, 64))}, count, -1, 0);
        recover_port.push_back(port);
        recover_slice.push_back(slice);
      end
    end
  endfunction

  task automatic test_discards();
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 32; entry++)
      map_write(-1, entry, {29'd0, 1'b1, 2'(entry % 4)});
    recover_port.delete();
    recover_slice.delete();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      feed_slice[port] = random32();
      discard_sequence(port);
    end
    drain(12000);
    /*verilator unroll_disable*/
    for (int index = 0; index < recover_port.size(); index++)
      require_delivered(recover_port[index], recover_slice[index], "recovery after a discard");
    check_registers("discards");

    // runs of CRC errors with intact boundaries
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      crc_error_runs(port);
    drain(12000);
    check_recovery("good fragment after a run of CRC errors");
    check_registers("runs of CRC errors");

    // One-word fragments at the full ingress rate carry FRAG_COUNT,
    // EG_FRAGS and GRANTS past bit 12
    /*verilator unroll_disable*/
    for (int index = 0; index < 4100; index++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        send_fragment(port, fresh_slice(port, index % 32), 1, WORDS_RANDOM, 0);
    end
    drain(16000);
    clear_logs();
    check_registers("counters past bit 12");
  endtask

  // ==========================================================================
  // Test queue_full: full queues and FIFOs, queue wrap, one port held alone
  // ==========================================================================

  task automatic test_queue_full();
    logic [31:0] level;
    int          accepted_before;
    int          stalled_before;
    int          accepted_three;
    int          stalled_three;
    int          stalled_ports[3];
    bit          level_read;

    // Equal slices at every port, so that age gives no port precedence and
    // every queue into destination 0 fills
    program_map_mod4(64);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      feed_slice[port] = 32'd0;

    // ports 0 to 2 into destination 0, port 3 alone into destination 3
    /*verilator unroll_disable*/
    for (int port = 0; port < 3; port++)
      stalled_ports[port] = stall_cycles[port];
    accepted_before = accepted_words[3];
    stalled_before  = stall_cycles[3];
    /*verilator unroll_disable*/
    for (int round = 0; round < 10; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 3; port++)
        send_fragment(port, next_slice_to(port, 0), random_range(40, 64), WORDS_RANDOM, 0);
    end
    /*verilator unroll_disable*/
    for (int round = 0; round < 22; round++)
      send_fragment(3, next_slice_to(3, 3), random_range(20, 64), WORDS_RANDOM, 0);

    // a full queue shows in its level register
    level_read = 1'b0;
    /*verilator unroll_disable*/
    for (int waited = 0; waited < 3000 && !level_read; waited++) begin
      @(negedge clk);
      if (ig_valid[0] && !ig_ready[0] && transmit[0].size() > 64) begin
        reg_read(part_address(0, REG_QUEUE_LEVEL), level);
        if (level[8:0] == 9'd0 || level[8:0] > 9'd256 || level[20:16] == 5'd0 || level[20:16] > 5'(DEPTH_LIMIT) ||
            level[31:21] != 11'd0 || level[15:9] != 7'd0)
          fail($sformatf("partition 0 QUEUE_LEVEL[0] reads %08h while its port stalls", level));
        level_read = 1'b1;
      end
    end
    if (!level_read)
      fail("port 0 never stalled on its full queue");
    wait_sources(8000);
    accepted_three = accepted_words[3] - accepted_before;
    stalled_three  = stall_cycles[3] - stalled_before;
    /*verilator unroll_disable*/
    for (int port = 0; port < 3; port++)
      if (stall_cycles[port] - stalled_ports[port] < 100)
        fail($sformatf("ig%0d stalled only %0d cycles behind a full queue", port, stall_cycles[port] - stalled_ports[port]));
    if (stalled_three * 4 > accepted_three)
      fail($sformatf("ig3 stalled %0d cycles for %0d words while only other queues were full", stalled_three,
                     accepted_three));
    drain(8000);
    check_registers("full queues");

    // short fragments fill the descriptor FIFOs before the words run out,
    // one destination at a time so that every FIFO of every port wraps
    /*verilator unroll_disable*/
    for (int destination = 0; destination < 4; destination++) begin
      /*verilator unroll_disable*/
      for (int round = 0; round < 22; round++) begin
        /*verilator unroll_disable*/
        for (int port = 0; port < 4; port++)
          send_fragment(port, next_slice_to(port, destination), random_range(1, 2), WORDS_RANDOM, 0);
      end
      drain(8000);
    end

    // mixed destinations with long fragments, so every queue wraps again
    /*verilator unroll_disable*/
    for (int round = 0; round < 10; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        send_fragment(port, next_slice_to(port, random_range(0, 1) * 2), random_range(50, 64), WORDS_RANDOM, 0);
    end
    drain(8000);
    check_registers("full descriptor FIFOs");
  endtask

  // ==========================================================================
  // Test mapwrite: table writes against header lookups, broadcast writes
  // ==========================================================================

  // A broadcast write to an entry while headers of its slices arrive at all
  // four ports, one cycle apart. Each lookup sees the old or the new value,
  // and all four tables change on one edge, so the destinations taken in
  // header order switch once.
  task automatic test_mapwrite();
    int          entry;
    int          old_destination;
    int          new_destination;
    int          moved;
    logic [31:0] slice;
    logic [31:0] data;
    Fragment     seen[$];

    // broadcast writes reach all four tables
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      entry = random_range(0, 63);
      data  = random32();
      map_write(-1, entry, data);
      /*verilator unroll_disable*/
      for (int partition = 0; partition < 4; partition++)
        reg_expect(part_address(partition, entry), {29'd0, data[2:0]},
                   $sformatf("partition %0d MAP[%0d] after broadcast", partition, entry));
    end

    entry = 9;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 8; trial++) begin
      old_destination = trial % 4;
      new_destination = (trial + 1 + trial / 4) % 4;
      map_write(-1, entry, {29'd0, 1'b1, 2'(old_destination)});
      clear_logs();
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        queue_idle(port, port);
        /*verilator unroll_disable*/
        for (int index = 0; index < 14; index++) begin
          slice = {20'(trial), 6'(index), 6'(entry)};
          send_fragment(port, slice, 1, WORDS_PLAIN, 0);
          queue_idle(port, 9);
        end
      end
      wait_cycles(random_range(20, 60));
      map_write(-1, entry, {29'd0, 1'b1, 2'(new_destination)});
      drain(4000);

      seen.delete();
      /*verilator unroll_disable*/
      for (int egress = 0; egress < 4; egress++)
        foreach (egress_log[egress][index])
          seen.push_back(egress_log[egress][index]);
      if (seen.size() != 56)
        fail($sformatf("lookup race trial %0d delivered %0d of 56 fragments", trial, seen.size()));
      moved = 0;
      foreach (seen[first]) begin
        if (seen[first].destination == new_destination)
          moved++;
        else if (seen[first].destination != old_destination)
          fail($sformatf("slice %08h went to eg%0d, neither old nor new", seen[first].slice, seen[first].destination));
        foreach (seen[second]) begin
          if (seen[first].header_cycle < seen[second].header_cycle &&
              seen[first].destination == new_destination && seen[second].destination == old_destination)
            fail($sformatf("slice %08h of ig%0d took the new entry at cycle %0d, slice %08h of ig%0d the old one at %0d",
                           seen[first].slice, seen[first].source, seen[first].header_cycle,
                           seen[second].slice, seen[second].source, seen[second].header_cycle));
          if (seen[first].header_cycle == seen[second].header_cycle &&
              seen[first].destination != seen[second].destination)
            fail($sformatf("two headers of cycle %0d saw different table values", seen[first].header_cycle));
        end
      end
      $display("cycle %0d: lookup race trial %0d, %0d of 56 fragments took the new entry", cycle, trial, moved);
    end
    check_registers("table writes against lookups");
  endtask

  // ==========================================================================
  // Core reset in mid-payload with header-like payload words
  // ==========================================================================

  // Every port sends fragments of P payload words whose last word reads as
  // a header of one word. Slices use entries 8 to 15, which stay invalid,
  // until the tables have been written again, and entries 0 to 7 after.
  bit          marked_feeding = 1'b0;
  bit          marked_written = 1'b0;
  int          marked_length[4];
  logic [31:0] marked_slices[4][$];
  longint      marked_headers[4][$];
  bit          marked_mapped[4][$];

  // Words that a port will have accepted before the next word posted to it
  function automatic longint words_ahead(input int port);
    longint words;
    words = longint'(accepted_words[port]);
    foreach (transmit[port][index])
      if (transmit[port][index][64])
        words++;
    foreach (orders[port][index])
      if (orders[port][index].kind != WORDS_IDLE)
        words += longint'(orders[port][index].count + 2 - orders[port][index].skip_words);
    return words;
  endfunction

  function automatic void feed_marked();
    logic [31:0] slice;
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      if (transmit[port].size() < 40 && orders[port].size() == 0) begin
        slice = fresh_slice(port, random_range(0, 7) + (marked_written ? 0 : 8));
        marked_slices[port].push_back(slice);
        marked_headers[port].push_back(words_ahead(port));
        marked_mapped[port].push_back(marked_written);
        send_marked(port, slice, marked_length[port], '{marked_length[port]}, '{marker_of(1)}, marked_length[port], -1,
                    0);
      end
    end
  endfunction

  task automatic marked_reset_trial(input int trial);
    int          hold;
    int          cut_at;
    int          framed;
    int          after;
    longint      released[4];
    logic [31:0] stored;
    logic [31:0] dropped;

    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      marked_length[port] = 4 + (trial + 2 * port) % 9;
      marked_slices[port].delete();
      marked_headers[port].delete();
      marked_mapped[port].delete();
    end
    hold           = 3 + trial % 6;
    cut_at         = 1 + trial % (marked_length[0] - 1);
    marked_written = 1'b0;
    marked_feeding = 1'b1;
    fork
      begin
        /*verilator unroll_disable*/
        while (marked_feeding) begin
          feed_marked();
          @(negedge clk);
        end
      end
      begin
        // reset while port 0 takes payload word cut_at of a fragment
        wait_cycles(random_range(30, 60));
        /*verilator unroll_disable*/
        for (int waited = 0; !(frame_state[0] == PAYLOAD && frame_words[0].size() == cut_at); waited++) begin
          if (waited > 200) begin
            fail($sformatf("bench: port 0 never reached payload word %0d", cut_at));
            break;
          end
          @(negedge clk);
        end
        #(clk_period * (0.05 + 0.05 * real'(trial % 8)));
        core_reset_assert();
        wait_cycles(hold);
        core_reset_release();
        /*verilator unroll_disable*/
        for (int port = 0; port < 4; port++)
          released[port] = longint'(accepted_words[port]);
        wait_ready_after_reset();

        // tables written again once the core side answers
        wait_armed();
        program_map_mod4(8);
        marked_written = 1'b1;
        wait_cycles(random_range(250, 350));
        marked_feeding = 1'b0;
      end
    join
    drain(6000);

    // The fragment that was cut and at most the next one may be lost
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      after = 0;
      foreach (marked_headers[port][index])
        if (marked_headers[port][index] >= released[port])
          after++;
      reg_read(part_address(port, REG_FRAG_COUNT), stored);
      reg_read(part_address(port, REG_MAP_DROP), dropped);
      framed = int'(stored + dropped);
      if (framed < after - 1)
        fail($sformatf("core reset trial %0d: ig%0d framed %0d of the %0d fragments sent after the release (%0d payload words, header-like word %0d)",
                       trial, port, framed, after, marked_length[port], marked_length[port]));
      foreach (marked_slices[port][index])
        if (marked_mapped[port][index])
          require_delivered(port, marked_slices[port][index], "sent after the tables were written again");
    end
    $display("cycle %0d: core reset trial %0d, %0d cycles at payload word %0d, %0d %0d %0d %0d words per fragment",
             cycle, trial, hold, cut_at, marked_length[0], marked_length[1], marked_length[2], marked_length[3]);
    check_registers($sformatf("core reset trial %0d with header-like payload", trial));
  endtask

  // One port sends fragments of 8 payload words whose words 1 and 4 read as
  // headers of 2 and 7 words, or with small_values set, of the 5 payload
  // words 1, 26, 53, 60 and 41. The reset strikes while the port offers
  // payload word 1 or 2, and the source offers that word again after the
  // release. Once the core side answers, the source is held while the
  // tables are written again, so that no header meets a table write.
  task automatic offered_reset_trial(input int trial, input bit small_values);
    int          port;
    int          hold;
    int          cut_at;
    int          after;
    longint      released;
    longint      resumed;
    logic [31:0] slice;
    logic [31:0] slices[$];
    longint      headers[$];
    logic [31:0] stored;
    logic [31:0] dropped;
    bit          running;
    string       name;

    name     = $sformatf("%score reset trial %0d", small_values ? "small-value " : "", trial);
    port     = trial % 4;
    hold     = 3 + trial * 5 % 6;
    cut_at   = 1 + trial % 2;
    released = NEVER;
    resumed  = NEVER;
    running  = 1'b1;
    fork
      begin
        /*verilator unroll_disable*/
        while (running) begin
          if (transmit[port].size() < 30 && orders[port].size() == 0) begin
            slice = fresh_slice(port, random_range(0, 7));
            slices.push_back(slice);
            headers.push_back(words_ahead(port));
            if (small_values)
              send_marked(port, slice, 5, '{1, 2, 3, 4, 5}, '{64'd1, 64'd26, 64'd53, 64'd60, 64'd41}, 5, -1, 0);
            else
              send_marked(port, slice, 8, '{1, 4}, '{marker_of(2), marker_of(7)}, 8, -1, 0);
          end
          @(negedge clk);
        end
      end
      begin
        // reset while the port offers payload word cut_at
        wait_cycles(random_range(30, 50));
        /*verilator unroll_disable*/
        for (int waited = 0; !(in_step[port] && frame_state[port] == PAYLOAD &&
                               frame_words[port].size() == cut_at - 1); waited++) begin
          if (waited > 200) begin
            fail($sformatf("bench: ig%0d never offered payload word %0d in step", port, cut_at));
            break;
          end
          @(negedge clk);
        end
        #(clk_period * (0.1 + 0.1 * real'(trial % 3)));
        core_reset_assert();
        wait_cycles(hold);
        core_reset_release();
        released = longint'(accepted_words[port]);
        wait_ready_after_reset();

        // tables written again behind a held source
        wait_armed();
        @(negedge clk);
        source_hold[port] = 1'b1;
        program_map_mod4(8);
        @(negedge clk);
        resumed           = longint'(accepted_words[port]);
        source_hold[port] = 1'b0;
        wait_cycles(random_range(100, 140));
        running = 1'b0;
      end
    join
    drain(4000);

    // The fragment that was cut and at most the next one may be lost
    after = 0;
    foreach (headers[index]) begin
      if (headers[index] >= released) begin
        if (after > 0 && headers[index] < resumed)
          require_framed(port, slices[index], $sformatf("%s at payload word %0d", name, cut_at));
        if (after > 0 && headers[index] >= resumed)
          require_delivered(port, slices[index], $sformatf("%s at payload word %0d", name, cut_at));
        after++;
      end
    end
    reg_read(part_address(port, REG_FRAG_COUNT), stored);
    reg_read(part_address(port, REG_MAP_DROP), dropped);
    $display("cycle %0d: %s on ig%0d, %0d cycles at offered payload word %0d, %0d of %0d later fragments framed", cycle,
             name, port, hold, cut_at, stored + dropped, after);
    check_registers($sformatf("%s at an offered payload word", name));
  endtask

  // Two failing qualified checker trailers on strong candidates out of step
  // leave the qualified checker drawing for its next candidate, then a core
  // reset. After the release a count of 20 for 4 words runs over the next
  // fragment, whose header is the first qualified candidate. The reset must
  // have ended the draws, because the draw on that header would pass it
  // over (bit 6 of the register is 0 after 42 places from 0xACE1). The free
  // qualified checker must take it and realign the framer ahead of the third
  // fragment.
  task automatic pass_over_reset_trial(input int port);
    logic [31:0] slices[$];
    int          tries;

    send_bad_trailer(port, 8);
    /*verilator unroll_disable*/
    for (tries = 0; tries < 16 && !qualified_draws[port]; tries++) begin
      send_marked(port, fresh_slice(port, random_range(0, 7)), 5, '{2, 3, 5},
                  '{plain_word(1'b1), marker_of(1), plain_word(1'b0)}, 5, 0, 0);
      @(negedge clk);
      wait (transmit[port].size() == 0);
      @(negedge clk);
    end
    if (!qualified_draws[port])
      fail($sformatf("bench: ig%0d qualified checker never failed a trailer", port));
    wait_cycles(20);

    #(clk_period * 0.3);
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_ready_after_reset();
    wait_armed();
    program_map_mod4(8);

    send_order(port, WORDS_PLAIN, fresh_slice(port, random_range(0, 7)), 4, 0, 20, -1, -1);
    send_fragment(port, fresh_slice(port, random_range(0, 7)), 3, WORDS_PLAIN, 0);
    repeat (3) begin
      slices.push_back(fresh_slice(port, random_range(0, 7)));
      send_fragment(port, slices[$], 8, WORDS_PLAIN, 0);
    end
    drain(3000);
    foreach (slices[index])
      require_delivered(port, slices[index], "core reset with the qualified checker drawing");
    $display("cycle %0d: ig%0d core reset after %0d failing qualified checker trailers", cycle, port, tries);
    check_registers("core reset with the qualified checker drawing");
  endtask

  // ==========================================================================
  // Short core resets against APB transfers
  // ==========================================================================

  // A reset edge on a rising clk edge would race the monitor, which checks
  // the ports on that edge, so reset edges keep 0.1 ns clear of it
  task automatic clear_of_clk_edge();
    real phase;
    phase = $realtime - clk_period * $floor($realtime / clk_period);
    if (phase > clk_period / 2.0 - 0.1 && phase < clk_period / 2.0 + 0.1)
      #0.2;
  endtask

  // One transfer set up at once. A transfer set up more than seven pclk
  // cycles after the release must find the core side armed.
  task automatic short_reset_transfer(input string name, input real released, input bit write,
                                      input logic [11:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data, output bit error);
    bit done;
    apb_transfer_now(write, address, data, read_data, error, done);
    if (!done)
      fail($sformatf("%s: transfer at %03h never ended", name, address));
    if (error && apb_setup_at - released > 14.0 * pclk_period)
      fail($sformatf("%s: transfer at %03h set up %0.1f pclk cycles after the release ended with PSLVERR", name,
                     address, (apb_setup_at - released) / pclk_period));
  endtask

  // Core reset pulses from a quarter cycle to six cycles at many phases of
  // both clocks, then four transfers back to back from the release. Each
  // transfer either ends with PSLVERR and has no effect, or completes with
  // its own data.
  task automatic short_reset_trial(input int trial);
    real         width;
    real         delay;
    real         released;
    int          partition;
    int          entry;
    logic [31:0] value;
    logic [31:0] id_data;
    logic [31:0] other_data;
    logic [31:0] back_data;
    logic [31:0] final_value;
    logic [31:0] unused;
    bit          id_error;
    bit          other_error;
    bit          write_error;
    bit          back_error;
    string       name;
    real         widths[12] = '{0.25, 0.3, 0.5, 0.75, 1.0, 1.25, 1.5, 1.75, 2.0, 3.0, 4.0, 6.0};
    real         delays[4]  = '{0.3, 5.0, 13.0, 24.0};

    width     = clk_period * widths[trial % 12];
    delay     = delays[trial / 12 % 4];
    partition = trial % 4;
    entry     = 16 + trial % 48;
    value     = {29'(random32()), 3'(random_range(1, 7))};
    name      = $sformatf("short core reset trial %0d (%0.2f ns, setup %0.1f ns after release)", trial, width, delay);

    // The pulse starts clear of the pclk edge, because the flattened design
    // that mutants and gate runs simulate misses its asynchronous reset when
    // rst_n falls in the time step of a pclk edge.
    @(posedge pclk);
    #(pclk_period * real'(trial % 11) / 11.0 + 0.05);
    clear_of_clk_edge();
    core_reset_assert();
    #(width);
    clear_of_clk_edge();
    core_reset_release();
    released = $realtime;
    #(delay);
    short_reset_transfer(name, released, 1'b0, 12'h000, 32'd0, id_data, id_error);
    short_reset_transfer(name, released, 1'b0, 12'h520, 32'd0, other_data, other_error);
    short_reset_transfer(name, released, 1'b1, part_address(partition, entry), value, unused, write_error);
    short_reset_transfer(name, released, 1'b0, part_address(partition, entry), 32'd0, back_data, back_error);
    wait_armed();
    reg_read(part_address(partition, entry), final_value);
    map_now[partition][entry] = final_value[2:0];

    if (!id_error && id_data !== ID_VALUE)
      fail($sformatf("%s: read of ID returned %08h", name, id_data));
    if (!other_error && other_data !== 32'd0)
      fail($sformatf("%s: read of 520 returned %08h, expected 0", name, other_data));
    if (write_error && final_value !== 32'd0)
      fail($sformatf("%s: write of MAP[%0d] ended with PSLVERR and was performed, entry %08h", name, entry,
                     final_value));
    if (!write_error && final_value !== {29'd0, value[2:0]})
      fail($sformatf("%s: write of MAP[%0d] with %0d ended without error, entry %08h", name, entry, value[2:0],
                     final_value));
    if (!back_error && back_data !== final_value)
      fail($sformatf("%s: read of MAP[%0d] returned %08h, entry %08h", name, entry, back_data, final_value));
    $display("cycle %0d: %s: %s %s %s %s", cycle, name, id_error ? "PSLVERR" : "OKAY", other_error ? "PSLVERR" : "OKAY",
             write_error ? "PSLVERR" : "OKAY", back_error ? "PSLVERR" : "OKAY");
  endtask

  // ==========================================================================
  // Test reset_core: core reset in mid-traffic, during transfers, as a pulse
  // ==========================================================================

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] second_data;
    logic [31:0] resume[4];
    bit          resume_found[4];
    bit          error;
    bit          done;
    bit          first_error;
    bit          first_done;
    longint      first_end;
    longint      released;
    logic [31:0] expected;

    program_map_mod4(8);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      feed_slice[port] = 32'(port) << 28;

    // fragments in flight at both ends when the reset strikes
    start_traffic(10, 20, 64, 8, WORDS_PLAIN, 5);
    wait_cycles(random_range(250, 300));
    #(clk_period * (0.15 + 0.2 * real'(random_range(0, 3))));
    next_headers(resume, resume_found);
    core_reset_assert();

    // an APB transfer during the reset ends at once with PSLVERR
    wait_cycles(10);
    apb_transfer(1'b0, top_address(TOP_ID), 32'd0, data, error, done);
    if (!done || !error)
      fail("APB read during core reset ended without PSLVERR");
    if (rst_n)
      fail("bench: core reset ended before the APB transfer");
    wait_cycles(4);

    // release, with every source still offering and an APB read at once
    @(negedge clk);
    core_reset_release();
    #0.3;
    apb_transfer_now(1'b0, top_address(TOP_ID), 32'd0, data, error, done);
    if (!done)
      fail("APB read right after core reset never ended");
    else if (!error && data !== ID_VALUE)
      fail($sformatf("APB read right after core reset returned %08h", data));
    wait_ready_after_reset();

    // the table is empty, so framed fragments are dropped and counted
    wait_sources(6000);
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      if (resume_found[port])
        require_framed(port, resume[port], "first fragment after a core reset");
    wait_armed();
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++)
      reg_expect(part_address(partition, random_range(0, 63)), 32'd0, $sformatf("partition %0d MAP after core reset", partition));
    check_registers("core reset in mid-traffic");

    // traffic again once the table is rewritten
    program_map_mod4(8);
    start_traffic(6, 1, 64, 8, WORDS_RANDOM, 5);
    drain(6000);
    check_registers("traffic after core reset");

    // Core reset during an APB write, then a write in the first cycle after.
    // A write performed before the reset is lost with the table.
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 3; variant++) begin
      map_write(2, 50, 32'h7);
      first_done = 1'b0;
      first_end  = 0;
      released   = NEVER;
      fork
        begin
          apb_transfer(1'b1, part_address(2, 50), 32'h5, data, first_error, first_done);
          first_end = cycle;
        end
        begin
          @(posedge pclk iff apb_in_access);
          repeat (variant) @(posedge pclk);
          #(pclk_period * 0.3);
          core_reset_assert();
          /*verilator unroll_disable*/
          for (int waited = 0; !(first_end > 0) && waited < 80; waited++)
            @(negedge clk);
          wait_cycles(6);
          @(negedge clk);
          core_reset_release();
          released = cycle;
          #0.3;
          apb_transfer_now(1'b1, part_address(2, 50), 32'h6, second_data, error, done);
        end
      join
      if (!first_done || first_end > released)
        fail("APB write in flight at a core reset did not end during the reset");
      if (!done)
        fail("APB write right after a core reset never ended");
      wait_armed();
      expected = done && !error ? 32'h6 : 32'h0;
      reg_expect(part_address(2, 50), expected, "MAP[50] after a write across a core reset");
      wait_cycles(60);
      reg_expect(part_address(2, 50), expected, "MAP[50] later");
      $display("cycle %0d: write across core reset: first %s, second %s", cycle,
               first_error ? "PSLVERR" : "OKAY", error ? "PSLVERR" : "OKAY");
    end

    // Core reset during an APB read, then a read in the first cycle after.
    // A read that completes returns the data read before the reset.
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 3; variant++) begin
      map_write(1, 51, 32'h6);
      first_done = 1'b0;
      first_end  = 0;
      released   = NEVER;
      fork
        begin
          apb_transfer(1'b0, part_address(1, 51), 32'd0, data, first_error, first_done);
          first_end = cycle;
        end
        begin
          @(posedge pclk iff apb_in_access);
          repeat (variant) @(posedge pclk);
          #(pclk_period * 0.6);
          core_reset_assert();
          /*verilator unroll_disable*/
          for (int waited = 0; !(first_end > 0) && waited < 80; waited++)
            @(negedge clk);
          wait_cycles(6);
          @(negedge clk);
          core_reset_release();
          released = cycle;
          #0.3;
          apb_transfer_now(1'b0, part_address(1, 51), 32'd0, second_data, error, done);
        end
      join
      if (!first_done || first_end > released)
        fail("APB read in flight at a core reset did not end during the reset");
      if (first_done && !first_error && data !== 32'd6)
        fail($sformatf("read across a core reset returned %08h, expected 6 from before the reset", data));
      if (!done)
        fail("APB read right after a core reset never ended");
      else if (!error && second_data !== 32'd0)
        fail($sformatf("read right after a core reset returned %08h, expected 0", second_data));
      wait_armed();
      reg_expect(part_address(1, 51), 32'd0, "MAP[51] after a read across a core reset");
      $display("cycle %0d: read across core reset: first %s, second %s", cycle,
               first_error ? "PSLVERR" : "OKAY", error ? "PSLVERR" : "OKAY");
    end

    program_map_mod4(8);
    start_traffic(4, 1, 64, 8, WORDS_RANDOM, 5);
    drain(4000);
    check_registers("APB across core reset");

    // core reset in mid-payload with header-like payload words
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 9; trial++)
      marked_reset_trial(trial);

    // core reset at an offered payload word with two header-like words
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 4; trial++)
      offered_reset_trial(trial, 1'b0);

    // core reset while the qualified checker draws for its candidates
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      pass_over_reset_trial(port);

    // short core resets with transfers right behind the release
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 96; trial++)
      short_reset_trial(trial);
    check_registers("short core resets");
  endtask

  // ==========================================================================
  // Test reset_apb: APB reset in mid-traffic and during transfers
  // ==========================================================================

  task automatic apb_reset_pulse(input real width);
    apb_reset_assert();
    #(width);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] second_data;
    logic [31:0] final_value;
    bit          error;
    bit          done;
    bit          first_error;
    bit          first_done;

    program_map_mod4(8);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      feed_slice[port] = 32'(port) << 28;
    start_traffic(50, 8, 64, 8, WORDS_RANDOM, 5);
    wait_cycles(100);

    // reset with no transfer, then a read in the first cycle after
    #(pclk_period * 0.4);
    apb_reset_pulse(pclk_period * 5.5);
    apb_transfer_now(1'b0, top_address(TOP_ID), 32'd0, data, error, done);
    if (!done || error || data !== ID_VALUE)
      fail($sformatf("read right after APB reset ended with %0d, %0d, %08h", done, error, data));
    reg_expect(part_address(1, 3), {29'd0, map_now[1][3]}, "MAP[3] after APB reset");

    // reset during a read, then a read of another word in the first cycle after
    map_write(0, 40, 32'h5);
    map_write(0, 41, 32'h6);
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 4; variant++) begin
      fork
        apb_transfer(1'b0, part_address(0, 40), 32'd0, data, first_error, first_done);
        begin
          @(posedge pclk iff apb_in_access);
          repeat (variant) @(posedge pclk);
          #(pclk_period * 0.3);
          apb_reset_pulse(pclk_period * (variant == 1 ? 2.2 : 0.4));
          apb_transfer_now(1'b0, part_address(0, 41), 32'd0, second_data, error, done);
        end
      join
      if (!done || error || second_data !== 32'd6)
        fail($sformatf("read of MAP[41] right after an APB reset ended with %0d, %0d, %08h", done, error, second_data));
      reg_expect(part_address(0, 41), 32'd6, "MAP[41] after APB reset in a read");
      reg_expect(part_address(0, 40), 32'd5, "MAP[40] after APB reset in a read");
    end

    // reset during a write, then a write of the same word in the first cycle after
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 4; variant++) begin
      map_write(0, 42, 32'h4);
      fork
        apb_transfer(1'b1, part_address(0, 42), 32'h5, data, first_error, first_done);
        begin
          @(posedge pclk iff apb_in_access);
          repeat (variant) @(posedge pclk);
          #(pclk_period * 0.6);
          apb_reset_pulse(pclk_period * (variant == 2 ? 3.1 : 0.5));
          apb_transfer_now(1'b1, part_address(0, 42), 32'h7, data, error, done);
        end
      join
      if (!done || error)
        fail("write right after an APB reset did not end normally");
      reg_read(part_address(0, 42), final_value);
      if (final_value !== 32'h7)
        fail($sformatf("MAP[42] reads %08h after the write that followed an APB reset, expected 7", final_value));
      wait_cycles(80);
      reg_expect(part_address(0, 42), 32'h7, "MAP[42] later");
      map_now[0][42] = 3'h7;
    end

    drain(8000);
    check_registers("APB resets in mid-traffic");
  endtask

  // ==========================================================================
  // Test reset_crc: core reset on the edge of a CRC drop
  // ==========================================================================

  // One fragment with a failing trailer at every port, all on the same edges.
  // Returns the edge that transferred the trailers.
  task automatic send_crc_error(output longint trailer_edge);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      crc_error_cycle[port] = -1;
      send_order(port, WORDS_PLAIN, fresh_slice(port, random_range(0, 63)), 4, 0, 4, -1, random_range(0, 31));
    end
    wait_sources(200);
    trailer_edge = crc_error_cycle[0];
    /*verilator unroll_disable*/
    for (int port = 1; port < 4; port++)
      if (crc_error_cycle[port] != trailer_edge)
        fail($sformatf("bench: ig%0d trailer on edge %0d, ig0 on edge %0d", port, crc_error_cycle[port], trailer_edge));
    if (trailer_edge < 0)
      fail("bench: no trailer failed its CRC");
  endtask

  // The first access after the reset reads CRC_DROP. Until the core side is
  // armed again it may end with PSLVERR, and is then repeated.
  task automatic read_crc_drop_after_reset(input int partition, input string trial);
    logic [31:0] data;
    bit          error;
    bit          done;
    bit          answered;
    answered = 1'b0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 40 && !answered; attempt++) begin
      if (attempt == 0)
        apb_transfer_now(1'b0, part_address(partition, REG_CRC_DROP), 32'd0, data, error, done);
      else
        apb_transfer(1'b0, part_address(partition, REG_CRC_DROP), 32'd0, data, error, done);
      if (done && !error) begin
        answered = 1'b1;
        if (data !== 32'd0)
          fail($sformatf("%s: partition %0d CRC_DROP reads %08h in the first answered access, expected 0",
                         trial, partition, data));
      end
      else
        repeat (2) @(negedge pclk);
    end
    if (!answered)
      fail($sformatf("%s: CRC_DROP of partition %0d never answered", trial, partition));
  endtask

  // Core reset asserted at a phase after edge "trailer + offset". Through
  // the synchronizer a partition sees the reset over at least one edge, and
  // that edge also clears a flag that has lost its reset. Only a pulse
  // between two edges keeps such a flag to the next edge, and it reaches the
  // flops only in test mode, where the reset muxes take the pin.
  task automatic crc_reset_trial(input int offset, input real phase, input bit pulse);
    longint trailer_edge;
    string  trial;

    trial = $sformatf("core reset %0.2f ns after edge trailer + %0d%s", phase, offset,
                      pulse ? ", a pulse in test mode" : "");
    if (pulse) begin
      @(negedge clk);
      test_mode = 1'b1;
    end
    send_crc_error(trailer_edge);
    if (offset > 1)
      wait_cycles(offset - 1);
    #(clk_period / 2.0 + phase);
    core_reset_assert();
    if (pulse)
      #(clk_period * 0.25);
    else begin
      wait_cycles(6);
      @(negedge clk);
    end
    core_reset_release();

    read_crc_drop_after_reset(offset % 4, trial);
    wait_ready_after_reset();
    wait_armed();
    /*verilator unroll_disable*/
    for (int partition = 0; partition < 4; partition++)
      reg_expect(part_address(partition, REG_CRC_DROP), 32'd0,
                 $sformatf("%s: partition %0d CRC_DROP", trial, partition));

    // distribution stages long refilled, so the muxes switch back quietly
    if (pulse) begin
      @(negedge clk);
      test_mode = 1'b0;
    end
  endtask

  task automatic test_reset_crc();
    longint trailer_edge;

    // the fragment is counted when no reset strikes
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      feed_slice[port] = 32'(port) << 28;
    send_crc_error(trailer_edge);
    wait_cycles(20);
    check_registers("one CRC error");

    // reset on every edge from the trailer's transfer to its count
    /*verilator unroll_disable*/
    for (int offset = 1; offset <= 4; offset++) begin
      crc_reset_trial(offset, 0.0, 1'b0);
      crc_reset_trial(offset, 0.1, 1'b0);
      crc_reset_trial(offset, 0.1, 1'b1);
      crc_reset_trial(offset, clk_period * 0.6, 1'b1);
    end

    send_crc_error(trailer_edge);
    wait_cycles(20);
    check_registers("core resets on the edge of a CRC drop");
  endtask

  // ==========================================================================
  // Test snapshot: core resets in mid-stream at every phase of the cycle
  // ==========================================================================

  task automatic test_snapshot();
    logic [31:0] resume[4];
    bit          resume_found[4];

    /*verilator unroll_disable*/
    for (int pulse = 0; pulse < 6; pulse++) begin
      program_map_mod4(4);
      start_traffic(4, 8, 64, 4, WORDS_PLAIN, 10);
      wait_cycles(random_range(40, 120));
      core_reset_pulse(0.1 + 0.16 * real'(pulse), pulse == 0 ? 0 : pulse * 3, resume, resume_found);
      wait_ready_after_reset();
      wait_sources(4000);
      wait_cycles(40);
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        if (resume_found[port])
          require_framed(port, resume[port], "first fragment after a core reset");
      wait_armed();
    end
    check_registers("core resets in mid-stream");
  endtask

  // ==========================================================================
  // Test backtoback: bursts without gaps, oldest slice first
  // ==========================================================================

  task automatic test_backtoback();
    int          latency;
    int          count;
    int          destination;
    int          kind;
    int          port;
    int          busy;
    int          one;
    int          other;
    int          pair;
    logic [31:0] base;
    logic [31:0] slice;
    logic [31:0] younger;
    Fragment     first;

    program_map_mod4(64);
    calibrate(latency);

    // every source into egress 2, lengths from 1 to 64
    gap_margin = latency + 4;
    gapless    = 4'b0100;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        count = round < 3 ? round + 1 : random_range(1, 64);
        send_fragment(port, next_slice_to(port, 2), count, WORDS_RANDOM, 0);
      end
    end
    drain(4000);
    gapless = 4'd0;

    // Four requests in one round: the oldest slice goes first. The slices
    // lie within half the number space, apart by any amount, and every
    // destination also sees them across bit 31, across the wrap, with one
    // upper half, with one lower half and around a carry out of the lower
    // half. Short bursts keep each wait under the reservation count.
    /*verilator unroll_disable*/
    for (int group = 0; group < 32; group++) begin
      destination = group % 4;
      kind        = group / 4;
      base        = kind == 1 ? 32'hFFFF_FFF0 : kind == 2 ? 32'h7FFF_FFF0 : random32();
      count       = random_range(1, 3);
      clear_logs();
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        case (kind)
          1, 2:    slice = base + 32'(random_range(0, 31));
          3:       slice = {base[31:16], 16'(random32())};
          4:       slice = {base[31:16] + 16'(random_range(0, 16383)), base[15:0]};
          5:       slice = {base[31:16] + 16'(random_range(0, 1)), 16'(random_range(0, 1) * 'hFFE0 + random_range(0, 31))};
          default: slice = base + (random32() >> random_range(2, 30));
        endcase
        slice[1:0] = 2'(destination);
        send_fragment(port, slice, count, WORDS_RANDOM, 0);
      end
      drain(1000);
      if (egress_log[destination].size() != 4)
        fail($sformatf("age group %0d: eg%0d sent %0d fragments", group, destination, egress_log[destination].size()));
      else begin
        // the first leaves as fast as an uncontended fragment, one round later at most
        first = egress_log[destination][0];
        if (first.egress_cycle - first.stored_cycle > latency + 1)
          fail($sformatf("age group %0d: first fragment took %0d cycles, uncontended %0d", group,
                         first.egress_cycle - first.stored_cycle, latency));
        /*verilator unroll_disable*/
        for (int position = 0; position < 3; position++)
          if (is_older(egress_log[destination][position + 1].slice, egress_log[destination][position].slice))
            fail($sformatf("age group %0d: eg%0d sent slice %08h ahead of older slice %08h", group, destination,
                           egress_log[destination][position].slice, egress_log[destination][position + 1].slice));
      end
    end

    // A source granted by two free destinations in one round takes the
    // older slice. A burst to a third destination keeps the source busy
    // while both requests wait. Every source meets every pair with two
    // slices of one upper half, older at either destination, and with
    // slices apart in the upper half, across a carry out of the lower half
    // and almost half the number space apart.
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 120; trial++) begin
      port  = trial % 4;
      pair  = trial / 4 % 6;
      kind  = trial / 24;
      one   = pair < 3 ? 0 : pair < 5 ? 1 : 2;
      other = pair == 0 ? 1 : pair == 1 || pair == 3 ? 2 : 3;
      busy  = 0;
      while (busy == one || busy == other)
        busy++;
      base = random32();
      case (kind)
        0, 1: begin
          base[15:0] = 16'(random_range(0, 32767));
          younger    = {base[31:16], base[15:0] + 16'(random_range(8, 32767))};
        end
        2:       younger = {base[31:16] + 16'(random_range(1, 32766)), 16'(random32())};
        3: begin
          base[15:0] = 16'hFF00 + 16'(random_range(0, 239));
          younger    = {base[31:16] + 16'd1, 16'(random_range(0, 255))};
        end
        default: younger = base + 32'h7FFF_FF00 + 32'(random_range(0, 240));
      endcase
      if (kind == 1 || kind >= 2 && (port + pair) % 2 == 1)
        {one, other} = {other, one};
      clear_logs();
      send_fragment(port, {base[31:2], 2'(busy)}, 24, WORDS_RANDOM, 0);
      send_fragment(port, {base[31:2], 2'(one)}, random_range(1, 3), WORDS_RANDOM, 0);
      send_fragment(port, {younger[31:2], 2'(other)}, random_range(1, 3), WORDS_RANDOM, 0);
      drain(1000);
      if (egress_log[one].size() != 1 || egress_log[other].size() != 1)
        fail($sformatf("accept trial %0d: fragments missing at eg%0d or eg%0d", trial, one, other));
      else if (egress_log[one][0].egress_cycle > egress_log[other][0].egress_cycle)
        fail($sformatf("accept trial %0d: source %0d sent slice %08h to eg%0d before older slice %08h to eg%0d",
                       trial, port, egress_log[other][0].slice, other, egress_log[one][0].slice, one));
    end

    // Three grants with circular ages at one source are tied; the source
    // takes exactly one at a time
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 8; trial++) begin
      port = trial % 4;
      busy = (trial + trial / 4) % 4;
      base = random32();
      clear_logs();
      send_fragment(port, {base[31:2], 2'(busy)}, 24, WORDS_RANDOM, 0);
      /*verilator unroll_disable*/
      for (int step = 1; step < 4; step++) begin
        slice = base + 32'(step) * 32'h5555_5554;
        send_fragment(port, {slice[31:2], 2'((busy + step) % 4)}, random_range(1, 3), WORDS_RANDOM, 0);
      end
      drain(1000);
    end
    check_registers("back-to-back bursts");
  endtask

  // ==========================================================================
  // Test review2: hunt locked onto payload, circular ages, starvation
  // ==========================================================================

  // Starvation reservation (Canary-TSA specification, section 5.5). One
  // source loops on one destination and a second source on another, each
  // from a backlog that builds behind a first burst of 64 words. The first
  // source also holds older fragments for the second destination. Whenever
  // that destination is free the first source is busy, so the destination
  // goes to a younger slice in every round until the older fragment
  // reserves both ports.
  //
  // The expected offsets are header cycles at the egress pins, counted from
  // the first burst of the looping source. They come from the reference
  // model (Canary-TSA specification, section 19.2) run on the same traffic,
  // are the same for every assignment of ports and for either phase of the
  // grant rounds, and stay put if the partition delays move by a cycle. A
  // count threshold of 7 or 9 moves the reserved bursts by 12 cycles, and
  // without reservations they wait until the younger stream runs dry, about
  // 120 cycles later.

  // Loop of one source with older fragments placed after "ahead" fragments
  // and "pause" idle cycles
  function automatic void send_loop(input int port, input logic [31:0] base, input int words, input int ahead,
                                    input int pause, input logic [31:0] older[$], input int older_words,
                                    input int behind);
    send_fragment(port, base, 64, WORDS_RANDOM, 0);
    /*verilator unroll_disable*/
    for (int index = 1; index <= ahead; index++)
      send_fragment(port, base + 32'(4 * index), words, WORDS_RANDOM, 0);
    queue_idle(port, pause);
    foreach (older[index])
      send_fragment(port, older[index], older_words, WORDS_RANDOM, 0);
    /*verilator unroll_disable*/
    for (int index = ahead + 1; index <= ahead + behind; index++)
      send_fragment(port, base + 32'(4 * index), words, WORDS_RANDOM, 0);
  endfunction

  // Younger stream that keeps a destination busy, 12 cycles per burst
  function automatic void send_younger(input int port, input logic [31:0] base, input int lead);
    queue_idle(port, lead);
    send_fragment(port, base, 64, WORDS_RANDOM, 0);
    /*verilator unroll_disable*/
    for (int index = 1; index < 24; index++)
      send_fragment(port, base + 32'(4 * index), 10, WORDS_RANDOM, 0);
  endfunction

  // Header offset at an egress of the first burst of a source after a
  // given offset, of one slice only when "only" is set, or -1
  function automatic longint header_offset(input int egress, input int source, input longint start,
                                           input longint after, input bit only, input logic [31:0] slice);
    longint offset;
    foreach (egress_log[egress][index]) begin
      offset = egress_log[egress][index].egress_cycle - start;
      if (egress_log[egress][index].source == source && offset > after &&
          (!only || egress_log[egress][index].slice == slice))
        return offset;
    end
    return -1;
  endfunction

  function automatic void expect_offset(input string trial, input string what, input longint measured,
                                       input longint expected);
    if (measured != expected)
      fail($sformatf("%s: %s at offset %0d, expected %0d", trial, what, measured, expected));
  endfunction

  // One older fragment. Kind 0 ends with its destination as the later
  // port, so the reservation must hold its source. Kind 1 ends with its
  // source as the later port, so the reservation must hold its destination
  // idle. Offsets of kind 0 and 1: first younger burst that passes it, the
  // reserved burst, then the next burst of the younger stream and of the
  // looping source.
  task automatic starvation_trial(input int trial, input int kind, input int source, input int destination,
                                  input int other_source, input int loop_destination);
    int          expected[4];
    int          loop_words;
    int          lead;
    int          ahead;
    int          pause;
    int          behind;
    int          passed;
    logic [31:0] loop_base;
    logic [31:0] other_base;
    logic [31:0] older[$];
    longint      start;
    longint      offset;
    longint      reserved;
    string       name;

    if (kind == 0) begin
      {loop_words, lead, ahead, pause, behind} = {32'd10, 32'd4, 32'd6, 32'd5, 32'd14};
      expected = '{94, 190, 202, 200};
    end
    else begin
      {loop_words, lead, ahead, pause, behind} = {32'd22, 32'd8, 32'd2, 32'd21, 32'd9};
      expected = '{86, 184, 196, 194};
    end
    loop_base  = 32'h0200_0000 + 32'(trial) * 32'h1000 + 32'(loop_destination);
    other_base = 32'h0300_0000 + 32'(trial) * 32'h1000 + 32'(destination);
    older.delete();
    older.push_back(32'h0000_4000 + 32'(trial) * 32'd4 + 32'(destination));
    name = $sformatf("starvation trial %0d (source %0d, eg%0d)", trial, source, destination);

    clear_logs();
    send_loop(source, loop_base, loop_words, ahead, pause, older, 10, behind);
    send_younger(other_source, other_base, lead);
    drain(3000);

    start    = header_offset(loop_destination, source, 0, -1, 1'b1, loop_base);
    reserved = header_offset(destination, source, start, -1, 1'b1, older[0]);
    if (start < 0 || reserved < 0) begin
      fail($sformatf("%s: first burst or older fragment missing", name));
      return;
    end

    // younger bursts that passed it after it took part
    passed = 0;
    foreach (egress_log[destination][index]) begin
      offset = egress_log[destination][index].egress_cycle - start;
      if (egress_log[destination][index].source == other_source && offset >= expected[0] && offset < reserved)
        passed++;
    end
    $display("cycle %0d: %s, sent at offset %0d after %0d younger bursts", cycle, name, reserved, passed);
    if (passed != RESERVE_ROUNDS)
      fail($sformatf("%s: %0d younger bursts passed it, expected %0d", name, passed, RESERVE_ROUNDS));
    expect_offset(name, "first younger burst after it took part",
                  header_offset(destination, other_source, start, expected[0] - 1, 1'b0, 0), expected[0]);
    expect_offset(name, "reserved burst", reserved, expected[1]);
    expect_offset(name, "next younger burst", header_offset(destination, other_source, start, reserved, 1'b0, 0),
                  expected[2]);
    expect_offset(name, "next burst of its source",
                  header_offset(loop_destination, source, start, reserved, 1'b0, 0), expected[3]);
  endtask

  // Two older fragments reach the count in the same round and share a
  // port. With "share_source", source a holds them for destinations a < b,
  // loops on destination c, and sources b and c keep a and b busy. Else
  // sources a < b hold them for destination a, loop on destinations b and
  // c, and source c keeps destination a busy. The lower index reserves
  // first and the other waits, passed over once more, until a grant edge
  // after the release. Offsets: the first reserved burst, the second, and
  // the next burst of the port that the first reservation held.
  task automatic reservation_order_trial(input int trial, input bit share_source, input int source_a,
                                         input int source_b, input int source_c, input int destination_a,
                                         input int destination_b, input int destination_c);
    logic [31:0] base;
    logic [31:0] older[$];
    longint      start;
    longint      first;
    string       name;

    base = 32'(trial) * 32'h1000;
    older.delete();
    clear_logs();
    if (share_source) begin
      name = $sformatf("reservation order trial %0d (source %0d, eg%0d and eg%0d)", trial, source_a,
                       destination_a, destination_b);
      older.push_back(32'h0000_4000 + 32'(trial) * 32'd4 + 32'(destination_b));
      older.push_back(32'h0000_4000 + 32'(trial) * 32'd4 + 32'(destination_a));
      send_loop(source_a, 32'h0200_0000 + base + 32'(destination_c), 10, 5, 13, older, 1, 14);
      send_younger(source_b, 32'h0300_0000 + base + 32'(destination_a), 4);
      send_younger(source_c, 32'h0500_0000 + base + 32'(destination_b), 4);
      drain(3000);
      start = header_offset(destination_c, source_a, 0, -1, 1'b1, 32'h0200_0000 + base + 32'(destination_c));
      first = header_offset(destination_a, source_a, start, -1, 1'b1, older[1]);
      expect_offset(name, "lower destination", first, 178);
      expect_offset(name, "higher destination", header_offset(destination_b, source_a, start, -1, 1'b1, older[0]),
                    190);
      expect_offset(name, "next burst of the source", header_offset(destination_c, source_a, start, first, 1'b0, 0),
                    180);
    end
    else begin
      name = $sformatf("reservation order trial %0d (sources %0d and %0d, eg%0d)", trial, source_a, source_b,
                       destination_a);
      older.push_back(32'h0000_4000 + 32'(trial) * 32'd4 + 32'(destination_a));
      send_loop(source_a, 32'h0200_0000 + base + 32'(destination_b), 10, 5, 14, older, 1, 14);
      send_loop(source_b, 32'h0200_0000 + base + 32'(destination_c), 10, 5, 14, older, 1, 14);
      send_younger(source_c, 32'h0300_0000 + base + 32'(destination_a), 4);
      drain(3000);
      start = header_offset(destination_b, source_a, 0, -1, 1'b1, 32'h0200_0000 + base + 32'(destination_b));
      first = header_offset(destination_a, source_a, start, -1, 1'b1, older[0]);
      expect_offset(name, "lower source", first, 178);
      expect_offset(name, "higher source", header_offset(destination_a, source_b, start, -1, 1'b1, older[0]), 193);
      expect_offset(name, "next younger burst", header_offset(destination_a, source_c, start, first, 1'b0, 0), 181);
    end
    $display("cycle %0d: %s, first reserved burst at offset %0d", cycle, name, first);
  endtask

  // ==========================================================================
  // Header hunt with header-like payload words
  // ==========================================================================

  // Fragments of one length whose payload words at "positions" read as
  // headers of the matching "counts", or are "fixed" where that is not zero.
  // A count of 0 places a word with bits 63:32 zero and bit 31 set, which
  // makes a header-like word after it a strong qualified candidate.
  // The first fragment either carries a corrupted count or is entered "skip"
  // words after its start. A corrupted count may cost the fragments that
  // begin less than 132 words after its header, the bound for fragments of
  // one length. So may a stream entered at a header-like word, because the
  // framer is still in step and takes that word for a header. A stream
  // entered at any other word may cost the fragment that was cut and the
  // next one. Every later fragment must leave, and every fragment from index
  // "first" on where that is set.
  function automatic void marked_stream(input int port, input int fragments, input int count, input int positions[$],
                                        input int counts[$], input logic [63:0] fixed, input int count_field,
                                        input int skip, input int first = -1);
    logic [31:0] slice;
    logic [63:0] words[$];
    int          offset;
    bit          header_entry;

    header_entry = skip == 0;
    foreach (positions[marker])
      if (positions[marker] == skip)
        header_entry = 1'b1;
    offset = -skip;
    /*verilator unroll_disable*/
    for (int index = 0; index < fragments; index++) begin
      slice = fresh_slice(port, random_range(0, 63));
      words.delete();
      foreach (counts[marker])
        words.push_back(fixed != 64'd0 ? fixed : counts[marker] == 0 ? {32'd0, 1'b1, 31'(random32())} :
                        marker_of(counts[marker]));
      send_marked(port, slice, count, positions, words, index == 0 ? count_field : count, -1, index == 0 ? skip : 0);
      if (first >= 0 ? index >= first : header_entry ? offset >= 132 : index >= 2) begin
        recover_port.push_back(port);
        recover_slice.push_back(slice);
      end
      offset += count + 2;
    end
  endfunction

  // Fragment of "count" payload words that carries a whole fragment of
  // "inner_count" payload words with a good CRC, from payload word
  // "start" + 1 on
  function automatic void send_nested(input int port, input logic [31:0] slice, input int count, input int start,
                                      input int inner_count);
    int          positions[$];
    logic [63:0] words[$];
    logic [63:0] word;
    logic [31:0] crc;

    word = {random32(), 16'd0, 16'(inner_count)};
    crc  = crc_word(32'hFFFF_FFFF, word);
    positions.push_back(start + 1);
    words.push_back(word);
    /*verilator unroll_disable*/
    for (int index = 1; index <= inner_count; index++) begin
      word = {random32(), random32()};
      crc  = crc_word(crc, word);
      positions.push_back(start + 1 + index);
      words.push_back(word);
    end
    positions.push_back(start + inner_count + 2);
    words.push_back({32'd0, ~crc});
    send_marked(port, slice, count, positions, words, count, -1, 0);
  endfunction

  function automatic void check_recovery(input string why);
    foreach (recover_port[index])
      require_delivered(recover_port[index], recover_slice[index], why);
    recover_port.delete();
    recover_slice.delete();
  endfunction

  // A stream can end inside a false fragment. Words outside the header
  // pattern, more than any payload, and one plain fragment bring every port
  // back into step.
  task automatic resync_ports();
    logic [31:0] slice;

    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      send_order(port, WORDS_GARBAGE, 32'd0, 66, 0, 0, -1, -1);
      slice = fresh_slice(port, random_range(0, 63));
      send_fragment(port, slice, random_range(1, 64), WORDS_PLAIN, 0);
      recover_port.push_back(port);
      recover_slice.push_back(slice);
    end
    drain(2000);
    check_recovery("plain fragment after words outside the header pattern");
  endtask

  task automatic test_marked_hunt();
    int          count;
    int          position;
    int          start;
    int          inner_count;
    logic [31:0] slice;

    recover_port.delete();
    recover_slice.delete();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      feed_slice[port] = 32'h0400_0000 * 32'(port + 1);

    // corrupted count, the last payload word a header of one word
    marked_stream(0, 40, 8, '{8}, '{1}, 64'h1234_5678_0000_0001, 9, 0);
    marked_stream(1, 40, 8, '{8}, '{1}, 64'h1234_5678_0000_0001, 12, 0);
    marked_stream(2, 40, 8, '{8}, '{1}, 64'h1234_5678_0000_0001, 3, 0);
    marked_stream(3, 30, 8, '{3}, '{8}, 64'd0, random_range(9, 64), 0);
    drain(8000);
    check_recovery("corrupted count with header-like payload");

    // 12 payload words, word 5 a header of 11 words, entered at every
    // offset. Entered at word 5 the stream must recover within 132 words.
    /*verilator unroll_disable*/
    for (int skip = 1; skip <= 13; skip++)
      marked_stream((skip - 1) % 4, skip == 5 ? 12 : 7, 12, '{5}, '{11}, 64'd0, 12, skip);
    drain(8000);
    check_recovery("stream entered in mid-fragment with header-like payload");

    // Counts that end the false fragment on a header-like payload word. In
    // step that failing trailer is not taken for a header, so the hunt finds
    // the next true header without a checker. With 1 payload word, a header
    // of 2 words and a count of 63, every fragment from the 23rd on is
    // stored.
    marked_stream(0, 150, 2, '{2}, '{62}, 64'd0, 61, 0);
    marked_stream(1, 40, 1, '{1}, '{2}, 64'd0, 63, 0, 22);
    drain(8000);
    check_recovery("failing trailer of header form in step");

    // Payload words 1 and 4 headers of 2 and 7 words, the stream entered at
    // payload words 1 to 4 and behind a count of 11 for 8. Entered at word 4,
    // which the framer takes for a header while in step, the port loses the
    // next two fragments as well, as it does after the count of 11.
    /*verilator unroll_disable*/
    for (int skip = 1; skip <= 4; skip++)
      marked_stream(skip - 1, 10, 8, '{1, 4}, '{2, 7}, 64'd0, 8, skip, skip == 4 ? 3 : -1);
    marked_stream(0, 10, 8, '{1, 4}, '{2, 7}, 64'd0, 11, 0, 3);
    drain(8000);
    check_recovery("two header-like payload words");

    // whole fragments with a good CRC inside payloads, all in step
    if (!in_step[2] || frame_state[2] != HUNT)
      fail("bench: ig2 out of step before the fragments inside payloads");
    /*verilator unroll_disable*/
    for (int index = 0; index < 20; index++) begin
      inner_count = random_range(1, 6);
      start       = random_range(1, 20);
      count       = random_range(start + inner_count + 2, 64);
      slice       = fresh_slice(2, random_range(0, 63));
      send_nested(2, slice, count, start, inner_count);
      recover_port.push_back(2);
      recover_slice.push_back(slice);
      slice = fresh_slice(2, random_range(0, 63));
      send_fragment(2, slice, random_range(1, 64), WORDS_PLAIN, 0);
      recover_port.push_back(2);
      recover_slice.push_back(slice);
    end
    drain(8000);
    check_recovery("whole fragment inside a payload");

    // Header-like words behind words with bits 63:32 zero and bits 31:16 not
    // zero are strong candidates beside the true headers, so the
    // qualified checker fails trailers and then draws for its candidates,
    // and the plain checker samples some. Recovery then depends on the draw
    // register and has no bound, so the counters carry the check. Of the
    // first two streams the last 4 of 28 fragments must leave. In the third
    // a count of 16 puts the qualified checker's trailer on the same
    // candidate one fragment later, and the checker takes it again there,
    // so only the plain checker can find the boundary. The last four streams
    // carry no such requirement.
    marked_stream(0, 28, 12, '{2, 3, 6, 7, 12}, '{0, 30, 0, 3, 33}, 64'd0, 12, 1, 24);
    marked_stream(1, 28, 10, '{1, 2, 4, 5, 8, 9, 10}, '{0, 38, 0, 22, 0, 7, 28}, 64'd0, 11, 0, 24);
    marked_stream(2, 28, 15, '{8, 9, 12, 13}, '{64, 4, 0, 16}, 64'd0, 15, 5, 28);
    marked_stream(3, 28, 11, '{5, 7, 8, 9, 10}, '{37, 0, 50, 0, 6}, 64'd0, 55, 0, 28);
    marked_stream(0, 28, 13, '{6, 7, 8, 9, 10}, '{0, 24, 29, 0, 4}, 64'd0, 59, 0, 28);
    marked_stream(1, 28, 16, '{5, 11, 12, 14}, '{41, 0, 33, 3}, 64'd0, 16, 1, 28);
    drain(8000);
    check_recovery("header-like words behind words with bits 63:32 zero");
    resync_ports();

    // any length, position and count
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        count    = random_range(1, 64);
        position = random_range(1, count);
        marked_stream(port, 6, count, '{position}, '{random_range(1, 64)}, 64'd0, count, random_range(1, count + 1));
      end
    end
    drain(12000);
    check_recovery("random header-like payload words");

    resync_ports();
    check_registers("header hunt with header-like payload words");
  endtask

  // ==========================================================================
  // Checker trailers and the draw register
  // ==========================================================================

  // A qualified candidate of one payload word whose checker trailer has the
  // right low half and a random upper half. The checker must fail it, so the
  // fragment is stored.
  function automatic void send_upper_half_trailer(input int port);
    logic [63:0] header;
    logic [63:0] payload;
    logic [31:0] upper;

    send_bad_trailer(port, 64);
    header  = marker_of(1);
    payload = plain_word(1'b0);
    upper   = random32() | 32'h0001_0000;
    send_marked(port, fresh_slice(port, random_range(0, 63)), 5, '{1, 2, 3, 4},
                '{plain_word(1'b1), header, payload, {upper, trailer_crc('{header, payload})}}, 5, -1, 0);
  endfunction

  // Out of step, two strong candidates whose checker trailers fail, then a
  // whole fragment with a good CRC as the next strong candidate. The draw
  // on its header, bit 6 of the register, decides whether the outer
  // fragment is dropped or stored.
  function automatic void send_draw_probe(input int port);
    logic [63:0] header;
    logic [63:0] payload;

    send_bad_trailer(port, 64);
    header  = marker_of(1);
    payload = plain_word(1'b0);
    send_marked(port, fresh_slice(port, random_range(0, 63)), 12, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12},
                '{plain_word(1'b1), marker_of(1), plain_word(1'b0), plain_word(1'b0),
                  plain_word(1'b1), marker_of(1), plain_word(1'b0), plain_word(1'b0),
                  plain_word(1'b1), header, payload, {32'd0, trailer_crc('{header, payload})}}, 12, -1, 0);
  endfunction

  // Low half of words[position] that gives the header and payload in
  // "words" the trailer value "trailer". Four data bytes from state S leave
  // the state that four zero bytes leave from S XOR those bytes, so the later
  // bytes and then four zero bytes are undone from the final state.
  function automatic logic [31:0] low_half_for_trailer(input logic [63:0] words[$], input int position,
                                                       input logic [31:0] trailer);
    logic [31:0] leading;
    logic [31:0] state;

    leading = 32'hFFFF_FFFF;
    /*verilator unroll_disable*/
    for (int index = 0; index < position; index++)
      leading = crc_word(leading, words[index]);
    state = ~trailer;
    /*verilator unroll_disable*/
    for (int index = words.size() - 1; index > position; index--) begin
      /*verilator unroll_disable*/
      for (int byte_index = 7; byte_index >= 0; byte_index--)
        state = crc_unstep(state, words[index][8 * byte_index +: 8]);
    end
    /*verilator unroll_disable*/
    for (int byte_index = 7; byte_index >= 4; byte_index--)
      state = crc_unstep(state, words[position][8 * byte_index +: 8]);
    repeat (4) state = crc_unstep(state, 8'd0);
    return state ^ leading;
  endfunction

  // Fragments of 8 payload words whose trailers all read 0x1234, set by the
  // low half of payload word 7. Word 2 reads as a header of 9 words, word 4
  // has bits 63:32 zero and bits 31:16 set, and word 5 is 4, a strong
  // candidate whose checker trailer falls on the next true header. Entered
  // at word 2 behind a failing trailer, the framer takes word 2 of every
  // fragment for a header, and the qualified checker takes each true header
  // on its own failing trailer word and then drops it for the next word 5.
  // Only a draw of the plain checker on a true header finds the boundary,
  // and every fragment after the one it finds must leave. The draws on true
  // headers fall 70 register places apart, and from any register value the
  // longest run of them without a plain checker take is 421 fragments.
  task automatic forced_trailer_stream();
    localparam int FRAGMENTS = 430;

    logic [31:0] slices[4][$];
    logic [63:0] words[$];
    logic [31:0] slice;
    logic [31:0] low;
    int          first;
    int          stored;

    resync_ports();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      slices[port].delete();
      send_bad_trailer(port, 64);
      /*verilator unroll_disable*/
      for (int index = 0; index < FRAGMENTS; index++) begin
        slice = fresh_slice(port, random_range(0, 63));
        /*verilator unroll_disable*/
        do begin
          words = '{{slice, 16'd0, 16'd8}, plain_word(1'b0), {random32() | 32'h8000_0000, 16'd0, 16'd9},
                    plain_word(1'b0), plain_word(1'b1), 64'd4, plain_word(1'b0), plain_word(1'b0), plain_word(1'b0)};
          low = low_half_for_trailer(words, 7, 32'h0000_1234);
          words[7][31:0] = low;
        end while (looks_like_header(words[7]));
        if (trailer_crc(words) != 32'h0000_1234)
          fail($sformatf("bench: trailer %08h, not 00001234, for slice %08h", trailer_crc(words), slice));
        words.pop_front();
        send_marked(port, slice, 8, '{1, 2, 3, 4, 5, 6, 7, 8}, words, 8, -1, index == 0 ? 2 : 0);
        slices[port].push_back(slice);
      end
    end
    drain(20000);

    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      first  = -1;
      stored = 0;
      /*verilator unroll_disable*/
      for (int index = 0; index < FRAGMENTS; index++) begin
        if (delivered.exists({2'(port), slices[port][index]})) begin
          if (first < 0)
            first = index;
          stored++;
        end
        else if (first >= 0)
          require_delivered(port, slices[port][index], "fragment after the first one stored with trailers 0x1234");
      end
      if (first < 0)
        fail($sformatf("ig%0d stored none of %0d fragments with trailers 0x1234 entered at payload word 2", port,
                       FRAGMENTS));
      $display("cycle %0d: ig%0d trailers 0x1234 entered at payload word 2: %0d of %0d fragments delivered, first %0d",
               cycle, port, stored, FRAGMENTS, first);
    end
    resync_ports();
    check_registers("fragments with trailers 0x1234");
  endtask

  task automatic test_pass_over();
    logic [15:0] register_before[4];
    logic [31:0] dropped_before[4];

    // upper half of a checker trailer
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++)
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        send_upper_half_trailer(port);
    drain(3000);
    check_registers("checker trailers with bits 63:32 set");

    // The qualified checker waits at its trailer word, first across idle
    // cycles before a header, then at a first payload word in the room
    // check. The register must move seven places for each word, not for
    // each cycle.
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      send_bad_trailer(port, 64);
      send_marked(port, fresh_slice(port, random_range(0, 63)), 4, '{3, 4}, '{plain_word(1'b1), marker_of(1)}, 4, 0,
                  0);
      queue_idle(port, 3 + 2 * port);
      send_fragment(port, fresh_slice(port, random_range(0, 63)), random_range(1, 8), WORDS_PLAIN, 0);
      send_bad_trailer(port, 64);
      send_marked(port, fresh_slice(port, random_range(0, 63)), 4, '{3, 4}, '{plain_word(1'b1), marker_of(2)}, 4, 0,
                  0);
      send_fragment(port, fresh_slice(port, random_range(0, 63)), random_range(2, 8), WORDS_PLAIN, 0);
    end
    drain(3000);

    // Two dozen draws in a row tell the register from one with other
    // feedback, another phase or another number of places per word.
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      register_before[port] = draw_lfsr[port];
      dropped_before[port]  = model_crc[port];
      repeat (24) send_draw_probe(port);
    end
    drain(4000);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      $display("cycle %0d: ig%0d draw probes from register %04h, %0d of 24 outer fragments dropped", cycle, port,
               register_before[port], model_crc[port] - dropped_before[port] - 24);
    check_registers("draw probes");

    forced_trailer_stream();
  endtask

  // ==========================================================================
  // Payload words of small values
  // ==========================================================================

  localparam int SMALL_FIXED   = 0;
  localparam int SMALL_DRAWN   = 1;
  localparam int SMALL_SAMPLES = 2;

  int          stream_port[$];
  int          stream_skip[$];
  int          stream_count[$];
  int          stream_start[$];
  int          stream_fragments[$];
  logic [31:0] stream_slices[$];

  // Payload words of value 1 to 64 read as headers, and as their bits 31:16
  // are zero a header-like word after one of them is a weak candidate,
  // which a strong one, such as a true header after a trailer, replaces.
  // Every fragment carries 1, 26, 53, 60 and 41 (SMALL_FIXED), values of 1
  // to 64 drawn anew (SMALL_DRAWN), or 16-bit values of which about half
  // read as headers (SMALL_SAMPLES). The first fragment is entered at
  // payload word "skip".
  // Entered out of step, behind a failing trailer, the stream may lose the
  // fragment entered in and the next one. Entered in step, the framer takes
  // the entry word for a header as it would a corrupted count, so only the
  // fragments that begin 132 words or more after that word must leave.
  function automatic void small_value_stream(input int port, input int fragments, input int count, input int values,
                                             input int skip, input bit entered_in_step);
    logic [31:0] slice;
    int          positions[$];
    logic [63:0] words[$];
    int          offset;

    if (!entered_in_step)
      send_bad_trailer(port, 64);
    stream_port.push_back(port);
    stream_skip.push_back(skip);
    stream_count.push_back(count);
    stream_start.push_back(stream_slices.size());
    stream_fragments.push_back(fragments);
    /*verilator unroll_disable*/
    for (int position = 1; position <= count; position++)
      positions.push_back(position);
    offset = -skip;
    /*verilator unroll_disable*/
    for (int index = 0; index < fragments; index++) begin
      slice = fresh_slice(port, random_range(0, 63));
      words.delete();
      if (values == SMALL_FIXED)
        words = '{64'd1, 64'd26, 64'd53, 64'd60, 64'd41};
      else if (values == SMALL_DRAWN)
        repeat (count) words.push_back(64'(random_range(1, 64)));
      else
        repeat (count) words.push_back(64'(random_range(0, 1) == 0 ? random_range(1, 64) : random_range(65, 65535)));
      send_marked(port, slice, count, positions, words, count, -1, index == 0 ? skip : 0);
      stream_slices.push_back(slice);
      if (entered_in_step ? offset >= 132 : index >= 2) begin
        recover_port.push_back(port);
        recover_slice.push_back(slice);
      end
      offset += count + 2;
    end
  endfunction

  // Fragments delivered of each stream, and the index of the first
  function automatic void report_streams(input string what);
    int first;
    int stored;
    foreach (stream_port[index]) begin
      first  = -1;
      stored = 0;
      /*verilator unroll_disable*/
      for (int fragment = 0; fragment < stream_fragments[index]; fragment++) begin
        if (delivered.exists({2'(stream_port[index]), stream_slices[stream_start[index] + fragment]})) begin
          if (first < 0)
            first = fragment;
          stored++;
        end
      end
      $display("cycle %0d: ig%0d %s, %0d payload words entered at word %0d: %0d of %0d fragments delivered, first %0d",
               cycle, stream_port[index], what, stream_count[index], stream_skip[index], stored,
               stream_fragments[index], first);
    end
    stream_port.delete();
    stream_skip.delete();
    stream_count.delete();
    stream_start.delete();
    stream_fragments.delete();
    stream_slices.delete();
  endfunction

  task automatic test_small_values();
    int lengths[3] = '{4, 10, 7};
    int count;

    recover_port.delete();
    recover_slice.delete();
    resync_ports();

    // 1, 26, 53, 60 and 41 entered at payload words 1 to 3 out of step
    /*verilator unroll_disable*/
    for (int skip = 1; skip <= 3; skip++)
      small_value_stream(skip - 1, 12, 5, SMALL_FIXED, skip, 1'b0);
    drain(4000);
    report_streams("1, 26, 53, 60, 41 out of step");
    check_recovery("payload 1, 26, 53, 60, 41 entered out of step");

    // the same entered in step
    /*verilator unroll_disable*/
    for (int skip = 1; skip <= 3; skip++) begin
      if (!in_step[skip - 1] || frame_state[skip - 1] != HUNT)
        fail($sformatf("bench: ig%0d out of step before the stream entered in step", skip - 1));
      small_value_stream(skip - 1, 30, 5, SMALL_FIXED, skip, 1'b1);
    end
    drain(6000);
    report_streams("1, 26, 53, 60, 41 in step");
    check_recovery("payload 1, 26, 53, 60, 41 entered in step");

    // values that differ in every fragment, entered out of step
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        count = lengths[(round + port) % 3];
        small_value_stream(port, 8, count, SMALL_DRAWN, random_range(1, count), 1'b0);
      end
    end
    drain(6000);
    report_streams("values 1 to 64 out of step");
    check_recovery("payload of values 1 to 64 entered out of step");

    // 16-bit values, of which only those of 1 to 64 read as headers
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++) begin
        count = lengths[(round + port) % 3];
        small_value_stream(port, 8, count, SMALL_SAMPLES, random_range(1, count), 1'b0);
      end
    end
    drain(6000);
    report_streams("16-bit values out of step");
    check_recovery("payload of 16-bit values entered out of step");
    check_registers("payload words of small values");
  endtask

  // A core reset while the port offers payload word 1 of a fragment of 1,
  // 26, 53, 60 and 41, after a plain fragment has brought it into step. The
  // source is held until the tables are written again, then sends one
  // fragment of the same values with a CRC bit flipped and seven good ones.
  // The qualified checker fails the flipped trailer, a single failure on a
  // strong candidate, so it must take the next header without a draw and
  // realign the framer. Every fragment from the second after the flipped
  // one must leave. That header is the 14th word after the release, where
  // bit 6 of the register is 0 (91 places from 0xACE1), so a draw there
  // would pass it over.
  task automatic single_failure_reset_trial(input int port);
    logic [31:0] slices[$];
    int          flip;

    send_fragment(port, fresh_slice(port, random_range(0, 7)), random_range(1, 8), WORDS_PLAIN, 0);
    drain(1000);
    if (!in_step[port] || frame_state[port] != HUNT)
      fail($sformatf("bench: ig%0d out of step before the single failure trial", port));
    send_marked(port, fresh_slice(port, random_range(0, 7)), 5, '{1, 2, 3, 4, 5},
                '{64'd1, 64'd26, 64'd53, 64'd60, 64'd41}, 5, -1, 0);
    /*verilator unroll_disable*/
    for (int waited = 0; !(in_step[port] && frame_state[port] == PAYLOAD && frame_words[port].size() == 0);
         waited++) begin
      if (waited > 200) begin
        fail($sformatf("bench: ig%0d never offered payload word 1 in step", port));
        break;
      end
      @(negedge clk);
    end
    #(clk_period * 0.2);
    core_reset_assert();
    source_hold[port] = 1'b1;

    flip = random_range(0, 31);
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) begin
      slices.push_back(fresh_slice(port, random_range(0, 7)));
      send_marked(port, slices[$], 5, '{1, 2, 3, 4, 5}, '{64'd1, 64'd26, 64'd53, 64'd60, 64'd41}, 5,
                  index == 0 ? flip : -1, 0);
    end
    wait_cycles(5);
    core_reset_release();
    wait_ready_after_reset();
    wait_armed();
    program_map_mod4(8);
    @(negedge clk);
    source_hold[port] = 1'b0;
    drain(3000);

    if (strong_failures[port] != 1)
      fail($sformatf("bench: ig%0d qualified checker failed %0d trailers on strong candidates, not 1", port,
                     strong_failures[port]));
    /*verilator unroll_disable*/
    for (int index = 2; index < 8; index++)
      require_delivered(port, slices[index], "single failing trailer after a core reset");
    $display("cycle %0d: ig%0d single failing trailer after a core reset, CRC bit %0d flipped", cycle, port, flip);
    check_registers("single failing trailer after a core reset");
  endtask

  // Core resets of 3 to 8 cycles at payload word 1 or 2
  task automatic test_small_value_reset();
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 8; trial++)
      offered_reset_trial(trial, 1'b1);
    single_failure_reset_trial(1);
  endtask

  task automatic test_review2();
    logic [31:0] slice;
    logic [31:0] ten_slices[$];
    logic [31:0] base;
    logic [31:0] older;
    logic [31:0] younger;
    int          corrupt;
    int          count;
    int          older_source;

    program_map_mod4(64);

    // Payload words that all read as headers of 10 words, one header with
    // bit 20 flipped. The hunt must bring the port back into step.
    ten_slices.delete();
    corrupt = 4;
    /*verilator unroll_disable*/
    for (int index = 0; index < 40; index++) begin
      slice = 32'h0100_0000 + 32'(index) * 32'd64 + 32'(index % 4);
      send_order(1, WORDS_TEN, slice, 10, 0, 10, index == corrupt ? 20 : -1, -1);
      ten_slices.push_back(slice);
    end
    drain(6000);
    /*verilator unroll_disable*/
    for (int index = 0; index < 40; index++)
      if (index < corrupt || index > corrupt + 13)
        require_delivered(1, ten_slices[index], "recovery from payload that reads as headers");
    check_registers("header hunt on payload that reads as headers");

    // slices with circular ages at one destination must all leave
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 2; trial++) begin
      clear_logs();
      count = trial == 0 ? 1 : 30;
      /*verilator unroll_disable*/
      for (int port = 0; port < 3; port++)
        send_fragment(port, 32'(port) * 32'h6000_0000 + 32'(trial + 1) * 32'd64, count, WORDS_RANDOM, 0);
      drain(1000);
      /*verilator unroll_disable*/
      for (int port = 0; port < 3; port++)
        require_delivered(port, 32'(port) * 32'h6000_0000 + 32'(trial + 1) * 32'd64, "circular slice ages");
    end

    // every pair of source and destination starves once, then reservations
    // meet at one source and at one destination
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 16; trial++)
      starvation_trial(trial, (trial / 4 + trial % 4 / 2) % 2, trial % 4, (trial + trial / 4) % 4,
                       (trial + 1 + trial % 3) % 4, ((trial + trial / 4) % 4 + 1 + trial / 4 % 3) % 4);
    reservation_order_trial(16, 1'b1, 0, 1, 2, 0, 2, 1);
    reservation_order_trial(17, 1'b1, 1, 2, 3, 1, 3, 0);
    reservation_order_trial(18, 1'b1, 2, 3, 0, 0, 1, 3);
    reservation_order_trial(19, 1'b1, 3, 0, 1, 2, 3, 0);
    reservation_order_trial(20, 1'b0, 0, 2, 1, 0, 1, 3);
    reservation_order_trial(21, 1'b0, 1, 3, 0, 1, 2, 0);
    reservation_order_trial(22, 1'b0, 0, 1, 3, 2, 3, 0);
    reservation_order_trial(23, 1'b0, 2, 3, 0, 3, 1, 2);
    check_registers("review cases");

    test_marked_hunt();
    test_pass_over();

    // Sources 2 and 3 wait together at eg3 behind a burst of source 0. Their
    // slices agree in bits 31:22 and differ first in bits 21:20, and the
    // lower bits are ordered the other way, so only bits 21:20 decide the
    // age compare of that pair. Each source holds the older slice once.
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 2; trial++) begin
      base         = random32();
      older        = {base[31:22], 2'b01, 18'h3FFFF, 2'd3};
      younger      = {base[31:22], 2'b10, 18'h00000, 2'd3};
      older_source = 2 + trial;
      clear_logs();
      send_fragment(0, older - 32'd64, 8, WORDS_RANDOM, 0);
      queue_idle(2, 10);
      queue_idle(3, 10);
      send_fragment(older_source, older, random_range(1, 3), WORDS_RANDOM, 0);
      send_fragment(5 - older_source, younger, random_range(1, 3), WORDS_RANDOM, 0);
      drain(1000);
      if (egress_log[3].size() != 3)
        fail($sformatf("age pair trial %0d: eg3 sent %0d fragments", trial, egress_log[3].size()));
      else if (egress_log[3][1].source != older_source)
        fail($sformatf("age pair trial %0d: eg3 sent slice %08h of source %0d ahead of older slice %08h of source %0d",
                       trial, egress_log[3][1].slice, egress_log[3][1].source, older, older_source));
    end

    // The core resets leave only table entries 0 to 7 written, so they run last
    test_small_values();
    test_small_value_reset();
  endtask

  // ==========================================================================
  // Test workload: all ports loaded, throughput and idle egress cycles
  // ==========================================================================

  task automatic workload_window(input int warmup, input int window, output real words_per_cycle,
                                 output longint idle);
    feeding = 1'b1;
    wait_cycles(warmup);
    window_cycles = 0;
    window_words  = 0;
    window_idle   = 0;
    measuring     = 1'b1;
    wait_cycles(window);
    measuring     = 1'b0;
    feeding       = 1'b0;
    words_per_cycle = real'(window_words) / real'(window_cycles);
    idle = window_idle;
    drain(8000);
  endtask

  task automatic test_workload();
    real    figure;
    real    random_figure;
    longint idle;
    longint unused;
    int     shuffled[64];
    int     swap;

    // every port sends slice k to destination k modulo 4
    program_map_mod4(64);
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      feed_slice[port] = 32'd0;
    feed_low  = 16;
    feed_high = 64;
    workload_window(2000, 12000, figure, idle);
    check_registers("workload");

    // a table with every destination on 16 entries in a random order
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 64; entry++)
      shuffled[entry] = entry % 4;
    /*verilator unroll_disable*/
    for (int entry = 63; entry > 0; entry--) begin
      swap = random_range(0, entry);
      {shuffled[entry], shuffled[swap]} = {shuffled[swap], shuffled[entry]};
    end
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 64; entry++)
      map_write(-1, entry, {29'd0, 1'b1, 2'(shuffled[entry])});
    workload_window(1000, 6000, random_figure, unused);
    check_registers("random destinations");

    $display("FIGURE aggregate_words_per_cycle %0.4f", figure);
    $display("FIGURE egress_idle_cycles %0d", idle);
    $display("FIGURE random_dest_words_per_cycle %0.4f", random_figure);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int seed;

    fill_crc_table();
    clear_core_model();
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      feed_slice[port]     = 32'd0;
      accepted_words[port] = 0;
      stall_cycles[port]   = 0;
      snap_seen[port]      = 128'd0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);

    initial_reset();
    case (test_name)
      "normal":      test_normal();
      "workload":    test_workload();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_crc":   test_reset_crc();
      "queue_full":  test_queue_full();
      "discards":    test_discards();
      "snapshot":    test_snapshot();
      "mapwrite":    test_mapwrite();
      "backtoback":  test_backtoback();
      "review2":     test_review2();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
