`timescale 1ns/1ps

module ntd_tile_reset_tb;

  // SETTINGS
  localparam int LEAD_CYCLES = 3;
  localparam int RESET_CYCLES = 4;      // low time that the top gives every tile
  localparam int ERROR_LIMIT = 20;
  int idle_cycles = 256;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_in_n;
  logic         rst_out_n;
  logic         row_in_valid;
  logic [1:0]   row_in_layer;
  logic         row_in_first;
  logic         row_in_last;
  logic [4:0]   row_in_input;
  logic         row_in_group;
  logic [255:0] row_in_weights;
  logic [4:0]   row_in_shift;
  logic         row_in_bias_valid;
  logic [2:0]   row_in_bias_index;
  logic [47:0]  row_in_bias;
  logic         row_out_valid;
  logic [1:0]   row_out_layer;
  logic         row_out_first;
  logic         row_out_last;
  logic [4:0]   row_out_input;
  logic         row_out_group;
  logic [255:0] row_out_weights;
  logic [4:0]   row_out_shift;
  logic         row_out_bias_valid;
  logic [2:0]   row_out_bias_index;
  logic [47:0]  row_out_bias;
  logic         tex_in_valid;
  logic [1:0]   tex_in_hops;
  logic [5:0]   tex_in_slot;
  logic [191:0] tex_in_data;
  logic         tex_out_valid;
  logic [1:0]   tex_out_hops;
  logic [5:0]   tex_out_slot;
  logic [191:0] tex_out_data;
  logic         res_in_valid;
  logic [5:0]   res_in_slot;
  logic [63:0]  res_in_data;
  logic         res_out_valid;
  logic [5:0]   res_out_slot;
  logic [63:0]  res_out_data;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  ntd_tile dut (
    .clk                (clk),
    .rst_in_n           (rst_in_n),
    .rst_out_n          (rst_out_n),
    .row_in_valid       (row_in_valid),
    .row_in_layer       (row_in_layer),
    .row_in_first       (row_in_first),
    .row_in_last        (row_in_last),
    .row_in_input       (row_in_input),
    .row_in_group       (row_in_group),
    .row_in_weights     (row_in_weights),
    .row_in_shift       (row_in_shift),
    .row_in_bias_valid  (row_in_bias_valid),
    .row_in_bias_index  (row_in_bias_index),
    .row_in_bias        (row_in_bias),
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
    .tex_in_valid       (tex_in_valid),
    .tex_in_hops        (tex_in_hops),
    .tex_in_slot        (tex_in_slot),
    .tex_in_data        (tex_in_data),
    .tex_out_valid      (tex_out_valid),
    .tex_out_hops       (tex_out_hops),
    .tex_out_slot       (tex_out_slot),
    .tex_out_data       (tex_out_data),
    .res_in_valid       (res_in_valid),
    .res_in_slot        (res_in_slot),
    .res_in_data        (res_in_data),
    .res_out_valid      (res_out_valid),
    .res_out_slot       (res_out_slot),
    .res_out_data       (res_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CLOCK
  initial begin
    forever begin
      #0.354 clk = 1'b1;
      #0.355 clk = 1'b0;
    end
  end

  // CHECKS
  int edge_count = 0;
  int checked_cycles = 0;
  int errors = 0;
  bit started_unknown = 0;
  logic expected_rst_out_n;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("RESET-X: %s is %b after edge %0d", name, value, edge_count);
      end
    end
  endtask

  task automatic expect_value(string name, logic value, logic expected);
    if (!$isunknown(value) && value !== expected) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("RESET-X: %s is %b after edge %0d, expected %b", name, value, edge_count, expected);
      end
    end
  endtask

  task automatic report_end(string name, logic value);
    if ($isunknown(value)) begin
      $display("RESET-X: %s is still %b at the end", name, value);
    end
  endtask

  // Every valid is low with no traffic, and rst_out_n is rst_in_n one edge late.
  task automatic check_outputs();
    expect_known("rst_out_n", rst_out_n);
    expect_known("row_out_valid", row_out_valid);
    expect_known("row_out_bias_valid", row_out_bias_valid);
    expect_known("tex_out_valid", tex_out_valid);
    expect_known("res_out_valid", res_out_valid);
    expect_value("rst_out_n", rst_out_n, expected_rst_out_n);
    expect_value("row_out_valid", row_out_valid, 1'b0);
    expect_value("row_out_bias_valid", row_out_bias_valid, 1'b0);
    expect_value("tex_out_valid", tex_out_valid, 1'b0);
    expect_value("res_out_valid", res_out_valid, 1'b0);
    checked_cycles++;
  endtask

  // SEQUENCE
  // The bench acts a quarter period after each rising edge. Data and scan
  // inputs stay unknown throughout, since nothing qualifies them while every
  // valid is low.
  initial begin
    int first_reset_edge;
    int last_edge;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    rst_in_n = 1'bx;
    row_in_valid = 1'bx;
    row_in_bias_valid = 1'bx;
    tex_in_valid = 1'bx;
    res_in_valid = 1'bx;
    #0.1;
    started_unknown = $isunknown({rst_out_n, row_out_valid, row_out_bias_valid, tex_out_valid, res_out_valid});

    for (int cycle = 0; cycle < LEAD_CYCLES; cycle++) begin
      @(posedge clk);
      edge_count++;
    end
    #0.177;
    rst_in_n = 1'b0;

    // The tile registers rst_in_n once, so reset first acts at the second
    // edge that samples it low. The valids turn known as the neighbours in
    // the top drive them: the tile below resets one edge earlier than this
    // one, and the tile above one edge later.
    first_reset_edge = edge_count + 2;
    last_edge = edge_count + RESET_CYCLES + idle_cycles;
    while (edge_count < last_edge) begin
      @(posedge clk);
      edge_count++;
      expected_rst_out_n = rst_in_n;
      #0.177;
      if (edge_count >= first_reset_edge) begin
        check_outputs();
      end
      if (edge_count == first_reset_edge - 1) begin
        row_in_valid = 1'b0;
        row_in_bias_valid = 1'b0;
        tex_in_valid = 1'b0;
      end
      if (edge_count == first_reset_edge + 1) begin
        res_in_valid = 1'b0;
      end
      if (edge_count == first_reset_edge - 2 + RESET_CYCLES) begin
        rst_in_n = 1'b1;
      end
    end

    // VERDICT
    report_end("rst_out_n", rst_out_n);
    report_end("row_out_valid", row_out_valid);
    report_end("row_out_bias_valid", row_out_bias_valid);
    report_end("tex_out_valid", tex_out_valid);
    report_end("res_out_valid", res_out_valid);

    // Outputs that are known before the first edge mean that the run did not
    // start from unknown state, and the check would prove nothing.
    if (!started_unknown) begin
      $error("RESET-X: the control outputs were known before the first edge");
    end else if (checked_cycles != last_edge - first_reset_edge + 1) begin
      $error("RESET-X: %0d cycles checked, %0d expected", checked_cycles, last_edge - first_reset_edge + 1);
    end else if (errors > 0) begin
      $error("RESET-X FAIL: %0d unknown or wrong control outputs in %0d cycles", errors, checked_cycles);
    end else begin
      $display("RESET-X PASS: ntd_tile control outputs known and idle in %0d cycles from reset", checked_cycles);
    end
    $finish;
  end

endmodule
