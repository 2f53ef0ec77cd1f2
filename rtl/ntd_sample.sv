// Hash of the texel position and the stochastic choice of one fine and one coarse latent.
module ntd_sample (
    input  logic        clk,
    input  logic        reset,

    // ISSUED TEXEL
    input  logic        texel_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0] texel_data,         // kind, x, y and frame unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  texel_sequence,
    input  logic [7:0]  texel_mix,

    // LATENT ADDRESSES
    output logic        read_valid,
    output logic [1:0]  fine_bank,
    output logic [7:0]  fine_address,
    output logic        coarse_region,
    output logic [7:0]  coarse_address,
    output logic [7:0]  fine_u_fraction,
    output logic [7:0]  fine_v_fraction,
    output logic        texel_set,
    output logic [9:0]  texel_tag,
    output logic [7:0]  texel_sequence_out
);

    logic [7:0]  whitened;

    logic        hash_valid;
    logic [7:0]  product;
    logic [12:0] hash_fu;
    logic [12:0] hash_fv;
    logic [11:0] hash_cu;
    logic [11:0] hash_cv;
    logic        hash_region;
    logic        hash_set;
    logic [9:0]  hash_tag;
    logic [7:0]  hash_sequence;

    logic [7:0]  hash;
    logic [7:0]  hash_u;
    logic [7:0]  hash_v;
    logic [4:0]  fine_x;
    logic [4:0]  fine_y;
    logic [3:0]  coarse_x;
    logic [3:0]  coarse_y;

    // HASH STAGE
    // The intake has already folded x, y and frame into texel_mix.
    assign whitened = texel_mix ^ 8'h5A;

    always_ff @(posedge clk) begin
        if (reset) begin
            hash_valid <= 1'b0;
        end else begin
            hash_valid <= texel_valid;
        end
    end

    // Times 37 as three shifted adds, modulo 256.
    always_ff @(posedge clk) begin
        product       <= whitened + {whitened[5:0], 2'b00} + {whitened[2:0], 5'b00000};
        hash_fu       <= texel_data[57:45];
        hash_fv       <= texel_data[70:58];
        hash_cu       <= texel_data[82:71];
        hash_cv       <= texel_data[94:83];
        hash_region   <= texel_data[95];
        hash_set      <= texel_data[12];
        hash_tag      <= texel_data[11:2];
        hash_sequence <= texel_sequence;
    end

    // SELECTION STAGE
    assign hash   = product ^ {4'b0000, product[7:4]};
    assign hash_u = hash;
    assign hash_v = {hash[3:0], hash[7:4]};

    assign fine_x   = (hash_u < hash_fu[7:0] && hash_fu[12:8] != 5'd31) ? hash_fu[12:8] + 5'd1 : hash_fu[12:8];
    assign fine_y   = (hash_v < hash_fv[7:0] && hash_fv[12:8] != 5'd31) ? hash_fv[12:8] + 5'd1 : hash_fv[12:8];
    assign coarse_x = (hash_u < hash_cu[7:0] && hash_cu[11:8] != 4'd15) ? hash_cu[11:8] + 4'd1 : hash_cu[11:8];
    assign coarse_y = (hash_v < hash_cv[7:0] && hash_cv[11:8] != 4'd15) ? hash_cv[11:8] + 4'd1 : hash_cv[11:8];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= hash_valid;
        end
    end

    always_ff @(posedge clk) begin
        fine_bank          <= {fine_y[0], fine_x[0]};
        fine_address       <= {fine_y[4:1], fine_x[4:1]};
        coarse_region      <= hash_region;
        coarse_address     <= {coarse_y, coarse_x};
        fine_u_fraction    <= hash_fu[7:0];
        fine_v_fraction    <= hash_fv[7:0];
        texel_set          <= hash_set;
        texel_tag          <= hash_tag;
        texel_sequence_out <= hash_sequence;
    end

endmodule
