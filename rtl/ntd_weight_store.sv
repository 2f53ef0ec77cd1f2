// Weight store: two weight memories, biases and shifts, and the row schedule of a wave.
module ntd_weight_store #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         reset,

    // CONFIGURATION
    input  logic         weight_valid,
    input  logic         bias_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0]  config_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   rmw_busy,

    // WAVE CONTROL
    input  logic         start_valid,
    input  logic         start_set,
    input  logic [3:0]   start_count,
    output logic         start_open,
    output logic [1:0]   bias_ready,
    input  logic         bias_want_valid,
    input  logic         bias_want_set,
    output logic         stream_active,
    output logic [7:0]   stream_phase,
    output logic         weights_done,
    output logic         weights_done_set,
    output logic [3:0]   weights_done_count,

    // ROW BUS
    output logic         row_valid,
    output logic [1:0]   row_layer,
    output logic         row_first,
    output logic         row_last,
    output logic [4:0]   row_input,
    output logic         row_group,
    output logic [255:0] row_weights,
    output logic [4:0]   row_shift,
    output logic         row_bias_valid,
    output logic [2:0]   row_bias_index,
    output logic [47:0]  row_bias
);

    localparam int GROUPS        = 32 / LANES;
    localparam int L1_ROWS       = 24 * GROUPS;
    localparam int L2_START      = L1_ROWS + 4;
    localparam int L2_ROWS       = 32 * GROUPS;
    localparam int L3_START      = L2_START + L2_ROWS + 4;
    localparam int PERIOD        = L3_START + 32;
    localparam int L2_BIAS_PHASE = 8;
    localparam int L3_BIAS_PHASE = L2_START + 8;
    localparam int PRELOAD_PHASE = L3_START + 8;
    localparam int FORM_PHASE    = PRELOAD_PHASE + 3;

    localparam logic [1:0] RMW_IDLE    = 2'd0;
    localparam logic [1:0] RMW_READ    = 2'd1;
    localparam logic [1:0] RMW_CAPTURE = 2'd2;
    localparam logic [1:0] RMW_WRITE   = 2'd3;

    typedef struct packed {
        logic       valid;
        logic [1:0] layer;
        logic       first;
        logic       last;
        logic [4:0] input_index;
        logic       group;
        logic       read;
        logic [5:0] row;
    } schedule_step_t;

    // SCHEDULE
    function automatic schedule_step_t schedule_step(input logic [7:0] phase);
        logic [7:0] offset;
        schedule_step_t step;
        step = '0;
        offset = 8'd0;
        if (phase < 8'(L1_ROWS)) begin
            offset           = phase;
            step.valid       = 1'b1;
            step.layer       = 2'd1;
            step.input_index = 5'(offset >> (GROUPS - 1));
            step.group       = GROUPS == 2 && offset[0];
            step.first       = step.input_index == 5'd0;
            step.last        = step.input_index == 5'd23;
            step.read        = !step.group;
            step.row         = 6'(step.input_index);
        end else if (phase >= 8'(L2_START) && phase < 8'(L2_START + L2_ROWS)) begin
            offset           = phase - 8'(L2_START);
            step.valid       = 1'b1;
            step.layer       = 2'd2;
            step.input_index = 5'(offset >> (GROUPS - 1));
            step.group       = GROUPS == 2 && offset[0];
            step.first       = step.input_index == 5'd0;
            step.last        = step.input_index == 5'd31;
            step.read        = !step.group;
            step.row         = 6'd24 + 6'(step.input_index);
        end else if (phase >= 8'(L3_START) && phase < 8'(PERIOD)) begin
            offset           = phase - 8'(L3_START);
            step.valid       = 1'b1;
            step.layer       = 2'd3;
            step.input_index = offset[4:0];
            step.group       = 1'b0;
            step.first       = offset[4:0] == 5'd0;
            step.last        = offset[4:0] == 5'd31;
            step.read        = offset[1:0] == 2'd0;
            step.row         = 6'd56 + 6'(offset[4:2]);
        end
        return step;
    endfunction

    // Stage A drives the memory pins, stage B is the read, stage C holds the
    // registered read data, and the row register follows.
    logic           active_a;
    logic [7:0]     phase_a;
    logic           set_a;
    logic [3:0]     count_a;
    schedule_step_t step_a;
    logic           active_b;
    logic [7:0]     phase_b;
    logic           set_b;
    logic [3:0]     count_b;
    schedule_step_t step_b;
    logic           active_c;
    logic [7:0]     phase_c;
    logic           set_c;
    logic [3:0]     count_c;
    /* verilator lint_off UNUSEDSIGNAL */
    schedule_step_t step_c;
    /* verilator lint_on UNUSEDSIGNAL */

    logic           active_next;
    logic [7:0]     phase_next;
    logic           set_next;
    logic [3:0]     count_next;
    schedule_step_t step_next;

    assign start_open    = !active_a || phase_a == 8'(PERIOD - 1);
    assign stream_active = active_a;
    assign stream_phase  = phase_a;

    always_comb begin
        active_next = 1'b0;
        phase_next  = phase_a + 8'd1;
        set_next    = set_a;
        count_next  = count_a;
        if (start_valid) begin
            active_next = 1'b1;
            phase_next  = 8'd0;
            set_next    = start_set;
            count_next  = start_count;
        end else if (active_a && phase_a != 8'(PERIOD - 1)) begin
            active_next = 1'b1;
        end
        step_next = schedule_step(phase_next);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            active_a <= 1'b0;
            active_b <= 1'b0;
            active_c <= 1'b0;
        end else begin
            active_a <= active_next;
            active_b <= active_a;
            active_c <= active_b;
        end
    end

    always_ff @(posedge clk) begin
        phase_a <= phase_next;
        set_a   <= set_next;
        count_a <= count_next;
        step_a  <= step_next;
        phase_b <= phase_a;
        set_b   <= set_a;
        count_b <= count_a;
        step_b  <= step_a;
        phase_c <= phase_b;
        set_c   <= set_b;
        count_c <= count_b;
        step_c  <= step_b;
    end

    // WEIGHT BEAT READ-MODIFY-WRITE
    logic [1:0]   rmw_state;
    logic         rmw_set;
    logic [5:0]   rmw_row;
    logic [1:0]   rmw_quarter;
    logic [63:0]  rmw_data;
    logic         rmw_take;
    logic         beat_set;
    logic [5:0]   beat_row;

    assign beat_set = config_data[2];
    assign beat_row = config_data[8:3];
    assign rmw_take = weight_valid && (rmw_state == RMW_IDLE || rmw_state == RMW_WRITE);

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            rmw_busy[s] = (rmw_state != RMW_IDLE && rmw_set == s[0]) || (weight_valid && beat_set == s[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rmw_state <= RMW_IDLE;
        end else begin
            case (rmw_state)
                RMW_READ:    rmw_state <= RMW_CAPTURE;
                RMW_CAPTURE: rmw_state <= RMW_WRITE;
                default:     rmw_state <= rmw_take ? RMW_READ : RMW_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rmw_take) begin
            rmw_set     <= beat_set;
            rmw_row     <= beat_row;
            rmw_quarter <= config_data[10:9];
            rmw_data    <= config_data[74:11];
        end
    end

    // MEMORY PINS
    logic [1:0]   memory_enable;
    logic [1:0]   memory_write;
    logic [5:0]   memory_address [2];
    logic [255:0] memory_write_data [2];
    logic [255:0] memory_read_data [2];
    logic [1:0]   memory_read_done;
    logic [255:0] read_data [2];
    logic [1:0]   stream_read_next;
    logic [1:0]   rmw_read_next;
    logic [1:0]   rmw_write_next;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            stream_read_next[s] = active_next && step_next.valid && step_next.read && set_next == s[0];
            rmw_read_next[s]    = rmw_take && beat_set == s[0];
            rmw_write_next[s]   = rmw_state == RMW_CAPTURE && rmw_set == s[0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            memory_enable    <= 2'b00;
            memory_write     <= 2'b00;
            memory_read_done <= 2'b00;
        end else begin
            memory_enable    <= stream_read_next | rmw_read_next | rmw_write_next;
            memory_write     <= rmw_write_next;
            memory_read_done <= memory_enable & ~memory_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rmw_read_next[s]) begin
                memory_address[s] <= beat_row;
            end else if (rmw_write_next[s]) begin
                memory_address[s] <= rmw_row;
            end else begin
                memory_address[s] <= step_next.row;
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            case (rmw_quarter)
                2'd0: memory_write_data[s] = {read_data[s][255:64], rmw_data};
                2'd1: memory_write_data[s] = {read_data[s][255:128], rmw_data, read_data[s][63:0]};
                2'd2: memory_write_data[s] = {read_data[s][255:192], rmw_data, read_data[s][127:0]};
                default: memory_write_data[s] = {rmw_data, read_data[s][191:0]};
            endcase
        end
    end

    ntd_sram_64x256 u_set0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[0]),
        .write_data (memory_write_data[0]),
        .read_data  (memory_read_data[0])
    );

    ntd_sram_64x256 u_set1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[1]),
        .write_data (memory_write_data[1]),
        .read_data  (memory_read_data[1])
    );

    // Read data is registered beside each macro before any selection. It
    // holds between reads, which repeats a row for layer 3 and the lane groups.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (memory_read_done[s]) begin
                read_data[s] <= memory_read_data[s];
            end
        end
    end

    // BIASES AND SHIFTS
    logic [11:0] bias [2][72];
    logic [4:0]  shift [2][3];
    logic        write_set;
    logic [6:0]  write_index;

    assign write_set   = config_data[2];
    assign write_index = config_data[9:3];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 72; i++) begin
                if (bias_valid && write_set == s[0] && write_index == 7'(i)) begin
                    bias[s][i] <= config_data[21:10];
                end
            end
            for (int i = 0; i < 3; i++) begin
                if (bias_valid && write_set == s[0] && write_index == 7'(72 + i)) begin
                    shift[s][i] <= config_data[14:10];
                end
            end
        end
    end

    // LAYER 1 BIAS PRELOAD
    // A wave's layer 1 biases go out before its first row, either during the
    // previous wave's layer 3 or, for an idle block, as soon as a texel is
    // issued. A start may overlap the last three beats, which still reach the
    // row register ahead of the first row.
    logic       preload_active;
    logic       preload_set;
    logic [2:0] preload_index;
    logic       preload_consumed;
    logic       preload_start;
    logic       loaded_valid;
    logic       loaded_set;

    assign preload_start = bias_want_valid
                        && !preload_active
                        && !(loaded_valid && loaded_set == bias_want_set)
                        && (!active_a || phase_a >= 8'(FORM_PHASE));

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            bias_ready[s] = (loaded_valid && loaded_set == s[0])
                         || (preload_active && !preload_consumed && preload_set == s[0] && preload_index >= 3'd5);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            preload_active   <= 1'b0;
            preload_consumed <= 1'b0;
            loaded_valid     <= 1'b0;
        end else begin
            if (preload_start) begin
                preload_active   <= 1'b1;
                preload_consumed <= 1'b0;
            end else if (preload_active && preload_index == 3'd7) begin
                preload_active   <= 1'b0;
            end else if (start_valid) begin
                preload_consumed <= 1'b1;
            end
            if (start_valid || preload_start) begin
                loaded_valid <= 1'b0;
            end else if (preload_active && preload_index == 3'd7) begin
                loaded_valid <= !preload_consumed;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (preload_start) begin
            preload_set   <= bias_want_set;
            preload_index <= 3'd0;
            loaded_set    <= bias_want_set;
        end else if (preload_active) begin
            preload_index <= preload_index + 3'd1;
        end
    end

    // BIAS BEATS
    // A wave sends its own layer 2 and layer 3 biases early in the layer
    // before. The beat is chosen at stage B and read out at stage C.
    logic       own_beat_valid_c;
    logic [4:0] own_beat_group_c;
    logic [2:0] own_beat_index_c;
    logic       beat_valid;
    logic       beat_bias_set;
    logic [4:0] beat_group;
    logic [2:0] beat_index;
    logic [47:0] beat_bias;

    always_ff @(posedge clk) begin
        if (reset) begin
            own_beat_valid_c <= 1'b0;
        end else begin
            own_beat_valid_c <= active_b
                             && ((phase_b >= 8'(L2_BIAS_PHASE) && phase_b < 8'(L2_BIAS_PHASE + 8))
                              || (phase_b >= 8'(L3_BIAS_PHASE) && phase_b < 8'(L3_BIAS_PHASE + 2)));
        end
    end

    always_ff @(posedge clk) begin
        if (phase_b < 8'(L2_BIAS_PHASE + 8)) begin
            own_beat_group_c <= 5'd8 + 5'(phase_b - 8'(L2_BIAS_PHASE));
            own_beat_index_c <= 3'(phase_b - 8'(L2_BIAS_PHASE));
        end else begin
            own_beat_group_c <= 5'd16 + 5'(phase_b - 8'(L3_BIAS_PHASE));
            own_beat_index_c <= 3'(phase_b - 8'(L3_BIAS_PHASE));
        end
    end

    assign beat_valid    = preload_active || own_beat_valid_c;
    assign beat_bias_set = preload_active ? preload_set : set_c;
    assign beat_group    = preload_active ? {2'b00, preload_index} : own_beat_group_c;
    assign beat_index    = preload_active ? preload_index : own_beat_index_c;

    always_comb begin
        beat_bias = '0;
        for (int g = 0; g < 18; g++) begin
            if (beat_group == 5'(g)) begin
                beat_bias = {bias[beat_bias_set][4*g+3], bias[beat_bias_set][4*g+2],
                             bias[beat_bias_set][4*g+1], bias[beat_bias_set][4*g]};
            end
        end
    end

    beat_overlap : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(preload_active && own_beat_valid_c))
        else $error("bias preload and a wave's own bias beat in one cycle");

    // ROW REGISTER
    logic [4:0] row_shift_next;

    always_comb begin
        case (step_c.layer)
            2'd2:    row_shift_next = shift[set_c][1];
            2'd3:    row_shift_next = shift[set_c][2];
            default: row_shift_next = shift[set_c][0];
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid      <= 1'b0;
            row_bias_valid <= 1'b0;
            weights_done   <= 1'b0;
        end else begin
            row_valid      <= active_c && step_c.valid;
            row_bias_valid <= beat_valid;
            weights_done   <= active_c && phase_c == 8'(PERIOD - 1);
        end
    end

    always_ff @(posedge clk) begin
        row_layer          <= step_c.layer;
        row_first          <= step_c.first;
        row_last           <= step_c.last;
        row_input          <= step_c.input_index;
        row_group          <= step_c.group;
        row_weights        <= read_data[set_c];
        row_shift          <= row_shift_next;
        row_bias_index     <= beat_index;
        row_bias           <= beat_bias;
        weights_done_set   <= set_c;
        weights_done_count <= count_c;
    end

    // The intake issues at most one request every three cycles, which is the
    // length of a read-modify-write.
    beat_while_busy : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(weight_valid && !rmw_take))
        else $error("weight beat while the previous one is still being written");

    stream_during_rmw : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(memory_write[0] && active_a && set_a == 1'b0 && step_a.read) && !(memory_write[1] && active_a && set_a == 1'b1 && step_a.read))
        else $error("weight beat write while its memory streams");

endmodule
