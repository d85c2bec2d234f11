// ============================================================================
// tsa_ig_crc32.v : CRC-32 update over one 64-bit word
// ============================================================================
module tsa_ig_crc32 #(
    parameter USE_STATE = 1,
    parameter USE_DATA  = 1
) (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    // ------------------------------------------------------------------------
    // Update matrix
    // ------------------------------------------------------------------------
    // Row j lists the bits of {data, crc_in} that feed bit j of the result.
    // The rows come from running the bit-serial reflected update (data bit 0
    // first) on every unit vector at elaboration, so each output bit is one
    // balanced XOR tree.
    function [3071:0] update_matrix;
        input [31:0] polynomial;
        integer column;
        integer step;
        integer row;
        reg [95:0] unit;
        reg [31:0] state;
        reg        feedback;
        begin
            update_matrix = {3072{1'b0}};
            for (column = 0; column < 96; column = column + 1) begin
                unit         = {96{1'b0}};
                unit[column] = 1'b1;
                state        = unit[31:0];
                for (step = 0; step < 64; step = step + 1) begin
                    feedback = state[0] ^ unit[32 + step];
                    state    = state >> 1;
                    if (feedback)
                        state = state ^ polynomial;
                end
                for (row = 0; row < 32; row = row + 1)
                    update_matrix[row * 96 + column] = state[row];
            end
        end
    endfunction

    // The update is linear, so a unit that needs only the data term or only
    // the state term leaves the other columns out.
    localparam [95:0]   COLUMNS = {{64{USE_DATA != 0}}, {32{USE_STATE != 0}}};
    localparam [3071:0] MATRIX  = update_matrix(32'hEDB88320) & {32{COLUMNS}};

    wire [95:0] data_and_state = {data, crc_in};

    // ------------------------------------------------------------------------
    // XOR trees
    // ------------------------------------------------------------------------
    genvar row_index;
    generate
        for (row_index = 0; row_index < 32; row_index = row_index + 1) begin : g_row
            assign crc_out[row_index] = ^(data_and_state & MATRIX[row_index * 96 +: 96]);
        end
    endgenerate

endmodule
