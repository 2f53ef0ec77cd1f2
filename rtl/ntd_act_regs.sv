// Texel inputs, hidden activations, the lane broadcast and the accumulator shadow.
module ntd_act_regs #(
    parameter int COPIES = 4
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 input_clock,
    input  logic                 hidden_clock,
    input  logic                 shadow_clock,
    output logic                 shadow_enable,

    // TEXEL INPUTS
    input  logic [191:0]         tex_data,

    // BROADCAST SELECT
    input  logic [1:0]           select_layer,
    input  logic [4:0]           select_input,
    output logic [12*COPIES-1:0] activation,

    // HIDDEN WRITE
    input  logic [3:0]           hidden_pair,
    input  logic [15:0]          hidden_bytes,
    output logic [47:0]          result_low,

    // SHADOW
    input  logic                 shadow_load,
    input  logic [767:0]         shadow_source,
    output logic [47:0]          shadow_pair
);

    logic [7:0]  input_byte  [24];
    logic [7:0]  input_table [32];
    logic [7:0]  hidden      [32];
    logic [23:0] shadow      [32];
    logic [7:0]  selected;
    logic [11:0] encoded;

    // TEXEL INPUTS
    for (genvar i = 0; i < 24; i++) begin : g_input
        always_ff @(posedge input_clock) begin
            input_byte[i] <= tex_data[8*i +: 8];
        end

        assign input_table[i] = input_byte[i];
    end

    for (genvar i = 24; i < 32; i++) begin : g_input_pad
        assign input_table[i] = 8'd0;
    end

    // BROADCAST
    always_comb begin
        if (select_layer == 2'd1) begin
            selected = input_table[select_input];
        end else begin
            selected = hidden[select_input];
        end
    end

    // RADIX 4 DIGITS
    // The input is recoded once here instead of in every lane: digit d is {negative, double, single}.
    for (genvar d = 0; d < 4; d++) begin : g_digit
        logic [2:0] window;

        if (d == 0) begin : g_low
            assign window = {selected[1:0], 1'b0};
        end else begin : g_upper
            assign window = selected[2*d+1 : 2*d-1];
        end

        assign encoded[3*d+2] = window[2] && !(window[1] && window[0]);
        assign encoded[3*d+1] = (window == 3'b011) || (window == 3'b100);
        assign encoded[3*d]   = window[1] ^ window[0];
    end

    // One copy for each block of eight lanes keeps the broadcast fan-out low.
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        always_ff @(posedge clk) begin
            activation[12*c +: 12] <= encoded;
        end
    end

    // HIDDEN BYTES
    for (genvar k = 0; k < 16; k++) begin : g_hidden
        always_ff @(posedge hidden_clock) begin
            if (hidden_pair == 4'(k)) begin
                hidden[2*k]   <= hidden_bytes[7:0];
                hidden[2*k+1] <= hidden_bytes[15:8];
            end
        end
    end

    assign result_low = {hidden[5], hidden[4], hidden[3], hidden[2], hidden[1], hidden[0]};

    // SHADOW
    // The shadow moves down two entries every cycle it is not loaded and fills with zeros from the top, so
    // entries 0 and 1 feed the requantizer and the whole copy is quiet once a layer has been read out.
    // Sixteen moves after a load leave the copy all zeros, so the clock stops
    // until the next load. Reset starts the count, so power-up contents are
    // moved out as before.
    logic [4:0] shadow_moves;

    always_ff @(posedge clk) begin
        if (reset || shadow_load) begin
            shadow_moves <= 5'd16;
        end else if (shadow_moves != 5'd0) begin
            shadow_moves <= shadow_moves - 5'd1;
        end
    end

    assign shadow_enable = shadow_load || (shadow_moves != 5'd0);

    for (genvar e = 0; e < 32; e++) begin : g_shadow
        logic [23:0] next;

        if (e < 30) begin : g_move
            assign next = shadow[e+2];
        end else begin : g_fill
            assign next = 24'd0;
        end

        always_ff @(posedge shadow_clock) begin
            if (shadow_load) begin
                shadow[e] <= shadow_source[24*e +: 24];
            end else begin
                shadow[e] <= next;
            end
        end
    end

    assign shadow_pair = {shadow[1], shadow[0]};

endmodule
