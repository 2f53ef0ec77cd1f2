// Latent buffer: four fine banks and two coarse regions, read per texel and filled from the fill port.
module ntd_latent_buf #(
    parameter int CARRY = 35
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              reset,
    input  logic              port_enable,

    // TEXEL READ
    input  logic              read_valid,
    input  logic [1:0]        fine_bank,
    input  logic [7:0]        fine_address,
    input  logic              coarse_region,
    input  logic [7:0]        coarse_address,
    input  logic [CARRY-1:0]  carry_in,
    output logic              texel_read,
    output logic              latent_valid,
    output logic [63:0]       fine_latent,
    output logic [63:0]       coarse_latent,
    output logic [CARRY-1:0]  carry_out,

    // LOAD
    input  logic              load_valid,
    input  logic [1:0]        load_grid,
    output logic              load_done,

    // FILL PORT
    input  logic              fill_valid,
    output logic              fill_ready,
    input  logic [127:0]      fill_data
);

    localparam logic [1:0] GRID_FINE = 2'd0;
    localparam logic [1:0] GRID_NONE = 2'd3;

    logic         fill_ready_q;
    logic         accept;
    logic [1:0]   grid;
    logic [8:0]   beat;
    logic         last_beat;
    logic         reopen;

    logic [127:0] fill_data_q;
    logic         write_lower;
    logic         write_upper;
    logic         write_last;
    logic         write_last_upper;
    logic [7:0]   write_address;
    logic [5:0]   write_select;     // macros that the beat writes

    logic [5:0]   memory_enable;
    logic [5:0]   memory_write;
    logic [7:0]   memory_address [6];
    logic [63:0]  memory_write_data [6];
    logic [63:0]  memory_read_data [6];

    logic         stage1_valid;
    logic [1:0]   stage1_bank;
    logic         stage1_region;
    logic [5:0]   stage1_read;
    logic [CARRY-1:0] stage1_carry;
    logic [63:0]  read_data [6];
    logic [1:0]   stage2_bank;
    logic         stage2_region;

    // FILL HANDSHAKE
    assign fill_ready = fill_ready_q;
    assign accept     = fill_valid && fill_ready;
    assign last_beat  = (grid == GRID_FINE) ? beat == 9'd511 : beat[6:0] == 7'd127;

    always_ff @(posedge clk) begin
        if (reset || !port_enable) begin
            fill_ready_q <= 1'b0;
            reopen       <= 1'b0;
        end else begin
            if (load_valid && load_grid != GRID_NONE) begin
                fill_ready_q <= 1'b1;
            end else if (accept) begin
                fill_ready_q <= grid == GRID_FINE && !last_beat;
            end else if (reopen) begin
                fill_ready_q <= 1'b1;
            end
            reopen <= accept && grid != GRID_FINE && !last_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (load_valid) begin
            grid <= load_grid;
            beat <= 9'd0;
        end else if (accept) begin
            beat <= beat + 9'd1;
        end
    end

    // FILL WRITES
    // A coarse beat writes its lower latent in the cycle after acceptance and
    // its upper latent in the next one, while fill_ready is low.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_lower      <= 1'b0;
            write_upper      <= 1'b0;
            write_last       <= 1'b0;
            write_last_upper <= 1'b0;
            load_done        <= 1'b0;
        end else begin
            write_lower      <= accept;
            write_upper      <= write_lower && grid != GRID_FINE;
            write_last       <= accept && last_beat;
            write_last_upper <= write_lower && write_last && grid != GRID_FINE;
            load_done        <= (write_lower && write_last && grid == GRID_FINE) || (write_upper && write_last_upper);
        end
    end

    always_ff @(posedge clk) begin
        if (fill_ready_q) begin
            fill_data_q <= fill_data;
        end
        if (accept) begin
            if (grid == GRID_FINE) begin
                write_address <= {beat[8:5], beat[3:0]};
                write_select  <= beat[4] ? 6'b001100 : 6'b000011;
            end else begin
                write_address <= {beat[6:3], beat[2:0], 1'b0};
                write_select  <= {grid == 2'd2, grid == 2'd1, 4'b0000};
            end
        end
    end

    // MEMORY PORTS
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            memory_write[b]      = write_lower && write_select[b];
            memory_enable[b]     = memory_write[b] || (read_valid && fine_bank == b[1:0]);
            memory_address[b]    = memory_write[b] ? write_address : fine_address;
            memory_write_data[b] = b[0] ? fill_data_q[127:64] : fill_data_q[63:0];
        end
        for (int r = 0; r < 2; r++) begin
            memory_write[4+r]      = (write_lower || write_upper) && write_select[4+r];
            memory_enable[4+r]     = memory_write[4+r] || (read_valid && coarse_region == r[0]);
            memory_address[4+r]    = memory_write[4+r] ? {write_address[7:1], write_upper} : coarse_address;
            memory_write_data[4+r] = write_upper ? fill_data_q[127:64] : fill_data_q[63:0];
        end
    end

    ntd_sram_256x64 u_fine0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[0]),
        .write_data (memory_write_data[0]),
        .read_data  (memory_read_data[0])
    );

    ntd_sram_256x64 u_fine1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[1]),
        .write_data (memory_write_data[1]),
        .read_data  (memory_read_data[1])
    );

    ntd_sram_256x64 u_fine2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[2]),
        .write      (memory_write[2]),
        .address    (memory_address[2]),
        .write_data (memory_write_data[2]),
        .read_data  (memory_read_data[2])
    );

    ntd_sram_256x64 u_fine3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[3]),
        .write      (memory_write[3]),
        .address    (memory_address[3]),
        .write_data (memory_write_data[3]),
        .read_data  (memory_read_data[3])
    );

    ntd_sram_256x64 u_coarse0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[4]),
        .write      (memory_write[4]),
        .address    (memory_address[4]),
        .write_data (memory_write_data[4]),
        .read_data  (memory_read_data[4])
    );

    ntd_sram_256x64 u_coarse1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[5]),
        .write      (memory_write[5]),
        .address    (memory_address[5]),
        .write_data (memory_write_data[5]),
        .read_data  (memory_read_data[5])
    );

    // READ PIPELINE
    assign texel_read = read_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_read  <= 6'd0;
            latent_valid <= 1'b0;
        end else begin
            stage1_valid <= read_valid;
            stage1_read  <= memory_enable & ~memory_write;
            latent_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_bank   <= fine_bank;
        stage1_region <= coarse_region;
        stage1_carry  <= carry_in;
        stage2_bank   <= stage1_bank;
        stage2_region <= stage1_region;
        carry_out     <= stage1_carry;
    end

    // Read data is registered beside each macro before any selection.
    always_ff @(posedge clk) begin
        for (int m = 0; m < 6; m++) begin
            if (stage1_read[m]) begin
                read_data[m] <= memory_read_data[m];
            end
        end
    end

    assign fine_latent   = read_data[{1'b0, stage2_bank}];
    assign coarse_latent = read_data[3'd4 + 3'(stage2_region)];

    // Ordering at the intake keeps texel reads off a macro that a load writes.
    read_write_conflict : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(read_valid && (memory_write[{1'b0, fine_bank}] || memory_write[3'd4 + 3'(coarse_region)])))
        else $error("texel read and fill write on one latent macro");

endmodule
