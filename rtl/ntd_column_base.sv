// Register group under one tile column for the row, texel, reset and result buses.
module ntd_column_base (
    input  logic         clk,
    input  logic         reset,

    // FROM THE STRIP
    input  logic         row_valid,
    input  logic [1:0]   row_layer,
    input  logic         row_first,
    input  logic         row_last,
    input  logic [4:0]   row_input,
    input  logic         row_group,
    input  logic [255:0] row_weights,
    input  logic [4:0]   row_shift,
    input  logic         row_bias_valid,
    input  logic [2:0]   row_bias_index,
    input  logic [47:0]  row_bias,
    input  logic         tex_valid,
    input  logic [1:0]   tex_hops,
    input  logic [5:0]   tex_slot,
    input  logic [191:0] tex_data,
    input  logic         reset_n,

    // TO THE BOTTOM TILE
    output logic         tile_rst_n,
    output logic         tile_row_valid,
    output logic [1:0]   tile_row_layer,
    output logic         tile_row_first,
    output logic         tile_row_last,
    output logic [4:0]   tile_row_input,
    output logic         tile_row_group,
    output logic [255:0] tile_row_weights,
    output logic [4:0]   tile_row_shift,
    output logic         tile_row_bias_valid,
    output logic [2:0]   tile_row_bias_index,
    output logic [47:0]  tile_row_bias,
    output logic         tile_tex_valid,
    output logic [1:0]   tile_tex_hops,
    output logic [5:0]   tile_tex_slot,
    output logic [191:0] tile_tex_data,

    // FROM THE BOTTOM TILE
    input  logic         tile_res_valid,
    input  logic [5:0]   tile_res_slot,
    input  logic [63:0]  tile_res_data,

    // TO THE COLLECTOR
    output logic         res_valid,
    output logic [5:0]   res_slot,
    output logic [63:0]  res_data
);

    // RESET
    always_ff @(posedge clk) begin
        tile_rst_n <= reset_n;
    end

    // VALID FLAGS
    always_ff @(posedge clk) begin
        if (reset) begin
            tile_row_valid      <= 1'b0;
            tile_row_bias_valid <= 1'b0;
            tile_tex_valid      <= 1'b0;
            res_valid           <= 1'b0;
        end else begin
            tile_row_valid      <= row_valid;
            tile_row_bias_valid <= row_bias_valid;
            tile_tex_valid      <= tex_valid;
            res_valid           <= tile_res_valid;
        end
    end

    // BUS DATA
    always_ff @(posedge clk) begin
        tile_row_layer      <= row_layer;
        tile_row_first      <= row_first;
        tile_row_last       <= row_last;
        tile_row_input      <= row_input;
        tile_row_group      <= row_group;
        tile_row_weights    <= row_weights;
        tile_row_shift      <= row_shift;
        tile_row_bias_index <= row_bias_index;
        tile_row_bias       <= row_bias;
        tile_tex_hops       <= tex_hops;
        tile_tex_slot       <= tex_slot;
        tile_tex_data       <= tex_data;
        res_slot            <= tile_res_slot;
        res_data            <= tile_res_data;
    end

endmodule
