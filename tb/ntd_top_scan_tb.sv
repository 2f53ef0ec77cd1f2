// Scan shift flush through every chain of the routed top.
`timescale 1ns/1ps

module ntd_top_scan_tb;

    localparam int CHAINS = 16;
    localparam real PERIOD_NS = 10.0;   // scan shift mode, 100 MHz
    localparam int WINDOW = 1024;       // cycles that locate the delay
    localparam int MARGIN = 512;        // extra length that can still be measured
    localparam int RUN = 64;            // leading 0011 pattern

    // PORTS
    logic         clk;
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
    logic         scan_en;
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

    // EXPECTATION
    int expected_length [CHAINS];
    int expected_inverted [CHAINS];
    int cycles;

    // PATTERN
    // Each chain gets its own PRBS31 stream behind a run of 0011, so a
    // stuck or bridged bit, a shift by one and a swapped chain all show.
    bit   stimulus [CHAINS][$];
    logic observed [CHAINS][$];

    function automatic void make_pattern(int chain, int length);
        bit [30:0] state;
        bit feedback;
        state = 31'h1234567 + 31'(chain) * 31'h09E3779B;
        if (state == 0) begin
            state = 31'h1;
        end
        stimulus[chain].delete();
        for (int index = 0; index < length; index++) begin
            if (index < RUN) begin
                stimulus[chain].push_back(bit'((index >> 1) & 1));
            end else begin
                feedback = state[30] ^ state[27];
                state = {state[29:0], feedback};
                stimulus[chain].push_back(state[30]);
            end
        end
    endfunction

    // JUDGEMENT
    int failures;

    function automatic string column(string text, int width);
        string padded;
        padded = text;
        while (padded.len() < width) begin
            padded = {padded, " "};
        end
        return padded;
    endfunction

    task automatic judge(int chain);
        int length;
        int inverted;
        int unknown;
        int wrong;
        int measured;
        int measured_inverted;
        int candidates;
        bit agrees;
        string result;
        string polarity;
        string shown;

        length = expected_length[chain];
        inverted = expected_inverted[chain];

        // every bit once the chain is full
        unknown = 0;
        wrong = 0;
        for (int cycle = length; cycle <= cycles; cycle++) begin
            if ($isunknown(observed[chain][cycle])) begin
                unknown++;
            end else if (observed[chain][cycle] !== (stimulus[chain][cycle - length] ^ bit'(inverted))) begin
                wrong++;
            end
        end

        // measured delay and polarity over the last window
        measured = -1;
        measured_inverted = 0;
        candidates = 0;
        for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
            for (int flip = 0; flip < 2; flip++) begin
                agrees = 1;
                for (int cycle = cycles - WINDOW + 1; cycle <= cycles; cycle++) begin
                    if (observed[chain][cycle] !== (stimulus[chain][cycle - delay] ^ bit'(flip))) begin
                        agrees = 0;
                        break;
                    end
                end
                if (agrees) begin
                    candidates++;
                    if (measured < 0) begin
                        measured = delay;
                        measured_inverted = flip;
                    end
                end
            end
        end

        result = "PASS";
        if (unknown > 0 || wrong > 0 || candidates != 1 || measured != length || measured_inverted != inverted) begin
            result = $sformatf("FAIL (%0d unknown, %0d wrong after %0d cycles", unknown, wrong, length);
            if (candidates > 1) begin
                result = {result, $sformatf(", %0d delays match", candidates)};
            end
            if (measured >= 0 && measured_inverted != inverted) begin
                result = {result, ", polarity"};
            end
            result = {result, ")"};
            failures++;
        end
        polarity = measured < 0 ? "-" : (measured_inverted ? "inverted" : "true");
        shown = measured < 0 ? "none" : $sformatf("%0d", measured);
        $display("%s%s%s%s%s", column($sformatf("scan_out[%0d]", chain), 14), column(shown, 10),
                 column($sformatf("%0d", length), 10), column(polarity, 10), result);
    endtask

    // SHIFT
    initial begin
        int longest;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])
                || !$value$plusargs($sformatf("inverted_%0d=%%d", chain), expected_inverted[chain])) begin
                $fatal(1, "scan: no expected length or polarity for chain %0d", chain);
            end
            if (expected_length[chain] > longest) begin
                longest = expected_length[chain];
            end
        end
        cycles = longest + MARGIN + WINDOW;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(chain, cycles + 1);
        end

        clk = 0;
        rst_n = 1;
        req_valid = 0;
        req_data = '0;
        fill_valid = 0;
        fill_data = '0;
        res_ready = 0;
        scan_en = 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = stimulus[chain][0];
        end

        // Outputs are sampled and inputs changed at the falling edge, half
        // a period away from the shifting edge.
        #(PERIOD_NS / 2);
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain].push_back(scan_out[chain]);
        end
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            clk = 1;
            #(PERIOD_NS / 2);
            clk = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain].push_back(scan_out[chain]);
                scan_in[chain] = stimulus[chain][cycle];
            end
            #(PERIOD_NS / 2);
        end

        $display("%s%s%s%s%s", column("port", 14), column("measured", 10), column("expected", 10),
                 column("polarity", 10), "result");
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            judge(chain);
        end
        $display("scan: %0d of %0d chains pass after %0d shift cycles", CHAINS - failures, CHAINS, cycles);
        if (failures > 0) begin
            $fatal(1, "scan: %0d chains fail", failures);
        end
        $finish;
    end

endmodule
