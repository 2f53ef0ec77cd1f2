// Top level of the neural texture decoder: the south strip and twelve compute tiles.
module ntd_top #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         rst_n,

    // REQUEST PORT
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [95:0]  req_data,

    // FILL PORT
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,

    // RESULT PORT
    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,
    output logic [9:0]   res_tag,

    // SCAN
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int QUEUE_DEPTH = 12;
    localparam int CARRY       = 35;

    // RESET
    logic port_enable;
    logic reset;
    logic strip_reset_n;

    ntd_reset u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .port_enable (port_enable),
        .reset       (reset)
    );

    assign strip_reset_n = !reset;

    // REQUEST INTAKE
    logic [95:0] issue_data;
    logic        texel_valid;
    logic [7:0]  texel_sequence;
    logic [7:0]  texel_mix;
    logic        weight_valid;
    logic        bias_valid;
    logic        load_valid;
    logic        texel_read;
    logic        load_done;
    logic        pop_valid;
    logic        pop_set;
    logic        weights_done;
    logic        weights_done_set;
    logic [3:0]  weights_done_count;

    ntd_req_intake #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_intake (
        .clk                (clk),
        .reset              (reset),
        .port_enable        (port_enable),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_data           (req_data),
        .issue_data         (issue_data),
        .texel_valid        (texel_valid),
        .texel_sequence     (texel_sequence),
        .texel_mix          (texel_mix),
        .weight_valid       (weight_valid),
        .bias_valid         (bias_valid),
        .load_valid         (load_valid),
        .texel_read         (texel_read),
        .load_done          (load_done),
        .queue_pop          (pop_valid),
        .queue_pop_set      (pop_set),
        .weights_done       (weights_done),
        .weights_done_set   (weights_done_set),
        .weights_done_count (weights_done_count)
    );

    // SAMPLE SELECTION
    logic       read_valid;
    logic [1:0] fine_bank;
    logic [7:0] fine_address;
    logic       coarse_region;
    logic [7:0] coarse_address;
    logic [7:0] sample_fu_fraction;
    logic [7:0] sample_fv_fraction;
    logic       sample_set;
    logic [9:0] sample_tag;
    logic [7:0] sample_sequence;

    ntd_sample u_sample (
        .clk                (clk),
        .reset              (reset),
        .texel_valid        (texel_valid),
        .texel_data         (issue_data),
        .texel_sequence     (texel_sequence),
        .texel_mix          (texel_mix),
        .read_valid         (read_valid),
        .fine_bank          (fine_bank),
        .fine_address       (fine_address),
        .coarse_region      (coarse_region),
        .coarse_address     (coarse_address),
        .fine_u_fraction    (sample_fu_fraction),
        .fine_v_fraction    (sample_fv_fraction),
        .texel_set          (sample_set),
        .texel_tag          (sample_tag),
        .texel_sequence_out (sample_sequence)
    );

    // LATENT BUFFER
    logic             latent_valid;
    logic [63:0]      fine_latent;
    logic [63:0]      coarse_latent;
    logic [CARRY-1:0] latent_carry;
    logic             vector_set;
    logic [9:0]       vector_tag;
    logic [7:0]       vector_sequence;
    logic [7:0]       vector_fu_fraction;
    logic [7:0]       vector_fv_fraction;

    ntd_latent_buf #(
        .CARRY (CARRY)
    ) u_latent_buf (
        .clk            (clk),
        .scan_en        (scan_en),
        .reset          (reset),
        .port_enable    (port_enable),
        .read_valid     (read_valid),
        .fine_bank      (fine_bank),
        .fine_address   (fine_address),
        .coarse_region  (coarse_region),
        .coarse_address (coarse_address),
        .carry_in       ({sample_set, sample_tag, sample_sequence, sample_fu_fraction, sample_fv_fraction}),
        .texel_read     (texel_read),
        .latent_valid   (latent_valid),
        .fine_latent    (fine_latent),
        .coarse_latent  (coarse_latent),
        .carry_out      (latent_carry),
        .load_valid     (load_valid),
        .load_grid      (issue_data[3:2]),
        .load_done      (load_done),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_data      (fill_data)
    );

    assign {vector_set, vector_tag, vector_sequence, vector_fu_fraction, vector_fv_fraction} = latent_carry;

    // INPUT VECTOR
    logic [191:0] vector;

    ntd_features u_features (
        .fine_latent     (fine_latent),
        .coarse_latent   (coarse_latent),
        .fine_u_fraction (vector_fu_fraction),
        .fine_v_fraction (vector_fv_fraction),
        .vector          (vector)
    );

    // WAVE CONTROL
    logic [2:0]   buffer_free;
    logic         reserve_valid;
    logic [1:0]   reserve_buffer;
    logic [3:0]   reserve_count;
    logic [3:0]   pop_slot;
    logic [1:0]   pop_buffer;
    logic [191:0] pop_vector;
    logic [9:0]   pop_tag;
    logic [7:0]   pop_sequence;
    logic         stream_active;
    logic [7:0]   stream_phase;
    logic         start_open;
    logic [1:0]   bias_ready;
    logic [1:0]   rmw_busy;
    logic         start_valid;
    logic         start_set;
    logic [3:0]   start_count;
    logic         bias_want_valid;
    logic         bias_want_set;

    ntd_wave_ctrl #(
        .LANES       (LANES),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_wave_ctrl (
        .clk             (clk),
        .reset           (reset),
        .push_valid      (latent_valid),
        .push_set        (vector_set),
        .push_vector     (vector),
        .push_tag        (vector_tag),
        .push_sequence   (vector_sequence),
        .hint_valid      (texel_valid),
        .hint_set        (issue_data[12]),
        .pop_valid       (pop_valid),
        .pop_set         (pop_set),
        .buffer_free     (buffer_free),
        .reserve_valid   (reserve_valid),
        .reserve_buffer  (reserve_buffer),
        .reserve_count   (reserve_count),
        .pop_slot        (pop_slot),
        .pop_buffer      (pop_buffer),
        .pop_vector      (pop_vector),
        .pop_tag         (pop_tag),
        .pop_sequence    (pop_sequence),
        .stream_active   (stream_active),
        .stream_phase    (stream_phase),
        .start_open      (start_open),
        .bias_ready      (bias_ready),
        .rmw_busy        (rmw_busy),
        .start_valid     (start_valid),
        .start_set       (start_set),
        .start_count     (start_count),
        .bias_want_valid (bias_want_valid),
        .bias_want_set   (bias_want_set)
    );

    // DISPATCH
    logic [3:0]   tex_valid;
    logic [1:0]   tex_hops;
    logic [5:0]   tex_slot;
    logic [191:0] tex_data;
    logic         assign_valid;
    logic [5:0]   assign_location;
    logic [9:0]   assign_tag;
    logic [7:0]   assign_sequence;

    ntd_dispatch u_dispatch (
        .clk             (clk),
        .reset           (reset),
        .pop_valid       (pop_valid),
        .pop_slot        (pop_slot),
        .pop_buffer      (pop_buffer),
        .pop_vector      (pop_vector),
        .pop_tag         (pop_tag),
        .pop_sequence    (pop_sequence),
        .tex_valid       (tex_valid),
        .tex_hops        (tex_hops),
        .tex_slot        (tex_slot),
        .tex_data        (tex_data),
        .assign_valid    (assign_valid),
        .assign_location (assign_location),
        .assign_tag      (assign_tag),
        .assign_sequence (assign_sequence)
    );

    // WEIGHT STORE
    logic         row_valid;
    logic [1:0]   row_layer;
    logic         row_first;
    logic         row_last;
    logic [4:0]   row_input;
    logic         row_group;
    logic [255:0] row_weights;
    logic [4:0]   row_shift;
    logic         row_bias_valid;
    logic [2:0]   row_bias_index;
    logic [47:0]  row_bias;

    ntd_weight_store #(
        .LANES (LANES)
    ) u_weight_store (
        .clk                (clk),
        .scan_en            (scan_en),
        .reset              (reset),
        .weight_valid       (weight_valid),
        .bias_valid         (bias_valid),
        .config_data        (issue_data),
        .rmw_busy           (rmw_busy),
        .start_valid        (start_valid),
        .start_set          (start_set),
        .start_count        (start_count),
        .start_open         (start_open),
        .bias_ready         (bias_ready),
        .bias_want_valid    (bias_want_valid),
        .bias_want_set      (bias_want_set),
        .stream_active      (stream_active),
        .stream_phase       (stream_phase),
        .weights_done       (weights_done),
        .weights_done_set   (weights_done_set),
        .weights_done_count (weights_done_count),
        .row_valid          (row_valid),
        .row_layer          (row_layer),
        .row_first          (row_first),
        .row_last           (row_last),
        .row_input          (row_input),
        .row_group          (row_group),
        .row_weights        (row_weights),
        .row_shift          (row_shift),
        .row_bias_valid     (row_bias_valid),
        .row_bias_index     (row_bias_index),
        .row_bias           (row_bias)
    );

    // RESULT COLLECTOR
    logic [3:0]       column_valid;
    logic [3:0][5:0]  column_slot;
    logic [3:0][63:0] column_data;

    ntd_result u_result (
        .clk             (clk),
        .reset           (reset),
        .port_enable     (port_enable),
        .column_valid    (column_valid),
        .column_slot     (column_slot),
        .column_data     (column_data),
        .reserve_valid   (reserve_valid),
        .reserve_buffer  (reserve_buffer),
        .reserve_count   (reserve_count),
        .buffer_free     (buffer_free),
        .assign_valid    (assign_valid),
        .assign_location (assign_location),
        .assign_tag      (assign_tag),
        .assign_sequence (assign_sequence),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_data        (res_data),
        .res_tag         (res_tag)
    );

    // TILE BUSES
    // Tiles are numbered in slot order: c0 r0, c1 r0, c2 r0, c3 r0, c0 r1,
    // c1 r1, c2 r1, c3 r1, c0 r2, c1 r2, c0 r3, c1 r3. Each array holds the
    // inputs of a tile (row, texel, reset) or its result output.
    logic         tile_rst_n          [12];
    logic         tile_row_valid      [12];
    logic [1:0]   tile_row_layer      [12];
    logic         tile_row_first      [12];
    logic         tile_row_last       [12];
    logic [4:0]   tile_row_input      [12];
    logic         tile_row_group      [12];
    logic [255:0] tile_row_weights    [12];
    logic [4:0]   tile_row_shift      [12];
    logic         tile_row_bias_valid [12];
    logic [2:0]   tile_row_bias_index [12];
    logic [47:0]  tile_row_bias       [12];
    logic         tile_tex_valid      [12];
    logic [1:0]   tile_tex_hops       [12];
    logic [5:0]   tile_tex_slot       [12];
    logic [191:0] tile_tex_data       [12];
    logic         tile_res_valid      [12];
    logic [5:0]   tile_res_slot       [12];
    logic [63:0]  tile_res_data       [12];
    logic [3:0]   tile_scan_in        [12];
    logic [3:0]   tile_scan_out       [12];

    // SCAN CHAINS
    // Top chain k runs through chain k%4 of tiles 3*(k/4), 3*(k/4)+1 and
    // 3*(k/4)+2, in that order. The strip's own flops join the chains in layout.
    for (genvar g = 0; g < 4; g++) begin : g_scan
        for (genvar j = 0; j < 3; j++) begin : g_link
            if (j == 0) begin : g_first
                assign tile_scan_in[3*g] = scan_in[4*g +: 4];
            end else begin : g_next
                assign tile_scan_in[3*g+j] = tile_scan_out[3*g+j-1];
            end
        end
        assign scan_out[4*g +: 4] = tile_scan_out[3*g+2];
    end

    // COLUMN BASES
    ntd_column_base u_base0 (
        .clk                 (clk),
        .reset               (reset),
        .row_valid           (row_valid),
        .row_layer           (row_layer),
        .row_first           (row_first),
        .row_last            (row_last),
        .row_input           (row_input),
        .row_group           (row_group),
        .row_weights         (row_weights),
        .row_shift           (row_shift),
        .row_bias_valid      (row_bias_valid),
        .row_bias_index      (row_bias_index),
        .row_bias            (row_bias),
        .tex_valid           (tex_valid[0]),
        .tex_hops            (tex_hops),
        .tex_slot            (tex_slot),
        .tex_data            (tex_data),
        .reset_n             (strip_reset_n),
        .tile_rst_n          (tile_rst_n[0]),
        .tile_row_valid      (tile_row_valid[0]),
        .tile_row_layer      (tile_row_layer[0]),
        .tile_row_first      (tile_row_first[0]),
        .tile_row_last       (tile_row_last[0]),
        .tile_row_input      (tile_row_input[0]),
        .tile_row_group      (tile_row_group[0]),
        .tile_row_weights    (tile_row_weights[0]),
        .tile_row_shift      (tile_row_shift[0]),
        .tile_row_bias_valid (tile_row_bias_valid[0]),
        .tile_row_bias_index (tile_row_bias_index[0]),
        .tile_row_bias       (tile_row_bias[0]),
        .tile_tex_valid      (tile_tex_valid[0]),
        .tile_tex_hops       (tile_tex_hops[0]),
        .tile_tex_slot       (tile_tex_slot[0]),
        .tile_tex_data       (tile_tex_data[0]),
        .tile_res_valid      (tile_res_valid[0]),
        .tile_res_slot       (tile_res_slot[0]),
        .tile_res_data       (tile_res_data[0]),
        .res_valid           (column_valid[0]),
        .res_slot            (column_slot[0]),
        .res_data            (column_data[0])
    );

    ntd_column_base u_base1 (
        .clk                 (clk),
        .reset               (reset),
        .row_valid           (row_valid),
        .row_layer           (row_layer),
        .row_first           (row_first),
        .row_last            (row_last),
        .row_input           (row_input),
        .row_group           (row_group),
        .row_weights         (row_weights),
        .row_shift           (row_shift),
        .row_bias_valid      (row_bias_valid),
        .row_bias_index      (row_bias_index),
        .row_bias            (row_bias),
        .tex_valid           (tex_valid[1]),
        .tex_hops            (tex_hops),
        .tex_slot            (tex_slot),
        .tex_data            (tex_data),
        .reset_n             (strip_reset_n),
        .tile_rst_n          (tile_rst_n[1]),
        .tile_row_valid      (tile_row_valid[1]),
        .tile_row_layer      (tile_row_layer[1]),
        .tile_row_first      (tile_row_first[1]),
        .tile_row_last       (tile_row_last[1]),
        .tile_row_input      (tile_row_input[1]),
        .tile_row_group      (tile_row_group[1]),
        .tile_row_weights    (tile_row_weights[1]),
        .tile_row_shift      (tile_row_shift[1]),
        .tile_row_bias_valid (tile_row_bias_valid[1]),
        .tile_row_bias_index (tile_row_bias_index[1]),
        .tile_row_bias       (tile_row_bias[1]),
        .tile_tex_valid      (tile_tex_valid[1]),
        .tile_tex_hops       (tile_tex_hops[1]),
        .tile_tex_slot       (tile_tex_slot[1]),
        .tile_tex_data       (tile_tex_data[1]),
        .tile_res_valid      (tile_res_valid[1]),
        .tile_res_slot       (tile_res_slot[1]),
        .tile_res_data       (tile_res_data[1]),
        .res_valid           (column_valid[1]),
        .res_slot            (column_slot[1]),
        .res_data            (column_data[1])
    );

    ntd_column_base u_base2 (
        .clk                 (clk),
        .reset               (reset),
        .row_valid           (row_valid),
        .row_layer           (row_layer),
        .row_first           (row_first),
        .row_last            (row_last),
        .row_input           (row_input),
        .row_group           (row_group),
        .row_weights         (row_weights),
        .row_shift           (row_shift),
        .row_bias_valid      (row_bias_valid),
        .row_bias_index      (row_bias_index),
        .row_bias            (row_bias),
        .tex_valid           (tex_valid[2]),
        .tex_hops            (tex_hops),
        .tex_slot            (tex_slot),
        .tex_data            (tex_data),
        .reset_n             (strip_reset_n),
        .tile_rst_n          (tile_rst_n[2]),
        .tile_row_valid      (tile_row_valid[2]),
        .tile_row_layer      (tile_row_layer[2]),
        .tile_row_first      (tile_row_first[2]),
        .tile_row_last       (tile_row_last[2]),
        .tile_row_input      (tile_row_input[2]),
        .tile_row_group      (tile_row_group[2]),
        .tile_row_weights    (tile_row_weights[2]),
        .tile_row_shift      (tile_row_shift[2]),
        .tile_row_bias_valid (tile_row_bias_valid[2]),
        .tile_row_bias_index (tile_row_bias_index[2]),
        .tile_row_bias       (tile_row_bias[2]),
        .tile_tex_valid      (tile_tex_valid[2]),
        .tile_tex_hops       (tile_tex_hops[2]),
        .tile_tex_slot       (tile_tex_slot[2]),
        .tile_tex_data       (tile_tex_data[2]),
        .tile_res_valid      (tile_res_valid[2]),
        .tile_res_slot       (tile_res_slot[2]),
        .tile_res_data       (tile_res_data[2]),
        .res_valid           (column_valid[2]),
        .res_slot            (column_slot[2]),
        .res_data            (column_data[2])
    );

    ntd_column_base u_base3 (
        .clk                 (clk),
        .reset               (reset),
        .row_valid           (row_valid),
        .row_layer           (row_layer),
        .row_first           (row_first),
        .row_last            (row_last),
        .row_input           (row_input),
        .row_group           (row_group),
        .row_weights         (row_weights),
        .row_shift           (row_shift),
        .row_bias_valid      (row_bias_valid),
        .row_bias_index      (row_bias_index),
        .row_bias            (row_bias),
        .tex_valid           (tex_valid[3]),
        .tex_hops            (tex_hops),
        .tex_slot            (tex_slot),
        .tex_data            (tex_data),
        .reset_n             (strip_reset_n),
        .tile_rst_n          (tile_rst_n[3]),
        .tile_row_valid      (tile_row_valid[3]),
        .tile_row_layer      (tile_row_layer[3]),
        .tile_row_first      (tile_row_first[3]),
        .tile_row_last       (tile_row_last[3]),
        .tile_row_input      (tile_row_input[3]),
        .tile_row_group      (tile_row_group[3]),
        .tile_row_weights    (tile_row_weights[3]),
        .tile_row_shift      (tile_row_shift[3]),
        .tile_row_bias_valid (tile_row_bias_valid[3]),
        .tile_row_bias_index (tile_row_bias_index[3]),
        .tile_row_bias       (tile_row_bias[3]),
        .tile_tex_valid      (tile_tex_valid[3]),
        .tile_tex_hops       (tile_tex_hops[3]),
        .tile_tex_slot       (tile_tex_slot[3]),
        .tile_tex_data       (tile_tex_data[3]),
        .tile_res_valid      (tile_res_valid[3]),
        .tile_res_slot       (tile_res_slot[3]),
        .tile_res_data       (tile_res_data[3]),
        .res_valid           (column_valid[3]),
        .res_slot            (column_slot[3]),
        .res_data            (column_data[3])
    );

    // TILES
    // The top tile of a column drives nothing north.
    /* verilator lint_off PINCONNECTEMPTY */
    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c0_r0 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[0]),
        .rst_out_n          (tile_rst_n[4]),
        .row_in_valid       (tile_row_valid[0]),
        .row_in_layer       (tile_row_layer[0]),
        .row_in_first       (tile_row_first[0]),
        .row_in_last        (tile_row_last[0]),
        .row_in_input       (tile_row_input[0]),
        .row_in_group       (tile_row_group[0]),
        .row_in_weights     (tile_row_weights[0]),
        .row_in_shift       (tile_row_shift[0]),
        .row_in_bias_valid  (tile_row_bias_valid[0]),
        .row_in_bias_index  (tile_row_bias_index[0]),
        .row_in_bias        (tile_row_bias[0]),
        .row_out_valid      (tile_row_valid[4]),
        .row_out_layer      (tile_row_layer[4]),
        .row_out_first      (tile_row_first[4]),
        .row_out_last       (tile_row_last[4]),
        .row_out_input      (tile_row_input[4]),
        .row_out_group      (tile_row_group[4]),
        .row_out_weights    (tile_row_weights[4]),
        .row_out_shift      (tile_row_shift[4]),
        .row_out_bias_valid (tile_row_bias_valid[4]),
        .row_out_bias_index (tile_row_bias_index[4]),
        .row_out_bias       (tile_row_bias[4]),
        .tex_in_valid       (tile_tex_valid[0]),
        .tex_in_hops        (tile_tex_hops[0]),
        .tex_in_slot        (tile_tex_slot[0]),
        .tex_in_data        (tile_tex_data[0]),
        .tex_out_valid      (tile_tex_valid[4]),
        .tex_out_hops       (tile_tex_hops[4]),
        .tex_out_slot       (tile_tex_slot[4]),
        .tex_out_data       (tile_tex_data[4]),
        .res_in_valid       (tile_res_valid[4]),
        .res_in_slot        (tile_res_slot[4]),
        .res_in_data        (tile_res_data[4]),
        .res_out_valid      (tile_res_valid[0]),
        .res_out_slot       (tile_res_slot[0]),
        .res_out_data       (tile_res_data[0]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[0]),
        .scan_out           (tile_scan_out[0])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c1_r0 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[1]),
        .rst_out_n          (tile_rst_n[5]),
        .row_in_valid       (tile_row_valid[1]),
        .row_in_layer       (tile_row_layer[1]),
        .row_in_first       (tile_row_first[1]),
        .row_in_last        (tile_row_last[1]),
        .row_in_input       (tile_row_input[1]),
        .row_in_group       (tile_row_group[1]),
        .row_in_weights     (tile_row_weights[1]),
        .row_in_shift       (tile_row_shift[1]),
        .row_in_bias_valid  (tile_row_bias_valid[1]),
        .row_in_bias_index  (tile_row_bias_index[1]),
        .row_in_bias        (tile_row_bias[1]),
        .row_out_valid      (tile_row_valid[5]),
        .row_out_layer      (tile_row_layer[5]),
        .row_out_first      (tile_row_first[5]),
        .row_out_last       (tile_row_last[5]),
        .row_out_input      (tile_row_input[5]),
        .row_out_group      (tile_row_group[5]),
        .row_out_weights    (tile_row_weights[5]),
        .row_out_shift      (tile_row_shift[5]),
        .row_out_bias_valid (tile_row_bias_valid[5]),
        .row_out_bias_index (tile_row_bias_index[5]),
        .row_out_bias       (tile_row_bias[5]),
        .tex_in_valid       (tile_tex_valid[1]),
        .tex_in_hops        (tile_tex_hops[1]),
        .tex_in_slot        (tile_tex_slot[1]),
        .tex_in_data        (tile_tex_data[1]),
        .tex_out_valid      (tile_tex_valid[5]),
        .tex_out_hops       (tile_tex_hops[5]),
        .tex_out_slot       (tile_tex_slot[5]),
        .tex_out_data       (tile_tex_data[5]),
        .res_in_valid       (tile_res_valid[5]),
        .res_in_slot        (tile_res_slot[5]),
        .res_in_data        (tile_res_data[5]),
        .res_out_valid      (tile_res_valid[1]),
        .res_out_slot       (tile_res_slot[1]),
        .res_out_data       (tile_res_data[1]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[1]),
        .scan_out           (tile_scan_out[1])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c2_r0 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[2]),
        .rst_out_n          (tile_rst_n[6]),
        .row_in_valid       (tile_row_valid[2]),
        .row_in_layer       (tile_row_layer[2]),
        .row_in_first       (tile_row_first[2]),
        .row_in_last        (tile_row_last[2]),
        .row_in_input       (tile_row_input[2]),
        .row_in_group       (tile_row_group[2]),
        .row_in_weights     (tile_row_weights[2]),
        .row_in_shift       (tile_row_shift[2]),
        .row_in_bias_valid  (tile_row_bias_valid[2]),
        .row_in_bias_index  (tile_row_bias_index[2]),
        .row_in_bias        (tile_row_bias[2]),
        .row_out_valid      (tile_row_valid[6]),
        .row_out_layer      (tile_row_layer[6]),
        .row_out_first      (tile_row_first[6]),
        .row_out_last       (tile_row_last[6]),
        .row_out_input      (tile_row_input[6]),
        .row_out_group      (tile_row_group[6]),
        .row_out_weights    (tile_row_weights[6]),
        .row_out_shift      (tile_row_shift[6]),
        .row_out_bias_valid (tile_row_bias_valid[6]),
        .row_out_bias_index (tile_row_bias_index[6]),
        .row_out_bias       (tile_row_bias[6]),
        .tex_in_valid       (tile_tex_valid[2]),
        .tex_in_hops        (tile_tex_hops[2]),
        .tex_in_slot        (tile_tex_slot[2]),
        .tex_in_data        (tile_tex_data[2]),
        .tex_out_valid      (tile_tex_valid[6]),
        .tex_out_hops       (tile_tex_hops[6]),
        .tex_out_slot       (tile_tex_slot[6]),
        .tex_out_data       (tile_tex_data[6]),
        .res_in_valid       (tile_res_valid[6]),
        .res_in_slot        (tile_res_slot[6]),
        .res_in_data        (tile_res_data[6]),
        .res_out_valid      (tile_res_valid[2]),
        .res_out_slot       (tile_res_slot[2]),
        .res_out_data       (tile_res_data[2]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[2]),
        .scan_out           (tile_scan_out[2])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c3_r0 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[3]),
        .rst_out_n          (tile_rst_n[7]),
        .row_in_valid       (tile_row_valid[3]),
        .row_in_layer       (tile_row_layer[3]),
        .row_in_first       (tile_row_first[3]),
        .row_in_last        (tile_row_last[3]),
        .row_in_input       (tile_row_input[3]),
        .row_in_group       (tile_row_group[3]),
        .row_in_weights     (tile_row_weights[3]),
        .row_in_shift       (tile_row_shift[3]),
        .row_in_bias_valid  (tile_row_bias_valid[3]),
        .row_in_bias_index  (tile_row_bias_index[3]),
        .row_in_bias        (tile_row_bias[3]),
        .row_out_valid      (tile_row_valid[7]),
        .row_out_layer      (tile_row_layer[7]),
        .row_out_first      (tile_row_first[7]),
        .row_out_last       (tile_row_last[7]),
        .row_out_input      (tile_row_input[7]),
        .row_out_group      (tile_row_group[7]),
        .row_out_weights    (tile_row_weights[7]),
        .row_out_shift      (tile_row_shift[7]),
        .row_out_bias_valid (tile_row_bias_valid[7]),
        .row_out_bias_index (tile_row_bias_index[7]),
        .row_out_bias       (tile_row_bias[7]),
        .tex_in_valid       (tile_tex_valid[3]),
        .tex_in_hops        (tile_tex_hops[3]),
        .tex_in_slot        (tile_tex_slot[3]),
        .tex_in_data        (tile_tex_data[3]),
        .tex_out_valid      (tile_tex_valid[7]),
        .tex_out_hops       (tile_tex_hops[7]),
        .tex_out_slot       (tile_tex_slot[7]),
        .tex_out_data       (tile_tex_data[7]),
        .res_in_valid       (tile_res_valid[7]),
        .res_in_slot        (tile_res_slot[7]),
        .res_in_data        (tile_res_data[7]),
        .res_out_valid      (tile_res_valid[3]),
        .res_out_slot       (tile_res_slot[3]),
        .res_out_data       (tile_res_data[3]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[3]),
        .scan_out           (tile_scan_out[3])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c0_r1 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[4]),
        .rst_out_n          (tile_rst_n[8]),
        .row_in_valid       (tile_row_valid[4]),
        .row_in_layer       (tile_row_layer[4]),
        .row_in_first       (tile_row_first[4]),
        .row_in_last        (tile_row_last[4]),
        .row_in_input       (tile_row_input[4]),
        .row_in_group       (tile_row_group[4]),
        .row_in_weights     (tile_row_weights[4]),
        .row_in_shift       (tile_row_shift[4]),
        .row_in_bias_valid  (tile_row_bias_valid[4]),
        .row_in_bias_index  (tile_row_bias_index[4]),
        .row_in_bias        (tile_row_bias[4]),
        .row_out_valid      (tile_row_valid[8]),
        .row_out_layer      (tile_row_layer[8]),
        .row_out_first      (tile_row_first[8]),
        .row_out_last       (tile_row_last[8]),
        .row_out_input      (tile_row_input[8]),
        .row_out_group      (tile_row_group[8]),
        .row_out_weights    (tile_row_weights[8]),
        .row_out_shift      (tile_row_shift[8]),
        .row_out_bias_valid (tile_row_bias_valid[8]),
        .row_out_bias_index (tile_row_bias_index[8]),
        .row_out_bias       (tile_row_bias[8]),
        .tex_in_valid       (tile_tex_valid[4]),
        .tex_in_hops        (tile_tex_hops[4]),
        .tex_in_slot        (tile_tex_slot[4]),
        .tex_in_data        (tile_tex_data[4]),
        .tex_out_valid      (tile_tex_valid[8]),
        .tex_out_hops       (tile_tex_hops[8]),
        .tex_out_slot       (tile_tex_slot[8]),
        .tex_out_data       (tile_tex_data[8]),
        .res_in_valid       (tile_res_valid[8]),
        .res_in_slot        (tile_res_slot[8]),
        .res_in_data        (tile_res_data[8]),
        .res_out_valid      (tile_res_valid[4]),
        .res_out_slot       (tile_res_slot[4]),
        .res_out_data       (tile_res_data[4]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[4]),
        .scan_out           (tile_scan_out[4])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c1_r1 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[5]),
        .rst_out_n          (tile_rst_n[9]),
        .row_in_valid       (tile_row_valid[5]),
        .row_in_layer       (tile_row_layer[5]),
        .row_in_first       (tile_row_first[5]),
        .row_in_last        (tile_row_last[5]),
        .row_in_input       (tile_row_input[5]),
        .row_in_group       (tile_row_group[5]),
        .row_in_weights     (tile_row_weights[5]),
        .row_in_shift       (tile_row_shift[5]),
        .row_in_bias_valid  (tile_row_bias_valid[5]),
        .row_in_bias_index  (tile_row_bias_index[5]),
        .row_in_bias        (tile_row_bias[5]),
        .row_out_valid      (tile_row_valid[9]),
        .row_out_layer      (tile_row_layer[9]),
        .row_out_first      (tile_row_first[9]),
        .row_out_last       (tile_row_last[9]),
        .row_out_input      (tile_row_input[9]),
        .row_out_group      (tile_row_group[9]),
        .row_out_weights    (tile_row_weights[9]),
        .row_out_shift      (tile_row_shift[9]),
        .row_out_bias_valid (tile_row_bias_valid[9]),
        .row_out_bias_index (tile_row_bias_index[9]),
        .row_out_bias       (tile_row_bias[9]),
        .tex_in_valid       (tile_tex_valid[5]),
        .tex_in_hops        (tile_tex_hops[5]),
        .tex_in_slot        (tile_tex_slot[5]),
        .tex_in_data        (tile_tex_data[5]),
        .tex_out_valid      (tile_tex_valid[9]),
        .tex_out_hops       (tile_tex_hops[9]),
        .tex_out_slot       (tile_tex_slot[9]),
        .tex_out_data       (tile_tex_data[9]),
        .res_in_valid       (tile_res_valid[9]),
        .res_in_slot        (tile_res_slot[9]),
        .res_in_data        (tile_res_data[9]),
        .res_out_valid      (tile_res_valid[5]),
        .res_out_slot       (tile_res_slot[5]),
        .res_out_data       (tile_res_data[5]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[5]),
        .scan_out           (tile_scan_out[5])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c2_r1 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[6]),
        .rst_out_n          (),
        .row_in_valid       (tile_row_valid[6]),
        .row_in_layer       (tile_row_layer[6]),
        .row_in_first       (tile_row_first[6]),
        .row_in_last        (tile_row_last[6]),
        .row_in_input       (tile_row_input[6]),
        .row_in_group       (tile_row_group[6]),
        .row_in_weights     (tile_row_weights[6]),
        .row_in_shift       (tile_row_shift[6]),
        .row_in_bias_valid  (tile_row_bias_valid[6]),
        .row_in_bias_index  (tile_row_bias_index[6]),
        .row_in_bias        (tile_row_bias[6]),
        .row_out_valid      (),
        .row_out_layer      (),
        .row_out_first      (),
        .row_out_last       (),
        .row_out_input      (),
        .row_out_group      (),
        .row_out_weights    (),
        .row_out_shift      (),
        .row_out_bias_valid (),
        .row_out_bias_index (),
        .row_out_bias       (),
        .tex_in_valid       (tile_tex_valid[6]),
        .tex_in_hops        (tile_tex_hops[6]),
        .tex_in_slot        (tile_tex_slot[6]),
        .tex_in_data        (tile_tex_data[6]),
        .tex_out_valid      (),
        .tex_out_hops       (),
        .tex_out_slot       (),
        .tex_out_data       (),
        .res_in_valid       (1'b0),
        .res_in_slot        (6'd0),
        .res_in_data        (64'd0),
        .res_out_valid      (tile_res_valid[6]),
        .res_out_slot       (tile_res_slot[6]),
        .res_out_data       (tile_res_data[6]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[6]),
        .scan_out           (tile_scan_out[6])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c3_r1 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[7]),
        .rst_out_n          (),
        .row_in_valid       (tile_row_valid[7]),
        .row_in_layer       (tile_row_layer[7]),
        .row_in_first       (tile_row_first[7]),
        .row_in_last        (tile_row_last[7]),
        .row_in_input       (tile_row_input[7]),
        .row_in_group       (tile_row_group[7]),
        .row_in_weights     (tile_row_weights[7]),
        .row_in_shift       (tile_row_shift[7]),
        .row_in_bias_valid  (tile_row_bias_valid[7]),
        .row_in_bias_index  (tile_row_bias_index[7]),
        .row_in_bias        (tile_row_bias[7]),
        .row_out_valid      (),
        .row_out_layer      (),
        .row_out_first      (),
        .row_out_last       (),
        .row_out_input      (),
        .row_out_group      (),
        .row_out_weights    (),
        .row_out_shift      (),
        .row_out_bias_valid (),
        .row_out_bias_index (),
        .row_out_bias       (),
        .tex_in_valid       (tile_tex_valid[7]),
        .tex_in_hops        (tile_tex_hops[7]),
        .tex_in_slot        (tile_tex_slot[7]),
        .tex_in_data        (tile_tex_data[7]),
        .tex_out_valid      (),
        .tex_out_hops       (),
        .tex_out_slot       (),
        .tex_out_data       (),
        .res_in_valid       (1'b0),
        .res_in_slot        (6'd0),
        .res_in_data        (64'd0),
        .res_out_valid      (tile_res_valid[7]),
        .res_out_slot       (tile_res_slot[7]),
        .res_out_data       (tile_res_data[7]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[7]),
        .scan_out           (tile_scan_out[7])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c0_r2 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[8]),
        .rst_out_n          (tile_rst_n[10]),
        .row_in_valid       (tile_row_valid[8]),
        .row_in_layer       (tile_row_layer[8]),
        .row_in_first       (tile_row_first[8]),
        .row_in_last        (tile_row_last[8]),
        .row_in_input       (tile_row_input[8]),
        .row_in_group       (tile_row_group[8]),
        .row_in_weights     (tile_row_weights[8]),
        .row_in_shift       (tile_row_shift[8]),
        .row_in_bias_valid  (tile_row_bias_valid[8]),
        .row_in_bias_index  (tile_row_bias_index[8]),
        .row_in_bias        (tile_row_bias[8]),
        .row_out_valid      (tile_row_valid[10]),
        .row_out_layer      (tile_row_layer[10]),
        .row_out_first      (tile_row_first[10]),
        .row_out_last       (tile_row_last[10]),
        .row_out_input      (tile_row_input[10]),
        .row_out_group      (tile_row_group[10]),
        .row_out_weights    (tile_row_weights[10]),
        .row_out_shift      (tile_row_shift[10]),
        .row_out_bias_valid (tile_row_bias_valid[10]),
        .row_out_bias_index (tile_row_bias_index[10]),
        .row_out_bias       (tile_row_bias[10]),
        .tex_in_valid       (tile_tex_valid[8]),
        .tex_in_hops        (tile_tex_hops[8]),
        .tex_in_slot        (tile_tex_slot[8]),
        .tex_in_data        (tile_tex_data[8]),
        .tex_out_valid      (tile_tex_valid[10]),
        .tex_out_hops       (tile_tex_hops[10]),
        .tex_out_slot       (tile_tex_slot[10]),
        .tex_out_data       (tile_tex_data[10]),
        .res_in_valid       (tile_res_valid[10]),
        .res_in_slot        (tile_res_slot[10]),
        .res_in_data        (tile_res_data[10]),
        .res_out_valid      (tile_res_valid[8]),
        .res_out_slot       (tile_res_slot[8]),
        .res_out_data       (tile_res_data[8]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[8]),
        .scan_out           (tile_scan_out[8])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c1_r2 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[9]),
        .rst_out_n          (tile_rst_n[11]),
        .row_in_valid       (tile_row_valid[9]),
        .row_in_layer       (tile_row_layer[9]),
        .row_in_first       (tile_row_first[9]),
        .row_in_last        (tile_row_last[9]),
        .row_in_input       (tile_row_input[9]),
        .row_in_group       (tile_row_group[9]),
        .row_in_weights     (tile_row_weights[9]),
        .row_in_shift       (tile_row_shift[9]),
        .row_in_bias_valid  (tile_row_bias_valid[9]),
        .row_in_bias_index  (tile_row_bias_index[9]),
        .row_in_bias        (tile_row_bias[9]),
        .row_out_valid      (tile_row_valid[11]),
        .row_out_layer      (tile_row_layer[11]),
        .row_out_first      (tile_row_first[11]),
        .row_out_last       (tile_row_last[11]),
        .row_out_input      (tile_row_input[11]),
        .row_out_group      (tile_row_group[11]),
        .row_out_weights    (tile_row_weights[11]),
        .row_out_shift      (tile_row_shift[11]),
        .row_out_bias_valid (tile_row_bias_valid[11]),
        .row_out_bias_index (tile_row_bias_index[11]),
        .row_out_bias       (tile_row_bias[11]),
        .tex_in_valid       (tile_tex_valid[9]),
        .tex_in_hops        (tile_tex_hops[9]),
        .tex_in_slot        (tile_tex_slot[9]),
        .tex_in_data        (tile_tex_data[9]),
        .tex_out_valid      (tile_tex_valid[11]),
        .tex_out_hops       (tile_tex_hops[11]),
        .tex_out_slot       (tile_tex_slot[11]),
        .tex_out_data       (tile_tex_data[11]),
        .res_in_valid       (tile_res_valid[11]),
        .res_in_slot        (tile_res_slot[11]),
        .res_in_data        (tile_res_data[11]),
        .res_out_valid      (tile_res_valid[9]),
        .res_out_slot       (tile_res_slot[9]),
        .res_out_data       (tile_res_data[9]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[9]),
        .scan_out           (tile_scan_out[9])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c0_r3 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[10]),
        .rst_out_n          (),
        .row_in_valid       (tile_row_valid[10]),
        .row_in_layer       (tile_row_layer[10]),
        .row_in_first       (tile_row_first[10]),
        .row_in_last        (tile_row_last[10]),
        .row_in_input       (tile_row_input[10]),
        .row_in_group       (tile_row_group[10]),
        .row_in_weights     (tile_row_weights[10]),
        .row_in_shift       (tile_row_shift[10]),
        .row_in_bias_valid  (tile_row_bias_valid[10]),
        .row_in_bias_index  (tile_row_bias_index[10]),
        .row_in_bias        (tile_row_bias[10]),
        .row_out_valid      (),
        .row_out_layer      (),
        .row_out_first      (),
        .row_out_last       (),
        .row_out_input      (),
        .row_out_group      (),
        .row_out_weights    (),
        .row_out_shift      (),
        .row_out_bias_valid (),
        .row_out_bias_index (),
        .row_out_bias       (),
        .tex_in_valid       (tile_tex_valid[10]),
        .tex_in_hops        (tile_tex_hops[10]),
        .tex_in_slot        (tile_tex_slot[10]),
        .tex_in_data        (tile_tex_data[10]),
        .tex_out_valid      (),
        .tex_out_hops       (),
        .tex_out_slot       (),
        .tex_out_data       (),
        .res_in_valid       (1'b0),
        .res_in_slot        (6'd0),
        .res_in_data        (64'd0),
        .res_out_valid      (tile_res_valid[10]),
        .res_out_slot       (tile_res_slot[10]),
        .res_out_data       (tile_res_data[10]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[10]),
        .scan_out           (tile_scan_out[10])
    );

    ntd_tile #(
        .LANES (LANES)
    ) u_tile_c1_r3 (
        .clk                (clk),
        .rst_in_n           (tile_rst_n[11]),
        .rst_out_n          (),
        .row_in_valid       (tile_row_valid[11]),
        .row_in_layer       (tile_row_layer[11]),
        .row_in_first       (tile_row_first[11]),
        .row_in_last        (tile_row_last[11]),
        .row_in_input       (tile_row_input[11]),
        .row_in_group       (tile_row_group[11]),
        .row_in_weights     (tile_row_weights[11]),
        .row_in_shift       (tile_row_shift[11]),
        .row_in_bias_valid  (tile_row_bias_valid[11]),
        .row_in_bias_index  (tile_row_bias_index[11]),
        .row_in_bias        (tile_row_bias[11]),
        .row_out_valid      (),
        .row_out_layer      (),
        .row_out_first      (),
        .row_out_last       (),
        .row_out_input      (),
        .row_out_group      (),
        .row_out_weights    (),
        .row_out_shift      (),
        .row_out_bias_valid (),
        .row_out_bias_index (),
        .row_out_bias       (),
        .tex_in_valid       (tile_tex_valid[11]),
        .tex_in_hops        (tile_tex_hops[11]),
        .tex_in_slot        (tile_tex_slot[11]),
        .tex_in_data        (tile_tex_data[11]),
        .tex_out_valid      (),
        .tex_out_hops       (),
        .tex_out_slot       (),
        .tex_out_data       (),
        .res_in_valid       (1'b0),
        .res_in_slot        (6'd0),
        .res_in_data        (64'd0),
        .res_out_valid      (tile_res_valid[11]),
        .res_out_slot       (tile_res_slot[11]),
        .res_out_data       (tile_res_data[11]),
        .scan_en            (scan_en),
        .scan_in            (tile_scan_in[11]),
        .scan_out           (tile_scan_out[11])
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
