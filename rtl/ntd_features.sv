// Positional features and assembly of the 24-input texel vector.
module ntd_features (
    input  logic [63:0]  fine_latent,
    input  logic [63:0]  coarse_latent,
    input  logic [7:0]   fine_u_fraction,
    input  logic [7:0]   fine_v_fraction,
    output logic [191:0] vector
);

    logic [7:0] feature [8];

    // TRIANGLE WAVES
    // For a scaled fraction p, 255 - p equals ~p in eight bits.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [7:0] scaled_u;
            logic [7:0] scaled_v;
            scaled_u     = fine_u_fraction << k;
            scaled_v     = fine_v_fraction << k;
            feature[k]   = scaled_u[7] ? ~scaled_u : scaled_u;
            feature[4+k] = scaled_v[7] ? ~scaled_v : scaled_v;
        end
    end

    // INPUT VECTOR
    always_comb begin
        vector[63:0]   = fine_latent;
        vector[127:64] = coarse_latent;
        for (int k = 0; k < 8; k++) begin
            vector[128+8*k +: 8] = feature[k];
        end
    end

endmodule
