// Reset synchronizer and the strip's synchronous reset.
module ntd_reset (
    input  logic clk,
    input  logic rst_n,
    output logic port_enable,     // low one cycle before reset acts and while it acts
    output logic reset            // synchronous, active high
);

    logic synced_n;

    ntd_sync u_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (synced_n)
    );

    // The third stage clears the handshake output registers one edge before
    // the fourth flop applies reset, so no transfer completes at the edge
    // that resets.
    assign port_enable = synced_n;

    always_ff @(posedge clk) begin
        reset <= !synced_n;
    end

endmodule
