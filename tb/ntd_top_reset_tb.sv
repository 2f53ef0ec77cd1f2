`timescale 1ns/1ps

module ntd_top_reset_tb;

  // SETTINGS
  localparam int LEAD_CYCLES = 3;
  localparam int RESET_CYCLES = 4;      // minimum low time of rst_n
  localparam int SYNC_EDGES = 4;        // three synchronizer flops and the reset register
  localparam int ERROR_LIMIT = 20;
  int idle_cycles = 256;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [95:0]  req_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [9:0]   res_tag;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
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
  int ready_edge = -1;
  bit started_unknown = 0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("RESET-X: %s is %b after edge %0d", name, value, edge_count);
      end
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value === 1'b1) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("RESET-X: %s is high after edge %0d", name, edge_count);
      end
    end
  endtask

  task automatic report_end(string name, logic value);
    if ($isunknown(value)) begin
      $display("RESET-X: %s is still %b at the end", name, value);
    end
  endtask

  // The handshakes are low in every cycle whose closing edge applies reset,
  // and res_valid stays low with no request.
  task automatic check_outputs(bit resetting);
    expect_known("req_ready", req_ready);
    expect_known("fill_ready", fill_ready);
    expect_known("res_valid", res_valid);
    expect_low("res_valid", res_valid);
    if (resetting) begin
      expect_low("req_ready", req_ready);
      expect_low("fill_ready", fill_ready);
    end
    if (!resetting && ready_edge < 0 && req_ready === 1'b1) begin
      ready_edge = edge_count;
    end
    checked_cycles++;
  endtask

  // SEQUENCE
  // The bench acts a quarter period after each rising edge. Data and scan
  // inputs stay unknown throughout, since nothing qualifies them while both
  // valids are low. res_ready toggles, so that the idle ports see it both
  // ways.
  initial begin
    int first_low_edge;
    int first_reset_edge;
    int last_reset_edge;
    int last_edge;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    rst_n = 1'bx;
    req_valid = 1'bx;
    fill_valid = 1'bx;
    res_ready = 1'bx;
    #0.1;
    started_unknown = $isunknown({req_ready, fill_ready, res_valid});

    for (int cycle = 0; cycle < LEAD_CYCLES; cycle++) begin
      @(posedge clk);
      edge_count++;
    end
    #0.177;
    rst_n = 1'b0;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    res_ready = 1'b1;

    // Reset acts from the fourth edge after rst_n is first sampled low, and
    // for as many edges as rst_n was sampled low. The first checked cycle is
    // the one that closes at that edge.
    first_low_edge = edge_count + 1;
    first_reset_edge = first_low_edge + SYNC_EDGES;
    last_reset_edge = first_reset_edge + RESET_CYCLES - 1;
    last_edge = last_reset_edge + idle_cycles;
    while (edge_count < last_edge) begin
      @(posedge clk);
      edge_count++;
      #0.177;
      if (edge_count >= first_reset_edge - 1) begin
        check_outputs(edge_count < last_reset_edge);
      end
      if (edge_count == first_low_edge + RESET_CYCLES - 1) begin
        rst_n = 1'b1;
      end
      res_ready = !res_ready;
    end

    // VERDICT
    report_end("req_ready", req_ready);
    report_end("fill_ready", fill_ready);
    report_end("res_valid", res_valid);

    // Outputs that are known before the first edge mean that the run did not
    // start from unknown state, and the check would prove nothing.
    if (!started_unknown) begin
      $error("RESET-X: the control outputs were known before the first edge");
    end else if (checked_cycles != last_edge - first_reset_edge + 2) begin
      $error("RESET-X: %0d cycles checked, %0d expected", checked_cycles, last_edge - first_reset_edge + 2);
    end else if (errors > 0) begin
      $error("RESET-X FAIL: %0d unknown or wrong control outputs in %0d cycles", errors, checked_cycles);
    end else if (ready_edge < 0) begin
      $error("RESET-X FAIL: req_ready did not rise in %0d idle cycles", idle_cycles);
    end else begin
      $display("RESET-X: req_ready rises after edge %0d, and rst_n was first sampled high at edge %0d",
               ready_edge, first_low_edge + RESET_CYCLES);
      $display("RESET-X PASS: ntd_top control outputs known and idle in %0d cycles from reset", checked_cycles);
    end
    $finish;
  end

endmodule
