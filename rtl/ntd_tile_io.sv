// Bus registers at the tile edges: rows, texels and reset north, results south.
module ntd_tile_io (
    input  logic         clk,

    // RESET CHAIN
    input  logic         rst_in_n,
    output logic         rst_out_n,
    output logic         reset,

    // ROW BUS
    input  logic         row_in_valid,
    input  logic [1:0]   row_in_layer,
    input  logic         row_in_first,
    input  logic         row_in_last,
    input  logic [4:0]   row_in_input,
    input  logic         row_in_group,
    input  logic [255:0] row_in_weights,
    input  logic [4:0]   row_in_shift,
    input  logic         row_in_bias_valid,
    input  logic [2:0]   row_in_bias_index,
    input  logic [47:0]  row_in_bias,
    output logic         row_out_valid,
    output logic [1:0]   row_out_layer,
    output logic         row_out_first,
    output logic         row_out_last,
    output logic [4:0]   row_out_input,
    output logic         row_out_group,
    output logic [255:0] row_out_weights,
    output logic [4:0]   row_out_shift,
    output logic         row_out_bias_valid,
    output logic [2:0]   row_out_bias_index,
    output logic [47:0]  row_out_bias,
    output logic         row_valid,       // copies for the tile's own logic
    output logic [1:0]   row_layer,
    output logic         row_first,
    output logic         row_last,
    output logic [4:0]   row_input,
    output logic         row_group,
    output logic [4:0]   row_shift,

    // TEXEL BUS
    input  logic         tex_in_valid,
    input  logic [1:0]   tex_in_hops,
    input  logic [5:0]   tex_in_slot,
    input  logic [191:0] tex_in_data,
    output logic         tex_out_valid,
    output logic [1:0]   tex_out_hops,
    output logic [5:0]   tex_out_slot,
    output logic [191:0] tex_out_data,
    output logic         tex_take,        // registered vector is this tile's

    // RESULT BUS
    input  logic         res_in_valid,
    input  logic [5:0]   res_in_slot,
    input  logic [63:0]  res_in_data,
    input  logic         own_valid,
    input  logic [5:0]   own_slot,
    input  logic [63:0]  own_data,
    output logic         res_out_valid,
    output logic [5:0]   res_out_slot,
    output logic [63:0]  res_out_data
);

    // RESET
    always_ff @(posedge clk) begin
        rst_out_n <= rst_in_n;
    end

    assign reset = !rst_out_n;

    // ROW REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            row_out_valid      <= 1'b0;
            row_out_bias_valid <= 1'b0;
        end else begin
            row_out_valid      <= row_in_valid;
            row_out_bias_valid <= row_in_bias_valid;
        end
    end

    always_ff @(posedge clk) begin
        row_out_layer      <= row_in_layer;
        row_out_first      <= row_in_first;
        row_out_last       <= row_in_last;
        row_out_input      <= row_in_input;
        row_out_group      <= row_in_group;
        row_out_weights    <= row_in_weights;
        row_out_shift      <= row_in_shift;
        row_out_bias_index <= row_in_bias_index;
        row_out_bias       <= row_in_bias;
    end

    // The control fields are registered twice side by side, so the copies that fan out inside the tile
    // leave the output pins with a single load.
    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= row_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        row_layer <= row_in_layer;
        row_first <= row_in_first;
        row_last  <= row_in_last;
        row_input <= row_in_input;
        row_group <= row_in_group;
        row_shift <= row_in_shift;
    end

    // TEXEL REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            tex_out_valid <= 1'b0;
            tex_take      <= 1'b0;
        end else begin
            tex_out_valid <= tex_in_valid && (tex_in_hops != 2'd0);
            tex_take      <= tex_in_valid && (tex_in_hops == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        tex_out_hops <= tex_in_hops - 2'd1;
        tex_out_slot <= tex_in_slot;
        tex_out_data <= tex_in_data;
    end

    // RESULT MERGE
    always_ff @(posedge clk) begin
        if (reset) begin
            res_out_valid <= 1'b0;
        end else begin
            res_out_valid <= own_valid || res_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (own_valid) begin
            res_out_slot <= own_slot;
            res_out_data <= own_data;
        end else begin
            res_out_slot <= res_in_slot;
            res_out_data <= res_in_data;
        end
    end

    // The schedule keeps results of one column at least two cycles apart.
    // The check waits for a first reset: from a power-up state the tile
    // above follows no schedule. The flag has no other load, so synthesis
    // drops it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    result_collision : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(own_valid && res_in_valid))
        else $error("tile result and result from the north in one cycle");

endmodule
