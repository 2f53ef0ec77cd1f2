// Request intake that decodes packets, applies the ordering holds and numbers texels.
module ntd_req_intake #(
    parameter int QUEUE_DEPTH = 12
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        port_enable,

    // REQUEST PORT
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [95:0] req_data,

    // ISSUED PACKET
    output logic [95:0] issue_data,
    output logic        texel_valid,
    output logic [7:0]  texel_sequence,
    output logic [7:0]  texel_mix,           // first step of the texel hash
    output logic        weight_valid,
    output logic        bias_valid,
    output logic        load_valid,

    // RELEASES
    input  logic        texel_read,          // a texel has read the latent buffer
    input  logic        load_done,           // the armed load's last beat is written
    input  logic        queue_pop,           // a queued texel left for its tile
    input  logic        queue_pop_set,
    input  logic        weights_done,        // a wave has read its last weight row
    input  logic        weights_done_set,
    input  logic [3:0]  weights_done_count
);

    localparam logic [1:0] KIND_TEXEL  = 2'd0;
    localparam logic [1:0] KIND_WEIGHT = 2'd1;
    localparam logic [1:0] KIND_BIAS   = 2'd2;
    localparam logic [1:0] KIND_LOAD   = 2'd3;
    localparam logic [1:0] GRID_FINE   = 2'd0;
    localparam logic [1:0] GRID_NONE   = 2'd3;

    logic        req_ready_q;
    logic        push;
    logic        taken;           // look holds the request taken at the last edge
    logic        look_valid;      // look holds a request that waits at the port
    logic [95:0] look;
    logic        open;

    logic [1:0]  kind;
    logic        texel_set;
    logic        texel_region;
    logic        config_set;
    logic [1:0]  load_grid;
    logic        blocked;
    logic        pop_texel;
    logic        pop_load;

    logic [3:0]  credits [2];     // texels of a set between issue and dispatch
    logic [5:0]  pending [2];     // texels of a set still to read their last row
    logic [2:0]  front_reads;     // texels issued but not past the latent read
    logic        load_armed;
    logic [1:0]  armed_grid;
    logic [7:0]  sequence_count;

    // REQUEST PORT
    // A held request is never taken. While no rule can hold any request, the
    // port is open and req_ready stays high. Otherwise a request waits with
    // req_ready low for a cycle while the look register captures it and the
    // rules judge it. Until a transfer only releases change the counters, so
    // a judgement stays true. A request is issued in the cycle after its
    // transfer, and req_ready is low for two cycles after a transfer, which
    // spaces requests three cycles apart, the length of a weight beat's
    // read-modify-write.
    assign req_ready = req_ready_q;
    assign push      = req_valid && req_ready;

    assign open = !taken
               && !load_armed
               && front_reads == 3'd0
               && pending[0] == 6'd0
               && pending[1] == 6'd0
               && credits[0] != 4'(QUEUE_DEPTH)
               && credits[1] != 4'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
        if (reset || !port_enable) begin
            taken       <= 1'b0;
            look_valid  <= 1'b0;
            req_ready_q <= 1'b0;
        end else begin
            taken       <= push;
            look_valid  <= req_valid && !req_ready_q;
            req_ready_q <= !push && (open || (look_valid && !taken && !blocked));
        end
    end

    always_ff @(posedge clk) begin
        look <= req_data;
    end

    // RULES
    assign kind         = look[1:0];
    assign texel_set    = look[12];
    assign texel_region = look[95];
    assign config_set   = look[2];
    assign load_grid    = look[3:2];

    always_comb begin
        case (kind)
            KIND_TEXEL: begin
                blocked = credits[texel_set] == 4'(QUEUE_DEPTH)
                       || (load_armed && armed_grid == GRID_FINE)
                       || (load_armed && armed_grid == {texel_region, !texel_region});
            end
            KIND_WEIGHT: begin
                blocked = pending[config_set] != 6'd0;
            end
            KIND_BIAS: begin
                blocked = pending[config_set] != 6'd0;
            end
            default: begin
                blocked = load_armed || front_reads != 3'd0;
            end
        endcase
    end

    assign pop_texel = taken && kind == KIND_TEXEL;
    assign pop_load  = taken && kind == KIND_LOAD;

    // ISSUE REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            texel_valid  <= 1'b0;
            weight_valid <= 1'b0;
            bias_valid   <= 1'b0;
            load_valid   <= 1'b0;
        end else begin
            texel_valid  <= pop_texel;
            weight_valid <= taken && kind == KIND_WEIGHT;
            bias_valid   <= taken && kind == KIND_BIAS;
            load_valid   <= pop_load;
        end
    end

    always_ff @(posedge clk) begin
        issue_data     <= look;
        texel_sequence <= sequence_count;
        texel_mix      <= look[20:13] ^ {look[28:25], look[32:29]} ^ look[44:37] ^ {look[24:21], look[36:33]};
    end

    // TEXEL NUMBERING
    always_ff @(posedge clk) begin
        if (reset) begin
            sequence_count <= 8'd0;
        end else if (pop_texel) begin
            sequence_count <= sequence_count + 8'd1;
        end
    end

    // HOLD COUNTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            credits[0]  <= 4'd0;
            credits[1]  <= 4'd0;
            pending[0]  <= 6'd0;
            pending[1]  <= 6'd0;
            front_reads <= 3'd0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                credits[s] <= credits[s]
                            + 4'(pop_texel && texel_set == s[0])
                            - 4'(queue_pop && queue_pop_set == s[0]);
                pending[s] <= pending[s]
                            + 6'(pop_texel && texel_set == s[0])
                            - ((weights_done && weights_done_set == s[0]) ? 6'(weights_done_count) : 6'd0);
            end
            front_reads <= front_reads + 3'(pop_texel) - 3'(texel_read);
        end
    end

    // LATENT LOAD
    always_ff @(posedge clk) begin
        if (reset) begin
            load_armed <= 1'b0;
        end else if (pop_load && load_grid != GRID_NONE) begin
            load_armed <= 1'b1;
        end else if (load_done) begin
            load_armed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop_load) begin
            armed_grid <= load_grid;
        end
    end

endmodule
