// ============================================================================
// tsa_tb_pkg.sv : fragment record and CRC-32 for the testbench
// ============================================================================
package tsa_tb_pkg;

  // ==========================================================================
  // Fragment format
  // ==========================================================================

  function automatic bit looks_like_header(input logic [63:0] word);
    return word[31:16] == 16'd0 && word[15:0] >= 16'd1 && word[15:0] <= 16'd64;
  endfunction

  // Serial-number order on 32 bits
  function automatic bit is_older(input logic [31:0] slice_a, input logic [31:0] slice_b);
    logic [31:0] difference;
    difference = slice_a - slice_b;
    return difference[31];
  endfunction

  // ==========================================================================
  // Source orders and stored fragments
  // ==========================================================================

  typedef enum int {
    WORDS_RANDOM,
    WORDS_PLAIN,
    WORDS_TEN,
    WORDS_GARBAGE,
    WORDS_IDLE,
    WORDS_MARKED
  } order_kind_t;

  localparam int MARKER_LIMIT = 16;

  // One fragment as a source sends it, with any fault it carries
  typedef struct {
    order_kind_t kind;
    logic [31:0] slice;
    int          count;
    int          gap_percent;
    int          count_field;
    int          header_flip;
    int          trailer_flip;
    int          markers;
    int          marker_position[MARKER_LIMIT];
    logic [63:0] marker_word[MARKER_LIMIT];
    int          skip_words;
  } order_t;

  class Fragment;
    int          source;
    logic [31:0] slice;
    int          count;
    logic [63:0] payload[$];
    logic [3:0]  allowed;
    int          destination;
    longint      header_cycle;
    longint      stored_cycle;
    longint      egress_cycle;

    function new();
      source       = 0;
      slice        = 32'd0;
      count        = 0;
      allowed      = 4'd0;
      destination  = -1;
      header_cycle = 0;
      stored_cycle = 0;
      egress_cycle = 0;
    endfunction
  endclass

endpackage
