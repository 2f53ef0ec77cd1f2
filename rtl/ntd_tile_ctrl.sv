// Tile control that follows the row schedule, holds the wave's texel and gates the lanes.
module ntd_tile_ctrl #(
    parameter int LANES = 32
) (
    input  logic                             clk,
    input  logic                             reset,

    // ROW REGISTER
    input  logic                             row_valid,
    input  logic [1:0]                       row_layer,
    input  logic                             row_first,
    input  logic                             row_last,
    input  logic                             row_group,
    input  logic [4:0]                       row_shift,
    input  logic                             bias_valid,
    input  logic [2:0]                       bias_index,
    input  logic [47:0]                      bias,

    // TEXEL REGISTER
    input  logic                             tex_take,
    input  logic [5:0]                       tex_slot,

    // LANE CONTROL
    output logic [LANES/8-1:0]               operand_enable,
    output logic [LANES/8*(32/LANES)-1:0]    accumulate_enable,
    output logic                             operand_first,
    output logic                             operand_group,
    output logic [31:0]                      bias_write,
    output logic [47:0]                      bias_data,

    // REQUANTIZER
    output logic                             shadow_load,
    output logic [4:0]                       requant_shift,
    output logic                             requant_layer3,
    output logic [5:0]                       result_slot
);

    localparam int BLOCKS       = LANES / 8;
    localparam int ACCUMULATORS = 32 / LANES;

    logic       pending;          // vector taken for the next wave
    logic       active;           // this wave runs on a vector
    logic [5:0] pending_slot;
    logic [5:0] wave_slot;
    logic       wave_start;
    logic       row_work;
    logic       row_layer3;
    logic       operand_work;     // multiply stage
    logic       operand_layer3;
    logic       operand_last;
    logic       sum_work;         // accumulate stage
    logic       sum_layer3;
    logic       sum_group;
    logic       bias_beat;
    logic [2:0] bias_beat_index;

    // TEXEL OWNERSHIP
    assign wave_start = row_valid && row_layer == 2'd1 && row_first && !row_group;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
            active  <= 1'b0;
        end else begin
            if (tex_take) begin
                pending <= 1'b1;
            end else if (wave_start) begin
                pending <= 1'b0;
            end

            if (wave_start) begin
                active <= pending;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tex_take) begin
            pending_slot <= tex_slot;
        end

        if (wave_start) begin
            wave_slot <= pending_slot;
        end

        // The next wave starts before this result leaves, so the slot moves on at the last row of layer 3.
        if (row_valid && row_layer3 && row_last) begin
            result_slot <= wave_slot;
        end
    end

    // ROW PIPELINE
    assign row_work   = row_valid && (wave_start ? pending : active);
    assign row_layer3 = row_layer == 2'd3;

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_work <= 1'b0;
            sum_work     <= 1'b0;
            shadow_load  <= 1'b0;
        end else begin
            operand_work <= row_work;
            sum_work     <= operand_work;
            // With two accumulators a lane the shadow waits for group 1, except in layer 3, which sends group 0 only.
            shadow_load  <= operand_work && operand_last && (ACCUMULATORS == 1 || operand_layer3 || operand_group);
        end
    end

    always_ff @(posedge clk) begin
        operand_layer3 <= row_layer3;
        operand_first  <= row_first;
        operand_last   <= row_last;
        operand_group  <= row_group;
        sum_layer3     <= operand_layer3;
        sum_group      <= operand_group;
    end

    // CLOCK ENABLES
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        assign operand_enable[b] = (row_work && (b == 0 || !row_layer3)) || (operand_work && (b == 0 || !operand_layer3));

        for (genvar g = 0; g < ACCUMULATORS; g++) begin : g_accumulator
            assign accumulate_enable[b*ACCUMULATORS+g] = sum_work && (b == 0 || !sum_layer3) && (ACCUMULATORS == 1 || sum_group == g[0]);
        end
    end

    // SHIFT
    always_ff @(posedge clk) begin
        if (row_valid && row_last) begin
            requant_shift  <= row_shift;
            requant_layer3 <= row_layer3;
        end
    end

    // BIAS BEATS
    // Beats are held one cycle, so a beat right after a first row cannot overwrite the bias that row still has to read.
    always_ff @(posedge clk) begin
        if (reset) begin
            bias_beat <= 1'b0;
        end else begin
            bias_beat <= bias_valid;
        end
    end

    always_ff @(posedge clk) begin
        bias_beat_index <= bias_index;
        bias_data       <= bias;
    end

    for (genvar o = 0; o < 32; o++) begin : g_bias
        assign bias_write[o] = bias_beat && bias_beat_index == 3'(o / 4);
    end

endmodule
