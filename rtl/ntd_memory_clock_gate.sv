// Integrated clock gate of the kit for one SRAM clock pin, with its test
// enable on scan_en. It drives the macro's clock pin alone, in place of a
// leaf buffer, so it is the kit's strongest gate.
module ntd_memory_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clock
);

    ICGx8DC_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clock)
    );

endmodule
