  // MODEL SELF-CHECK
  int model_check_errors;
  int model_check_cases;
  longint case_edge;

  localparam bit [95:0] ALL_ONES = '1;

  function automatic void model_mismatch(string text);
    model_check_errors++;
    $display("MODEL CHECK FAIL: %s", text);
  endfunction

  function automatic void check_hash(bit [11:0] x, bit [11:0] y, bit [7:0] frame, bit [7:0] expected);
    bit [7:0] seen;
    model_check_cases++;
    seen = texel_hash(x, y, frame);
    if (seen != expected)
      model_mismatch($sformatf("hash of x %h y %h frame %h is %h, expected %h", x, y, frame, seen, expected));
  endfunction

  function automatic void check_compare(bit [7:0] hash, bit [7:0] expected_u, bit [7:0] expected_v);
    model_check_cases++;
    if (compare_u(hash) != expected_u || compare_v(hash) != expected_v)
      model_mismatch($sformatf("hash %h compares as u %h v %h, expected u %h v %h", hash, compare_u(hash),
                               compare_v(hash), expected_u, expected_v));
  endfunction

  function automatic void check_select(int whole, bit [7:0] fraction, bit [7:0] compare, int last, int expected);
    int seen;
    model_check_cases++;
    seen = select_index(whole, fraction, compare, last);
    if (seen != expected)
      model_mismatch($sformatf("index %0d fraction %h against %h selects %0d, expected %0d", whole, fraction,
                               compare, seen, expected));
  endfunction

  function automatic void check_fine_address(int x, int y, int bank, bit [7:0] address);
    model_check_cases++;
    if (fine_bank(x, y) != bank || fine_address(x, y) != int'(address))
      model_mismatch($sformatf("fine (%0d,%0d) in bank %0d address %h, expected bank %0d address %h", x, y,
                               fine_bank(x, y), fine_address(x, y), bank, address));
  endfunction

  function automatic void check_coarse_address(int x, int y, bit [7:0] address);
    model_check_cases++;
    if (coarse_address(x, y) != int'(address))
      model_mismatch($sformatf("coarse (%0d,%0d) at address %h, expected %h", x, y, coarse_address(x, y), address));
  endfunction

  function automatic void check_feature(bit [7:0] fraction, int k, int expected);
    model_check_cases++;
    if (feature(fraction, k) != expected)
      model_mismatch($sformatf("feature %0d of fraction %h is %0d, expected %0d", k, fraction,
                               feature(fraction, k), expected));
  endfunction

  function automatic void check_requantize(longint accumulator, int shift_amount, bit hidden, int expected);
    model_check_cases++;
    if (requantize(accumulator, shift_amount, hidden) != expected)
      model_mismatch($sformatf("accumulator %0d shift %0d hidden %0d gives %0d, expected %0d", accumulator,
                               shift_amount, hidden, requantize(accumulator, shift_amount, hidden), expected));
  endfunction

  // Case packets are assembled here bit by bit, apart from the model's builders.
  function automatic void case_request(bit [95:0] packet);
    bit is_texel;
    int id;
    bit [9:0] tag;
    bit [63:0] result;
    bit known;
    bit late;
    string problem;
    case_edge++;
    problem = model.apply_request(packet, case_edge, is_texel, id, tag, result, known, late);
    if (problem != "")
      model_mismatch(problem);
  endfunction

  function automatic void network_quarter(bit set, int row, int quarter, bit [63:0] data);
    bit [95:0] packet;
    packet = {21'h1F_FFFF, data, 2'(quarter), 6'(row), set, 2'b01};
    if (weight_packet(set, row, quarter, data, ALL_ONES) != packet)
      model_mismatch($sformatf("weight packet builder gives %h, expected %h",
                               weight_packet(set, row, quarter, data, ALL_ONES), packet));
    case_request(packet);
  endfunction

  function automatic void network_config(bit set, int index, bit [11:0] value);
    bit [95:0] packet;
    packet = {{74{1'b1}}, value, 7'(index), set, 2'b10};
    if (config_packet(set, index, value, ALL_ONES) != packet)
      model_mismatch($sformatf("config packet builder gives %h, expected %h",
                               config_packet(set, index, value, ALL_ONES), packet));
    case_request(packet);
  endfunction

  function automatic void network_fill(bit set, bit [7:0] weight, bit [11:0] bias_value, bit [4:0] shift_value);
    for (int row = 0; row < 64; row++)
      for (int quarter = 0; quarter < 4; quarter++)
        network_quarter(set, row, quarter, {8{weight}});
    for (int index = 0; index < 72; index++)
      network_config(set, index, bias_value);
    for (int layer = 0; layer < 3; layer++)
      network_config(set, INDEX_SHIFT1 + layer, {7'h7F, shift_value});
    for (int index = INDEX_LAST + 1; index < 128; index++)
      network_config(set, index, 12'hABC);
  endfunction

  function automatic void latent_load(int grid, int beat, bit [127:0] data);
    bit [95:0] packet;
    string problem;
    packet = {92'hFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 2'(grid), 2'b11};
    if (load_packet(grid, ALL_ONES) != packet)
      model_mismatch($sformatf("load packet builder gives %h, expected %h", load_packet(grid, ALL_ONES), packet));
    case_request(packet);
    for (int b = 0; b < load_beats(grid); b++) begin
      case_edge++;
      problem = model.apply_fill((b == beat) ? data : 128'h0, case_edge);
      if (problem != "")
        model_mismatch(problem);
    end
    if (model.load_armed())
      model_mismatch("load still armed after its last beat");
  endfunction

  function automatic void check_texel(bit [95:0] packet, bit [9:0] tag, bit set, bit [11:0] x, bit [11:0] y,
                                      bit [7:0] frame, bit [12:0] fu, bit [12:0] fv, bit [11:0] cu,
                                      bit [11:0] cv, bit region, bit [63:0] expected);
    texel_t fields;
    texel_t typed;
    bit is_texel;
    int id;
    bit [9:0] seen_tag;
    bit [63:0] result;
    bit known;
    bit late;
    string problem;
    model_check_cases++;

    // field decode
    fields = texel_fields(packet);
    if (fields.tag != tag || fields.set != set || fields.x != x || fields.y != y || fields.frame != frame ||
        fields.fu != fu || fields.fv != fv || fields.cu != cu || fields.cv != cv || fields.region != region)
      model_mismatch($sformatf("texel packet %h decodes to the wrong fields", packet));

    // field encode
    typed.tag = tag;
    typed.set = set;
    typed.x = x;
    typed.y = y;
    typed.frame = frame;
    typed.fu = fu;
    typed.fv = fv;
    typed.cu = cu;
    typed.cv = cv;
    typed.region = region;
    if (texel_packet(typed) != packet)
      model_mismatch($sformatf("texel packet builder gives %h, expected %h", texel_packet(typed), packet));

    // network result
    case_edge++;
    problem = model.apply_request(packet, case_edge, is_texel, id, seen_tag, result, known, late);
    if (problem != "")
      model_mismatch(problem);
    if (!is_texel || seen_tag != tag || !known || result != expected)
      model_mismatch($sformatf("texel %h gives tag %h result %h known %0d, expected tag %h result %h", packet,
                               seen_tag, result, known, tag, expected));
  endfunction

  function automatic void model_self_check();
    model_check_errors = 0;
    model_check_cases = 0;
    case_edge = 0;
    model.power_up();
`include "ntd_model_cases.svh"
    model.power_up();
    $display("model self-check: %0d cases, %0d failed", model_check_cases, model_check_errors);
  endfunction
