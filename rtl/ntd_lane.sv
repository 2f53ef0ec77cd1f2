// One multiply-accumulate lane with its bias registers.
module ntd_lane #(
    parameter int ACCUMULATORS = 1
) (
    input  logic                           clk,
    input  logic                           operand_clock,
    input  logic [ACCUMULATORS-1:0]        accumulate_clock,
    input  logic                           bias_clock,

    // OPERANDS
    input  logic [7:0]                     weight,
    input  logic [11:0]                    activation,

    // ACCUMULATE CONTROL
    input  logic                           first,
    input  logic                           group,

    // BIAS WRITE
    input  logic [ACCUMULATORS-1:0]        bias_write,
    input  logic [11:0]                    bias_data,

    output logic [24*ACCUMULATORS-1:0]     value
);

    localparam logic [23:0] PRODUCT_OFFSET = 24'hffab00;   // -(2^8 + 2^10 + 2^12 + 2^14)

    logic [7:0]  weight_q;
    logic [15:0] partial [4];
    logic [15:0] level_sum;
    logic [15:1] level_carry;
    logic [14:0] tree_sum;
    logic [15:0] tree_majority;     // carry out of each bit
    logic [14:0] product_sum;       // bit 15 is never set
    logic [13:4] product_carry;     // carries into bits 1, 3, 14 and 15 are never set
    logic        product_carry_low;
    logic        top_negative;
    logic [23:0] base;
    logic [23:0] sum;
    logic        first_q;
    logic        group_q;
    logic        select;
    logic [11:0] bias_selected;
    logic [23:0] accumulator_selected;

    // PARTIAL PRODUCTS
    // Each row is kept unsigned by inverting its sign bit, and the sign weights come back once as
    // PRODUCT_OFFSET in the accumulate. The rows then sum to under 2^16 exactly, so the product can be
    // registered in carry-save form with no sign correction. The +1 of a negative digit rides in the
    // free low bits of the next row, and that of the top digit in the offset row of the accumulate.
    for (genvar d = 0; d < 4; d++) begin : g_partial
        logic [8:0] magnitude;
        logic [8:0] row;

        always_comb begin
            if (activation[3*d+1]) begin
                magnitude = {weight_q, 1'b0};
            end else if (activation[3*d]) begin
                magnitude = {weight_q[7], weight_q};
            end else begin
                magnitude = 9'd0;
            end
        end

        assign row = magnitude ^ {9{activation[3*d+2]}};

        if (d == 0) begin : g_low
            assign partial[d] = {7'd0, !row[8], row[7:0]};
        end else begin : g_upper
            assign partial[d] = 16'({!row[8], row[7:0], 1'b0, activation[3*d-1]} << (2*d-2));
        end
    end

    // CARRY-SAVE TREE
    assign level_sum     = partial[0] ^ partial[1] ^ partial[2];
    assign level_carry   = 15'((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2]));
    assign tree_sum      = 15'(level_sum ^ {level_carry, 1'b0} ^ partial[3]);
    assign tree_majority = (level_sum & {level_carry, 1'b0}) | (level_sum & partial[3]) | ({level_carry, 1'b0} & partial[3]);

    // MULTIPLY
    always_ff @(posedge operand_clock) begin
        weight_q          <= weight;
        first_q           <= first;
        group_q           <= group;
        product_sum       <= tree_sum;
        product_carry     <= 10'(tree_majority >> 3);
        product_carry_low <= tree_majority[1];
        top_negative      <= activation[11];
    end

    // ACCUMULATE
    assign select = group_q && (ACCUMULATORS > 1);

    if (ACCUMULATORS > 1) begin : g_pair
        assign bias_selected        = select ? g_accumulator[1].bias : g_accumulator[0].bias;
        assign accumulator_selected = select ? g_accumulator[1].accumulator : g_accumulator[0].accumulator;
    end else begin : g_single
        assign bias_selected        = g_accumulator[0].bias;
        assign accumulator_selected = g_accumulator[0].accumulator;
    end

    always_comb begin
        if (first_q) begin
            base = {{6{bias_selected[11]}}, bias_selected, 6'd0};
        end else begin
            base = accumulator_selected;
        end
    end

    assign sum = base + {9'd0, product_sum} + {10'd0, product_carry, 1'b0, product_carry_low, 2'd0} + (PRODUCT_OFFSET | {17'd0, top_negative, 6'd0});

    for (genvar g = 0; g < ACCUMULATORS; g++) begin : g_accumulator
        logic [23:0] accumulator;
        logic [11:0] bias;

        always_ff @(posedge accumulate_clock[g]) begin
            accumulator <= sum;
        end

        always_ff @(posedge bias_clock) begin
            if (bias_write[g]) begin
                bias <= bias_data;
            end
        end

        // Hand the running sum to the shadow for the accumulator being written, so the copy lands with the last accumulate.
        assign value[24*g +: 24] = (ACCUMULATORS == 1 || select == g[0]) ? sum : accumulator;
    end

endmodule
