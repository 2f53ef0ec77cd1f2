`timescale 1ns/1ps

module ntd_tile_tb;

  // BUS TYPES
  typedef struct packed {
    logic         valid;
    logic [1:0]   layer;
    logic         first;
    logic         last;
    logic [4:0]   input_index;
    logic         group;
    logic [255:0] weights;
    logic [4:0]   shift;
  } row_bus_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  index;
    logic [47:0] values;
  } bias_bus_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   hops;
    logic [5:0]   slot;
    logic [191:0] data;
  } texel_bus_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  slot;
    logic [63:0] data;
  } result_bus_t;

  // BENCH
  class ntd_tile_bench;

    localparam int CYCLES = 16384;
    localparam int WAVES = 96;
    localparam int NETWORKS = 100;
    localparam int SCHEDULE = 96;
    localparam int LATENCY_BOUND = 16;   // last layer-3 row to the tile's own result
    localparam int DRAIN = 48;
    localparam int PRINT_LIMIT = 25;
    localparam int HAND_NETWORK = NETWORKS - 1;

    localparam int EARLY = 0;
    localparam int LATE = 1;
    localparam int SCATTERED = 2;

    // RUN STATE
    string test_name;
    int errors;
    int bench_errors;
    int printed;
    int cycle;
    int plan_length;

    // ports as seen in the current cycle
    logic        rst_in_n;
    row_bus_t    row_in;
    bias_bus_t   bias_in;
    texel_bus_t  texel_in;
    result_bus_t north_in;
    logic        rst_out_n;
    row_bus_t    row_out;
    bias_bus_t   bias_out;
    texel_bus_t  texel_out;
    result_bus_t result_out;

    function void fail(string message);
      errors++;
      if (printed < PRINT_LIMIT)
        $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
      else if (printed == PRINT_LIMIT)
        $display("ERROR %s: further errors not printed", test_name);
      printed++;
    endfunction

    // Stimulus that breaks the interface rules is a fault of the bench, and it
    // fails the run as well, so that a bench slip is never read as a pass.
    function void bench_fault(string message);
      bench_errors++;
      fail({"bench: ", message});
    endfunction

    // RANDOM NUMBERS
    longint unsigned random_state;

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [255:0] random_bits();
      logic [255:0] bits;
      for (int k = 0; k < 8; k++)
        bits[32*k +: 32] = random_word();
      return bits;
    endfunction

    // GOLDEN MODEL
    function int signed_byte(logic [255:0] bits, int index);
      return int'($signed(bits[8*index +: 8]));
    endfunction

    function int requantize(longint accumulator, int shift, bit hidden);
      longint rounded;
      if (shift == 0)
        rounded = accumulator;
      else
        rounded = (accumulator + (longint'(1) <<< (shift - 1))) >>> shift;
      if (hidden)
        return rounded > 127 ? 127 : (rounded > 0 ? int'(rounded) : 0);
      return rounded > 127 ? 127 : (rounded < -128 ? -128 : int'(rounded));
    endfunction

    // Rows are given by layer and input as they reach the tile, so layer 3
    // input i carries the whole row 56 + i/4.
    function logic [63:0] golden_result(logic [191:0] vector,
                                                 logic [255:0] rows [3][32],
                                                 logic [11:0] bias [3][32],
                                                 logic [4:0] shift [3]);
      int activation [32];
      int next [32];
      longint accumulator;
      logic [63:0] result;
      logic [255:0] vector_bits;

      vector_bits = {64'b0, vector};
      for (int i = 0; i < 24; i++)
        activation[i] = signed_byte(vector_bits, i);

      for (int j = 0; j < 32; j++) begin
        accumulator = longint'($signed(bias[0][j])) * 64;
        for (int i = 0; i < 24; i++)
          accumulator += longint'(signed_byte(rows[0][i], j) * activation[i]);
        next[j] = requantize(accumulator, int'(shift[0]), 1'b1);
      end
      activation = next;

      for (int j = 0; j < 32; j++) begin
        accumulator = longint'($signed(bias[1][j])) * 64;
        for (int i = 0; i < 32; i++)
          accumulator += longint'(signed_byte(rows[1][i], j) * activation[i]);
        next[j] = requantize(accumulator, int'(shift[1]), 1'b1);
      end
      activation = next;

      for (int j = 0; j < 8; j++) begin
        accumulator = longint'($signed(bias[2][j])) * 64;
        for (int i = 0; i < 32; i++)
          accumulator += longint'(signed_byte(rows[2][i], 8 * (i % 4) + j) * activation[i]);
        result[8*j +: 8] = 8'(requantize(accumulator, int'(shift[2]), 1'b0));
      end
      return result;
    endfunction

    // NETWORKS
    logic [255:0] network_row [NETWORKS][64];
    logic [11:0]  network_bias [NETWORKS][72];
    logic [4:0]   network_shift [NETWORKS][3];
    int networks;

    function int random_weight(int limit);
      if (limit >= 128)
        return random_range(-128, 127);
      return random_range(-limit, limit);
    endfunction

    function int new_network();
      int n;
      n = networks;
      networks++;
      for (int r = 0; r < 64; r++)
        network_row[n][r] = '0;
      for (int b = 0; b < 72; b++)
        network_bias[n][b] = '0;
      for (int l = 0; l < 3; l++)
        network_shift[n][l] = 5'd6;
      return n;
    endfunction

    function void set_weight(int n, int row, int index, int value);
      network_row[n][row][8*index +: 8] = 8'(value);
    endfunction

    function void set_bias(int n, int layer, int output_index, int value);
      network_bias[n][32 * (layer - 1) + output_index] = 12'(value);
    endfunction

    function void set_shifts(int n, int first, int second, int third);
      network_shift[n][0] = 5'(first);
      network_shift[n][1] = 5'(second);
      network_shift[n][2] = 5'(third);
    endfunction

    function int random_network(int weight_limit, int bias_limit, int shift_low, int shift_high);
      int n;
      n = new_network();
      for (int r = 0; r < 64; r++)
        for (int b = 0; b < 32; b++)
          set_weight(n, r, b, random_weight(weight_limit));
      for (int b = 0; b < 72; b++)
        network_bias[n][b] = 12'(random_range(-bias_limit, bias_limit - 1));
      for (int l = 0; l < 3; l++)
        network_shift[n][l] = 5'(random_range(shift_low, shift_high));
      return n;
    endfunction

    // Each bias is chosen from the texel so that its accumulator ends within
    // 32 of the target and no output saturates or is cut by ReLU. An error in
    // any bit of any lane then changes the result.
    function int centred_bias(longint products, longint target);
      longint bias;
      bias = (target - products + 32) >>> 6;
      if (bias > 2047)
        bias = 2047;
      if (bias < -2048)
        bias = -2048;
      return int'(bias);
    endfunction

    function int exact_network(logic [191:0] vector, int shift, int gap_percent);
      int n;
      int activation [32];
      int next [32];
      longint products;
      longint accumulator;
      logic [255:0] row;
      n = new_network();
      set_shifts(n, shift, shift, shift);
      for (int r = 0; r < 64; r++)
        for (int b = 0; b < 32; b++)
          set_weight(n, r, b, random_weight(128));

      // rows left out, never a layer's first or last
      for (int r = 1; r < 63; r++)
        if (r != 23 && r != 24 && r != 55 && r != 56 && chance(gap_percent))
          network_row[n][r] = '0;

      for (int i = 0; i < 24; i++)
        activation[i] = int'($signed(vector[8*i +: 8]));
      for (int l = 1; l <= 3; l++) begin
        for (int j = 0; j < (l == 3 ? 8 : 32); j++) begin
          products = 0;
          for (int i = 0; i < (l == 1 ? 24 : 32); i++) begin
            row = network_row[n][network_row_number(l, i)];
            products += longint'(signed_byte(row, l == 3 ? 8 * (i % 4) + j : j) * activation[i]);
          end
          set_bias(n, l, j, centred_bias(products, l == 3 ? 0 : longint'(64) << shift));
          accumulator = products + 64 * longint'($signed(network_bias[n][32 * (l - 1) + j]));
          next[j] = requantize(accumulator, shift, l != 3);
        end
        activation = next;
      end
      return n;
    endfunction

    function logic [191:0] random_vector(int limit);
      logic [191:0] vector;
      for (int i = 0; i < 24; i++)
        vector[8*i +: 8] = 8'(random_weight(limit));
      return vector;
    endfunction

    function logic [191:0] flat_vector(int value);
      logic [191:0] vector;
      for (int i = 0; i < 24; i++)
        vector[8*i +: 8] = 8'(value);
      return vector;
    endfunction

    // Row of layer L, input i, in the order that the strip sends them.
    function int network_row_number(int layer, int input_index);
      if (layer == 1)
        return input_index;
      if (layer == 2)
        return 24 + input_index;
      return 56 + input_index / 4;
    endfunction

    function logic [63:0] network_golden(int n, logic [191:0] vector);
      logic [255:0] rows [3][32];
      logic [11:0] bias [3][32];
      logic [4:0] shift [3];
      for (int l = 0; l < 3; l++) begin
        for (int i = 0; i < 32; i++) begin
          rows[l][i] = (l == 0 && i >= 24) ? '0 : network_row[n][network_row_number(l + 1, i)];
          bias[l][i] = (l == 2 && i >= 8) ? '0 : network_bias[n][32 * l + i];
        end
        shift[l] = network_shift[n][l];
      end
      return golden_result(vector, rows, bias, shift);
    endfunction

    // GOLDEN SELF CHECK
    function void expect_requantize(longint accumulator, int shift, int hidden_value, int output_value);
      int hidden;
      int last;
      hidden = requantize(accumulator, shift, 1'b1);
      last = requantize(accumulator, shift, 1'b0);
      if (hidden != hidden_value || last != output_value)
        bench_fault($sformatf("golden requantize of %0d at shift %0d gives %0d and %0d, hand value %0d and %0d",
                              accumulator, shift, hidden, last, hidden_value, output_value));
    endfunction

    function void check_golden();
      int n;
      logic [191:0] vector;
      logic [63:0] result;

      expect_requantize(0, 24, 0, 0);
      expect_requantize(-1, 31, 0, 0);
      expect_requantize(524224, 23, 0, 0);
      expect_requantize(64, 7, 1, 1);
      expect_requantize(-64, 7, 0, 0);
      expect_requantize(-192, 7, 0, -1);
      expect_requantize(-193, 7, 0, -2);
      expect_requantize(300, 0, 127, 127);
      expect_requantize(-300, 0, 0, -128);
      expect_requantize(8159, 6, 127, 127);
      expect_requantize(8160, 6, 127, 127);
      expect_requantize(8095, 6, 126, 126);
      expect_requantize(-8224, 6, 0, -128);
      expect_requantize(-8225, 6, 0, -128);
      expect_requantize(-8161, 6, 0, -128);
      expect_requantize(-8096, 6, 0, -126);
      expect_requantize(651200, 20, 1, 1);
      expect_requantize(-651264, 20, 0, -1);

      // hand-computed network
      n = HAND_NETWORK;
      for (int r = 0; r < 64; r++)
        network_row[n][r] = '0;
      for (int b = 0; b < 72; b++)
        network_bias[n][b] = '0;
      set_weight(n, 0, 0, 2);
      set_bias(n, 1, 0, 1);
      set_weight(n, 24, 5, -3);
      set_bias(n, 2, 5, 2);
      set_weight(n, 24, 6, 3);
      set_weight(n, 57, 11, 100);
      set_weight(n, 57, 19, -1);
      set_weight(n, 57, 23, 127);
      set_bias(n, 3, 3, -1);
      set_bias(n, 3, 0, -2047);
      set_shifts(n, 1, 2, 3);
      vector = '0;
      vector[7:0] = 8'd10;
      vector[15:8] = 8'd99;
      result = network_golden(n, vector);
      if (result !== 64'h7F000000_01000080)
        bench_fault($sformatf("golden network gives %h, hand value 7f00000001000080", result));
    endfunction

    // PLAN
    row_bus_t    plan_row [CYCLES];
    bias_bus_t   plan_bias [CYCLES];
    texel_bus_t  plan_texel [CYCLES];
    result_bus_t plan_north [CYCLES];
    logic        plan_reset_n [CYCLES];

    // WAVES
    int           wave_start [WAVES];
    int           wave_network [WAVES];
    bit           wave_vector [WAVES];
    logic [5:0]   wave_slot [WAVES];
    logic [191:0] wave_data [WAVES];
    int           wave_stop [WAVES];      // offset at which a reset cuts the wave
    int           wave_timing [WAVES];
    int           wave_open [WAVES];      // first cycle after a reset, or -1
    bit           wave_extra_beats [WAVES];
    bit           wave_gaps [WAVES];      // zero rows inside a layer are left out
    int           wave_skip_percent [WAVES];
    int waves;
    int waves_dropped;  // planned waves whose first row falls in a reset
    int north_planned;
    int traffic_open;   // first cycle after the opening reset

    function void clear_plan(bit junk);
      for (int c = 0; c < CYCLES; c++) begin
        plan_row[c] = '0;
        plan_bias[c] = '0;
        plan_texel[c] = '0;
        plan_north[c] = '0;
        if (junk) begin
          plan_row[c] = row_bus_t'($bits(row_bus_t)'({random_bits(), random_bits()}));
          plan_bias[c] = bias_bus_t'($bits(bias_bus_t)'(random_bits()));
          plan_texel[c] = texel_bus_t'($bits(texel_bus_t)'(random_bits()));
          plan_north[c] = result_bus_t'($bits(result_bus_t)'(random_bits()));
        end
        plan_row[c].valid = 1'b0;
        plan_bias[c].valid = 1'b0;
        plan_texel[c].valid = 1'b0;
        plan_north[c].valid = 1'b0;
        plan_reset_n[c] = 1'b1;
      end
      plan_length = 0;
      waves = 0;
      waves_dropped = 0;
      north_planned = 0;
    endfunction

    function void extend_plan(int c);
      if (c >= CYCLES - DRAIN - 1)
        bench_fault($sformatf("plan cycle %0d beyond the plan size", c));
      else if (c + 1 > plan_length)
        plan_length = c + 1;
    endfunction

    function bit reset_near(int c);
      for (int k = c - 1; k <= c + 1; k++)
        if (k >= 0 && k < CYCLES && !plan_reset_n[k])
          return 1'b1;
      return 1'b0;
    endfunction

    function void put_reset(int from, int length);
      for (int c = from; c < from + length; c++)
        plan_reset_n[c] = 1'b0;
      extend_plan(from + length);
    endfunction

    function void put_row(int c, int layer, int input_index, logic [255:0] weights, logic [4:0] shift, bit last);
      if (plan_row[c].valid)
        bench_fault($sformatf("two rows planned in cycle %0d", c));
      plan_row[c].valid = 1'b1;
      plan_row[c].layer = 2'(layer);
      plan_row[c].first = input_index == 0;
      plan_row[c].last = last;
      plan_row[c].input_index = 5'(input_index);
      plan_row[c].group = 1'b0;
      plan_row[c].weights = weights;
      plan_row[c].shift = shift;
      extend_plan(c);
    endfunction

    function void put_bias(int c, int index, logic [47:0] values);
      if (plan_bias[c].valid)
        bench_fault($sformatf("two bias beats planned in cycle %0d", c));
      plan_bias[c].valid = 1'b1;
      plan_bias[c].index = 3'(index);
      plan_bias[c].values = values;
      extend_plan(c);
    endfunction

    function void put_texel(int c, int hops, logic [5:0] slot, logic [191:0] data);
      if (plan_texel[c].valid)
        bench_fault($sformatf("two texel vectors planned in cycle %0d", c));
      plan_texel[c].valid = 1'b1;
      plan_texel[c].hops = 2'(hops);
      plan_texel[c].slot = slot;
      plan_texel[c].data = data;
      extend_plan(c);
    endfunction

    function void put_north(int c, logic [5:0] slot, logic [63:0] data);
      for (int k = c - 1; k <= c + 1; k++)
        if (k >= 0 && plan_north[k].valid)
          bench_fault($sformatf("north results closer than two cycles at %0d", c));
      plan_north[c].valid = 1'b1;
      plan_north[c].slot = slot;
      plan_north[c].data = data;
      north_planned++;
      extend_plan(c);
    endfunction

    function logic [47:0] bias_beat(int n, int layer, int index);
      logic [47:0] values;
      for (int k = 0; k < 4; k++)
        values[12*k +: 12] = network_bias[n][32 * (layer - 1) + 4 * index + k];
      return values;
    endfunction

    // Beats go into free cycles of the window, first or last cycles for
    // EARLY and LATE timing, random ones for SCATTERED.
    function void plan_beats(int w, int layer, int low, int high, int count);
      int order [8];
      int spot;
      int n;
      n = wave_network[w];
      for (int k = 0; k < count; k++)
        order[k] = k;
      if (wave_timing[w] == SCATTERED)
        for (int k = count - 1; k > 0; k--) begin
          int other;
          int keep;
          other = random_range(0, k);
          keep = order[k];
          order[k] = order[other];
          order[other] = keep;
        end
      spot = wave_timing[w] == LATE ? high : low;
      for (int k = 0; k < count; k++) begin
        int index;
        index = wave_timing[w] == LATE ? order[count - 1 - k] : order[k];
        if (wave_timing[w] == SCATTERED) begin
          do
            spot = random_range(low, high);
          while (plan_bias[spot].valid);
        end else begin
          while (plan_bias[spot].valid)
            spot = wave_timing[w] == LATE ? spot - 1 : spot + 1;
        end
        if (spot < low || spot > high)
          bench_fault($sformatf("no room for layer %0d biases of wave %0d", layer, w));
        else if (!chance(wave_skip_percent[w])) begin
          if (layer != 3 || index < 2)
            put_bias(spot, index, bias_beat(n, layer, index));
          else
            put_bias(spot, index, 48'(random_bits()));
        end
      end
    endfunction

    // Layer-1 biases and the vector of a wave are sent after layer 3 and
    // layer 1 of the wave before it, or after a reset or the start.
    function void plan_waves();
      for (int w = 0; w < waves; w++) begin
        int start;
        int stop;
        int n;
        int bias_open;
        int vector_open;
        start = wave_start[w];
        stop = wave_stop[w];
        n = wave_network[w];

        if (wave_open[w] >= 0 || w == 0) begin
          bias_open = wave_open[w] >= 0 ? wave_open[w] : traffic_open;
          vector_open = bias_open;
        end else begin
          bias_open = wave_start[w - 1] + 72;
          vector_open = wave_start[w - 1] + 24;
        end
        if (bias_open > start - 8)
          bench_fault($sformatf("wave %0d starts before its biases can be sent", w));

        plan_beats(w, 1, bias_open, start - 1, 8);
        if (wave_vector[w]) begin
          int spot;
          if (wave_timing[w] == EARLY)
            spot = vector_open;
          else if (wave_timing[w] == LATE)
            spot = start - 1;
          else
            spot = random_range(vector_open, start - 1);
          put_texel(spot, 0, wave_slot[w], wave_data[w]);
        end

        for (int i = 0; i < 24 && i < stop; i++)
          if (!left_out(w, i, 23, network_row[n][i]))
            put_row(start + i, 1, i, network_row[n][i], network_shift[n][0], i == 23);
        for (int i = 0; i < 32 && 28 + i < stop; i++)
          if (!left_out(w, i, 31, network_row[n][24 + i]))
            put_row(start + 28 + i, 2, i, network_row[n][24 + i], network_shift[n][1], i == 31);
        for (int i = 0; i < 32 && 64 + i < stop; i++)
          if (!left_out(w, i, 31, network_row[n][56 + i / 4]))
            put_row(start + 64 + i, 3, i, network_row[n][56 + i / 4], network_shift[n][2], i == 31);

        if (stop > 27)
          plan_beats(w, 2, start + 1, start + 27, 8);
        if (stop > 63)
          plan_beats(w, 3, start + 29, start + 63, wave_extra_beats[w] ? 8 : 2);
      end
    endfunction

    function bit left_out(int w, int input_index, int last, logic [255:0] weights);
      return wave_gaps[w] && input_index != 0 && input_index != last && weights == '0;
    endfunction

    function int add_wave(int start, int n, bit vector, int timing);
      int w;
      w = waves;
      waves++;
      wave_start[w] = start;
      wave_network[w] = n;
      wave_vector[w] = vector;
      wave_slot[w] = 6'(random_word());
      wave_data[w] = random_vector(128);
      wave_stop[w] = SCHEDULE;
      wave_timing[w] = timing;
      wave_open[w] = -1;
      wave_extra_beats[w] = 1'b0;
      wave_skip_percent[w] = 0;
      wave_gaps[w] = 1'b0;
      return w;
    endfunction

    // Vectors for tiles further north, in free cycles of the texel bus.
    function void plan_hops(int from, int to, int percent);
      for (int c = from; c <= to; c++)
        if (!plan_texel[c].valid && !reset_near(c) && chance(percent))
          put_texel(c, random_range(1, 3), 6'(random_word()), random_vector(128));
    endfunction

    // North results must not reach res_out within a cycle of the tile's own
    // result, which comes at an offset that the bench does not know before
    // it has seen one, so they keep out of offsets 90 to 115 of every wave
    // that has a vector.
    function bit own_window(int c);
      for (int w = 0; w < waves; w++)
        if (wave_vector[w] && c >= wave_start[w] + 90 && c <= wave_start[w] + 115)
          return 1'b1;
      return 1'b0;
    endfunction

    function void plan_north_results(int from, int to, int percent, bit anywhere);
      for (int c = from; c <= to; c++)
        if ((anywhere || !own_window(c)) && !reset_near(c) && !reset_near(c + 1) && chance(percent)
            && !(c > 0 && plan_north[c - 1].valid) && !plan_north[c].valid && !plan_north[c + 1].valid)
          put_north(c, 6'(random_word()), {random_word(), random_word()});
    endfunction

    // MODEL STATE
    logic [11:0]  bias_register [32];
    bit           bias_known [32];
    bit           pending_valid;
    logic [5:0]   pending_slot;
    logic [191:0] pending_data;

    bit           model_active;
    bit           model_orphan;   // rows since a reset, before the next wave
    int           model_first;
    bit           model_vector;
    logic [5:0]   model_slot;
    logic [191:0] model_data;
    logic [255:0] model_rows [3][32];
    logic [11:0]  model_bias [3][32];
    logic [4:0]   model_shift [3];
    int           model_wave;

    // expected own results, oldest first
    logic [5:0]   expect_slot [WAVES];
    logic [63:0]  expect_data [WAVES];
    int           expect_last_row [WAVES];
    int           expect_wave [WAVES];
    int expect_head;
    int expect_tail;

    // figures
    int results_seen;
    int north_seen;
    int latency_low;
    int latency_high;
    int measured_latency;
    int waves_seen;

    row_bus_t    previous_row;
    bias_bus_t   previous_bias;
    texel_bus_t  previous_texel;
    result_bus_t previous_north;
    logic        previous_reset_n;
    logic        earlier_reset_n;
    bit          reset_seen;

    // OUTPUT CHECKS
    function void check_pass_through();
      texel_bus_t texel_expected;

      if (row_out !== previous_row)
        fail($sformatf("row_out %s, expected valid %b layer %0d first %b last %b input %0d group %b shift %0d weights %h, seen valid %b layer %0d first %b last %b input %0d group %b shift %0d weights %h",
                       previous_row.valid ? "wrong" : "wrong in an idle cycle",
                       previous_row.valid, previous_row.layer, previous_row.first, previous_row.last,
                       previous_row.input_index, previous_row.group, previous_row.shift, previous_row.weights,
                       row_out.valid, row_out.layer, row_out.first, row_out.last,
                       row_out.input_index, row_out.group, row_out.shift, row_out.weights));

      if (bias_out !== previous_bias)
        fail($sformatf("row_out bias %s, expected valid %b index %0d bias %h, seen valid %b index %0d bias %h",
                       previous_bias.valid ? "wrong" : "wrong in an idle cycle",
                       previous_bias.valid, previous_bias.index, previous_bias.values,
                       bias_out.valid, bias_out.index, bias_out.values));

      texel_expected = previous_texel;
      texel_expected.valid = previous_texel.valid && previous_texel.hops != 2'd0;
      texel_expected.hops = previous_texel.hops - 2'd1;
      if (texel_out.valid !== texel_expected.valid
          || (texel_expected.valid && texel_out.hops !== texel_expected.hops)
          || texel_out.slot !== texel_expected.slot
          || texel_out.data !== texel_expected.data)
        fail($sformatf("tex_out %s, expected valid %b hops %0d slot %0d data %h, seen valid %b hops %0d slot %0d data %h",
                       texel_expected.valid ? "wrong" : (previous_texel.valid ? "wrong after a taken vector" : "wrong in an idle cycle"),
                       texel_expected.valid, texel_expected.hops, texel_expected.slot, texel_expected.data,
                       texel_out.valid, texel_out.hops, texel_out.slot, texel_out.data));
    endfunction

    function void check_results(bit quiet);
      // overdue results
      while (expect_head != expect_tail && cycle > expect_last_row[expect_head] + LATENCY_BOUND) begin
        fail($sformatf("no result for wave %0d (slot %0d, expected data %h) within %0d cycles of its last row at %0d",
                       expect_wave[expect_head], expect_slot[expect_head], expect_data[expect_head],
                       LATENCY_BOUND, expect_last_row[expect_head]));
        expect_head++;
      end

      if (previous_north.valid === 1'b1) begin
        if (!quiet && result_out !== previous_north)
          fail($sformatf("res_out does not pass the north result, expected slot %0d data %h, seen valid %b slot %0d data %h",
                         previous_north.slot, previous_north.data, result_out.valid, result_out.slot, result_out.data));
        else
          north_seen++;
      end else if (result_out.valid !== 1'b0) begin
        if (expect_head == expect_tail)
          fail($sformatf("unexpected result on res_out, valid %b slot %0d data %h",
                         result_out.valid, result_out.slot, result_out.data));
        else begin
          int latency;
          latency = cycle - expect_last_row[expect_head];
          if (result_out.slot !== expect_slot[expect_head] || result_out.data !== expect_data[expect_head])
            fail($sformatf("result of wave %0d wrong, expected slot %0d data %h, seen slot %0d data %h",
                           expect_wave[expect_head], expect_slot[expect_head], expect_data[expect_head],
                           result_out.slot, result_out.data));
          results_seen++;
          if (latency < latency_low)
            latency_low = latency;
          if (latency > latency_high)
            latency_high = latency;
          if (measured_latency < 0) begin
            measured_latency = latency;
            if (test_name == "north_traffic")
              bracket_own_results();
          end
          $display("wave %0d result at cycle %0d, %0d cycles after its last row", expect_wave[expect_head], cycle, latency);
          expect_head++;
        end
      end else if (!quiet && (result_out.slot !== previous_north.slot || result_out.data !== previous_north.data))
        fail($sformatf("res_out fields wrong in an idle cycle, expected slot %0d data %h, seen slot %0d data %h",
                       previous_north.slot, previous_north.data, result_out.slot, result_out.data));
    endfunction

    // INPUT OBSERVATION
    function void expect_schedule(int offset, row_bus_t row);
      int layer;
      int input_index;
      int last;
      if (offset < 24) begin
        layer = 1;
        input_index = offset;
        last = 23;
      end else if (offset >= 28 && offset < 60) begin
        layer = 2;
        input_index = offset - 28;
        last = 31;
      end else if (offset >= 64 && offset < 96) begin
        layer = 3;
        input_index = offset - 64;
        last = 31;
      end else begin
        bench_fault($sformatf("row at offset %0d, in a gap of the schedule", offset));
        return;
      end
      if (row.layer != 2'(layer) || row.input_index != 5'(input_index) || row.first != (input_index == 0)
          || row.last != (input_index == last) || row.group != 1'b0)
        bench_fault($sformatf("row at offset %0d does not follow the schedule", offset));
    endfunction

    function void snapshot_bias(int layer);
      for (int j = 0; j < (layer == 3 ? 8 : 32); j++) begin
        if (!bias_known[j])
          bench_fault($sformatf("layer %0d of wave %0d uses a bias of output %0d that was never sent", layer, model_wave, j));
        model_bias[layer - 1][j] = bias_register[j];
      end
    endfunction

    function void observe_inputs();
      int offset;
      offset = cycle - model_first;

      if (row_in.valid) begin
        int layer;
        if (row_in.layer == 2'd1 && row_in.first) begin
          if (model_active)
            bench_fault("a wave starts before the last one ended");
          model_active = 1'b1;
          model_orphan = 1'b0;
          model_first = cycle;
          offset = 0;
          model_vector = pending_valid;
          model_slot = pending_slot;
          model_data = pending_data;
          pending_valid = 1'b0;
          model_wave = waves_seen;
          waves_seen++;
          for (int l = 0; l < 3; l++)
            for (int i = 0; i < 32; i++)
              model_rows[l][i] = '0;
        end
        if (!model_active) begin
          if (!model_orphan)
            bench_fault("row outside a wave");
        end else begin
          expect_schedule(offset, row_in);
          layer = int'(row_in.layer);
          if (layer >= 1 && layer <= 3) begin
            model_rows[layer - 1][row_in.input_index] = row_in.weights;
            if (row_in.first) begin
              snapshot_bias(layer);
              model_shift[layer - 1] = row_in.shift;
            end else if (row_in.shift != model_shift[layer - 1])
              bench_fault("shift changes within a layer");
            if (layer == 3 && row_in.last) begin
              for (int i = 24; i < 32; i++)
                model_rows[0][i] = '0;
              if (model_vector) begin
                expect_slot[expect_tail] = model_slot;
                expect_data[expect_tail] = golden_result(model_data, model_rows, model_bias, model_shift);
                expect_last_row[expect_tail] = cycle;
                expect_wave[expect_tail] = model_wave;
                expect_tail++;
              end
              model_active = 1'b0;
            end
          end
        end
      end

      if (bias_in.valid) begin
        if (model_active && (offset == 0 || offset == 28 || (offset >= 64 && offset < 72)))
          bench_fault($sformatf("bias beat at offset %0d", offset));
        for (int k = 0; k < 4; k++) begin
          bias_register[4 * bias_in.index + k] = bias_in.values[12*k +: 12];
          bias_known[4 * bias_in.index + k] = 1'b1;
        end
      end

      if (texel_in.valid && texel_in.hops == 2'd0) begin
        if (model_active && offset < 24)
          bench_fault($sformatf("texel vector at offset %0d, during layer 1", offset));
        if (pending_valid)
          bench_fault("two texel vectors for one wave");
        pending_valid = 1'b1;
        pending_slot = texel_in.slot;
        pending_data = texel_in.data;
      end
    endfunction

    // The tile registers rst_in_n once, so reset acts at the edge after the
    // one that samples it low. The model drops its state at that edge.
    function void apply_reset();
      model_active = 1'b0;
      model_orphan = 1'b1;
      pending_valid = 1'b0;
      for (int j = 0; j < 32; j++)
        bias_known[j] = 1'b0;
      while (expect_head != expect_tail) begin
        $display("wave %0d result dropped by reset", expect_wave[expect_head]);
        expect_head++;
      end
    endfunction

    function void finish_run();
      while (expect_head != expect_tail) begin
        fail($sformatf("no result for wave %0d by the end of the run", expect_wave[expect_head]));
        expect_head++;
      end
      if (waves_seen != waves - waves_dropped)
        bench_fault($sformatf("%0d waves planned, %0d dropped by reset, %0d seen", waves, waves_dropped, waves_seen));
      if (north_seen != north_planned)
        fail($sformatf("%0d north results sent, %0d passed to res_out", north_planned, north_seen));
      $display("run %s: %0d cycles, %0d waves, %0d results, %0d north results passed",
               test_name, cycle, waves_seen, results_seen, north_seen);
      if (results_seen > 0)
        $display("result latency %0d to %0d cycles after the last layer-3 row, bound %0d",
                 latency_low, latency_high, LATENCY_BOUND);
      if (errors > 0) begin
        $display("%0d errors, %0d of them in the bench's own stimulus", errors, bench_errors);
        $display("BENCH FAIL");
      end else
        $display("BENCH PASS");
    endfunction

    // EVERY CYCLE
    function void observe_cycle(int now, logic reset_n, row_bus_t row, bias_bus_t bias, texel_bus_t texel,
                                result_bus_t north, logic reset_out_n, row_bus_t row_seen, bias_bus_t bias_seen,
                                texel_bus_t texel_seen, result_bus_t result_seen);
      bit quiet;
      cycle = now;
      rst_in_n = reset_n;
      row_in = row;
      bias_in = bias;
      texel_in = texel;
      north_in = north;
      rst_out_n = reset_out_n;
      row_out = row_seen;
      bias_out = bias_seen;
      texel_out = texel_seen;
      result_out = result_seen;
      quiet = !reset_seen || previous_reset_n !== 1'b1 || earlier_reset_n !== 1'b1;

      if (cycle > 0 && rst_out_n !== previous_reset_n)
        fail($sformatf("rst_out_n is %b, expected %b", rst_out_n, previous_reset_n));
      if (!quiet)
        check_pass_through();
      if (reset_seen)
        check_results(quiet);

      if (cycle > 0 && previous_reset_n !== 1'b1) begin
        reset_seen = 1'b1;
        apply_reset();
      end else if (reset_seen)
        observe_inputs();

      earlier_reset_n = previous_reset_n;
      previous_reset_n = rst_in_n;
      previous_row = row_in;
      previous_bias = bias_in;
      previous_texel = texel_in;
      previous_north = north_in;
    endfunction

    function void start(string name, int seed);
      test_name = name;
      cycle = 0;
      errors = 0;
      bench_errors = 0;
      printed = 0;
      networks = 0;
      expect_head = 0;
      expect_tail = 0;
      results_seen = 0;
      north_seen = 0;
      latency_low = 1 << 30;
      latency_high = -1;
      measured_latency = -1;
      waves_seen = 0;
      reset_seen = 1'b0;
      model_active = 1'b0;
      model_orphan = 1'b0;
      pending_valid = 1'b0;
      previous_reset_n = 1'b0;
      earlier_reset_n = 1'b0;

      random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
      for (int k = 0; k < test_name.len(); k++)
        random_state = (random_state ^ longint'(test_name[k])) * 64'h100000001B3;
      if (random_state == 0)
        random_state = 1;

      check_golden();
      clear_plan(1'b0);
      build_plan();
    endfunction

    // TESTS
    function void open_run(bit junk);
      clear_plan(junk);
      put_reset(0, 4);
      traffic_open = 5;
    endfunction

    function void close_run(int hops_percent, int north_percent);
      int last;
      last = plan_length + 20;
      plan_hops(0, last, hops_percent);
      plan_north_results(0, last, north_percent, 1'b0);
    endfunction

    // Lane 8 holds +100 from layer 2 of one network when the next wave's
    // layer-1 bias of -100 arrives during layer 3, while lanes 8 to 31 idle.
    function void plan_back_to_back();
      int first;
      int second;
      int start;
      open_run(1'b0);
      first = random_network(20, 400, 6, 7);
      second = random_network(20, 400, 6, 7);
      set_bias(first, 2, 8, 100);
      set_bias(second, 1, 8, -100);
      set_bias(first, 1, 8, 90);
      for (int j = 0; j < 32; j++)
        set_weight(second, 32, j, 40);
      for (int j = 0; j < 32; j++)
        set_weight(first, 32, j, -40);
      start = 20;
      for (int w = 0; w < 10; w++) begin
        int timing;
        timing = w < 6 ? w % 2 : SCATTERED;
        void'(add_wave(start, w % 2 == 1 ? second : first, 1'b1, timing));
        start += SCHEDULE;
      end
      plan_waves();
      close_run(0, 0);
    endfunction

    function void plan_idle_start();
      int w;
      open_run(1'b0);
      w = add_wave(60, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      w = add_wave(wave_start[w] + SCHEDULE + 37, random_network(30, 600, 6, 8), 1'b1, LATE);
      w = add_wave(wave_start[w] + SCHEDULE + 1, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      w = add_wave(wave_start[w] + SCHEDULE + 200, random_network(30, 600, 6, 8), 1'b1, EARLY);
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, LATE);
      w = add_wave(wave_start[w] + SCHEDULE + 9, random_network(128, 2048, 8, 10), 1'b1, LATE);
      plan_waves();
      close_run(0, 0);
    endfunction

    function void plan_no_vector();
      int start;
      int gap [8] = '{0, 0, 0, 0, 30, 10, 0, 0};
      bit vector [8] = '{1, 0, 1, 0, 0, 1, 0, 1};
      open_run(1'b0);
      start = 30;
      for (int w = 0; w < 8; w++) begin
        start += gap[w];
        void'(add_wave(start, random_network(128, 2048, 8, 10), vector[w], SCATTERED));
        start += SCHEDULE;
      end
      plan_waves();
      close_run(40, 0);
    endfunction

    function void plan_north_traffic();
      int start;
      bit vector [9] = '{1, 1, 0, 1, 1, 0, 1, 1, 1};
      open_run(1'b0);
      start = 24;
      for (int w = 0; w < 9; w++) begin
        void'(add_wave(start, random_network(128, 2048, 8, 10), vector[w], SCATTERED));
        start += SCHEDULE + (w == 6 ? 20 : 0);
      end
      plan_waves();
      close_run(30, 50);
    endfunction

    // Own results are bracketed two cycles either side once the latency is known.
    function void bracket_own_results();
      for (int w = 0; w < waves; w++) begin
        int own;
        own = wave_start[w] + SCHEDULE - 1 + measured_latency;
        if (wave_vector[w] && own - 3 > cycle + 2) begin
          put_north(own - 3, 6'(random_word()), {random_word(), random_word()});
          put_north(own + 1, 6'(random_word()), {random_word(), random_word()});
        end
      end
    endfunction

    function void plan_bus();
      int start;
      open_run(1'b1);
      start = 60;
      for (int w = 0; w < 8; w++) begin
        void'(add_wave(start, random_network(128, 2048, 7, 10), w != 3, SCATTERED));
        start += SCHEDULE;
        if (w % 3 == 2)
          start += random_range(1, 40);
      end
      plan_waves();
      plan_length += 60;
      close_run(70, 45);
    endfunction

    function int bias_network(int shift, int first [8], int second [8], int third [8]);
      int n;
      n = new_network();
      set_shifts(n, shift, shift, shift);
      for (int j = 0; j < 32; j++) begin
        set_bias(n, 1, j, random_range(-2048, 2047));
        set_bias(n, 2, j, random_range(-2048, 2047));
      end
      for (int j = 0; j < 8; j++) begin
        set_bias(n, 1, j, first[j]);
        set_bias(n, 2, j, second[j]);
      end
      for (int j = 0; j < 8; j++)
        set_bias(n, 3, j, third[j]);
      return n;
    endfunction

    function int extreme_network(int first, int second, int third);
      int n;
      int choice [4] = '{-128, 127, -127, 0};
      n = new_network();
      for (int r = 0; r < 64; r++)
        for (int b = 0; b < 32; b++)
          set_weight(n, r, b, choice[random_range(0, 3)]);
      for (int b = 0; b < 72; b++)
        network_bias[n][b] = chance(50) ? 12'h7FF : 12'h800;
      set_shifts(n, first, second, third);
      return n;
    endfunction

    // Centred networks at shifts 0 and 1, with rows left out of the layers
    // from the fifth wave on.
    function void add_exact_waves(int start, int count);
      int w;
      logic [191:0] vector;
      for (int k = 0; k < count; k++) begin
        vector = random_vector(128);
        w = add_wave(start, exact_network(vector, k % 3 == 2 ? 1 : 0, k < 4 ? 0 : 30), 1'b1,
                     chance(50) ? SCATTERED : random_range(EARLY, LATE));
        wave_data[w] = vector;
        wave_gaps[w] = 1'b1;
        wave_extra_beats[w] = chance(50);
        start += SCHEDULE;
        if (chance(25))
          start += random_range(1, 20);
      end
    endfunction

    function void plan_shifts();
      int start;
      int w;
      int n;
      int hidden [8] = '{127, 128, 0, 1, -1, 2047, -2048, 126};
      int bounds [8] = '{127, 128, -128, -129, 2047, -2048, 0, -1};
      int odd [8] = '{1, -1, 3, -3, 255, -255, 257, -257};
      int modest [8] = '{1, 2, -1, -2, -3, 3, 0, 2047};
      open_run(1'b0);
      start = 20;

      n = bias_network(6, hidden, hidden, bounds);
      w = add_wave(start, n, 1'b1, EARLY);
      n = bias_network(7, odd, odd, odd);
      w = add_wave(start + SCHEDULE, n, 1'b1, LATE);
      n = bias_network(0, modest, modest, modest);
      w = add_wave(start + 2 * SCHEDULE, n, 1'b1, SCATTERED);
      n = random_network(2, 4, 0, 0);
      w = add_wave(start + 3 * SCHEDULE, n, 1'b1, SCATTERED);
      n = random_network(128, 2048, 23, 23);
      w = add_wave(start + 4 * SCHEDULE, n, 1'b1, SCATTERED);
      wave_data[w] = flat_vector(-128);
      n = extreme_network(23, 31, 24);
      w = add_wave(start + 5 * SCHEDULE, n, 1'b1, SCATTERED);
      wave_data[w] = flat_vector(127);
      n = extreme_network(12, 20, 0);
      w = add_wave(start + 6 * SCHEDULE, n, 1'b1, SCATTERED);
      wave_data[w] = flat_vector(-128);
      n = extreme_network(13, 19, 13);
      w = add_wave(start + 7 * SCHEDULE, n, 1'b1, SCATTERED);
      wave_data[w] = flat_vector(127);
      n = extreme_network(0, 23, 23);
      w = add_wave(start + 8 * SCHEDULE, n, 1'b1, SCATTERED);
      n = extreme_network(31, 0, 31);
      w = add_wave(start + 9 * SCHEDULE, n, 1'b1, SCATTERED);
      n = random_network(6, 40, 1, 1);
      w = add_wave(start + 10 * SCHEDULE, n, 1'b1, SCATTERED);
      n = random_network(128, 2048, 20, 20);
      w = add_wave(start + 11 * SCHEDULE, n, 1'b1, SCATTERED);
      wave_data[w] = flat_vector(127);
      for (int k = 12; k < 20; k++) begin
        n = random_network(128, 2048, 0, 31);
        w = add_wave(start + k * SCHEDULE, n, 1'b1, SCATTERED);
      end
      add_exact_waves(start + 20 * SCHEDULE, 32);
      plan_waves();
      close_run(0, 0);
    endfunction

    function void plan_random();
      int pool [4];
      int start;
      int limit;
      open_run(chance(50));
      pool[0] = random_network(128, 2048, 7, 11);
      pool[1] = random_network(20, 600, 4, 8);
      pool[2] = random_network(4, 64, 0, 4);
      pool[3] = random_network(128, 2048, 0, 31);
      start = traffic_open + random_range(8, 40);
      limit = random_range(24, 32);
      for (int k = 0; k < limit; k++) begin
        int n;
        int w;
        int timing;
        if (chance(25))
          n = random_network(128, 2048, 6, 11);
        else
          n = pool[random_range(0, 3)];
        if (chance(60))
          timing = SCATTERED;
        else
          timing = random_range(EARLY, LATE);
        w = add_wave(start, n, k == 0 || chance(88), timing);
        if (chance(30))
          wave_data[w] = random_vector(random_range(1, 20));
        wave_extra_beats[w] = chance(30);
        wave_skip_percent[w] = k > 0 && chance(20) ? 25 : 0;
        start += SCHEDULE;
        if (!chance(65))
          start += random_range(1, chance(70) ? 12 : 80);
      end
      plan_waves();
      close_run(30, 30);
    endfunction

    // Resets of one cycle, the first at offset 94 of wave w and each later
    // one a cycle later in its wave, so that they sweep the layer-3 read-out
    // and the result. Two more fall inside layers 1 and 2.
    function void add_short_resets(int w);
      int cut;
      int start;
      for (int k = 0; k < 16; k++) begin
        cut = k < 14 ? 94 + k : (k == 14 ? 10 : 45);
        put_reset(wave_start[w] + cut, 1);
        wave_stop[w] = cut < SCHEDULE ? cut : SCHEDULE;
        start = wave_start[w] + cut + 12;
        w = add_wave(start, random_network(128, 2048, 6, 9), 1'b1, k % 2 == 0 ? EARLY : SCATTERED);
        wave_open[w] = start - 10;
      end
    endfunction

    // Resets cut waves at offsets 40, 80 and 50, and one falls two cycles
    // after the last row of a wave, so its result is lost. Before the second
    // and third the next wave's biases and vector have already been sent.
    // The run ends with the resets of one cycle.
    function void plan_reset();
      int w;
      int release_cycle;
      open_run(1'b0);
      w = add_wave(20, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      w = add_wave(20 + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      wave_stop[w] = 40;
      put_reset(wave_start[w] + 40, 4);
      release_cycle = wave_start[w] + 44;

      w = add_wave(release_cycle + 9, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      wave_open[w] = release_cycle + 1;
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      wave_stop[w] = 80;
      for (int k = 0; k < 8; k++)
        put_bias(wave_start[w] + 72 + k, k, 48'(random_bits()));
      put_texel(wave_start[w] + 30, 0, 6'(random_word()), random_vector(128));
      put_reset(wave_start[w] + 80, 20);
      release_cycle = wave_start[w] + 100;

      w = add_wave(release_cycle + 12, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      wave_open[w] = release_cycle + 1;
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, LATE);
      wave_stop[w] = 50;
      put_texel(wave_start[w] + 30, 0, 6'(random_word()), random_vector(128));
      put_reset(wave_start[w] + 50, 4);
      release_cycle = wave_start[w] + 54;

      w = add_wave(release_cycle + 9, random_network(128, 2048, 8, 10), 1'b0, EARLY);
      wave_open[w] = release_cycle + 1;
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      put_reset(wave_start[w] + SCHEDULE + 1, 4);
      release_cycle = wave_start[w] + SCHEDULE + 5;

      w = add_wave(release_cycle + 9, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      wave_open[w] = release_cycle + 1;
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      add_short_resets(w);
      plan_waves();
      close_run(20, 20);
    endfunction

    // The rows of a wave go on through each reset and after it, so the tile
    // sees rows in the release cycle and rows of a wave whose vector it has
    // dropped. None of them may give a result. The third reset ends so that
    // the next wave's first row comes in the release cycle, and that whole
    // wave must pass without a result.
    function void plan_reset_rows();
      int w;
      int start;
      int release_cycle;
      int cut [3] = '{12, 70, 92};
      open_run(1'b0);
      w = add_wave(20, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      for (int k = 0; k < 3; k++) begin
        start = wave_start[w] + SCHEDULE;
        w = add_wave(start, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
        put_reset(start + cut[k], 4);
        release_cycle = start + cut[k] + 4;

        if (k == 2) begin
          w = add_wave(start + SCHEDULE, random_network(128, 2048, 8, 10), 1'b0, EARLY);
          waves_dropped++;
        end
        w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, k == 1 ? LATE : SCATTERED);
        wave_open[w] = wave_start[w] - 24;
        if (release_cycle + 1 > wave_open[w])
          wave_open[w] = release_cycle + 1;
      end
      w = add_wave(wave_start[w] + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      plan_waves();
      close_run(20, 20);
    endfunction

    // The run opens with the tile's minimum reset of one cycle, with junk on
    // every bus. One-cycle resets then cut six waves at random offsets from
    // the first layer to the result, and the wave after each cut must give
    // its result.
    function void plan_reset_min();
      int w;
      int cut;
      int start;
      clear_plan(1'b1);
      put_reset(0, 1);
      traffic_open = 2;
      w = add_wave(14, random_network(128, 2048, 8, 10), 1'b1, EARLY);
      w = add_wave(14 + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      for (int k = 0; k < 6; k++) begin
        cut = random_range(2, 110);
        put_reset(wave_start[w] + cut, 1);
        wave_stop[w] = cut < SCHEDULE ? cut : SCHEDULE;
        start = wave_start[w] + cut + 12;
        w = add_wave(start, random_network(128, 2048, 6, 9), 1'b1, k % 2 == 0 ? EARLY : SCATTERED);
        wave_open[w] = start - 10;
        w = add_wave(start + SCHEDULE, random_network(128, 2048, 8, 10), 1'b1, SCATTERED);
      end
      plan_waves();
      close_run(20, 20);
    endfunction

    function void build_plan();
      case (test_name)
        "back_to_back":  plan_back_to_back();
        "idle_start":    plan_idle_start();
        "no_vector":     plan_no_vector();
        "north_traffic": plan_north_traffic();
        "bus":           plan_bus();
        "shifts":        plan_shifts();
        "random":        plan_random();
        "reset":         plan_reset();
        "reset_rows":    plan_reset_rows();
        "reset_min":     plan_reset_min();
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
          open_run(1'b0);
        end
      endcase
      $display("run %s: %0d waves planned over %0d cycles", test_name, waves, plan_length);
    endfunction

  endclass
  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    real high_ns;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    // whole picoseconds, so that the two halves add up to the period
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_in_n;
  row_bus_t    row_in;
  bias_bus_t   bias_in;
  texel_bus_t  texel_in;
  result_bus_t north_in;

  wire         rst_out_n;
  wire         row_out_valid;
  wire [1:0]   row_out_layer;
  wire         row_out_first;
  wire         row_out_last;
  wire [4:0]   row_out_input;
  wire         row_out_group;
  wire [255:0] row_out_weights;
  wire [4:0]   row_out_shift;
  wire         row_out_bias_valid;
  wire [2:0]   row_out_bias_index;
  wire [47:0]  row_out_bias;
  wire         tex_out_valid;
  wire [1:0]   tex_out_hops;
  wire [5:0]   tex_out_slot;
  wire [191:0] tex_out_data;
  wire         res_out_valid;
  wire [5:0]   res_out_slot;
  wire [63:0]  res_out_data;
  wire [3:0]   scan_out;

  ntd_tile dut (
    .clk                (clk),
    .rst_in_n           (rst_in_n),
    .rst_out_n          (rst_out_n),
    .row_in_valid       (row_in.valid),
    .row_in_layer       (row_in.layer),
    .row_in_first       (row_in.first),
    .row_in_last        (row_in.last),
    .row_in_input       (row_in.input_index),
    .row_in_group       (row_in.group),
    .row_in_weights     (row_in.weights),
    .row_in_shift       (row_in.shift),
    .row_in_bias_valid  (bias_in.valid),
    .row_in_bias_index  (bias_in.index),
    .row_in_bias        (bias_in.values),
    .row_out_valid      (row_out_valid),
    .row_out_layer      (row_out_layer),
    .row_out_first      (row_out_first),
    .row_out_last       (row_out_last),
    .row_out_input      (row_out_input),
    .row_out_group      (row_out_group),
    .row_out_weights    (row_out_weights),
    .row_out_shift      (row_out_shift),
    .row_out_bias_valid (row_out_bias_valid),
    .row_out_bias_index (row_out_bias_index),
    .row_out_bias       (row_out_bias),
    .tex_in_valid       (texel_in.valid),
    .tex_in_hops        (texel_in.hops),
    .tex_in_slot        (texel_in.slot),
    .tex_in_data        (texel_in.data),
    .tex_out_valid      (tex_out_valid),
    .tex_out_hops       (tex_out_hops),
    .tex_out_slot       (tex_out_slot),
    .tex_out_data       (tex_out_data),
    .res_in_valid       (north_in.valid),
    .res_in_slot        (north_in.slot),
    .res_in_data        (north_in.data),
    .res_out_valid      (res_out_valid),
    .res_out_slot       (res_out_slot),
    .res_out_data       (res_out_data),
    .scan_en            (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out)
  );

  row_bus_t    row_out;
  bias_bus_t   bias_out;
  texel_bus_t  texel_out;
  result_bus_t result_out;

  assign row_out = {row_out_valid, row_out_layer, row_out_first, row_out_last, row_out_input,
                    row_out_group, row_out_weights, row_out_shift};
  assign bias_out = {row_out_bias_valid, row_out_bias_index, row_out_bias};
  assign texel_out = {tex_out_valid, tex_out_hops, tex_out_slot, tex_out_data};
  assign result_out = {res_out_valid, res_out_slot, res_out_data};

  // DRIVER AND MONITOR
  ntd_tile_bench bench;
  int cycle;
  bit running;

  task automatic drive(int c);
    rst_in_n <= bench.plan_reset_n[c];
    row_in <= bench.plan_row[c];
    bias_in <= bench.plan_bias[c];
    texel_in <= bench.plan_texel[c];
    north_in <= bench.plan_north[c];
  endtask

  always @(posedge clk) begin
    if (running) begin
      bench.observe_cycle(cycle, rst_in_n, row_in, bias_in, texel_in, north_in,
                          rst_out_n, row_out, bias_out, texel_out, result_out);
      if (cycle + 1 >= ntd_tile_bench::CYCLES || cycle + 1 > bench.plan_length + ntd_tile_bench::DRAIN) begin
        running <= 1'b0;
        bench.finish_run();
        $finish(0);
      end else begin
        drive(cycle + 1);
        cycle <= cycle + 1;
      end
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * (ntd_tile_bench::CYCLES + 1000));
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish(0);
  end

  // START
  initial begin
    string name;
    int seed;
    running = 1'b0;
    cycle = 0;
    if (!$value$plusargs("test=%s", name))
      name = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench = new();
    bench.start(name, seed);
    drive(0);
    running = 1'b1;
  end

endmodule
