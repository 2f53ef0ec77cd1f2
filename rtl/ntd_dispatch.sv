// Dispatch register that puts each texel vector on its column's texel bus.
module ntd_dispatch (
    input  logic         clk,
    input  logic         reset,

    // QUEUE HEAD
    input  logic         pop_valid,
    input  logic [3:0]   pop_slot,
    input  logic [1:0]   pop_buffer,
    input  logic [191:0] pop_vector,
    input  logic [9:0]   pop_tag,
    input  logic [7:0]   pop_sequence,

    // COLUMN TEXEL BUS
    output logic [3:0]   tex_valid,
    output logic [1:0]   tex_hops,
    output logic [5:0]   tex_slot,
    output logic [191:0] tex_data,

    // RESULT PLACE
    output logic         assign_valid,
    output logic [5:0]   assign_location,
    output logic [9:0]   assign_tag,
    output logic [7:0]   assign_sequence
);

    logic [1:0] column;
    logic [1:0] row;

    // SLOT PLACEMENT
    // Slots fill the bottom row of all four columns first, then climb the
    // tall columns c0 and c1.
    always_comb begin
        case (pop_slot)
            4'd0:    begin column = 2'd0; row = 2'd0; end
            4'd1:    begin column = 2'd1; row = 2'd0; end
            4'd2:    begin column = 2'd2; row = 2'd0; end
            4'd3:    begin column = 2'd3; row = 2'd0; end
            4'd4:    begin column = 2'd0; row = 2'd1; end
            4'd5:    begin column = 2'd1; row = 2'd1; end
            4'd6:    begin column = 2'd2; row = 2'd1; end
            4'd7:    begin column = 2'd3; row = 2'd1; end
            4'd8:    begin column = 2'd0; row = 2'd2; end
            4'd9:    begin column = 2'd1; row = 2'd2; end
            4'd10:   begin column = 2'd0; row = 2'd3; end
            default: begin column = 2'd1; row = 2'd3; end
        endcase
    end

    // DISPATCH REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            tex_valid    <= 4'd0;
            assign_valid <= 1'b0;
        end else begin
            tex_valid    <= pop_valid ? 4'b0001 << column : 4'd0;
            assign_valid <= pop_valid;
        end
    end

    always_ff @(posedge clk) begin
        tex_hops        <= row;
        tex_slot        <= {pop_buffer, pop_slot};
        tex_data        <= pop_vector;
        assign_location <= {pop_buffer, pop_slot};
        assign_tag      <= pop_tag;
        assign_sequence <= pop_sequence;
    end

endmodule
