// Queue of texel vectors of one weight set, in request order.
module ntd_wave_queue #(
    parameter int DEPTH = 12,
    parameter int WIDTH = 210,
    parameter int KEY   = 8
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic [KEY-1:0]   head_key,      // top bits of the head entry, registered
    output logic [3:0]       count
);

    logic [WIDTH-1:0] entry [DEPTH];
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [DEPTH-1:0] read_select;      // one-hot copy of read_pointer

    // POINTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            read_select   <= DEPTH'(1);
            count         <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
                read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    // STORAGE
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push && write_pointer == 4'(i)) begin
                entry[i] <= push_data;
            end
        end
    end

    always_comb begin
        head_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_data = head_data | ({WIDTH{read_select[i]}} & entry[i]);
        end
    end

    // HEAD KEY
    // A separate copy of the head's key keeps the read multiplexer off the
    // paths that compare queue heads.
    logic [3:0]     second_pointer;
    logic [KEY-1:0] second_key;

    assign second_pointer = (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;

    always_comb begin
        second_key = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (second_pointer == 4'(i)) begin
                second_key = entry[i][WIDTH-1 -: KEY];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            head_key <= (count == 4'd1) ? push_data[WIDTH-1 -: KEY] : second_key;
        end else if (count == 4'd0) begin
            head_key <= push_data[WIDTH-1 -: KEY];
        end
    end

    overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && count == 4'(DEPTH)))
        else $error("push into a full texel queue");

    underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && count == 4'd0))
        else $error("pop from an empty texel queue");

endmodule
