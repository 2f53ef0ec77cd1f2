// HASH
check_hash(12'h000, 12'h000, 8'h00, 8'h02);
check_hash(12'h001, 12'h000, 8'h00, 8'h25);
check_hash(12'h123, 12'h456, 8'h78, 8'h33);
check_hash(12'hABC, 12'h0DE, 8'h3C, 8'hDE);
check_hash(12'h800, 12'h010, 8'h01, 8'h8A);

// AXIS COMPARE VALUES
check_compare(8'hDE, 8'hDE, 8'hED);
check_compare(8'h02, 8'h02, 8'h20);

// SAMPLE SELECTION
check_select(5, 8'hDF, 8'hDE, 31, 6);
check_select(5, 8'hDE, 8'hDE, 31, 5);
check_select(30, 8'hEE, 8'hED, 31, 31);
check_select(31, 8'hEE, 8'hED, 31, 31);
check_select(31, 8'hED, 8'hED, 31, 31);
check_select(15, 8'hFF, 8'hDE, 15, 15);
check_select(14, 8'h01, 8'h00, 15, 15);
check_select(3, 8'h00, 8'hED, 15, 3);
check_select(0, 8'h03, 8'h02, 31, 1);
check_select(0, 8'h02, 8'h02, 31, 0);

// LATENT ADDRESSES
check_fine_address(6, 31, 2, 8'hF3);
check_fine_address(1, 0, 1, 8'h00);
check_fine_address(31, 31, 3, 8'hFF);
check_fine_address(2, 3, 2, 8'h11);
check_coarse_address(15, 3, 8'h3F);
check_coarse_address(4, 10, 8'hA4);

// POSITIONAL FEATURES
check_feature(8'hDF, 0, 32);
check_feature(8'hDF, 1, 65);
check_feature(8'hDF, 2, 124);
check_feature(8'hDF, 3, 7);
check_feature(8'h40, 0, 64);
check_feature(8'h40, 1, 127);
check_feature(8'h40, 2, 0);
check_feature(8'h7F, 0, 127);
check_feature(8'h7F, 1, 1);
check_feature(8'h7F, 2, 3);
check_feature(8'h7F, 3, 7);
check_feature(8'h80, 0, 127);
check_feature(8'h80, 1, 0);
check_feature(8'h01, 3, 8);
check_feature(8'hFF, 0, 0);
check_feature(8'hFF, 3, 7);

// REQUANTIZER
check_requantize(6, 2, 0, 2);
check_requantize(-6, 2, 0, -1);
check_requantize(-7, 2, 0, -2);
check_requantize(5, 1, 1, 3);
check_requantize(-5, 1, 1, 0);
check_requantize(255, 1, 1, 127);
check_requantize(254, 1, 0, 127);
check_requantize(-257, 1, 0, -128);
check_requantize(-259, 1, 0, -128);
check_requantize(-1, 0, 0, -1);
check_requantize(200, 0, 1, 127);
check_requantize(-200, 0, 0, -128);
check_requantize(4194304, 23, 0, 1);
check_requantize(4194303, 23, 0, 0);
check_requantize(8388607, 23, 0, 1);
check_requantize(-4194304, 23, 0, 0);
check_requantize(-4194305, 23, 0, -1);
check_requantize(-8388608, 23, 0, -1);
check_requantize(0, 24, 0, 0);
check_requantize(-8388608, 24, 0, 0);
check_requantize(8388607, 31, 0, 0);
check_requantize(-8388608, 31, 1, 0);

// SMALL NETWORK
// Set 1 holds the network below and set 0 holds filler, so a texel that
// reads the wrong set fails. Weights, biases and latents not listed are zero.
//   layer 1, shift 2: w[0][0]=2 w[1][0]=3 w[0][3]=1 w[2][3]=1 w[8][1]=-1 w[16][2]=127, b[0]=1 b[1]=-3
//   layer 2, shift 1: w[0][0]=1 w[2][0]=-1 w[0][3]=1 w[2][1]=2 w[2][4]=-1 w[3][1]=1 w[3][2]=3, b[0]=2 b[2]=-1
//   layer 3, shift 3: w[0][0]=2 w[1][0]=1 w[1][1]=-3 w[3][2]=-1 w[0][3]=-5 w[2][3]=9 w[1][4]=127
//                     w[3][5]=4 w[2][6]=1, b[1]=-100 b[4]=2047 b[5]=-1
network_fill(0, 8'h11, 12'sd5, 5'd4);
network_fill(1, 8'h00, 12'sd0, 5'd0);
network_quarter(1, 0, 0, 64'h0000_0000_0100_0002);
network_quarter(1, 1, 0, 64'h0000_0000_0000_0003);
network_quarter(1, 2, 0, 64'h0000_0000_0100_0000);
network_quarter(1, 8, 0, 64'h0000_0000_0000_FF00);
network_quarter(1, 16, 0, 64'h0000_0000_007F_0000);
network_quarter(1, 24, 0, 64'h0000_0000_0100_0001);
network_quarter(1, 26, 0, 64'h0000_00FF_0000_02FF);
network_quarter(1, 27, 0, 64'h0000_0000_0003_0100);
network_quarter(1, 56, 0, 64'h0000_0000_FB00_0002);
network_quarter(1, 56, 1, 64'h0000_007F_0000_FD01);
network_quarter(1, 56, 2, 64'h0001_0000_0900_0000);
network_quarter(1, 56, 3, 64'h0000_0400_00FF_0000);
network_config(1, 0, 12'sd1);
network_config(1, 1, -12'sd3);
network_config(1, 32, 12'sd2);
network_config(1, 34, -12'sd1);
network_config(1, 65, -12'sd100);
network_config(1, 68, 12'sd2047);
network_config(1, 69, -12'sd1);
network_config(1, 72, 12'd2);
network_config(1, 73, 12'd1);
network_config(1, 74, 12'h7E3);

// LATENTS
// Fine beat 162 holds (4,10) = {ch0 100} and (5,10) = {ch0 100, ch1 -50, ch2 2}.
// Coarse region 1 beat 31 holds (14,3) = 0 and (15,3) = {ch0 -128}.
latent_load(0, 162, 128'h0000_0000_0002_CE64_0000_0000_0000_0064);
latent_load(2, 31, 128'h0000_0000_0000_0080_0000_0000_0000_0000);
latent_load(1, 0, 128'h0);

// TEXELS
// Hash of (0xABC, 0x0DE, 0x3C) is 0xDE, so hu = 222 and hv = 237.
// Texel 1 reads fine (5,10) and coarse region 1 (15,3), clamped from 16.
//   hidden 1 = 29 0 127 26, hidden 2 = 15 127 7 15, outputs 20 -128 -2 -1 127 0 1 0
check_texel(96'h9807_FFA7_B8AF_E781_BD57_9554, 10'h155, 1'b1, 12'hABC, 12'h0DE, 8'h3C,
            {5'd5, 8'h7F}, {5'd9, 8'hEE}, {4'd15, 8'hFF}, {4'd3, 8'h00}, 1'b1,
            64'h0001_007F_FFFE_8014);
// Texel 2 reads fine (4,10) and coarse region 0 (0,0).
//   hidden 1 = 66 0 127 25, hidden 2 = 34 127 6 33, outputs 24 -128 -4 -14 127 9 1 0
check_texel(96'h0000_0027_B88F_E781_BD57_9AA8, 10'h2AA, 1'b1, 12'hABC, 12'h0DE, 8'h3C,
            {5'd4, 8'h7F}, {5'd9, 8'hEE}, {4'd0, 8'h00}, {4'd0, 8'h00}, 1'b0,
            64'h0001_097F_F2FC_8018);
