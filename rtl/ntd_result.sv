// Result collector that gathers tile results by slot and returns them in request order.
module ntd_result (
    input  logic             clk,
    input  logic             reset,
    input  logic             port_enable,

    // COLUMN RESULT BUSES
    input  logic [3:0]       column_valid,
    input  logic [3:0][5:0]  column_slot,
    input  logic [3:0][63:0] column_data,

    // WAVE RESERVATION
    input  logic             reserve_valid,
    input  logic [1:0]       reserve_buffer,
    input  logic [3:0]       reserve_count,
    output logic [2:0]       buffer_free,

    // RESULT PLACE
    input  logic             assign_valid,
    input  logic [5:0]       assign_location,
    input  logic [9:0]       assign_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]       assign_sequence,     // low bits index the order table
    /* verilator lint_on UNUSEDSIGNAL */

    // RESULT PORT
    output logic             res_valid,
    input  logic             res_ready,
    output logic [63:0]      res_data,
    output logic [9:0]       res_tag
);

    localparam int BUFFERS = 3;
    localparam int SLOTS   = 12;

    // Column of each slot, as the dispatch places them.
    localparam logic [1:0] SLOT_COLUMN [SLOTS] = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd0, 2'd1};

    logic [63:0] data [BUFFERS][SLOTS];
    logic [9:0]  tag [BUFFERS][SLOTS];
    logic        done [BUFFERS][SLOTS];
    logic [3:0]  remaining [BUFFERS];

    logic [5:0]  location_table [64];   // slot of each outstanding texel, by sequence
    logic [63:0] location_valid;

    logic [5:0]  out_sequence;
    logic        current_valid;
    logic [BUFFERS*SLOTS-1:0] current_select;   // one-hot place of the next result
    logic [BUFFERS*SLOTS-1:0] next_select;
    logic [1:0]  next_buffer;
    logic [1:0]  current_buffer;
    logic        deliver;
    logic [63:0] deliver_data;
    logic [9:0]  deliver_tag;

    logic        out_valid;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic [9:0]  skid_tag;
    logic        take;

    // RESULT STORAGE
    always_ff @(posedge clk) begin
        for (int b = 0; b < BUFFERS; b++) begin
            for (int k = 0; k < SLOTS; k++) begin
                if (column_valid[SLOT_COLUMN[k]] && column_slot[SLOT_COLUMN[k]] == {2'(b), 4'(k)}) begin
                    data[b][k] <= column_data[SLOT_COLUMN[k]];
                end
                if (assign_valid && assign_location == {2'(b), 4'(k)}) begin
                    tag[b][k] <= assign_tag;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BUFFERS; b++) begin
            for (int k = 0; k < SLOTS; k++) begin
                if (reset) begin
                    done[b][k] <= 1'b0;
                end else if (column_valid[SLOT_COLUMN[k]] && column_slot[SLOT_COLUMN[k]] == {2'(b), 4'(k)}) begin
                    done[b][k] <= 1'b1;
                end else if (deliver && current_select[SLOTS*b+k]) begin
                    done[b][k] <= 1'b0;
                end
            end
        end
    end

    // WAVE BUFFERS
    always_ff @(posedge clk) begin
        for (int b = 0; b < BUFFERS; b++) begin
            if (reset) begin
                remaining[b] <= 4'd0;
            end else if (reserve_valid && reserve_buffer == 2'(b)) begin
                remaining[b] <= reserve_count;
            end else if (deliver && current_buffer == 2'(b)) begin
                remaining[b] <= remaining[b] - 4'd1;
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BUFFERS; b++) begin
            buffer_free[b] = remaining[b] == 4'd0;
        end
    end

    // REQUEST ORDER
    // Fewer than 64 texels are outstanding between issue and delivery, so the
    // low six bits of the sequence number index the table.
    always_ff @(posedge clk) begin
        if (assign_valid) begin
            location_table[assign_sequence[5:0]] <= assign_location;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            location_valid <= 64'd0;
        end else begin
            for (int i = 0; i < 64; i++) begin
                if (assign_valid && assign_sequence[5:0] == 6'(i)) begin
                    location_valid[i] <= 1'b1;
                end else if (deliver && out_sequence == 6'(i)) begin
                    location_valid[i] <= 1'b0;
                end
            end
        end
    end

    // The next texel's place is looked up a cycle ahead and kept one-hot, so
    // that delivery only waits on its result.
    logic current_done;

    always_comb begin
        current_done = 1'b0;
        deliver_data = '0;
        deliver_tag  = '0;
        for (int b = 0; b < BUFFERS; b++) begin
            for (int k = 0; k < SLOTS; k++) begin
                current_done = current_done || (current_select[SLOTS*b+k] && done[b][k]);
                deliver_data = deliver_data | ({64{current_select[SLOTS*b+k]}} & data[b][k]);
                deliver_tag  = deliver_tag | ({10{current_select[SLOTS*b+k]}} & tag[b][k]);
            end
        end
    end

    assign deliver = current_valid && current_done && !skid_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_sequence  <= 6'd0;
            current_valid <= 1'b0;
        end else if (deliver) begin
            out_sequence  <= out_sequence + 6'd1;
            current_valid <= location_valid[out_sequence + 6'd1];
        end else begin
            current_valid <= location_valid[out_sequence];
        end
    end

    // Both candidates are decoded before delivery picks one, which keeps the
    // decode off the delivery path.
    logic [5:0]               stay_location;
    logic [5:0]               advance_location;
    logic [BUFFERS*SLOTS-1:0] stay_select;
    logic [BUFFERS*SLOTS-1:0] advance_select;

    assign stay_location    = location_table[out_sequence];
    assign advance_location = location_table[out_sequence + 6'd1];

    always_comb begin
        for (int b = 0; b < BUFFERS; b++) begin
            for (int k = 0; k < SLOTS; k++) begin
                stay_select[SLOTS*b+k]    = stay_location == {2'(b), 4'(k)};
                advance_select[SLOTS*b+k] = advance_location == {2'(b), 4'(k)};
            end
        end
    end

    assign next_buffer   = deliver ? advance_location[5:4] : stay_location[5:4];
    assign next_select   = deliver ? advance_select : stay_select;

    always_ff @(posedge clk) begin
        current_buffer <= next_buffer;
        current_select <= next_select;
    end

    // OUTPUT REGISTER
    // The skid register keeps res_ready off the delivery logic.
    assign res_valid = out_valid;
    assign take      = res_valid && res_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else if (!out_valid || take) begin
            skid_valid <= 1'b0;
        end else if (deliver) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || !port_enable) begin
            out_valid <= 1'b0;
        end else if (!out_valid || take) begin
            out_valid <= skid_valid || deliver;
        end
    end

    always_ff @(posedge clk) begin
        if (!out_valid || take) begin
            res_data <= skid_valid ? skid_data : deliver_data;
            res_tag  <= skid_valid ? skid_tag : deliver_tag;
        end
        if (deliver) begin
            skid_data <= deliver_data;
            skid_tag  <= deliver_tag;
        end
    end

endmodule
