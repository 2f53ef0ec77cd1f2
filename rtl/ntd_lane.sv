// One multiply-accumulate lane with its bias registers.
module ntd_lane #(
    parameter int ACCUMULATORS = 1
) (
    input  logic                           clk,
    input  logic                           operand_clock,
    input  logic [ACCUMULATORS-1:0]        accumulate_clock,

    // OPERANDS
    input  logic [7:0]                     weight,
    input  logic [7:0]                     activation,

    // ACCUMULATE CONTROL
    input  logic                           first,
    input  logic                           group,

    // BIAS WRITE
    input  logic [ACCUMULATORS-1:0]        bias_write,
    input  logic [11:0]                    bias_data,

    output logic [24*ACCUMULATORS-1:0]     value
);

    logic [7:0]  weight_q;
    logic [15:0] product;
    logic [23:0] base;
    logic [23:0] sum;
    logic        select;
    logic [11:0] bias_selected;
    logic [23:0] accumulator_selected;

    // MULTIPLY
    always_ff @(posedge operand_clock) begin
        weight_q <= weight;
        product  <= $signed(weight_q) * $signed(activation);
    end

    // ACCUMULATE
    assign select = group && (ACCUMULATORS > 1);

    if (ACCUMULATORS > 1) begin : g_pair
        assign bias_selected        = select ? g_accumulator[1].bias : g_accumulator[0].bias;
        assign accumulator_selected = select ? g_accumulator[1].accumulator : g_accumulator[0].accumulator;
    end else begin : g_single
        assign bias_selected        = g_accumulator[0].bias;
        assign accumulator_selected = g_accumulator[0].accumulator;
    end

    always_comb begin
        if (first) begin
            base = {{6{bias_selected[11]}}, bias_selected, 6'd0};
        end else begin
            base = accumulator_selected;
        end
    end

    assign sum = base + {{8{product[15]}}, product};

    for (genvar g = 0; g < ACCUMULATORS; g++) begin : g_accumulator
        logic [23:0] accumulator;
        logic [11:0] bias;

        always_ff @(posedge accumulate_clock[g]) begin
            accumulator <= sum;
        end

        always_ff @(posedge clk) begin
            if (bias_write[g]) begin
                bias <= bias_data;
            end
        end

        // Hand the running sum to the shadow for the accumulator being written, so the copy lands with the last accumulate.
        assign value[24*g +: 24] = (ACCUMULATORS == 1 || select == g[0]) ? sum : accumulator;
    end

endmodule
