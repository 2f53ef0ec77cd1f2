// Single-port 64 x 256 weight memory.
module ntd_sram_64x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    // The macro takes a clock edge only in cycles with its enable high. Its
    // Liberty charges the clock pin on every edge, whatever ce_in, and with
    // ce_in low an edge changes no word. The read data then holds where the
    // model gives an unknown, and the read registers beside the macro take it
    // only in the cycle after an enabled read.
    logic memory_clock;

    ntd_memory_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_en     (scan_en),
        .gated_clock (memory_clock)
    );

    fakeram7_64x256 u_sram (
        .clk     (memory_clock),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
