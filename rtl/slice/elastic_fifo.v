// Elastic FIFO between a receive plane clock and core_clk
//
// The write side stores one 144-bit beat per rx_clk cycle into clock-gated
// entries and counts them with a Johnson pointer (a cyclic Gray code of DEPTH
// states), which crosses to core_clk through sync_2ff. Once two entries are seen
// after a flush, the read side starts DEPTH/2 - 1 entries behind the synchronized
// pointer, so each beat is read about DEPTH/2 cycles after it was written, and then
// reads one beat per cycle because both clocks have the same rate. If the
// synchronized distance moves by more than one entry, or the write side is in
// reset, the read side flushes and starts again. At depth 4 the read side may read
// the entry at the synchronized pointer itself, and that beat is passed on only if
// the pointer has moved past it by the cycle in which it leaves.
module elastic_fifo #(
    parameter DEPTH = 4
) (
    input  wire         write_clk,
    input  wire         write_reset_n,
    input  wire         scan_enable,
    input  wire [143:0] write_beat,
    input  wire         read_clk,
    input  wire         read_reset_n,
    output reg  [143:0] read_beat,
    output wire         read_valid
);

    localparam POINTER_BITS = DEPTH / 2;
    localparam INDEX_BITS = (DEPTH > 4) ? 3 : 2;

    // Nominal synchronized distance while reading, and the start offset that gives it
    localparam [INDEX_BITS-1:0] DISTANCE = DEPTH / 2 - 1;
    localparam [INDEX_BITS-1:0] START_BACK = DEPTH / 2 - 2;
    localparam [INDEX_BITS-1:0] LAST_INDEX = DEPTH - 1;
    localparam [INDEX_BITS:0] DEPTH_WIDE = DEPTH;

    // Write side
    reg [143:0]            capture;
    reg [DEPTH-1:0]        write_select;
    reg [POINTER_BITS-1:0] write_pointer;
    wire [143:0]           entry [0:DEPTH-1];

    always @(posedge write_clk) begin
        capture <= write_beat;
    end

    // No entry is written in reset, so the beats that the read side still takes
    // before it sees the reset are the ones written before it
    always @(posedge write_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_select <= {DEPTH{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
        end else if (write_select == {DEPTH{1'b0}}) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            write_pointer <= {write_pointer[POINTER_BITS-2:0], ~write_pointer[POINTER_BITS-1]};
        end
    end

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire entry_clk;
            reg [143:0] storage;

            clock_gate u_gate (
                .clk         (write_clk),
                .enable      (write_select[index]),
                .scan_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                storage <= capture;
            end

            assign entry[index] = storage;
        end
    endgenerate

    // Crossing
    wire [POINTER_BITS-1:0] pointer_synced;
    wire                    writer_live;

    sync_2ff #(
        .WIDTH (POINTER_BITS)
    ) u_pointer_sync (
        .clk     (read_clk),
        .reset_n (read_reset_n),
        .d       (write_pointer),
        .q       (pointer_synced)
    );

    sync_2ff u_reset_sync (
        .clk     (read_clk),
        .reset_n (read_reset_n),
        .d       (write_reset_n),
        .q       (writer_live)
    );

    // Johnson code to entry index: ones while the top bit is clear, else DEPTH - ones
    function [INDEX_BITS-1:0] johnson_index;
        input [POINTER_BITS-1:0] code;
        integer bit_index;
        reg [INDEX_BITS:0] ones;
        begin
            ones = {(INDEX_BITS+1){1'b0}};
            for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1) begin
                ones = ones + code[bit_index];
            end
            if (code[POINTER_BITS-1]) begin
                ones = DEPTH_WIDE - ones;
            end
            johnson_index = ones[INDEX_BITS-1:0];
        end
    endfunction

    // Distance modulo DEPTH
    function [INDEX_BITS-1:0] distance;
        input [INDEX_BITS-1:0] ahead;
        input [INDEX_BITS-1:0] behind;
        reg [INDEX_BITS:0] difference;
        begin
            difference = {1'b0, ahead} - {1'b0, behind};
            if (difference[INDEX_BITS]) begin
                difference = difference + DEPTH_WIDE;
            end
            distance = difference[INDEX_BITS-1:0];
        end
    endfunction

    // Read side
    reg                  reading;
    reg [INDEX_BITS-1:0] read_index;
    reg [INDEX_BITS-1:0] flush_mark;
    reg                  beat_valid;
    reg                  beat_unconfirmed;

    wire [INDEX_BITS-1:0] write_index = johnson_index(pointer_synced);
    wire [INDEX_BITS-1:0] level = distance(write_index, read_index);
    wire [INDEX_BITS-1:0] written = distance(write_index, flush_mark);
    wire [INDEX_BITS-1:0] start_index = distance(write_index, START_BACK);
    wire                  out_of_band = ({1'b0, level} + 1'b1 < {1'b0, DISTANCE}) | ({1'b0, level} > {1'b0, DISTANCE} + 1'b1);
    wire                  flush = ~writer_live | (reading & out_of_band);

    always @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            reading <= 1'b0;
            read_index <= {INDEX_BITS{1'b0}};
            flush_mark <= {INDEX_BITS{1'b0}};
            beat_valid <= 1'b0;
            beat_unconfirmed <= 1'b0;
        end else if (flush) begin
            reading <= 1'b0;
            flush_mark <= write_index;
            beat_valid <= 1'b0;
            beat_unconfirmed <= 1'b0;
        end else if (reading) begin
            beat_valid <= 1'b1;
            beat_unconfirmed <= (level == {INDEX_BITS{1'b0}});
            if (read_index == LAST_INDEX) begin
                read_index <= {INDEX_BITS{1'b0}};
            end else begin
                read_index <= read_index + 1'b1;
            end
        end else if (written >= 2) begin
            reading <= 1'b1;
            read_index <= start_index;
        end
    end

    always @(posedge read_clk) begin
        read_beat <= entry[read_index];
    end

    // A beat read at the synchronized pointer was not yet seen written. If the
    // pointer has not moved past it by now, the writer stopped before writing it,
    // so the stale entry is dropped in the same cycle as the flush that follows.
    assign read_valid = beat_valid & ~(beat_unconfirmed & flush);

endmodule
