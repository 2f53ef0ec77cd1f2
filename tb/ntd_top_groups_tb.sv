`timescale 1ns/1ps

module ntd_top_groups_tb;

  import ntd_model_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [95:0]  req_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic [9:0]   res_tag;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ntd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BOUNDS
  localparam int LONE_LIMIT = 128;
  localparam int GROUP_LIMIT = 164;
  localparam int GROUP_LARGEST = 12;
  localparam int PAIR_SPACING = 4;
  localparam int IDLE_CYCLES = 150;
  localparam int STALL_LIMIT = 1000;
  localparam longint EDGE_LIMIT = 30000;
  localparam int ERROR_LIMIT = 30;

  // RUN SETTINGS
  longint seed = 1;
  real period_ns = 0.709;
  string bench_fault = "";
  int lone_limit = LONE_LIMIT;
  int group_limit = GROUP_LIMIT;
  int pair_limit = GROUP_LIMIT;
  longint edge_limit = EDGE_LIMIT;
  bit settings_done = 0;
  ntd_model model;
  ntd_random rng;

  // CLOCK
  // Both halves are whole picoseconds and add up to the period.
  initial begin
    int period_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fault=%s", bench_fault));

    // Each cut is one cycle more than the margin measured on the unchanged
    // design, so that the worst case of that check misses.
    if (bench_fault == "lone_short")
      lone_limit = LONE_LIMIT - 9;
    if (bench_fault == "group_short")
      group_limit = GROUP_LIMIT - 1;
    if (bench_fault == "pair_short")
      pair_limit = GROUP_LIMIT - 40;
    if (bench_fault == "edge_short")
      edge_limit = EDGE_LIMIT / 4;

    period_ps = int'(period_ns * 1000.0);
    model = new();
    rng = new();
    rng.seed(seed);
    settings_done = 1;
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // CHECK STATE
  typedef struct {
    int index;
    bit [9:0] tag;
    bit [63:0] data;
    bit known;
  } expected_t;

  expected_t expected_queue[$];
  longint accept_edge[int];
  longint result_edge[int];
  bit tag_returned[int];
  longint edge_now = 0;
  int misses = 0;
  int stall_cycles = 0;
  int texels_taken = 0;
  int results_taken = 0;
  int results_nonzero = 0;
  int miss_kinds[string];

  // STIMULUS
  bit [95:0] request_queue[$];
  bit [127:0] fill_queue[$];
  bit request_taken = 0;
  bit fill_taken = 0;
  bit [9:0] next_tag = 0;
  int fault_texel = -1;

  // RECORDS
  int group_first[GROUP_LARGEST + 1][2];
  int group_last[GROUP_LARGEST + 1][2];
  int group_span[GROUP_LARGEST + 1][2];
  int groups_done = 0;

  // Misses are counted by their text up to the first digit.
  function automatic void miss(string text);
    int cut;
    misses++;
    cut = text.len();
    for (int i = text.len() - 1; i >= 0; i--)
      if (text[i] >= "0" && text[i] <= "9")
        cut = i;
    miss_kinds[text.substr(0, cut - 1)]++;
    if (misses <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edge_now + 1, text);
  endfunction

`include "ntd_top_tb_model_check.svh"

  // TABLE AND VERDICT
  task automatic finish_run();
    int worst;
    $display("first result of a group into an idle block, cycles from its request (last result in brackets)");
    $display("  texels        set 0        set 1");
    worst = 0;
    for (int size = 1; size <= GROUP_LARGEST; size++) begin
      $display("  %6d  %5s (%3s)  %5s (%3s)", size,
               cycles_text(group_first[size][0]), cycles_text(group_last[size][0]),
               cycles_text(group_first[size][1]), cycles_text(group_last[size][1]));
      for (int set = 0; set < 2; set++)
        if (size > 1 && group_first[size][set] > worst)
          worst = group_first[size][set];
    end
    $display("%0d texels, %0d results, %0d with a nonzero channel, %0d edges", texels_taken, results_taken,
             results_nonzero, edge_now);
    if (groups_done == 2 * GROUP_LARGEST)
      $display("FIGURE group_first_result_max_cycles %0d", worst);
    misses += model_check_errors;
    if (misses > 0) begin
      foreach (miss_kinds[kind])
        $display("%6d x %s", miss_kinds[kind], kind);
      $display("%0d misses", misses);
      $display("BENCH FAIL");
      $error("%0d misses", misses);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic string cycles_text(int cycles);
    return (cycles < 0) ? "-" : $sformatf("%0d", cycles);
  endfunction

  task automatic fatal(string text);
    miss(text);
    finish_run();
  endtask

  // DRIVERS
  // Inputs change a fifth of a period after the edge. Idle data is junk.
  task automatic drive_inputs();
    if (!(req_valid && !request_taken)) begin
      req_valid = 1'b0;
      req_data = rng.random96();
      if (request_queue.size() > 0) begin
        req_data = request_queue.pop_front();
        req_valid = 1'b1;
      end
    end
    if (!(fill_valid && !fill_taken)) begin
      fill_valid = 1'b0;
      fill_data = rng.random128();
      if (fill_queue.size() > 0) begin
        fill_data = fill_queue.pop_front();
        fill_valid = 1'b1;
      end
    end
    request_taken = 0;
    fill_taken = 0;
  endtask

  // RESULT CHECK
  // A result whose tag is outstanding further back left out of order; one
  // whose tag came back before is a second copy. Any other wrong tag is
  // charged to the head, so one fault does not shift every later result.
  function automatic void take_result(longint e);
    expected_t head;
    int position;
    results_taken++;
    if (res_data != '0)
      results_nonzero++;
    if (expected_queue.size() == 0) begin
      miss($sformatf("result with no texel outstanding, tag %h", res_tag));
      return;
    end
    head = expected_queue[0];
    if (res_tag != head.tag) begin
      position = -1;
      for (int i = 1; i < expected_queue.size(); i++)
        if (expected_queue[i].tag == res_tag && position < 0)
          position = i;
      if (position > 0) begin
        miss($sformatf("result out of order, tag %h %0d results ahead of its turn, expected tag %h", res_tag,
                       position, head.tag));
        head = expected_queue[position];
        expected_queue.delete(position);
      end else if (tag_returned.exists(int'(res_tag))) begin
        miss($sformatf("result returned a second time, tag %h, expected tag %h", res_tag, head.tag));
        return;
      end else begin
        miss($sformatf("result with the wrong tag, %h, expected %h", res_tag, head.tag));
        void'(expected_queue.pop_front());
      end
    end else begin
      void'(expected_queue.pop_front());
    end
    if (!head.known)
      miss($sformatf("texel read contents that were never loaded, tag %h", head.tag));
    else if (res_data != head.data)
      miss($sformatf("result with the wrong data, tag %h, data %h, expected %h", head.tag, res_data, head.data));
    tag_returned[int'(head.tag)] = 1;
    result_edge[head.index] = e;
  endfunction

  function automatic void take_request(longint e);
    bit is_texel;
    int id;
    bit [9:0] tag;
    bit [63:0] result;
    bit known;
    bit late;
    string problem;
    bit [95:0] packet;
    expected_t entry;
    packet = req_data;
    if (bench_fault == "unarmed" && packet[1:0] == 2'(KIND_LOAD) && packet[3:2] == 2'(GRID_COARSE1))
      packet[3:2] = 2'(GRID_NONE);
    problem = model.apply_request(packet, e, is_texel, id, tag, result, known, late);
    if (problem != "")
      miss(problem);
    if (!is_texel)
      return;
    entry.index = texels_taken;
    entry.tag = tag;
    entry.data = result;
    entry.known = known && !late;
    accept_edge[texels_taken] = e;
    texels_taken++;

    // bench faults on the fourth and fifth texels of the group of five of set 1
    if (texels_taken == fault_texel - 1 && bench_fault == "repeated") begin
      tag_returned[int'(tag)] = 1;
      return;
    end
    if (texels_taken == fault_texel) begin
      if (bench_fault == "wrong_data")
        entry.data[0] = !entry.data[0];
      if (bench_fault == "wrong_tag")
        entry.tag = entry.tag ^ 10'h200;
      if (bench_fault == "forgotten")
        return;
    end
    expected_queue.push_back(entry);
    if (texels_taken == fault_texel && bench_fault == "phantom") begin
      entry.index = -1;
      entry.tag = 10'h3FF;
      expected_queue.push_back(entry);
    end
    if (texels_taken == fault_texel && bench_fault == "swapped") begin
      entry = expected_queue[expected_queue.size() - 2];
      expected_queue[expected_queue.size() - 2] = expected_queue[expected_queue.size() - 1];
      expected_queue[expected_queue.size() - 1] = entry;
    end
  endfunction

  // EDGE CHECKS
  // Runs just before each rising edge with the values that the edge samples.
  task automatic check_edge();
    longint e;
    bit request_transfer;
    bit fill_transfer;
    bit result_transfer;
    string problem;
    e = edge_now + 1;
    if (rst_n !== 1'b1)
      return;
    request_transfer = req_valid && req_ready === 1'b1;
    fill_transfer = fill_valid && fill_ready === 1'b1;
    result_transfer = res_valid === 1'b1 && res_ready;

    if (result_transfer)
      take_result(e);

    if (fill_transfer) begin
      problem = model.apply_fill(fill_data, e);
      if (problem != "")
        miss(problem);
      fill_taken = 1;
    end

    if (request_transfer) begin
      take_request(e);
      request_taken = 1;
    end

    // watchdog
    if (request_transfer || fill_transfer || result_transfer)
      stall_cycles = 0;
    else if (req_valid || (fill_valid && model.load_armed()) || expected_queue.size() > 0)
      stall_cycles++;
    if (stall_cycles > STALL_LIMIT)
      fatal($sformatf("no transfer for %0d cycles: req_valid %b req_ready %b, %0d results outstanding", STALL_LIMIT,
                      req_valid, req_ready, expected_queue.size()));
  endtask

  initial begin
    wait (settings_done);
    forever begin
      @(posedge clk);
      edge_now++;
      #(0.2 * period_ns);
      drive_inputs();
      #(0.6 * period_ns);
      check_edge();
      if (edge_now >= edge_limit)
        fatal($sformatf("run did not finish within %0d edges", edge_limit));
    end
  end

  // STIMULUS HELPERS
  function automatic void send_texel(bit set);
    texel_t texel;
    texel.tag = next_tag;
    texel.set = set;
    texel.x = 12'(rng.random32());
    texel.y = 12'(rng.random32());
    texel.frame = 8'(rng.random32());
    texel.fu = 13'(rng.random32());
    texel.fv = 13'(rng.random32());
    texel.cu = 12'(rng.random32());
    texel.cv = 12'(rng.random32());
    texel.region = 1'(rng.random_below(2));
    next_tag++;
    request_queue.push_back(texel_packet(texel));
  endfunction

  // The upper seven bits of a shift value are ignored, so they carry junk.
  function automatic void send_network(bit set);
    for (int row = 0; row < 64; row++)
      for (int quarter = 0; quarter < 4; quarter++)
        request_queue.push_back(weight_packet(set, row, quarter, rng.random64(), rng.random96()));
    for (int index = 0; index < 72; index++)
      request_queue.push_back(config_packet(set, index, 12'(rng.random_range(-256, 255)), rng.random96()));
    request_queue.push_back(config_packet(set, INDEX_SHIFT1, {7'(rng.random32()), 5'(rng.random_range(9, 10))},
                                          rng.random96()));
    request_queue.push_back(config_packet(set, INDEX_SHIFT1 + 1, {7'(rng.random32()), 5'(rng.random_range(8, 9))},
                                          rng.random96()));
    request_queue.push_back(config_packet(set, INDEX_SHIFT1 + 2, {7'(rng.random32()), 5'(rng.random_range(7, 8))},
                                          rng.random96()));
  endfunction

  function automatic void send_load(int grid);
    request_queue.push_back(load_packet(grid, rng.random96()));
    for (int b = 0; b < load_beats(grid); b++)
      fill_queue.push_back(rng.random128());
  endfunction

  // WAITING
  task automatic wait_drained();
    while (request_queue.size() > 0 || (req_valid && !request_taken) || fill_queue.size() > 0 ||
           (fill_valid && !fill_taken) || model.load_armed() || expected_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_drained();
    repeat (IDLE_CYCLES) @(posedge clk);
  endtask

  // BLOCK SET-UP
  task automatic setup_block();
    repeat (6) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    send_load(GRID_FINE);
    send_network(0);
    send_network(1);
    wait_drained();
    send_load(GRID_COARSE0);
    wait_drained();
    send_load(GRID_COARSE1);
    wait_drained();
  endtask

  // GROUPS
  // Texels of one set offered back to back into an idle block. The first
  // result of a lone texel and of a larger group have separate bounds.
  task automatic run_group(int size, bit set);
    int first;
    int limit;
    wait_idle();
    first = texels_taken;
    if (size == 5 && set)
      fault_texel = first + 5;
    for (int i = 0; i < size; i++)
      send_texel(set);
    wait_drained();
    limit = (size == 1) ? lone_limit : group_limit;
    if (!result_edge.exists(first) || !result_edge.exists(first + size - 1)) begin
      miss($sformatf("group without all its results, %0d texels of set %0d", size, set));
      return;
    end
    group_first[size][set] = int'(result_edge[first] - accept_edge[first]);
    group_last[size][set] = int'(result_edge[first + size - 1] - accept_edge[first + size - 1]);
    group_span[size][set] = int'(accept_edge[first + size - 1] - accept_edge[first]);
    groups_done++;
    $display("group of %0d of set %0d: taken over %0d cycles, first result %0d cycles, last %0d", size, set,
             group_span[size][set], group_first[size][set], group_last[size][set]);
    if (group_first[size][set] > limit)
      miss($sformatf("first result of a group late, %0d texels of set %0d, %0d cycles, above %0d", size, set,
                     group_first[size][set], limit));
  endtask

  // PAIRS
  // A request offered while req_ready is low waits a cycle at the port
  // before it can be taken, so the second texel is offered for the second
  // edge after the first is taken, to be taken at the fourth. The spacing
  // is checked, since a back-to-back pair is taken three cycles apart.
  task automatic run_pair(bit first_set, bit second_set);
    int first;
    int spacing;
    int latency;
    wait_idle();
    first = texels_taken;
    send_texel(first_set);
    while (texels_taken == first)
      @(posedge clk);
    @(posedge clk);
    if (bench_fault == "pair_late")
      @(posedge clk);
    send_texel(second_set);
    wait_drained();
    if (!result_edge.exists(first) || !result_edge.exists(first + 1)) begin
      miss($sformatf("pair without both results, sets %0d and %0d", first_set, second_set));
      return;
    end
    spacing = int'(accept_edge[first + 1] - accept_edge[first]);
    latency = int'(result_edge[first] - accept_edge[first]);
    $display("pair of sets %0d and %0d: taken %0d cycles apart, first result %0d cycles, second %0d", first_set,
             second_set, spacing, latency, result_edge[first + 1] - accept_edge[first + 1]);
    if (spacing != PAIR_SPACING)
      miss($sformatf("pair taken at the wrong spacing, sets %0d and %0d, %0d cycles apart, not %0d", first_set,
                     second_set, spacing, PAIR_SPACING));
    if (latency > pair_limit)
      miss($sformatf("first result of a pair late, sets %0d and %0d, %0d cycles, above %0d", first_set, second_set,
                     latency, pair_limit));
  endtask

  // SEQUENCE
  // Odd seeds take set 0 first at each size, even seeds set 1.
  initial begin
    bit first_set;
    wait (settings_done);
    model_self_check();
    for (int size = 0; size <= GROUP_LARGEST; size++)
      for (int set = 0; set < 2; set++) begin
        group_first[size][set] = -1;
        group_last[size][set] = -1;
        group_span[size][set] = -1;
      end
    setup_block();
    first_set = !seed[0];
    for (int size = 1; size <= GROUP_LARGEST; size++) begin
      run_group(size, first_set);
      run_group(size, !first_set);
    end
    for (int pair = 0; pair < 4; pair++)
      run_pair(1'(pair / 2) ^ first_set, 1'(pair % 2) ^ first_set);
    wait_idle();
    finish_run();
  end

endmodule
