`timescale 1ns/1ps

module ntd_top_tb;

  import ntd_model_pkg::*;

  // PORTS
  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [95:0] req_data;
  logic fill_valid;
  logic fill_ready;
  logic [127:0] fill_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic [9:0] res_tag;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ntd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  longint seed = 1;
  real period_ns = 0.709;
  real high_ns;
  real low_ns;
  real drive_ns;
  real sample_ns;
  bit settings_done = 0;
  bit trace = 0;
  logic [3:0] traced_handshake;
  ntd_model model;
  ntd_random rng;

  localparam longint EDGE_LIMIT = 60000;
  localparam int STALL_LIMIT = 2000;
  localparam int QUIET_CYCLES = 64;
  localparam int ERROR_LIMIT = 30;
  localparam int INTERVAL_SKIP = 48;
  localparam int INTERVAL_WINDOW = 240;
  localparam int LOAD_WAIT_LIMIT = 8;
  localparam int BURST_LATENCY_LIMIT = 164;
  localparam int LONE_LATENCY_LIMIT = 128;
  localparam int READY_AFTER_HIGH = 5;
  localparam int FILL_READY_AFTER_LOAD = 3;

  // CLOCK
  // Both halves are whole picoseconds and add up to the period.
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fault=%s", bench_fault));
    trace = $test$plusargs("trace");
    period_ps = int'(period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_ns = real'(period_ps / 5) / 1000.0;
    sample_ns = real'((period_ps * 9) / 10 - period_ps / 5) / 1000.0;
    model = new();
    rng = new();
    rng.seed(seed);
    settings_done = 1;
    clk = 0;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // CHECK STATE
  typedef struct {
    int id;
    bit [9:0] tag;
    bit [63:0] data;
    bit known;
    bit late;
    longint accept_edge;
  } expected_t;

  expected_t expected_queue[$];

  longint edge_now = 0;
  int error_count = 0;
  bit [7:0] reset_samples = '1;
  bit reset_acted = 0;
  bit in_reset = 0;
  int reset_count = 0;
  longint quiet_edge = -1;
  longint last_request_edge = 0;
  longint last_fill_edge = -1000;
  longint first_ready_edge = -1;
  bit waiting_first_ready = 0;
  bit first_ready_taken = 0;
  int stall_cycles = 0;
  int load_wait = 0;
  int load_wait_worst = 0;
  longint low_edge = 0;
  longint high_edge = 0;
  int late_requests = 0;
  int late_beats = 0;
  int late_results = 0;
  longint load_accept_edge = -10;
  bit ready_after_reset = 0;
  bit watching_result = 0;
  bit watched_lone = 0;
  int watched_id;
  longint watched_edge;
  string bench_fault = "";

  bit result_held = 0;
  bit [63:0] held_data;
  bit [9:0] held_tag;

  // TRANSFER RECORDS
  longint result_edges[$];
  longint result_latencies[$];
  longint accept_edges[$];
  bit [63:0] accepted_results[$];
  longint fill_edges[$];
  int results_checked = 0;
  int results_unknown = 0;
  int texels_accepted = 0;
  int requests_accepted = 0;
  int beats_accepted = 0;
  int texels_during_load = 0;
  int texels_while_stalled = 0;
  int texels_sent = 0;

  // STIMULUS QUEUES
  bit [95:0] request_queue[$];
  bit [127:0] fill_queue[$];
  int request_gap_percent = 0;
  int fill_gap_percent = 0;
  int ready_percent = 100;
  bit ready_hold_low = 0;
  bit request_pause = 0;
  bit request_taken = 0;
  bit fill_taken = 0;
  bit [9:0] next_tag = 0;
  bit flush_on_reset = 0;

  // ERRORS
  int error_kinds[string];

  // Errors are counted by their text up to the first digit.
  function automatic string error_kind(string text);
    for (int i = 0; i < text.len(); i++)
      if (text[i] >= "0" && text[i] <= "9")
        return text.substr(0, i - 1);
    return text;
  endfunction

  function automatic void fail(string text);
    error_count++;
    error_kinds[error_kind(text)]++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edge_now + 1, text);
  endfunction

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  task automatic finish_run();
    $display("%s: %0d results checked, %0d with unknown contents, %0d texels, %0d requests, %0d beats, %0d resets, %0d edges",
             test_name, results_checked, results_unknown, texels_accepted, requests_accepted, beats_accepted,
             reset_count, edge_now);
    $display("%s: longest wait of a latent load with none armed %0d cycles", test_name, load_wait_worst);
    if (model_check_errors > 0)
      error_count += model_check_errors;
    if (error_count > 0) begin
      foreach (error_kinds[kind])
        $display("%6d x %s", error_kinds[kind], kind);
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

`include "ntd_top_tb_model_check.svh"

  // DRIVERS
  // Inputs change a fifth of a period after the edge, never near it.
  task automatic drive_inputs();
    if (!(req_valid && !request_taken)) begin
      req_valid = 0;
      req_data = rng.random96();
      if (!request_pause && request_queue.size() > 0 && !rng.random_percent(request_gap_percent)) begin
        req_data = request_queue.pop_front();
        req_valid = 1;
      end
    end
    if (!(fill_valid && !fill_taken)) begin
      fill_valid = 0;
      fill_data = rng.random128();
      if (fill_queue.size() > 0 && !rng.random_percent(fill_gap_percent)) begin
        fill_data = fill_queue.pop_front();
        fill_valid = 1;
      end
    end
    res_ready = ready_after_reset || (!ready_hold_low && rng.random_percent(ready_percent));
    request_taken = 0;
    fill_taken = 0;
  endtask

  // EDGE CHECKS
  // Runs just before each rising edge with the inputs and outputs that the
  // edge will sample. Reset reaches the logic four edges after rst_n is first
  // sampled low, and the handshake outputs stay low one edge longer.
  task automatic check_edge();
    longint e;
    bit reset_applied;
    bit outputs_low;
    bit req_transfer;
    bit fill_transfer;
    bit res_transfer;
    bit progress;
    expected_t head;
    string problem;
    bit is_texel;
    int id;
    bit [9:0] tag;
    bit [63:0] result;
    bit known;
    bit late;
    resolved_t done;

    e = edge_now + 1;
    if (trace && {req_ready, fill_ready, res_valid, rst_n} != traced_handshake)
      $display("edge %0d: rst_n %b req_ready %b fill_ready %b res_valid %b", e, rst_n, req_ready, fill_ready,
               res_valid);
    traced_handshake = {req_ready, fill_ready, res_valid, rst_n};
    reset_samples = {reset_samples[6:0], rst_n};
    if (!reset_samples[0] && reset_samples[1]) begin
      low_edge = e;
      late_requests = 0;
      late_beats = 0;
      late_results = 0;
    end
    if (reset_samples[0] && !reset_samples[1])
      high_edge = e;
    reset_applied = !reset_samples[4];
    outputs_low = !reset_samples[4] || !reset_samples[5];
    if (reset_applied)
      reset_acted = 1;
    if (!reset_acted)
      return;

    if (outputs_low && (req_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("handshake output high during reset: req_ready %b fill_ready %b res_valid %b", req_ready,
                     fill_ready, res_valid));
    if ($isunknown({req_ready, fill_ready, res_valid}))
      fail("handshake output unknown after reset");

    if (reset_applied) begin
      load_wait = 0;
      if (!in_reset) begin
        if (reset_count > 0)
          $display("reset: rst_n sampled low from edge %0d, applied at %0d, taken in between: %0d requests, %0d beats, %0d results",
                   low_edge, e, late_requests, late_beats, late_results);
        model.apply_reset(quiet_edge);
        expected_queue.delete();
        reset_count++;
        if (flush_on_reset) begin
          request_queue.delete();
          fill_queue.delete();
          fill_valid = 0;
        end
      end
      in_reset = 1;
      result_held = 0;
      waiting_first_ready = 1;
      ready_after_reset = 1;
      watching_result = 0;
      load_accept_edge = -10;
      stall_cycles = 0;
      return;
    end
    in_reset = 0;

    req_transfer = req_valid && req_ready;
    fill_transfer = fill_valid && fill_ready;
    res_transfer = res_valid && res_ready;
    if (trace && (req_transfer || fill_transfer || res_transfer))
      $display("edge %0d:%s%s%s", e, req_transfer ? $sformatf(" request %h", req_data) : "",
               fill_transfer ? " beat" : "", res_transfer ? $sformatf(" result %h %h", res_tag, res_data) : "");

    // result port
    if (result_held && !(res_valid && res_data == held_data && res_tag == held_tag))
      fail($sformatf("result withdrawn or changed while waiting: valid %b tag %h data %h, held tag %h data %h",
                     res_valid, res_tag, res_data, held_tag, held_data));
    if (res_valid) begin
      if ($isunknown({res_tag, res_data}))
        fail("result tag or data unknown while res_valid is high");
      if (expected_queue.size() == 0)
        fail($sformatf("result tag %h with no texel outstanding", res_tag));
    end
    if (res_transfer && expected_queue.size() > 0) begin
      head = expected_queue.pop_front();
      if (head.late)
        fail($sformatf("result tag %h delivered before the load that it waits for finished", res_tag));
      if (res_tag != head.tag)
        fail($sformatf("result tag %h, expected %h", res_tag, head.tag));
      else if (head.known && res_data != head.data)
        fail($sformatf("result data %h for tag %h, expected %h", res_data, res_tag, head.data));
      if (head.known)
        results_checked++;
      else
        results_unknown++;
      result_edges.push_back(e);
      result_latencies.push_back(e - head.accept_edge);
      if (watching_result && head.id == watched_id) begin
        $display("reset: first texel after reset taken at edge %0d, result at %0d, %0d cycles, %s", watched_edge, e,
                 e - watched_edge, watched_lone ? "lone" : "with others behind it");
        watching_result = 0;
        ready_after_reset = 0;
      end
    end
    if (watching_result &&
        e - watched_edge > (watched_lone ? LONE_LATENCY_LIMIT - (bench_fault == "lone_short" ? 16 : 0) : BURST_LATENCY_LIMIT)) begin
      fail($sformatf("no result %0d cycles after the first texel after reset, taken at edge %0d", e - watched_edge,
                     watched_edge));
      watching_result = 0;
      ready_after_reset = 0;
    end
    result_held = res_valid && !res_ready;
    held_data = res_data;
    held_tag = res_tag;

    // fill port
    if (fill_ready && !model.load_armed())
      fail("fill_ready high with no load armed");
    if (fill_ready && (model.load_grid == GRID_COARSE0 || model.load_grid == GRID_COARSE1) && last_fill_edge == e - 1)
      fail("fill_ready high in the cycle after a coarse beat");
    if (e == load_accept_edge + (bench_fault == "fill_early" ? 2 : FILL_READY_AFTER_LOAD) && !outputs_low && !fill_ready)
      fail($sformatf("fill_ready low at edge %0d, after the load taken at edge %0d", e, load_accept_edge));
    if (fill_transfer) begin
      problem = model.apply_fill(fill_data, e);
      if (problem != "")
        fail(problem);
      last_fill_edge = e;
      fill_edges.push_back(e);
      beats_accepted++;
      fill_taken = 1;
      while (model.resolved.size() > 0) begin
        done = model.resolved.pop_front();
        foreach (expected_queue[i])
          if (expected_queue[i].id == done.id) begin
            expected_queue[i].data = done.result;
            expected_queue[i].known = done.known;
            expected_queue[i].late = 0;
          end
      end
    end

    // request port
    // req_ready is due five edges after rst_n is first sampled high, unless
    // rst_n has fallen again since.
    if (waiting_first_ready && !req_ready &&
        (bench_fault == "ready_early" ? reset_samples[5:0] == 6'b011111 : reset_samples[6:0] == 7'b0111111))
      fail($sformatf("req_ready low at edge %0d, %0d edges after rst_n was first sampled high at edge %0d", e,
                     READY_AFTER_HIGH, high_edge));
    if (waiting_first_ready && req_ready) begin
      waiting_first_ready = 0;
      first_ready_edge = e;
      first_ready_taken = req_valid;
      if (!req_valid || req_data[1:0] != 2'(KIND_TEXEL))
        ready_after_reset = 0;
      $display("reset: rst_n sampled high from edge %0d, req_ready first high at %0d, due at %0d, request waiting %0d",
               high_edge, e, high_edge + READY_AFTER_HIGH, req_valid);
    end
    // A load with none armed waits only for the texels ahead of it to read
    // the latent buffer.
    if (req_valid && req_data[1:0] == 2'(KIND_LOAD) && !req_transfer && !model.load_armed() && !waiting_first_ready) begin
      load_wait++;
      if (load_wait > load_wait_worst)
        load_wait_worst = load_wait;
      if (load_wait == LOAD_WAIT_LIMIT + 1)
        fail($sformatf("latent load waited over %0d cycles with no load armed", LOAD_WAIT_LIMIT));
    end else begin
      load_wait = 0;
    end
    late_requests += int'(req_transfer);
    late_beats += int'(fill_transfer);
    late_results += int'(res_transfer);
    if (req_transfer) begin
      if ($isunknown(req_data))
        fail("bench sent an unknown request");
      problem = model.apply_request(req_data, e, is_texel, id, tag, result, known, late);
      if (problem != "")
        fail(problem);
      if (is_texel && watching_result)
        watched_lone = 0;
      if (is_texel && ready_after_reset && e == first_ready_edge) begin
        watching_result = 1;
        watched_lone = 1;
        watched_id = id;
        watched_edge = e;
      end
      if (req_data[1:0] == 2'(KIND_LOAD) && model.load_armed())
        load_accept_edge = e;
      if (is_texel) begin
        expected_queue.push_back('{id: id, tag: tag, data: result, known: known, late: late, accept_edge: e});
        accept_edges.push_back(e);
        accepted_results.push_back(result);
        texels_accepted++;
        if (model.load_armed())
          texels_during_load++;
        if (!res_ready)
          texels_while_stalled++;
      end
      last_request_edge = e;
      requests_accepted++;
      request_taken = 1;
    end

    // quiet point
    if (expected_queue.size() == 0 && !model.load_armed() && e - last_request_edge >= QUIET_CYCLES &&
        e - last_fill_edge >= QUIET_CYCLES)
      quiet_edge = e;

    // watchdog
    progress = req_transfer || fill_transfer || res_transfer;
    if (!progress && (req_valid || expected_queue.size() > 0) && (res_ready || expected_queue.size() == 0))
      stall_cycles++;
    else if (progress)
      stall_cycles = 0;
    if (stall_cycles > STALL_LIMIT)
      fatal($sformatf("no progress for %0d cycles: req_valid %b req_ready %b, %0d results outstanding",
                      STALL_LIMIT, req_valid, req_ready, expected_queue.size()));
  endtask

  // The run that opens with the minimum reset starts with rst_n high and
  // drives its own opening reset.
  initial begin
    string name;
    name = "";
    void'($value$plusargs("test=%s", name));
    rst_n = (name == "reset_min");
    req_valid = 0;
    req_data = '0;
    fill_valid = 0;
    fill_data = '0;
    res_ready = 0;
    scan_en = 0;
    scan_in = '0;
    wait (settings_done);
    forever begin
      @(posedge clk);
      edge_now++;
      #(drive_ns);
      drive_inputs();
      #(sample_ns);
      check_edge();
      if (edge_now >= EDGE_LIMIT)
        fatal($sformatf("run did not finish within %0d edges", EDGE_LIMIT));
    end
  end

`include "ntd_top_tb_tests.svh"

  // RUN SELECTION
  initial begin
    wait (settings_done);
    model_self_check();
    model.clear_statistics();
    if (test_name == "reset_min")
      start_minimum_reset();
    else
      start_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reload": test_reload();
      "latents": test_latents();
      "alternate": test_alternate();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "shifts": test_shifts();
      "random": test_random();
      "model": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
