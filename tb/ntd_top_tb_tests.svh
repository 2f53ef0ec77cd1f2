  // TEST RECORDS
  function automatic void clear_records();
    result_edges.delete();
    result_latencies.delete();
    accept_edges.delete();
    accepted_results.delete();
    fill_edges.delete();
    texels_sent = 0;
    texels_during_load = 0;
    texels_while_stalled = 0;
  endfunction

  // STIMULUS HELPERS
  function automatic void send(bit [95:0] packet);
    request_queue.push_back(packet);
  endfunction

  function automatic texel_t random_texel(bit set, bit region);
    texel_t texel;
    texel.tag = '0;
    texel.set = set;
    texel.x = 12'(rng.random32());
    texel.y = 12'(rng.random32());
    texel.frame = 8'(rng.random32());
    texel.fu = 13'(rng.random32());
    texel.fv = 13'(rng.random32());
    texel.cu = 12'(rng.random32());
    texel.cv = 12'(rng.random32());
    texel.region = region;
    return texel;
  endfunction

  function automatic void send_texel(texel_t texel);
    texel.tag = next_tag;
    next_tag++;
    texels_sent++;
    send(texel_packet(texel));
  endfunction

  function automatic void aim_axis(int target, int last, bit [7:0] compare, output int whole,
                                   output bit [7:0] fraction);
    fraction = 8'(rng.random_below(256));
    whole = (compare < fraction) ? target - 1 : target;
    if (whole < 0) begin
      fraction = 8'(rng.random_below(int'(compare) + 1));
      whole = 0;
    end
    if (target == last && compare < 255 && rng.random_percent(50)) begin
      whole = last;
      fraction = 8'(rng.random_range(int'(compare) + 1, 255));
    end
  endfunction

  // A texel whose selection lands on the given fine and coarse latents.
  function automatic texel_t aimed_texel(bit set, bit region, int fine_x, int fine_y, int coarse_x, int coarse_y);
    texel_t texel;
    texel_view_t view;
    bit [7:0] hash;
    int whole;
    bit [7:0] fraction;
    texel = random_texel(set, region);
    hash = texel_hash(texel.x, texel.y, texel.frame);
    aim_axis(fine_x, 31, compare_u(hash), whole, fraction);
    texel.fu = {5'(whole), fraction};
    aim_axis(fine_y, 31, compare_v(hash), whole, fraction);
    texel.fv = {5'(whole), fraction};
    aim_axis(coarse_x, 15, compare_u(hash), whole, fraction);
    texel.cu = {4'(whole), fraction};
    aim_axis(coarse_y, 15, compare_v(hash), whole, fraction);
    texel.cv = {4'(whole), fraction};
    view = model.texel_view(texel);
    if (view.fine_x != fine_x || view.fine_y != fine_y || view.coarse_x != coarse_x || view.coarse_y != coarse_y)
      fail("bench aimed a texel at the wrong latent");
    return texel;
  endfunction

  function automatic void send_quarter(bit set, int row, int quarter);
    send(weight_packet(set, row, quarter, rng.random64(), rng.random96()));
  endfunction

  function automatic void send_weights(bit set);
    for (int row = 0; row < 64; row++)
      for (int quarter = 0; quarter < 4; quarter++)
        send_quarter(set, row, quarter);
  endfunction

  function automatic bit [11:0] random_bias(bit extreme);
    if (!extreme)
      return 12'(rng.random_range(-256, 255));
    case (rng.random_below(4))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'(rng.random_range(-2048, -1500));
      default: return 12'(rng.random_range(1500, 2047));
    endcase
  endfunction

  function automatic void send_biases(bit set, bit extreme);
    for (int index = 0; index < 72; index++)
      send(config_packet(set, index, random_bias(extreme), rng.random96()));
  endfunction

  // The upper seven bits of a shift value are ignored, so they carry junk.
  function automatic void send_shifts(bit set, int shift1, int shift2, int shift3);
    send(config_packet(set, INDEX_SHIFT1, {7'(rng.random32()), 5'(shift1)}, rng.random96()));
    send(config_packet(set, INDEX_SHIFT1 + 1, {7'(rng.random32()), 5'(shift2)}, rng.random96()));
    send(config_packet(set, INDEX_SHIFT1 + 2, {7'(rng.random32()), 5'(shift3)}, rng.random96()));
  endfunction

  function automatic void send_typical_shifts(bit set);
    send_shifts(set, rng.random_range(9, 10), rng.random_range(8, 9), rng.random_range(7, 8));
  endfunction

  function automatic void send_network(bit set);
    send_weights(set);
    send_biases(set, 0);
    send_typical_shifts(set);
  endfunction

  function automatic void send_load(int grid);
    send(load_packet(grid, rng.random96()));
    for (int b = 0; b < load_beats(grid); b++)
      fill_queue.push_back(rng.random128());
  endfunction

  // WAITING
  function automatic bit traffic_pending();
    return request_queue.size() > 0 || (req_valid && !request_taken) || fill_queue.size() > 0 ||
           (fill_valid && !fill_taken) || expected_queue.size() > 0 || model.load_armed();
  endfunction

  task automatic wait_drained();
    while (traffic_pending())
      @(posedge clk);
  endtask

  task automatic wait_quiet(int cycles);
    wait_drained();
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 || (req_valid && !request_taken))
      @(posedge clk);
  endtask

  task automatic wait_texels(int count);
    while (texels_accepted < count)
      @(posedge clk);
  endtask

  // BLOCK SET-UP
  task automatic start_reset();
    rst_n = 0;
    repeat (6) @(posedge clk);
    #(real'(rng.random_range(50, 850)) / 1000.0 * period_ns) rst_n = 1;
  endtask

  // Each load is sent once the one before it has taken its last beat.
  task automatic wait_load_done();
    while (fill_queue.size() > 0 || (fill_valid && !fill_taken) || model.load_armed())
      @(posedge clk);
  endtask

  task automatic setup_block(bit both_sets);
    send_load(GRID_FINE);
    send_network(0);
    if (both_sets)
      send_network(1);
    wait_load_done();
    send_load(GRID_COARSE0);
    wait_load_done();
    send_load(GRID_COARSE1);
    wait_drained();
  endtask

  // Re-sends whatever a reset may have corrupted, one load at a time.
  task automatic reload_unknown();
    bit fine_missing;
    bit coarse_missing[2];
    int rows;
    int settings;
    wait_load_done();
    rows = 0;
    settings = 0;
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < 64; row++)
        if (model.weight_known[set][row] != 4'b1111) begin
          for (int quarter = 0; quarter < 4; quarter++)
            send_quarter(1'(set), row, quarter);
          rows++;
        end
      for (int index = 0; index < 72; index++)
        if (!model.bias_known[set][index]) begin
          send(config_packet(1'(set), index, random_bias(0), rng.random96()));
          settings++;
        end
      if (!model.shift_known[set][0] || !model.shift_known[set][1] || !model.shift_known[set][2]) begin
        send_typical_shifts(1'(set));
        settings += 3;
      end
    end
    fine_missing = 0;
    coarse_missing[0] = 0;
    coarse_missing[1] = 0;
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        if (!model.fine_known[y][x])
          fine_missing = 1;
    for (int region = 0; region < 2; region++)
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          if (!model.coarse_known[region][y][x])
            coarse_missing[region] = 1;
    $display("reload after reset: %0d weight rows, %0d biases and shifts, fine %0d, coarse %0d %0d", rows, settings,
             fine_missing, coarse_missing[0], coarse_missing[1]);
    if (fine_missing) begin
      send_load(GRID_FINE);
      wait_load_done();
    end
    for (int region = 0; region < 2; region++)
      if (coarse_missing[region]) begin
        send_load(GRID_COARSE0 + region);
        wait_load_done();
      end
  endtask

  // MEASUREMENTS
  function automatic string interval_text(longint cycles, int count);
    longint hundredths;
    if (cycles % count == 0)
      return $sformatf("%0d", cycles / count);
    hundredths = (cycles * 100 + count - 1) / count;
    return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
  endfunction

  // Cycles per texel over whole waves, after the pipeline has filled.
  function automatic bit measure_interval(string label, output longint cycles, output int count);
    longint result_cycles;
    longint accept_cycles;
    count = INTERVAL_WINDOW;
    cycles = 0;
    if (result_edges.size() <= INTERVAL_SKIP + INTERVAL_WINDOW || accept_edges.size() <= INTERVAL_SKIP + INTERVAL_WINDOW) begin
      fail($sformatf("%s: too few texels to measure the interval", label));
      return 0;
    end
    result_cycles = result_edges[INTERVAL_SKIP + INTERVAL_WINDOW] - result_edges[INTERVAL_SKIP];
    accept_cycles = accept_edges[INTERVAL_SKIP + INTERVAL_WINDOW] - accept_edges[INTERVAL_SKIP];
    $display("%s: results %s cycles a texel, requests %s cycles a texel, over %0d texels", label,
             interval_text(result_cycles, INTERVAL_WINDOW), interval_text(accept_cycles, INTERVAL_WINDOW), INTERVAL_WINDOW);
    cycles = (result_cycles > accept_cycles) ? result_cycles : accept_cycles;
    if (cycles > 8 * INTERVAL_WINDOW)
      fail($sformatf("%s: %s cycles a texel, above 8", label, interval_text(cycles, INTERVAL_WINDOW)));
    return 1;
  endfunction

  function automatic void report_statistics();
    $display("model: %0d texels, hidden negative %0d saturated %0d, output high %0d low %0d, shift 0 %0d, shift 24+ %0d, half %0d, clamps fine %0d coarse %0d",
             model.count_texels, model.count_hidden_negative, model.count_hidden_saturated, model.count_output_high, model.count_output_low,
             model.count_zero_shift, model.count_large_shift, model.count_round_half, model.count_fine_clamp, model.count_coarse_clamp);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint cycles;
    int count;
    setup_block(1);

    // sustained texels of set 0
    clear_records();
    for (int i = 0; i < 312; i++)
      send_texel(random_texel(0, 1'(rng.random_below(2))));
    wait_drained();
    if (measure_interval("set 0 back to back", cycles, count))
      $display("FIGURE texel_interval_cycles %s", interval_text(cycles, count));

    // set 1 rewritten under set 0 texels
    for (int row = 0; row < 64; row++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        send_quarter(1, row, quarter);
      send_texel(random_texel(0, 1'(rng.random_below(2))));
    end
    send_biases(1, 0);
    send_typical_shifts(1);

    // both sets with a coarse reload
    ready_percent = 80;
    for (int i = 0; i < 48; i++)
      send_texel(random_texel(1'(i % 2), 1'(rng.random_below(2))));
    send_load(GRID_COARSE1);
    for (int i = 0; i < 24; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'b0));
    wait_load_done();
    for (int i = 0; i < 24; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
    wait_drained();
    report_statistics();
  endtask

  // LATENCY
  task automatic test_latency();
    longint latency;
    longint worst;
    int worst_slot;
    setup_block(1);
    wait_quiet(150);

    // lone texels into an idle block
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      clear_records();
      send_texel(random_texel(1'(i % 2), 1'(rng.random_below(2))));
      wait_drained();
      latency = result_latencies[0];
      $display("lone texel of set %0d: %0d cycles", i % 2, latency);
      if (latency > 128)
        fail($sformatf("lone texel took %0d cycles, above 128", latency));
      if (latency > worst)
        worst = latency;
      wait_quiet(150);
    end
    $display("FIGURE latency_cycles %0d", worst);

    // full waves into an idle block, alternating sets
    for (int burst = 0; burst < 4; burst++) begin
      clear_records();
      for (int i = 0; i < 12; i++)
        send_texel(random_texel(1'(burst % 2), 1'(rng.random_below(2))));
      wait_drained();
      worst = 0;
      worst_slot = 0;
      for (int i = 0; i < result_latencies.size(); i++)
        if (result_latencies[i] > worst) begin
          worst = result_latencies[i];
          worst_slot = i;
        end
      $display("full wave of set %0d: worst latency %0d cycles, texel %0d of 12 (first %0d, last %0d)", burst % 2, worst,
               worst_slot, result_latencies[0], result_latencies[result_latencies.size() - 1]);
      if (result_latencies[0] > BURST_LATENCY_LIMIT)
        fail($sformatf("first texel of a burst took %0d cycles, above %0d", result_latencies[0], BURST_LATENCY_LIMIT));
      wait_quiet(150 + 50 * burst);
    end
  endtask

  // RELOAD
  function automatic int texel_changes(int first, int count);
    int changes;
    changes = 0;
    for (int i = first + 1; i < first + count; i++)
      if (accepted_results[i] != accepted_results[i - 1])
        changes++;
    return changes;
  endfunction

  // The row of the given layer that carries the probe's largest input.
  function automatic int probe_row(texel_t probe, int layer);
    texel_view_t view;
    int best;
    int value;
    int row;
    model.peek(probe);
    view = model.texel_view(probe);
    best = -1;
    row = 0;
    for (int i = 0; i < 32; i++) begin
      case (layer)
        0: value = (i < 24) ? ((view.inputs[i] < 0) ? -view.inputs[i] : view.inputs[i]) : -1;
        1: value = model.hidden_first[i];
        default: value = model.hidden_second[i];
      endcase
      if (value > best) begin
        best = value;
        row = (layer == 0) ? i : (layer == 1) ? 24 + i : 56 + i / 4;
      end
    end
    return row;
  endfunction

  task automatic test_reload();
    texel_t probe;
    int rows[6];
    int first;
    int changes;
    int pairs;
    bit set;
    setup_block(0);

    // set 1 written while set 0 texels run
    clear_records();
    for (int row = 0; row < 64; row++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        send_quarter(1, row, quarter);
        if (quarter % 2 == 1)
          send_texel(random_texel(0, 1'(rng.random_below(2))));
      end
    end
    for (int index = 0; index < 72; index++) begin
      send(config_packet(1, index, random_bias(0), rng.random96()));
      if (index % 4 == 0)
        send_texel(random_texel(0, 1'(rng.random_below(2))));
    end
    send_typical_shifts(1);
    for (int i = 0; i < 32; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
    wait_drained();

    // texels between the quarter beats of one row
    // Each row is picked where the probe texel's input to it is large, so
    // that a beat has a fair chance to show in the result.
    changes = 0;
    pairs = 0;
    clear_records();
    for (int r = 0; r < 6; r++) begin
      set = 1'(r % 2);
      probe = random_texel(set, 1'(rng.random_below(2)));
      probe.fu[7:0] = 8'h7F;
      rows[r] = probe_row(probe, r % 3);
      first = texels_sent;
      send_texel(probe);
      for (int quarter = 0; quarter < 4; quarter++) begin
        send_quarter(set, rows[r], quarter);
        if (r >= 3)
          send_texel(random_texel(!set, 1'(rng.random_below(2))));
        send_texel(probe);
      end
      wait_drained();
      if (r >= 3) begin
        for (int i = 0; i < 4; i++)
          if (accepted_results[first + 2 * i + 2] != accepted_results[first + 2 * i])
            changes++;
      end else begin
        changes += texel_changes(first, 5);
      end
      pairs += 4;
    end
    $display("quarter beats: %0d of %0d beats changed the probe texel", changes, pairs);
    if (changes * 2 < pairs)
      fail("quarter-beat case no longer shows the beats in the results");

    // single-quarter updates
    clear_records();
    changes = 0;
    for (int i = 0; i < 8; i++) begin
      set = 1'(rng.random_below(2));
      probe = random_texel(set, 1'(rng.random_below(2)));
      first = texels_sent;
      send_texel(probe);
      send_quarter(set, rng.random_below(64), rng.random_below(4));
      send_texel(probe);
      wait_drained();
      changes += texel_changes(first, 2);
    end
    $display("single quarters: %0d of 8 changed the probe texel", changes);

    // bias and shift writes between texels
    clear_records();
    changes = 0;
    for (int i = 0; i < 16; i++) begin
      set = 1'(rng.random_below(2));
      probe = random_texel(set, 1'(rng.random_below(2)));
      first = texels_sent;
      send_texel(probe);
      if (i % 4 == 3)
        send_typical_shifts(set);
      else
        send(config_packet(set, rng.random_below(72), random_bias(0), rng.random96()));
      send_texel(probe);
      send_texel(random_texel(!set, 1'(rng.random_below(2))));
      if (i % 2 == 0)
        wait_drained();
    end
    wait_drained();

    // two writes to one place, the later wins
    for (int i = 0; i < 4; i++) begin
      set = 1'(rng.random_below(2));
      first = rng.random_below(64);
      send_quarter(set, first, i);
      send_quarter(set, first, i);
      first = rng.random_below(72);
      send(config_packet(set, first, random_bias(0), rng.random96()));
      send(config_packet(set, first, random_bias(0), rng.random96()));
      for (int j = 0; j < 6; j++)
        send_texel(random_texel(set, 1'(rng.random_below(2))));
    end
    wait_drained();
    report_statistics();
  endtask

  // LATENTS
  function automatic bit spacing_is(int first, int count, int step);
    for (int i = first + 1; i < first + count; i++)
      if (fill_edges[i] - fill_edges[i - 1] != step)
        return 0;
    return 1;
  endfunction

  task automatic test_latents();
    int position;
    send_network(0);
    send_network(1);
    wait_drained();

    // beats offered with no load armed wait
    for (int b = 0; b < FINE_BEATS; b++)
      fill_queue.push_back(rng.random128());
    repeat (40) @(posedge clk);
    if (beats_accepted != 0)
      fail("fill beat accepted before any load");

    // fine load at one beat a cycle
    clear_records();
    send(load_packet(GRID_FINE, rng.random96()));
    wait_drained();
    if (fill_edges.size() != FINE_BEATS || !spacing_is(0, FINE_BEATS, 1))
      fail("fine load with fill_valid held high did not take one beat a cycle");
    else
      $display("fine load: %0d beats in %0d cycles", FINE_BEATS, fill_edges[FINE_BEATS - 1] - fill_edges[0] + 1);

    // two coarse loads back to back, fill_valid held high
    clear_records();
    send_load(GRID_COARSE0);
    send_load(GRID_COARSE1);
    wait_drained();
    if (fill_edges.size() != 2 * COARSE_BEATS || !spacing_is(0, COARSE_BEATS, 2) ||
        !spacing_is(COARSE_BEATS, COARSE_BEATS, 2))
      fail("coarse load with fill_valid held high did not take a beat every other cycle");
    else
      $display("coarse loads: %0d and %0d cycles", fill_edges[COARSE_BEATS - 1] - fill_edges[0] + 2,
               fill_edges[2 * COARSE_BEATS - 1] - fill_edges[COARSE_BEATS] + 2);

    // region 0 texels go on during a region 1 load
    clear_records();
    for (int i = 0; i < 4; i++)
      send_texel(random_texel(0, 1'b1));
    send_load(GRID_COARSE1);
    for (int i = 0; i < 8; i++)
      send_texel(random_texel(0, 1'b0));
    send_texel(random_texel(0, 1'b1));
    for (int i = 0; i < 4; i++)
      send_texel(random_texel(0, 1'b0));
    wait_drained();
    $display("region 0 texels taken during the region 1 load: %0d", texels_during_load);
    if (texels_during_load == 0)
      fail("texels of region 0 were held by the region 1 load");

    // a second load sent right behind the first
    for (int i = 0; i < 4; i++)
      send_texel(random_texel(0, 1'(rng.random_below(2))));
    send_load(GRID_COARSE0);
    send_load(GRID_FINE);
    for (int i = 0; i < 8; i++)
      send_texel(random_texel(0, 1'(rng.random_below(2))));
    wait_drained();

    // every fine latent once, every coarse latent twice
    clear_records();
    fill_gap_percent = 0;
    for (int k = 0; k < 1024; k++) begin
      position = (k * 37) % 1024;
      send_texel(aimed_texel(1'(k / 512), 1'(k % 2), position % 32, position / 32, (k / 2) % 16, ((k / 2) / 16) % 16));
    end
    wait_drained();
    report_statistics();
    if (model.count_fine_clamp == 0 || model.count_coarse_clamp == 0)
      fail("no texel reached the clamped edge of a grid");
  endtask

  // ALTERNATE
  task automatic send_pattern(bit first_set, int count);
    send_texel(random_texel(first_set, 1'(rng.random_below(2))));
    for (int i = 0; i < count; i++)
      send_texel(random_texel(!first_set, 1'(rng.random_below(2))));
    send_texel(random_texel(first_set, 1'(rng.random_below(2))));
  endtask

  task automatic test_alternate();
    longint cycles;
    int count;
    setup_block(1);

    // strict alternation
    clear_records();
    for (int i = 0; i < 312; i++)
      send_texel(random_texel(1'(i % 2), 1'(rng.random_below(2))));
    wait_drained();
    if (measure_interval("alternating sets", cycles, count))
      $display("alternating sets: interval %s cycles", interval_text(cycles, count));

    // one texel, thirteen of the other set, one more
    for (int i = 0; i < 4; i++) begin
      if (i >= 2)
        ready_percent = 50;
      send_pattern(1'(i % 2), 13);
      wait_drained();
    end

    // the same behind a busy block
    ready_percent = 100;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 12; j++)
        send_texel(random_texel(1'(i % 2), 1'(rng.random_below(2))));
      send_pattern(1'(i % 2), 13);
      send_pattern(!1'(i % 2), 13);
    end
    wait_drained();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int stretch;
    setup_block(1);

    // a long stall from idle
    clear_records();
    ready_hold_low = 1;
    for (int i = 0; i < 80; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
    repeat (600) @(posedge clk);
    $display("texels accepted while res_ready was low: %0d", texels_while_stalled);
    if (texels_while_stalled == 0)
      fail("no texel accepted while res_ready was low");
    ready_hold_low = 0;
    wait_drained();

    // random res_ready
    for (int p = 0; p < 3; p++) begin
      ready_percent = 20 + 30 * p;
      request_gap_percent = 10 * p;
      for (int i = 0; i < 48; i++)
        send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
      wait_drained();
    end

    // long low stretches under random traffic
    ready_percent = 100;
    request_gap_percent = 20;
    for (int i = 0; i < 120; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
    while (traffic_pending()) begin
      stretch = rng.random_range(20, 300);
      ready_hold_low = 1;
      repeat (stretch) @(posedge clk);
      ready_hold_low = 0;
      repeat (rng.random_range(1, 60)) @(posedge clk);
    end
    request_gap_percent = 0;
    wait_drained();
  endtask

  // SHIFTS
  task automatic test_shifts();
    int shifts[12][3];
    bit extreme[12];
    bit set;
    setup_block(1);
    shifts = '{'{0, 9, 8}, '{9, 0, 8}, '{9, 9, 0}, '{23, 0, 6}, '{31, 24, 6}, '{9, 9, 31},
               '{1, 3, 2}, '{12, 5, 23}, '{24, 9, 9}, '{10, 10, 10}, '{0, 0, 0}, '{25, 27, 30}};
    extreme = '{0, 0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0};
    for (int c = 0; c < 12; c++) begin
      set = 1'(c % 2);
      send_biases(set, extreme[c]);
      send_shifts(set, shifts[c][0], shifts[c][1], shifts[c][2]);
      for (int i = 0; i < 20; i++)
        send_texel(random_texel(set, 1'(rng.random_below(2))));
    end
    for (int c = 0; c < 4; c++) begin
      set = 1'(c % 2);
      send_shifts(set, rng.random_below(32), rng.random_below(32), rng.random_below(32));
      send_biases(set, 1'(rng.random_below(2)));
      for (int i = 0; i < 12; i++)
        send_texel(random_texel(set, 1'(rng.random_below(2))));
    end
    wait_drained();
    report_statistics();
    if (model.count_output_high == 0 || model.count_output_low == 0 || model.count_hidden_negative == 0 ||
        model.count_hidden_saturated == 0 || model.count_large_shift == 0 || model.count_zero_shift == 0 || model.count_round_half == 0)
      fail("a saturation, ReLU, rounding or shift case was not reached");
  endtask

  // RANDOM
  task automatic send_random_packet(int region, bit loads);
    int choice;
    bit set;
    int index;
    bit [95:0] packet;
    choice = rng.random_below(100);
    set = 1'(rng.random_below(2));
    if (!loads && choice == 92)
      choice = 0;
    if (choice < 55 || choice >= 93) begin
      send_texel(random_texel(set, (region < 0) ? 1'(rng.random_below(2)) : 1'(region)));
    end else if (choice < 68) begin
      send_quarter(set, rng.random_below(64), rng.random_below(4));
    end else if (choice < 80) begin
      send(config_packet(set, rng.random_below(72), random_bias(rng.random_percent(10)), rng.random96()));
    end else if (choice < 83) begin
      index = rng.random_below(3);
      send(config_packet(set, INDEX_SHIFT1 + index, {7'(rng.random32()), 5'(rng.random_percent(85) ? rng.random_range(7, 10)
                                                                          : rng.random_below(32))}, rng.random96()));
    end else if (choice < 86) begin
      send(config_packet(set, rng.random_range(INDEX_LAST + 1, 127), 12'(rng.random32()), rng.random96()));
    end else if (choice < 88) begin
      send(load_packet(GRID_NONE, rng.random96()));
    end else if (choice < 92) begin
      packet = weight_packet(set, rng.random_below(64), rng.random_below(4), rng.random64(), rng.random96());
      send(packet);
      packet[74:11] = rng.random64();
      send(packet);
    end else if (choice < 93) begin
      send_load(GRID_COARSE0 + rng.random_below(2));
    end
  endtask

  task automatic test_random();
    setup_block(1);
    for (int chunk = 0; chunk < 8; chunk++) begin
      request_gap_percent = rng.random_below(40);
      fill_gap_percent = rng.random_below(60);
      ready_percent = rng.random_range(30, 100);
      if (chunk == 4)
        send_load(GRID_FINE);
      for (int i = 0; i < 80; i++)
        send_random_packet(-1, 1);
      while (request_queue.size() > 20)
        @(posedge clk);
    end
    wait_drained();
    report_statistics();
  endtask

  // RESET
  localparam int WHEN_ANY = 0;
  localparam int WHEN_REQUEST_TAKEN = 1;
  localparam int WHEN_REQUEST_HELD = 2;
  localparam int WHEN_FILL_TAKEN = 3;
  localparam int WHEN_FILL_HELD = 4;
  localparam int WHEN_RESULT_TAKEN = 5;
  localparam int WHEN_RESULT_HELD = 6;

  int pulse_reset_count = 0;

  function automatic bit reset_condition(int condition);
    case (condition)
      WHEN_REQUEST_TAKEN: return req_valid && req_ready;
      WHEN_REQUEST_HELD: return req_valid && !req_ready;
      WHEN_FILL_TAKEN: return fill_valid && fill_ready;
      WHEN_FILL_HELD: return fill_valid && !fill_ready && model.load_armed();
      WHEN_RESULT_TAKEN: return res_valid && res_ready;
      WHEN_RESULT_HELD: return res_valid && !res_ready;
      default: return 1;
    endcase
  endfunction

  // FIRST REQUEST AFTER RESET
  // Queued while the logic is in reset, so that it waits for the first ready
  // cycle. It reloads a latent grid that the reset left unknown, with its
  // beats waiting at the fill port, or else sends a texel whose result is
  // timed.
  task automatic send_first_request();
    bit fine_missing;
    int coarse_missing;
    if (bench_fault == "no_waiting")
      return;
    fine_missing = 0;
    coarse_missing = -1;
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        if (!model.fine_known[y][x])
          fine_missing = 1;
    for (int region = 1; region >= 0; region--)
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          if (!model.coarse_known[region][y][x])
            coarse_missing = region;
    if (fine_missing)
      send_load(GRID_FINE);
    else if (coarse_missing >= 0)
      send_load(GRID_COARSE0 + coarse_missing);
    else if (model.network_known(0))
      send_texel(random_texel(0, 1'(rng.random_below(2))));
    else if (model.network_known(1))
      send_texel(random_texel(1, 1'(rng.random_below(2))));
    else
      send(load_packet(GRID_NONE, rng.random96()));
  endtask

  // Waits for a cycle that meets the condition and drops rst_n at a random
  // point in it. rst_n rises low_edges edges later, no earlier in its cycle,
  // so it is low for at least low_edges periods. A packet is queued once the
  // logic is in reset, so that it waits for the first ready cycle.
  task automatic pulse_reset(int condition, int low_edges, bit send_during, bit [95:0] packet);
    int fall;
    int rise;
    int waited;
    waited = 0;
    pulse_reset_count = reset_count;
    forever begin
      @(posedge clk);
      #(0.25 * period_ns);
      if (reset_condition(condition))
        break;
      waited++;
      if (waited > 3000)
        fatal("reset condition never met");
    end
    fall = rng.random_range(300, 800);
    rise = rng.random_range(fall, 860);
    #(real'(fall - 250) / 1000.0 * period_ns) rst_n = 0;
    repeat (low_edges) @(posedge clk);
    #(real'(rise) / 1000.0 * period_ns) rst_n = 1;
    while (!in_reset)
      @(posedge clk);
    if (send_during)
      send(packet);
    else
      send_first_request();
  endtask

  // A load armed by the request that waited through the reset gets fresh beats,
  // unless its beats were queued with it.
  task automatic wait_ready_after_reset();
    int waited;
    int missing;
    waited = 0;
    while (reset_count == pulse_reset_count || in_reset || waiting_first_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        fatal("req_ready did not rise within 1000 cycles of a reset");
    end
    if (model.load_armed()) begin
      missing = load_beats(model.load_grid) - model.load_beat - fill_queue.size() - int'(fill_valid && !fill_taken);
      for (int b = 0; b < missing; b++)
        fill_queue.push_back(rng.random128());
    end
    check_first_access($sformatf("reset %0d", reset_count - 1));
    while (watching_result)
      @(posedge clk);
  endtask

  task automatic check_first_access(string label);
    $display("%s: first ready cycle at edge %0d, request taken there %0d", label, first_ready_edge,
             first_ready_taken);
    if (!first_ready_taken)
      fail($sformatf("%s: no request waiting at the first ready cycle", label));
  endtask

  task automatic send_texels(int count);
    for (int i = 0; i < count; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
  endtask

  task automatic test_reset();
    texel_t texel;
    int unknown_before;
    int allowed_unknown;
    int first_beats;
    setup_block(1);
    flush_on_reset = 1;
    allowed_unknown = 0;

    // quiet reset at the minimum length keeps the contents
    wait_quiet(100);
    texel = random_texel(0, 0);
    texel.tag = next_tag;
    next_tag++;
    pulse_reset(WHEN_ANY, 4, 1, texel_packet(texel));
    wait_ready_after_reset();
    send_texels(12);
    wait_quiet(100);

    // several resets in a row
    for (int i = 0; i < 3; i++) begin
      pulse_reset(WHEN_ANY, 4 + rng.random_below(2), 0, '0);
      repeat (rng.random_below(3)) @(posedge clk);
    end
    wait_ready_after_reset();
    send_texels(12);
    wait_quiet(100);

    // reset while a request transfers
    send_texels(60);
    wait_texels(texels_accepted + 20);
    pulse_reset(WHEN_REQUEST_TAKEN, 4, 0, '0);
    wait_ready_after_reset();
    send_texels(12);
    wait_drained();

    // reset while a request waits and a result waits
    ready_hold_low = 1;
    send_texels(80);
    pulse_reset(WHEN_REQUEST_HELD, 4 + rng.random_below(3), 0, '0);
    ready_hold_low = 0;
    wait_ready_after_reset();
    send_texels(12);
    wait_drained();
    ready_hold_low = 1;
    send_texels(6);
    pulse_reset(WHEN_RESULT_HELD, 4, 0, '0);
    ready_hold_low = 0;
    wait_ready_after_reset();
    send_texels(12);
    wait_drained();

    // reset while a result transfers
    send_texels(40);
    pulse_reset(WHEN_RESULT_TAKEN, 5, 0, '0);
    wait_ready_after_reset();
    send_texels(12);
    wait_quiet(100);

    // reset in the middle of a fine load, then of a coarse load
    send_load(GRID_FINE);
    first_beats = beats_accepted;
    while (beats_accepted < first_beats + 100)
      @(posedge clk);
    pulse_reset(WHEN_FILL_TAKEN, 4, 0, '0);
    wait_ready_after_reset();
    reload_unknown();
    send_texels(12);
    wait_quiet(100);
    send_load(GRID_COARSE1);
    for (int i = 0; i < 8; i++)
      send_texel(random_texel(1'(rng.random_below(2)), 1'b0));
    pulse_reset(WHEN_FILL_HELD, 4, 0, '0);
    allowed_unknown++;
    wait_ready_after_reset();
    reload_unknown();
    send_texels(12);
    wait_quiet(100);

    // reset in the middle of weight, bias and shift writes
    for (int row = 0; row < 64; row++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        send_quarter(1, row, quarter);
      if (row % 4 == 0)
        send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
    end
    send_biases(1, 0);
    send_typical_shifts(1);
    while (request_queue.size() > 150)
      @(posedge clk);
    pulse_reset(WHEN_REQUEST_TAKEN, 4 + rng.random_below(4), 0, '0);
    allowed_unknown++;
    wait_ready_after_reset();
    wait_drained();
    reload_unknown();
    send_texels(16);
    wait_quiet(100);

    // reset at a random point of random traffic
    request_gap_percent = 20;
    fill_gap_percent = 20;
    ready_percent = 70;
    send_load(GRID_COARSE0);
    for (int i = 0; i < 120; i++)
      send_random_packet(1, 0);
    repeat (rng.random_range(100, 400)) @(posedge clk);
    pulse_reset(WHEN_ANY, 4 + rng.random_below(5), 0, '0);
    allowed_unknown++;
    wait_ready_after_reset();
    wait_drained();
    reload_unknown();
    request_gap_percent = 0;
    fill_gap_percent = 0;
    ready_percent = 100;
    send_texels(16);
    wait_quiet(100);

    // final traffic after a last quiet reset
    unknown_before = results_unknown;
    pulse_reset(WHEN_ANY, 4, 0, '0);
    wait_ready_after_reset();
    send_texels(24);
    wait_drained();
    if (results_unknown != unknown_before)
      fail("texels after a quiet reset read unknown contents");
    if (results_unknown > allowed_unknown)
      fail($sformatf("%0d results read contents that a reset left unknown, at most %0d expected", results_unknown,
                     allowed_unknown));
  endtask

  // MINIMUM RESET
  // rst_n is low for the minimum of 4 cycles, but the simulator cannot make
  // the edges beside its transitions miss it. The fall is moved to 5% of a
  // period after one edge and the rise to 12% before the fourth edge after
  // it, so only three edges sample it low, as in the worst case in silicon.
  task automatic minimum_reset();
    @(posedge clk);
    #(0.05 * period_ns) rst_n = 0;
    repeat (3) @(posedge clk);
    #(0.88 * period_ns) rst_n = 1;
  endtask

  // Traffic is queued only once the bench has seen the reset act, because the
  // bench empties its queues at that edge.
  task automatic start_minimum_reset();
    repeat (8) @(posedge clk);
    minimum_reset();
    while (!in_reset)
      @(posedge clk);
  endtask

  // Cuts traffic at a cycle that meets the condition with a minimum reset.
  task automatic cut_with_minimum_reset(int condition);
    int waited;
    waited = 0;
    pulse_reset_count = reset_count;
    forever begin
      @(posedge clk);
      #(0.25 * period_ns);
      if (reset_condition(condition))
        break;
      waited++;
      if (waited > 3000)
        fatal("reset condition never met");
    end
    minimum_reset();
    while (!in_reset)
      @(posedge clk);
    send_first_request();
    wait_ready_after_reset();
  endtask

  task automatic test_reset_min();
    int first_beats;
    int unknown_before;
    flush_on_reset = 1;
    setup_block(1);
    send_texels(24);
    wait_drained();

    // fine load with texels behind it
    send_load(GRID_FINE);
    send_texels(4);
    first_beats = beats_accepted;
    while (beats_accepted < first_beats + 80)
      @(posedge clk);
    cut_with_minimum_reset(WHEN_FILL_TAKEN);
    reload_unknown();
    send_texels(12);
    wait_drained();

    // results waiting and requests held behind them
    ready_hold_low = 1;
    send_texels(40);
    wait_texels(texels_accepted + 20);
    cut_with_minimum_reset(WHEN_RESULT_HELD);
    ready_hold_low = 0;
    send_texels(12);
    wait_drained();

    // weight, bias and shift writes between texels
    for (int row = 0; row < 16; row++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        send_quarter(0, rng.random_below(64), quarter);
      send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
    end
    send_biases(0, 0);
    while (request_queue.size() > 60)
      @(posedge clk);
    cut_with_minimum_reset(WHEN_REQUEST_TAKEN);
    wait_drained();
    reload_unknown();
    send_texels(12);
    wait_drained();

    // random traffic on all three ports
    request_gap_percent = 20;
    fill_gap_percent = 20;
    ready_percent = 70;
    send_load(GRID_COARSE1);
    for (int i = 0; i < 60; i++)
      send_random_packet(0, 0);
    repeat (rng.random_range(50, 250)) @(posedge clk);
    cut_with_minimum_reset(WHEN_ANY);
    wait_drained();
    reload_unknown();
    request_gap_percent = 0;
    fill_gap_percent = 0;
    ready_percent = 100;
    unknown_before = results_unknown;
    send_texels(16);
    wait_drained();
    if (results_unknown != unknown_before)
      fail("texels after the reload read unknown contents");
    $display("reset_min: %0d results read contents that a reset left unknown", results_unknown);
  endtask

  // RESET SWEEP
  localparam int SWEEP_TEXEL = 0;
  localparam int SWEEP_WEIGHT = 1;
  localparam int SWEEP_BEAT = 2;
  localparam int SWEEP_RESULT = 3;

  // A transfer is set up for edge T, five edges after the start, and rst_n
  // falls after edge T - 5 + offset, so that reset is applied at edge
  // T + offset. Offsets 0 and 1 meet the closed handshake, so the transfer
  // waits through reset instead.
  task automatic sweep_reset(int port, int offset);
    int fall;
    int rise;
    case (port)
      SWEEP_BEAT: begin
        send(load_packet(GRID_COARSE0, rng.random96()));
        for (int b = 0; b < 6; b++)
          fill_queue.push_back(rng.random128());
        wait_sent();
        while (fill_queue.size() > 0 || (fill_valid && !fill_taken))
          @(posedge clk);
        repeat (3) @(posedge clk);
      end
      SWEEP_RESULT: begin
        ready_hold_low = 1;
        send_texel(random_texel(0, 0));
        while (!res_valid)
          @(posedge clk);
        repeat (2) @(posedge clk);
      end
      default: ;
    endcase
    $display("sweep: %s, reset applied %0d edges after the transfer edge",
             port == SWEEP_TEXEL ? "texel request" : port == SWEEP_WEIGHT ? "weight beat" :
             port == SWEEP_BEAT ? "coarse beat" : "waiting result", offset);

    pulse_reset_count = reset_count;
    fall = rng.random_range(300, 800);
    rise = rng.random_range(fall, 860);
    for (int j = 0; j <= offset + 4 || j <= 4; j++) begin
      @(posedge clk);
      if (j == 4)
        case (port)
          SWEEP_TEXEL: send_texel(random_texel(1'(rng.random_below(2)), 1'(rng.random_below(2))));
          SWEEP_WEIGHT: send_quarter(1'(rng.random_below(2)), rng.random_below(64), rng.random_below(4));
          SWEEP_BEAT: fill_queue.push_back(rng.random128());
          default: ready_hold_low = 0;
        endcase
      if (j == offset)
        #(real'(fall) / 1000.0 * period_ns) rst_n = 0;
      if (j == offset + 4)
        #(real'(rise) / 1000.0 * period_ns) rst_n = 1;
    end
    while (!in_reset)
      @(posedge clk);
    send_first_request();
    wait_ready_after_reset();
    reload_unknown();
    if (port != SWEEP_TEXEL)
      send_texels(1);
    wait_quiet(QUIET_CYCLES + 2);
  endtask

  task automatic test_reset_sweep();
    int unknown_before;
    flush_on_reset = 1;
    setup_block(1);
    wait_quiet(QUIET_CYCLES + 2);
    for (int offset = 0; offset < 5; offset++)
      sweep_reset(SWEEP_TEXEL, offset);
    for (int offset = 0; offset < 6; offset++)
      sweep_reset(SWEEP_WEIGHT, offset);
    for (int offset = 0; offset < 5; offset++)
      sweep_reset(SWEEP_BEAT, offset);
    for (int offset = 0; offset < 4; offset++)
      sweep_reset(SWEEP_RESULT, offset);
    unknown_before = results_unknown;
    send_texels(12);
    wait_drained();
    if (results_unknown != unknown_before)
      fail("texels after the sweep read unknown contents");
    $display("reset_sweep: %0d results read contents that a reset left unknown", results_unknown);
  endtask
