package ntd_model_pkg;

  // PACKET KINDS
  localparam int KIND_TEXEL = 0;
  localparam int KIND_WEIGHT = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_LOAD = 3;

  // LATENT GRIDS
  localparam int GRID_FINE = 0;
  localparam int GRID_COARSE0 = 1;
  localparam int GRID_COARSE1 = 2;
  localparam int GRID_NONE = 3;

  localparam int FINE_BEATS = 512;
  localparam int COARSE_BEATS = 128;

  // Config indices past 74 are accepted and do nothing.
  localparam int INDEX_SHIFT1 = 72;
  localparam int INDEX_LAST = 74;

  typedef struct {
    bit [9:0] tag;
    bit set;
    bit [11:0] x;
    bit [11:0] y;
    bit [7:0] frame;
    bit [12:0] fu;
    bit [12:0] fv;
    bit [11:0] cu;
    bit [11:0] cv;
    bit region;
  } texel_t;

  typedef struct {
    int fine_x;
    int fine_y;
    int coarse_x;
    int coarse_y;
    int inputs[24];
  } texel_view_t;

  typedef struct {
    int id;
    int wait_serial;
    texel_t texel;
    bit [255:0] rows[64];
    bit [3:0] rows_known[64];
    bit [11:0] biases[72];
    bit biases_known[72];
    bit [4:0] shifts[3];
    bit shifts_known[3];
  } deferred_t;

  typedef struct {
    int id;
    bit [63:0] result;
    bit known;
  } resolved_t;

  // FIELD ACCESS
  // Package functions are marked no_inline_task because the simulator would
  // otherwise copy each one into every call site, and with its loops unrolled
  // that made the bench take over half an hour to build. Model state lives in
  // classes, whose methods are built once.
  function automatic texel_t texel_fields(bit [95:0] packet);
    /*verilator no_inline_task*/
    texel_t texel;
    texel.tag = packet[11:2];
    texel.set = packet[12];
    texel.x = packet[24:13];
    texel.y = packet[36:25];
    texel.frame = packet[44:37];
    texel.fu = packet[57:45];
    texel.fv = packet[70:58];
    texel.cu = packet[82:71];
    texel.cv = packet[94:83];
    texel.region = packet[95];
    return texel;
  endfunction

  // PACKET BUILDERS
  // Bits that a kind does not use are filled from junk, which the block must ignore.
  function automatic bit [95:0] texel_packet(texel_t texel);
    /*verilator no_inline_task*/
    bit [95:0] packet;
    packet[1:0] = 2'(KIND_TEXEL);
    packet[11:2] = texel.tag;
    packet[12] = texel.set;
    packet[24:13] = texel.x;
    packet[36:25] = texel.y;
    packet[44:37] = texel.frame;
    packet[57:45] = texel.fu;
    packet[70:58] = texel.fv;
    packet[82:71] = texel.cu;
    packet[94:83] = texel.cv;
    packet[95] = texel.region;
    return packet;
  endfunction

  function automatic bit [95:0] weight_packet(bit set, int row, int quarter, bit [63:0] data, bit [95:0] junk);
    /*verilator no_inline_task*/
    bit [95:0] packet;
    packet = junk;
    packet[1:0] = 2'(KIND_WEIGHT);
    packet[2] = set;
    packet[8:3] = 6'(row);
    packet[10:9] = 2'(quarter);
    packet[74:11] = data;
    return packet;
  endfunction

  function automatic bit [95:0] config_packet(bit set, int index, bit [11:0] value, bit [95:0] junk);
    /*verilator no_inline_task*/
    bit [95:0] packet;
    packet = junk;
    packet[1:0] = 2'(KIND_CONFIG);
    packet[2] = set;
    packet[9:3] = 7'(index);
    packet[21:10] = value;
    return packet;
  endfunction

  function automatic bit [95:0] load_packet(int grid, bit [95:0] junk);
    /*verilator no_inline_task*/
    bit [95:0] packet;
    packet = junk;
    packet[1:0] = 2'(KIND_LOAD);
    packet[3:2] = 2'(grid);
    return packet;
  endfunction

  function automatic int load_beats(int grid);
    /*verilator no_inline_task*/
    if (grid == GRID_FINE)
      return FINE_BEATS;
    if (grid == GRID_COARSE0 || grid == GRID_COARSE1)
      return COARSE_BEATS;
    return 0;
  endfunction

  // SAMPLE SELECTION
  function automatic bit [7:0] texel_hash(bit [11:0] x, bit [11:0] y, bit [7:0] frame);
    /*verilator no_inline_task*/
    bit [7:0] mixed;
    bit [7:0] product;
    mixed = x[7:0] ^ {y[3:0], y[7:4]} ^ frame ^ {x[11:8], y[11:8]};
    product = 8'((int'(mixed ^ 8'h5A) * 37) % 256);
    return product ^ (product >> 4);
  endfunction

  function automatic bit [7:0] compare_u(bit [7:0] hash);
    /*verilator no_inline_task*/
    return hash;
  endfunction

  function automatic bit [7:0] compare_v(bit [7:0] hash);
    /*verilator no_inline_task*/
    return {hash[3:0], hash[7:4]};
  endfunction

  function automatic int select_index(int whole, bit [7:0] fraction, bit [7:0] compare, int last);
    /*verilator no_inline_task*/
    int index;
    index = whole;
    if (compare < fraction)
      index = whole + 1;
    if (index > last)
      index = last;
    return index;
  endfunction

  function automatic int fine_bank(int x, int y);
    /*verilator no_inline_task*/
    return ((y & 1) << 1) | (x & 1);
  endfunction

  function automatic int fine_address(int x, int y);
    /*verilator no_inline_task*/
    return (((y >> 1) & 15) << 4) | ((x >> 1) & 15);
  endfunction

  function automatic int coarse_address(int x, int y);
    /*verilator no_inline_task*/
    return ((y & 15) << 4) | (x & 15);
  endfunction

  // POSITIONAL FEATURES
  function automatic int feature(bit [7:0] fraction, int k);
    /*verilator no_inline_task*/
    int wave;
    wave = (int'(fraction) << k) % 256;
    if (wave < 128)
      return wave;
    return 255 - wave;
  endfunction

  // REQUANTIZER
  // Shifts up to 31 are done in 64 bits, so the rounding add never wraps.
  function automatic int requantize(longint accumulator, int shift_amount, bit hidden);
    /*verilator no_inline_task*/
    longint rounded;
    if (shift_amount == 0)
      rounded = accumulator;
    else
      rounded = (accumulator + (longint'(1) << (shift_amount - 1))) >>> shift_amount;
    if (hidden) begin
      if (rounded <= 0)
        return 0;
      if (rounded > 127)
        return 127;
      return int'(rounded);
    end
    if (rounded > 127)
      return 127;
    if (rounded < -128)
      return -128;
    return int'(rounded);
  endfunction

  // REFERENCE MODEL
  // State follows the order in which the ports take requests and beats.
  class ntd_model;

    // NETWORK STATE
    bit [255:0] weight_row[2][64];
    bit [3:0] weight_known[2][64];
    longint weight_stamp[2][64];
    bit signed [11:0] bias[2][72];
    bit bias_known[2][72];
    longint bias_stamp[2][72];
    bit [4:0] shift[2][3];
    bit shift_known[2][3];
    longint shift_stamp[2][3];

    // LATENT STATE
    bit [63:0] fine_latent[32][32];
    bit fine_known[32][32];
    longint fine_stamp[32][32];
    bit [63:0] coarse_latent[2][16][16];
    bit coarse_known[2][16][16];
    longint coarse_stamp[2][16][16];

    // ARMED LOAD
    int load_grid = GRID_NONE;
    int load_beat = 0;
    int load_serial = 0;
    int next_load_serial = 1;
    longint last_beat_edge = -1;
    int last_beat_grid = GRID_NONE;

    // EARLY REQUESTS
    // A load or texel that the port took while its rule should have held it is
    // reported, then tracked as the rule says: a load arms after the loads ahead
    // of it, and a texel sees the network as it was when taken and the latents
    // as they are when the last load ahead of it on its grids finishes.
    int waiting_grids[$];
    int waiting_serials[$];

    deferred_t deferred[$];
    resolved_t resolved[$];
    int texel_serial = 0;

    // ARITHMETIC STATISTICS
    longint count_texels;
    longint count_hidden_negative;
    longint count_hidden_saturated;
    longint count_output_high;
    longint count_output_low;
    longint count_large_shift;
    longint count_zero_shift;
    longint count_fine_clamp;
    longint count_coarse_clamp;
    longint count_round_half;

    // LAST NETWORK PASS
    int hidden_first[32];
    int hidden_second[32];
    bit counting = 1;

    function void count_requantize(longint accumulator, int shift_amount, bit hidden);
      longint rounded;
      if (!counting)
        return;
      if (shift_amount >= 24)
        count_large_shift++;
      if (shift_amount == 0)
        count_zero_shift++;
      if (shift_amount > 0 && shift_amount < 24) begin
        if ((accumulator & ((longint'(1) << shift_amount) - 1)) == (longint'(1) << (shift_amount - 1)))
          count_round_half++;
      end
      if (shift_amount == 0)
        rounded = accumulator;
      else
        rounded = (accumulator + (longint'(1) << (shift_amount - 1))) >>> shift_amount;
      if (hidden && rounded < 0)
        count_hidden_negative++;
      if (hidden && rounded > 127)
        count_hidden_saturated++;
      if (!hidden && rounded > 127)
        count_output_high++;
      if (!hidden && rounded < -128)
        count_output_low++;
    endfunction

    // NETWORK
    function int weight_byte(bit set, int row, int position);
      bit [7:0] value;
      value = weight_row[set][row][8*position +: 8];
      return int'($signed(value));
    endfunction

    // Returns 1 when an accumulator leaves 24 signed bits, which the spec rules out.
    function bit network(bit set, int inputs[24], output bit [63:0] result);
      int hidden1[32];
      int hidden2[32];
      longint accumulator;
      bit overflow;
      overflow = 0;

      // layer 1
      for (int j = 0; j < 32; j++) begin
        accumulator = longint'(bias[set][j]) * 64;
        for (int i = 0; i < 24; i++)
          accumulator += longint'(weight_byte(set, i, j)) * inputs[i];
        if (accumulator >= (longint'(1) << 23) || accumulator < -(longint'(1) << 23))
          overflow = 1;
        count_requantize(accumulator, shift[set][0], 1);
        hidden1[j] = requantize(accumulator, shift[set][0], 1);
        hidden_first[j] = hidden1[j];
      end

      // layer 2
      for (int j = 0; j < 32; j++) begin
        accumulator = longint'(bias[set][32 + j]) * 64;
        for (int i = 0; i < 32; i++)
          accumulator += longint'(weight_byte(set, 24 + i, j)) * hidden1[i];
        if (accumulator >= (longint'(1) << 23) || accumulator < -(longint'(1) << 23))
          overflow = 1;
        count_requantize(accumulator, shift[set][1], 1);
        hidden2[j] = requantize(accumulator, shift[set][1], 1);
        hidden_second[j] = hidden2[j];
      end

      // layer 3
      for (int j = 0; j < 8; j++) begin
        accumulator = longint'(bias[set][64 + j]) * 64;
        for (int i = 0; i < 32; i++)
          accumulator += longint'(weight_byte(set, 56 + i / 4, 8 * (i % 4) + j)) * hidden2[i];
        if (accumulator >= (longint'(1) << 23) || accumulator < -(longint'(1) << 23))
          overflow = 1;
        count_requantize(accumulator, shift[set][2], 0);
        result[8*j +: 8] = 8'(requantize(accumulator, shift[set][2], 0));
      end
      return overflow;
    endfunction

    function bit network_known(bit set);
      for (int row = 0; row < 64; row++)
        if (weight_known[set][row] != 4'b1111)
          return 0;
      for (int index = 0; index < 72; index++)
        if (!bias_known[set][index])
          return 0;
      for (int layer = 0; layer < 3; layer++)
        if (!shift_known[set][layer])
          return 0;
      return 1;
    endfunction

    // TEXEL FRONT END
    function texel_view_t texel_view(texel_t texel);
      texel_view_t view;
      bit [7:0] hash;
      bit [63:0] fine;
      bit [63:0] coarse;
      hash = texel_hash(texel.x, texel.y, texel.frame);
      view.fine_x = select_index(int'(texel.fu[12:8]), texel.fu[7:0], compare_u(hash), 31);
      view.fine_y = select_index(int'(texel.fv[12:8]), texel.fv[7:0], compare_v(hash), 31);
      view.coarse_x = select_index(int'(texel.cu[11:8]), texel.cu[7:0], compare_u(hash), 15);
      view.coarse_y = select_index(int'(texel.cv[11:8]), texel.cv[7:0], compare_v(hash), 15);
      fine = fine_latent[view.fine_y][view.fine_x];
      coarse = coarse_latent[texel.region][view.coarse_y][view.coarse_x];
      for (int c = 0; c < 8; c++) begin
        view.inputs[c] = int'($signed(fine[8*c +: 8]));
        view.inputs[8 + c] = int'($signed(coarse[8*c +: 8]));
      end
      for (int k = 0; k < 4; k++) begin
        view.inputs[16 + k] = feature(texel.fu[7:0], k);
        view.inputs[20 + k] = feature(texel.fv[7:0], k);
      end
      return view;
    endfunction

    function void count_clamps(texel_t texel);
      bit [7:0] hash;
      if (!counting)
        return;
      hash = texel_hash(texel.x, texel.y, texel.frame);
      if (texel.fu[12:8] == 31 && compare_u(hash) < texel.fu[7:0])
        count_fine_clamp++;
      if (texel.fv[12:8] == 31 && compare_v(hash) < texel.fv[7:0])
        count_fine_clamp++;
      if (texel.cu[11:8] == 15 && compare_u(hash) < texel.cu[7:0])
        count_coarse_clamp++;
      if (texel.cv[11:8] == 15 && compare_v(hash) < texel.cv[7:0])
        count_coarse_clamp++;
    endfunction

    // Expected result of a texel from the state at its acceptance.
    function bit texel_result(texel_t texel, output bit [63:0] result, output bit overflow);
      texel_view_t view;
      bit known;
      view = texel_view(texel);
      known = network_known(texel.set);
      known &= fine_known[view.fine_y][view.fine_x];
      known &= coarse_known[texel.region][view.coarse_y][view.coarse_x];
      if (counting)
        count_texels++;
      count_clamps(texel);
      overflow = network(texel.set, view.inputs, result);
      return known;
    endfunction

    // Runs a texel on the current state for its hidden values, uncounted.
    function void peek(texel_t texel);
      bit [63:0] result;
      bit overflow;
      counting = 0;
      void'(texel_result(texel, result, overflow));
      counting = 1;
    endfunction

    // STATE UPDATES
    function void clear_statistics();
      count_texels = 0;
      count_hidden_negative = 0;
      count_hidden_saturated = 0;
      count_output_high = 0;
      count_output_low = 0;
      count_large_shift = 0;
      count_zero_shift = 0;
      count_fine_clamp = 0;
      count_coarse_clamp = 0;
      count_round_half = 0;
    endfunction

    // Contents after power-up are undefined.
    function void power_up();
      for (int set = 0; set < 2; set++) begin
        for (int row = 0; row < 64; row++) begin
          weight_row[set][row] = '0;
          weight_known[set][row] = '0;
          weight_stamp[set][row] = -1;
        end
        for (int index = 0; index < 72; index++) begin
          bias[set][index] = '0;
          bias_known[set][index] = 0;
          bias_stamp[set][index] = -1;
        end
        for (int layer = 0; layer < 3; layer++) begin
          shift[set][layer] = '0;
          shift_known[set][layer] = 0;
          shift_stamp[set][layer] = -1;
        end
      end
      for (int y = 0; y < 32; y++)
        for (int x = 0; x < 32; x++) begin
          fine_latent[y][x] = '0;
          fine_known[y][x] = 0;
          fine_stamp[y][x] = -1;
        end
      for (int region = 0; region < 2; region++)
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 16; x++) begin
            coarse_latent[region][y][x] = '0;
            coarse_known[region][y][x] = 0;
            coarse_stamp[region][y][x] = -1;
          end
      load_grid = GRID_NONE;
      load_beat = 0;
      last_beat_edge = -1;
      waiting_grids.delete();
      waiting_serials.delete();
      deferred.delete();
      resolved.delete();
      clear_statistics();
    endfunction

    // Reset drops the armed load. Anything written after the last quiet edge
    // may have been lost or caught in a read-modify-write, so it becomes unknown.
    function void apply_reset(longint quiet_edge);
      for (int set = 0; set < 2; set++) begin
        for (int row = 0; row < 64; row++)
          if (weight_stamp[set][row] > quiet_edge)
            weight_known[set][row] = '0;
        for (int index = 0; index < 72; index++)
          if (bias_stamp[set][index] > quiet_edge)
            bias_known[set][index] = 0;
        for (int layer = 0; layer < 3; layer++)
          if (shift_stamp[set][layer] > quiet_edge)
            shift_known[set][layer] = 0;
      end
      for (int y = 0; y < 32; y++)
        for (int x = 0; x < 32; x++)
          if (fine_stamp[y][x] > quiet_edge)
            fine_known[y][x] = 0;
      for (int region = 0; region < 2; region++)
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 16; x++)
            if (coarse_stamp[region][y][x] > quiet_edge)
              coarse_known[region][y][x] = 0;
      load_grid = GRID_NONE;
      load_beat = 0;
      waiting_grids.delete();
      waiting_serials.delete();
      deferred.delete();
      resolved.delete();
    endfunction

    function bit load_armed();
      return load_grid != GRID_NONE;
    endfunction

    // A load that took its last beat at this edge still counts as under load,
    // because a texel or load taken at that edge was not held until the write.
    function bit grid_finishing(int grid, longint taken_edge);
      return last_beat_edge == taken_edge && last_beat_grid == grid;
    endfunction

    function bit grid_read(int grid, texel_t texel);
      return grid == GRID_FINE || grid == GRID_COARSE0 + int'(texel.region);
    endfunction

    // Serial of the last load ahead of the texel on a grid that it reads, or 0.
    function int blocking_load(texel_t texel);
      int serial;
      serial = 0;
      if (load_grid != GRID_NONE && grid_read(load_grid, texel))
        serial = load_serial;
      for (int i = 0; i < waiting_grids.size(); i++)
        if (grid_read(waiting_grids[i], texel))
          serial = waiting_serials[i];
      return serial;
    endfunction

    function void defer_texel(texel_t texel, int id, int serial);
      deferred_t entry;
      entry.id = id;
      entry.wait_serial = serial;
      entry.texel = texel;
      for (int row = 0; row < 64; row++) begin
        entry.rows[row] = weight_row[texel.set][row];
        entry.rows_known[row] = weight_known[texel.set][row];
      end
      for (int index = 0; index < 72; index++) begin
        entry.biases[index] = bias[texel.set][index];
        entry.biases_known[index] = bias_known[texel.set][index];
      end
      for (int layer = 0; layer < 3; layer++) begin
        entry.shifts[layer] = shift[texel.set][layer];
        entry.shifts_known[layer] = shift_known[texel.set][layer];
      end
      deferred.push_back(entry);
    endfunction

    function void swap_network(inout deferred_t entry);
      bit set;
      bit [255:0] row_value;
      bit [3:0] row_known;
      bit [11:0] bias_value;
      bit bias_flag;
      bit [4:0] shift_value;
      bit shift_flag;
      set = entry.texel.set;
      for (int row = 0; row < 64; row++) begin
        row_value = weight_row[set][row];
        row_known = weight_known[set][row];
        weight_row[set][row] = entry.rows[row];
        weight_known[set][row] = entry.rows_known[row];
        entry.rows[row] = row_value;
        entry.rows_known[row] = row_known;
      end
      for (int index = 0; index < 72; index++) begin
        bias_value = bias[set][index];
        bias_flag = bias_known[set][index];
        bias[set][index] = entry.biases[index];
        bias_known[set][index] = entry.biases_known[index];
        entry.biases[index] = bias_value;
        entry.biases_known[index] = bias_flag;
      end
      for (int layer = 0; layer < 3; layer++) begin
        shift_value = shift[set][layer];
        shift_flag = shift_known[set][layer];
        shift[set][layer] = entry.shifts[layer];
        shift_known[set][layer] = entry.shifts_known[layer];
        entry.shifts[layer] = shift_value;
        entry.shifts_known[layer] = shift_flag;
      end
    endfunction

    function void resolve_deferred(int serial);
      deferred_t entry;
      resolved_t done;
      bit overflow;
      for (int i = 0; i < deferred.size(); i++) begin
        if (deferred[i].wait_serial == serial) begin
          entry = deferred[i];
          swap_network(entry);
          done.id = entry.id;
          done.known = texel_result(entry.texel, done.result, overflow);
          swap_network(entry);
          resolved.push_back(done);
          deferred.delete(i);
          i--;
        end
      end
    endfunction

    // Fill beat taken at taken_edge. Returns an error text or "".
    function string apply_fill(bit [127:0] data, longint taken_edge);
      int x;
      int y;
      if (load_grid == GRID_NONE)
        return "fill beat accepted with no load armed";
      if (load_grid == GRID_FINE) begin
        y = load_beat / 16;
        x = 2 * (load_beat % 16);
        fine_latent[y][x] = data[63:0];
        fine_latent[y][x + 1] = data[127:64];
        fine_known[y][x] = 1;
        fine_known[y][x + 1] = 1;
        fine_stamp[y][x] = taken_edge;
        fine_stamp[y][x + 1] = taken_edge;
      end else begin
        y = load_beat / 8;
        x = 2 * (load_beat % 8);
        coarse_latent[load_grid - 1][y][x] = data[63:0];
        coarse_latent[load_grid - 1][y][x + 1] = data[127:64];
        coarse_known[load_grid - 1][y][x] = 1;
        coarse_known[load_grid - 1][y][x + 1] = 1;
        coarse_stamp[load_grid - 1][y][x] = taken_edge;
        coarse_stamp[load_grid - 1][y][x + 1] = taken_edge;
      end
      load_beat++;
      if (load_beat == load_beats(load_grid)) begin
        last_beat_edge = taken_edge;
        last_beat_grid = load_grid;
        load_grid = GRID_NONE;
        load_beat = 0;
        resolve_deferred(load_serial);
        if (waiting_grids.size() > 0) begin
          load_grid = waiting_grids.pop_front();
          load_serial = waiting_serials.pop_front();
        end
      end
      return "";
    endfunction

    function void apply_weight(bit [95:0] packet, longint taken_edge);
      bit set;
      int row;
      int quarter;
      set = packet[2];
      row = int'(packet[8:3]);
      quarter = int'(packet[10:9]);
      weight_row[set][row][64*quarter +: 64] = packet[74:11];
      weight_known[set][row][quarter] = 1;
      weight_stamp[set][row] = taken_edge;
    endfunction

    function void apply_config(bit [95:0] packet, longint taken_edge);
      bit set;
      int index;
      set = packet[2];
      index = int'(packet[9:3]);
      if (index < INDEX_SHIFT1) begin
        bias[set][index] = packet[21:10];
        bias_known[set][index] = 1;
        bias_stamp[set][index] = taken_edge;
      end else if (index <= INDEX_LAST) begin
        shift[set][index - INDEX_SHIFT1] = packet[14:10];
        shift_known[set][index - INDEX_SHIFT1] = 1;
        shift_stamp[set][index - INDEX_SHIFT1] = taken_edge;
      end
    endfunction

    // Request taken at taken_edge, after any fill beat of that edge. Returns an
    // error text or "". A texel gives its serial, tag and expected result; a
    // deferred one gets its result later through resolved.
    function string apply_request(bit [95:0] packet, longint taken_edge, output bit is_texel,
                                            output int id, output bit [9:0] tag, output bit [63:0] result,
                                            output bit known, output bit late);
      texel_t texel;
      int grid;
      int serial;
      bit overflow;
      string problem;
      is_texel = 0;
      id = 0;
      tag = '0;
      result = '0;
      known = 0;
      late = 0;
      problem = "";
      case (int'(packet[1:0]))
        KIND_TEXEL: begin
          texel = texel_fields(packet);
          is_texel = 1;
          id = texel_serial;
          texel_serial++;
          tag = texel.tag;
          serial = blocking_load(texel);
          if (grid_finishing(GRID_FINE, taken_edge) || grid_finishing(GRID_COARSE0 + texel.region, taken_edge))
            problem = "texel taken at the edge of the last beat of a load of its grid";
          if (serial != 0) begin
            problem = $sformatf("texel of region %0d taken while a load of a grid that it reads is armed or waiting",
                                texel.region);
            late = 1;
            defer_texel(texel, id, serial);
          end else begin
            known = texel_result(texel, result, overflow);
            if (overflow)
              problem = "model accumulator left 24 bits";
          end
        end
        KIND_WEIGHT:
          apply_weight(packet, taken_edge);
        KIND_CONFIG:
          apply_config(packet, taken_edge);
        default: begin
          grid = int'(packet[3:2]);
          if (grid != GRID_NONE) begin
            if (last_beat_edge == taken_edge)
              problem = "latent load taken at the edge of the earlier load's last beat";
            if (load_grid != GRID_NONE) begin
              problem = "latent load taken while an earlier load is armed";
              waiting_grids.push_back(grid);
              waiting_serials.push_back(next_load_serial);
            end else begin
              load_grid = grid;
              load_serial = next_load_serial;
              load_beat = 0;
            end
            next_load_serial++;
          end
        end
      endcase
      return problem;
    endfunction

  endclass

  // RANDOM NUMBERS
  // A private generator keeps runs repeatable across simulators.
  class ntd_random;

    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function void seed(longint value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0)
        random_state = 1;
    endfunction

    function bit [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] random32();
      bit [63:0] value;
      value = random64();
      return value[63:32];
    endfunction

    // Uniform in 0 to limit-1.
    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit random_percent(int percent);
      return random_below(100) < percent;
    endfunction

    function bit [95:0] random96();
      return {random32(), random64()};
    endfunction

    function bit [127:0] random128();
      return {random64(), random64()};
    endfunction

  endclass

endpackage
