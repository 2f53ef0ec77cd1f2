// Requantizer: two accumulators a cycle from the shadow to INT8.
module ntd_requant (
    input  logic        clk,
    input  logic        reset,

    // LAYER SETTINGS
    input  logic        start,
    input  logic [4:0]  shift,
    input  logic        layer3,
    input  logic [47:0] pair,

    // OUTPUT PAIR
    output logic        write,
    output logic [3:0]  write_pair,
    output logic [15:0] bytes,
    output logic        result_valid
);

    logic        running;
    logic [3:0]  count;
    logic        stage_valid;
    logic [3:0]  stage_pair;
    logic [23:0] quotient  [2];
    logic        round_bit [2];

    // PAIR COUNTER
    always_ff @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            count   <= 4'd0;
        end else if (start) begin
            running <= 1'b1;
            count   <= 4'd0;
        end else if (running) begin
            running <= count != (layer3 ? 4'd3 : 4'd15);
            count   <= count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= running;
        end
    end

    always_ff @(posedge clk) begin
        stage_pair <= count;
    end

    for (genvar k = 0; k < 2; k++) begin : g_channel
        logic [24:0] shifted;
        logic [24:0] rounded;
        logic        high;
        logic        low;

        // SHIFT
        // A zero below the accumulator makes bit 0 of the shifted value the rounding bit, also for shifts above 23.
        assign shifted = $signed({pair[24*k +: 24], 1'b0}) >>> shift;

        always_ff @(posedge clk) begin
            quotient[k]  <= shifted[24:1];
            round_bit[k] <= shifted[0];
        end

        // ROUND AND SATURATE
        assign rounded = $signed({quotient[k][23], quotient[k]}) + $signed({24'd0, round_bit[k]});
        assign high    = !rounded[24] && (rounded[23:7] != 17'd0);
        assign low     = layer3 ? (rounded[24] && (rounded[23:7] != 17'h1ffff)) : (rounded[24] || rounded == 25'd0);

        always_comb begin
            if (high) begin
                bytes[8*k +: 8] = 8'd127;
            end else if (low) begin
                bytes[8*k +: 8] = layer3 ? 8'h80 : 8'd0;
            end else begin
                bytes[8*k +: 8] = rounded[7:0];
            end
        end
    end

    assign write        = stage_valid;
    assign write_pair   = stage_pair;
    assign result_valid = stage_valid && layer3 && stage_pair == 4'd3;

endmodule
