// Wave control: per-set texel queues, wave forming, dispatch order and wave start.
module ntd_wave_ctrl #(
    parameter int LANES       = 32,
    parameter int QUEUE_DEPTH = 12
) (
    input  logic         clk,
    input  logic         reset,

    // TEXEL VECTORS
    input  logic         push_valid,
    input  logic         push_set,
    input  logic [191:0] push_vector,
    input  logic [9:0]   push_tag,
    input  logic [7:0]   push_sequence,

    // INTAKE
    input  logic         hint_valid,          // a texel was issued
    input  logic         hint_set,
    output logic         pop_valid,
    output logic         pop_set,

    // RESULT BUFFERS
    input  logic [2:0]   buffer_free,
    output logic         reserve_valid,
    output logic [1:0]   reserve_buffer,
    output logic [3:0]   reserve_count,

    // DISPATCH
    output logic [3:0]   pop_slot,
    output logic [1:0]   pop_buffer,
    output logic [191:0] pop_vector,
    output logic [9:0]   pop_tag,
    output logic [7:0]   pop_sequence,

    // WEIGHT STORE
    input  logic         stream_active,
    input  logic [7:0]   stream_phase,
    input  logic         start_open,
    input  logic [1:0]   bias_ready,
    input  logic [1:0]   rmw_busy,
    output logic         start_valid,
    output logic         start_set,
    output logic [3:0]   start_count,
    output logic         bias_want_valid,
    output logic         bias_want_set
);

    localparam int GROUPS        = 32 / LANES;
    localparam int L3_START      = 24 * GROUPS + 4 + 32 * GROUPS + 4;
    localparam int PRELOAD_PHASE = L3_START + 8;

    // Formation waits until the running wave's row stage is past PRELOAD_PHASE,
    // and the address stage that stream_phase counts runs three cycles ahead.
    localparam int FORM_PHASE    = PRELOAD_PHASE + 3;

    localparam int ENTRY_WIDTH   = 192 + 10 + 8;

    logic [ENTRY_WIDTH-1:0] head [2];
    logic [3:0]  count [2];
    logic [1:0]  queue_pop;
    logic [7:0]  head_sequence [2];
    logic        oldest_set;
    logic        any_queued;
    logic [3:0]  oldest_count;
    logic        buffer_available;
    logic [1:0]  free_buffer;

    logic [2:0]  front_count;         // issued texels not yet queued
    logic        idle;
    logic        form;
    logic        next_formed;
    logic        next_set;
    logic [3:0]  next_count;
    logic [1:0]  next_buffer;
    logic [3:0]  pops_left;
    logic [3:0]  slot_count;
    logic        popping;
    logic        hint_pending;
    logic        hint_pending_set;

    // QUEUES
    for (genvar s = 0; s < 2; s++) begin : g_queue
        ntd_wave_queue #(
            .DEPTH (QUEUE_DEPTH),
            .WIDTH (ENTRY_WIDTH),
            .KEY   (8)
        ) u_queue (
            .clk       (clk),
            .reset     (reset),
            .push      (push_valid && push_set == s[0]),
            .push_data ({push_sequence, push_tag, push_vector}),
            .pop       (queue_pop[s]),
            .head_data (head[s]),
            .head_key  (head_sequence[s]),
            .count     (count[s])
        );

        assign queue_pop[s]     = popping && next_set == s[0];
    end

    // OLDEST TEXEL
    // Sequence numbers wrap, and fewer than 128 texels are ever outstanding,
    // so the sign of the difference orders them.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] sequence_difference;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sequence_difference = head_sequence[1] - head_sequence[0];
    assign any_queued          = count[0] != 4'd0 || count[1] != 4'd0;

    always_comb begin
        if (count[0] != 4'd0 && count[1] != 4'd0) begin
            oldest_set = sequence_difference[7];
        end else begin
            oldest_set = count[1] != 4'd0;
        end
    end

    assign oldest_count = count[oldest_set];

    // RESULT BUFFER CHOICE
    assign buffer_available = |buffer_free;

    always_comb begin
        if (buffer_free[0]) begin
            free_buffer = 2'd0;
        end else if (buffer_free[1]) begin
            free_buffer = 2'd1;
        end else begin
            free_buffer = 2'd2;
        end
    end

    // WAVE FORMING
    // A wave takes the oldest queued texel and every queued texel of its set,
    // up to a full queue. The other set's texels that it passes over are all
    // queued too, so a queue depth of twelve also caps them at twelve. An idle
    // block forms at once unless more texels are still in the front end.
    assign form = !next_formed
               && any_queued
               && buffer_available
               && (stream_active ? stream_phase >= 8'(FORM_PHASE)
                                 : front_count == 3'd0 || oldest_count == 4'(QUEUE_DEPTH));

    assign reserve_valid  = form;
    assign reserve_buffer = free_buffer;
    assign reserve_count  = oldest_count;

    // DISPATCH ORDER
    assign popping      = next_formed && pops_left != 4'd0;
    assign pop_valid    = popping;
    assign pop_set      = next_set;
    assign pop_slot     = slot_count;
    assign pop_buffer   = next_buffer;
    assign pop_vector   = head[next_set][191:0];
    assign pop_tag      = head[next_set][201:192];
    assign pop_sequence = head[next_set][209:202];

    // WAVE START
    // The last vector may leave in the start cycle, because rows take longer
    // than vectors to reach a tile.
    assign start_valid = next_formed
                      && pops_left <= 4'd1
                      && start_open
                      && bias_ready[next_set]
                      && !rmw_busy[next_set];
    assign start_set   = next_set;
    assign start_count = next_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_formed <= 1'b0;
            pops_left   <= 4'd0;
        end else begin
            if (form) begin
                next_formed <= 1'b1;
                pops_left   <= oldest_count;
            end else begin
                if (start_valid) begin
                    next_formed <= 1'b0;
                end
                if (popping) begin
                    pops_left <= pops_left - 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (form) begin
            next_set    <= oldest_set;
            next_count  <= oldest_count;
            next_buffer <= free_buffer;
            slot_count  <= 4'd0;
        end else if (popping) begin
            slot_count  <= slot_count + 4'd1;
        end
    end

    // BIAS PRELOAD
    // A texel issued into an idle block asks for its layer 1 biases at once,
    // so that they are loaded by the time its vector is queued.
    always_ff @(posedge clk) begin
        if (reset) begin
            front_count <= 3'd0;
        end else begin
            front_count <= front_count + 3'(hint_valid) - 3'(push_valid);
        end
    end

    assign idle = !next_formed && !any_queued && front_count == 3'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            hint_pending <= 1'b0;
        end else if (form) begin
            hint_pending <= 1'b0;
        end else if (hint_valid && idle) begin
            hint_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (hint_valid && idle) begin
            hint_pending_set <= hint_set;
        end
    end

    always_comb begin
        if (next_formed) begin
            bias_want_valid = 1'b1;
            bias_want_set   = next_set;
        end else if (hint_pending) begin
            bias_want_valid = 1'b1;
            bias_want_set   = hint_pending_set;
        end else begin
            bias_want_valid = hint_valid && idle;
            bias_want_set   = hint_set;
        end
    end

endmodule
