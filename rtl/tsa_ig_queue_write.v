// ============================================================================
// tsa_ig_queue_write.v : queue write pointers, space accounting, write port
// ============================================================================
module tsa_ig_queue_write #(
    parameter DESC_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] head_data,
    input  wire        write_valid,
    input  wire        write_first,
    input  wire [1:0]  fragment_dest,
    input  wire [6:0]  fragment_count,
    input  wire        event_reserve,
    input  wire        event_cancel,
    input  wire [3:0]  word_release,
    input  wire [3:0]  descriptor_pop,
    output wire [35:0] free_words,
    output wire [3:0]  descriptor_room,
    output wire [35:0] queue_words,
    output reg  [7:0]  fragment_start,
    output reg  [1:0]  bank_write_enable,
    output reg  [8:0]  write_address,
    output reg  [63:0] write_data
);

    localparam [4:0] DESCRIPTORS = DESC_DEPTH[4:0];

    wire [31:0] write_pointers;

    // ------------------------------------------------------------------------
    // Per-destination pointers and space
    // ------------------------------------------------------------------------
    // Space is reserved one edge after the first payload word is taken and
    // returned one edge after a failed trailer or a dropped fragment,
    // together with the rewind. A dropped fragment may end before its count,
    // so the level gives back the words written, not the count.
    // A word comes back to the writer on the edge that clocks its read.
    // The level for the register map counts words as the macro writes them,
    // so it differs from the free space while a fragment is being written.
    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_queue
            localparam [1:0] CODE = dest;

            wire       selected = fragment_dest == CODE;
            wire       reserve  = event_reserve & selected;
            wire       cancel   = event_cancel & selected;
            wire       advance  = write_valid & selected;
            wire [8:0] returned = cancel ? {2'b00, fragment_count} : 9'd0;
            wire [8:0] taken    = reserve ? {2'b00, fragment_count} : 9'd0;
            wire [7:0] written_words;
            wire [8:0] rewound;
            wire       written  = bank_write_enable[CODE[1]] & (write_address[8] == CODE[0]);

            reg [7:0]  write_pointer;
            reg [8:0]  free;
            reg [4:0]  descriptors;
            reg [8:0]  level;

            assign written_words = write_pointer - fragment_start;
            assign rewound       = cancel ? {1'b0, written_words} : 9'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer <= 8'd0;
                    free          <= 9'd256;
                    descriptors   <= DESCRIPTORS;
                    level         <= 9'd0;
                end else begin
                    if (cancel)
                        write_pointer <= fragment_start;
                    else if (advance)
                        write_pointer <= write_pointer + 8'd1;
                    free        <= free + {8'd0, word_release[dest]} + returned - taken;
                    descriptors <= descriptors + {4'd0, descriptor_pop[dest]} + {4'd0, cancel} - {4'd0, reserve};
                    level       <= level + {8'd0, written} - {8'd0, word_release[dest]} - rewound;
                end
            end

            assign write_pointers[8 * dest +: 8]  = write_pointer;
            assign free_words[9 * dest +: 9]      = free;
            assign descriptor_room[dest]          = descriptors != 5'd0;
            assign queue_words[9 * dest +: 9]     = level;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write port register
    // ------------------------------------------------------------------------
    // Address and data follow the skid head on every edge. Only the bank
    // enables mark a write.
    wire [7:0] pointer_at_dest = write_pointers[8 * fragment_dest +: 8];

    always @(posedge clk) begin
        write_data <= head_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fragment_start    <= 8'd0;
            bank_write_enable <= 2'b00;
            write_address     <= 9'd0;
        end else begin
            if (write_first)
                fragment_start <= pointer_at_dest;
            bank_write_enable <= {write_valid & fragment_dest[1], write_valid & ~fragment_dest[1]};
            write_address     <= {fragment_dest[0], pointer_at_dest};
        end
    end

endmodule
