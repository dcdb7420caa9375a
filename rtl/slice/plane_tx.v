// Transmit spine: merges the partitions' beats and drives both planes
//
// A partition drives its cell_tx bus only in its granted slots, so the row
// registers take the OR of the two partitions beside them and the output stage
// takes the OR of the rows. In a slot with no grant the output stage puts an idle
// header on beat 0. Until the grid runs, every word on the planes is zero.
module plane_tx (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [9:0]   cycle,
    input  wire [2:0]   slice_id,
    input  wire         slot_strobe,
    input  wire [3:0]   grant,
    input  wire         grant_page,
    input  wire         grant_marker,

    input  wire [127:0] port0_data,
    input  wire [15:0]  port0_side,
    input  wire [127:0] port1_data,
    input  wire [15:0]  port1_side,
    input  wire [127:0] port2_data,
    input  wire [15:0]  port2_side,
    input  wire [127:0] port3_data,
    input  wire [15:0]  port3_side,

    output reg  [127:0] tx_a_data,
    output reg  [15:0]  tx_a_side,
    output reg  [127:0] tx_b_data,
    output reg  [15:0]  tx_b_side
);

    // Row registers: ports 0 and 2 on the north row, 1 and 3 on the south row
    reg [127:0] north_data;
    reg [15:0]  north_side;
    reg [127:0] south_data;
    reg [15:0]  south_side;

    always @(posedge clk) begin
        north_data <= port0_data | port2_data;
        north_side <= port0_side | port2_side;
        south_data <= port1_data | port3_data;
        south_side <= port1_side | port3_side;
    end

    // Slot kept from its grant until its header reaches the row registers
    wire [7:0] idle_code;

    header_code u_idle_code (
        .header_in ({1'b0, grant_marker, slice_id, 2'b00, grant_page}),
        .code      (idle_code)
    );

    reg        slot_live;
    reg        slot_granted;
    reg [15:0] idle_header;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_live <= 1'b0;
            slot_granted <= 1'b0;
            idle_header <= 16'd0;
        end else if (slot_strobe) begin
            slot_live <= 1'b1;
            slot_granted <= (grant != 4'b0000);
            idle_header <= {1'b0, grant_marker, slice_id, 2'b00, grant_page, idle_code};
        end
    end

    // Output registers
    wire        header_beat = (cycle[1:0] == 2'd0);
    wire        idle_slot = header_beat & slot_live & ~slot_granted;
    wire [127:0] merged_data = north_data | south_data;
    wire [15:0] merged_side = idle_slot ? idle_header : (north_side | south_side);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tx_a_data <= 128'd0;
            tx_a_side <= 16'd0;
            tx_b_data <= 128'd0;
            tx_b_side <= 16'd0;
        end else begin
            tx_a_data <= merged_data;
            tx_a_side <= merged_side;
            tx_b_data <= merged_data;
            tx_b_side <= merged_side;
        end
    end

    // Frame latency check: the slot-0 header reaches the pins in cycle 5
    reg tx_header;

    always @(posedge clk) begin
        tx_header <= header_beat & slot_live;
        if (reset_n && tx_header && tx_a_side[14]) begin
            assert (cycle == 10'd5);
        end
    end

endmodule
