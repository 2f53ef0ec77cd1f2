// Compute tile of the decoder: LANES multiply-accumulate lanes running one texel a wave.
module ntd_tile #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         rst_in_n,
    output logic         rst_out_n,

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

    // TEXEL BUS
    input  logic         tex_in_valid,
    input  logic [1:0]   tex_in_hops,
    input  logic [5:0]   tex_in_slot,
    input  logic [191:0] tex_in_data,
    output logic         tex_out_valid,
    output logic [1:0]   tex_out_hops,
    output logic [5:0]   tex_out_slot,
    output logic [191:0] tex_out_data,

    // RESULT BUS
    input  logic         res_in_valid,
    input  logic [5:0]   res_in_slot,
    input  logic [63:0]  res_in_data,
    output logic         res_out_valid,
    output logic [5:0]   res_out_slot,
    output logic [63:0]  res_out_data,

    // SCAN
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    localparam int BLOCKS       = LANES / 8;
    localparam int ACCUMULATORS = 32 / LANES;

    logic                             reset;
    logic                             row_valid;
    logic [1:0]                       row_layer;
    logic                             row_first;
    logic                             row_last;
    logic [4:0]                       row_input;
    logic                             row_group;
    logic [4:0]                       row_shift;
    logic                             tex_take;
    logic                             own_valid;
    logic [5:0]                       own_slot;
    logic [63:0]                      own_data;
    logic [BLOCKS-1:0]                operand_enable;
    logic [BLOCKS*ACCUMULATORS-1:0]   accumulate_enable;
    logic [BLOCKS-1:0]                operand_clock;
    logic [BLOCKS*ACCUMULATORS-1:0]   accumulate_clock;
    logic                             bias_clock;
    logic                             input_clock;
    logic                             hidden_clock;
    logic                             shadow_clock;
    logic                             shadow_enable;
    logic                             operand_first;
    logic                             operand_group;
    logic [31:0]                      bias_write;
    logic [47:0]                      bias_data;
    logic [12*BLOCKS-1:0]             activation;
    logic [767:0]                     shadow_source;
    logic                             shadow_load;
    logic [47:0]                      shadow_pair;
    logic [4:0]                       requant_shift;
    logic                             requant_layer3;
    logic                             hidden_write;
    logic [3:0]                       hidden_pair;
    logic [15:0]                      hidden_bytes;
    logic [47:0]                      result_low;

    // SCAN
    // Chains are stitched in layout.
    assign scan_out = 4'd0;

    // EDGE REGISTERS
    ntd_tile_io u_io (
        .clk                (clk),
        .rst_in_n           (rst_in_n),
        .rst_out_n          (rst_out_n),
        .reset              (reset),
        .row_in_valid       (row_in_valid),
        .row_in_layer       (row_in_layer),
        .row_in_first       (row_in_first),
        .row_in_last        (row_in_last),
        .row_in_input       (row_in_input),
        .row_in_group       (row_in_group),
        .row_in_weights     (row_in_weights),
        .row_in_shift       (row_in_shift),
        .row_in_bias_valid  (row_in_bias_valid),
        .row_in_bias_index  (row_in_bias_index),
        .row_in_bias        (row_in_bias),
        .row_out_valid      (row_out_valid),
        .row_out_layer      (row_out_layer),
        .row_out_first      (row_out_first),
        .row_out_last       (row_out_last),
        .row_out_input      (row_out_input),
        .row_out_group      (row_out_group),
        .row_out_weights    (row_out_weights),
        .row_out_shift      (row_out_shift),
        .row_out_bias_valid (row_out_bias_valid),
        .row_out_bias_index (row_out_bias_index),
        .row_out_bias       (row_out_bias),
        .row_valid          (row_valid),
        .row_layer          (row_layer),
        .row_first          (row_first),
        .row_last           (row_last),
        .row_input          (row_input),
        .row_group          (row_group),
        .row_shift          (row_shift),
        .tex_in_valid       (tex_in_valid),
        .tex_in_hops        (tex_in_hops),
        .tex_in_slot        (tex_in_slot),
        .tex_in_data        (tex_in_data),
        .tex_out_valid      (tex_out_valid),
        .tex_out_hops       (tex_out_hops),
        .tex_out_slot       (tex_out_slot),
        .tex_out_data       (tex_out_data),
        .tex_take           (tex_take),
        .res_in_valid       (res_in_valid),
        .res_in_slot        (res_in_slot),
        .res_in_data        (res_in_data),
        .own_valid          (own_valid),
        .own_slot           (own_slot),
        .own_data           (own_data),
        .res_out_valid      (res_out_valid),
        .res_out_slot       (res_out_slot),
        .res_out_data       (res_out_data)
    );

    // CONTROL
    ntd_tile_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk               (clk),
        .reset             (reset),
        .row_valid         (row_valid),
        .row_layer         (row_layer),
        .row_first         (row_first),
        .row_last          (row_last),
        .row_group         (row_group),
        .row_shift         (row_shift),
        .bias_valid        (row_out_bias_valid),
        .bias_index        (row_out_bias_index),
        .bias              (row_out_bias),
        .tex_take          (tex_take),
        .tex_slot          (tex_out_slot),
        .operand_enable    (operand_enable),
        .accumulate_enable (accumulate_enable),
        .operand_first     (operand_first),
        .operand_group     (operand_group),
        .bias_write        (bias_write),
        .bias_data         (bias_data),
        .shadow_load       (shadow_load),
        .requant_shift     (requant_shift),
        .requant_layer3    (requant_layer3),
        .result_slot       (own_slot)
    );

    // CLOCK GATES
    for (genvar b = 0; b < BLOCKS; b++) begin : g_operand_gate
        ntd_clock_gate u_gate (
            .clk         (clk),
            .enable      (operand_enable[b]),
            .scan_en     (scan_en),
            .gated_clock (operand_clock[b])
        );
    end

    for (genvar n = 0; n < BLOCKS*ACCUMULATORS; n++) begin : g_accumulate_gate
        ntd_clock_gate u_gate (
            .clk         (clk),
            .enable      (accumulate_enable[n]),
            .scan_en     (scan_en),
            .gated_clock (accumulate_clock[n])
        );
    end

    // The bias, texel input, hidden and shadow registers hold for most of a
    // wave, so each group gets a gate of its own.
    ntd_clock_gate u_bias_gate (
        .clk         (clk),
        .enable      (|bias_write),
        .scan_en     (scan_en),
        .gated_clock (bias_clock)
    );

    ntd_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (tex_take),
        .scan_en     (scan_en),
        .gated_clock (input_clock)
    );

    ntd_clock_gate u_hidden_gate (
        .clk         (clk),
        .enable      (hidden_write),
        .scan_en     (scan_en),
        .gated_clock (hidden_clock)
    );

    ntd_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_enable),
        .scan_en     (scan_en),
        .gated_clock (shadow_clock)
    );

    // LANES
    for (genvar j = 0; j < LANES; j++) begin : g_lane
        logic [7:0]                  weight;
        logic [ACCUMULATORS-1:0]     lane_bias_write;
        logic [24*ACCUMULATORS-1:0]  value;

        // Lanes 0 to 7 also take the packed layer 3 rows, four inputs a row.
        if (j < 8) begin : g_packed
            logic [1:0] quarter;

            always_comb begin
                if (row_layer == 2'd3) begin
                    quarter = row_input[1:0];
                end else if (LANES == 16) begin
                    quarter = {row_group, 1'b0};
                end else begin
                    quarter = 2'd0;
                end
            end

            assign weight = row_out_weights[64*quarter + 8*j +: 8];
        end else if (LANES == 16) begin : g_grouped
            assign weight = row_group ? row_out_weights[8*(16+j) +: 8] : row_out_weights[8*j +: 8];
        end else begin : g_direct
            assign weight = row_out_weights[8*j +: 8];
        end

        for (genvar g = 0; g < ACCUMULATORS; g++) begin : g_output
            assign lane_bias_write[g]             = bias_write[LANES*g + j];
            assign shadow_source[24*(LANES*g + j) +: 24] = value[24*g +: 24];
        end

        ntd_lane #(
            .ACCUMULATORS (ACCUMULATORS)
        ) u_lane (
            .clk              (clk),
            .operand_clock    (operand_clock[j/8]),
            .accumulate_clock (accumulate_clock[(j/8)*ACCUMULATORS +: ACCUMULATORS]),
            .bias_clock       (bias_clock),
            .weight           (weight),
            .activation       (activation[12*(j/8) +: 12]),
            .first            (operand_first),
            .group            (operand_group),
            .bias_write       (lane_bias_write),
            .bias_data        (bias_data[12*(j%4) +: 12]),
            .value            (value)
        );
    end

    // ACTIVATIONS
    ntd_act_regs #(
        .COPIES (BLOCKS)
    ) u_act (
        .clk           (clk),
        .reset         (reset),
        .input_clock   (input_clock),
        .hidden_clock  (hidden_clock),
        .shadow_clock  (shadow_clock),
        .shadow_enable (shadow_enable),
        .tex_data      (tex_out_data),
        .select_layer  (row_layer),
        .select_input  (row_input),
        .activation    (activation),
        .hidden_pair   (hidden_pair),
        .hidden_bytes  (hidden_bytes),
        .result_low    (result_low),
        .shadow_load   (shadow_load),
        .shadow_source (shadow_source),
        .shadow_pair   (shadow_pair)
    );

    // REQUANTIZER
    ntd_requant u_requant (
        .clk          (clk),
        .reset        (reset),
        .start        (shadow_load),
        .shift        (requant_shift),
        .layer3       (requant_layer3),
        .pair         (shadow_pair),
        .write        (hidden_write),
        .write_pair   (hidden_pair),
        .bytes        (hidden_bytes),
        .result_valid (own_valid)
    );

    // The last pair goes to the result register in the cycle it is written to the hidden bytes.
    assign own_data = {hidden_bytes, result_low};

endmodule
