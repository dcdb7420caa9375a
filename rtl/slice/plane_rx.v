// Receive plane: elastic FIFO, frame aligner, header check and the receive spine
//
// Beats leave the elastic FIFO in fifo_out and are counted from the frame marker.
// Any beat that reads as a marker header starts a sync, which then needs a valid
// header at every fourth beat and the next marker exactly 1,024 beats on, so a data
// beat taken for a marker is dropped within a few beats. Each header is checked in
// the cycle after fifo_out against the egress entry of the cell's page, and a good
// cell from a plane inside its deskew window goes to its destination partition on
// the next edge, followed by its other three beats.
module plane_rx #(
    parameter FIFO_DEPTH = 4
) (
    input  wire         rx_clk,
    input  wire         rx_reset_n,
    input  wire         scan_enable,
    input  wire [127:0] rx_data,
    input  wire [15:0]  rx_side,

    input  wire         clk,
    input  wire         reset_n,
    input  wire [9:0]   cycle,
    input  wire [9:0]   read_offset,
    input  wire [1:0]   egress_valid,
    input  wire         clear_errors,

    // Egress calendar lookups
    output reg          lookup_request,
    output reg  [7:0]   lookup_slot,
    input  wire         entry_write,
    input  wire [1:0]   entry_index,
    input  wire [15:0]  entry_data,
    output reg  [1:0]   page_seen,

    // Status and events
    output reg  [9:0]   offset,
    output reg          in_window,
    output wire         locked,
    output wire         aligned,
    output reg  [15:0]  header_errors,
    output reg  [15:0]  parity_errors,
    output reg          header_error,
    output reg          spacing_error,

    // Spine registers, one copy per partition row
    output reg  [127:0] north_data,
    output reg  [1:0]   north_beat,
    output reg  [3:0]   north_group,
    output reg  [127:0] south_data,
    output reg  [1:0]   south_beat,
    output reg  [3:0]   south_group,
    output reg  [3:0]   cell_write
);

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] SYNC = 2'd1;
    localparam [1:0] ALIGNED = 2'd2;

    // Write latency from fifo_out to the deskew write of word 0
    localparam [9:0] WRITE_LATENCY = 10'd4;

    // Elastic FIFO
    wire [143:0] fifo_out;
    wire         fifo_valid;

    elastic_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .write_clk     (rx_clk),
        .write_reset_n (rx_reset_n),
        .scan_enable   (scan_enable),
        .write_beat    ({rx_side, rx_data}),
        .read_clk      (clk),
        .read_reset_n  (reset_n),
        .read_beat     (fifo_out),
        .read_valid    (fifo_valid)
    );

    wire [127:0] fifo_data = fifo_out[127:0];
    wire [15:0]  fifo_side = fifo_out[143:128];

    // Byte parity of beats 1 to 3
    wire [15:0] byte_parity;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_parity
            assign byte_parity[index] = ^fifo_data[8*index +: 8];
        end
    endgenerate

    wire parity_good = (byte_parity == fifo_side);

    // Aligner
    reg [1:0] state;
    reg [9:0] position;

    wire [7:0] fifo_code;

    header_code u_fifo_code (
        .header_in (fifo_side[15:8]),
        .code      (fifo_code)
    );

    wire code_good = (fifo_code == fifo_side[7:0]);
    wire marker = fifo_valid & code_good & fifo_side[14];
    wire header_beat = fifo_valid & (position[1:0] == 2'd0);
    wire frame_beat = header_beat & (position[9:2] == 8'd0);
    wire misaligned = header_beat & (frame_beat ^ marker);
    wire slot_zero = marker & (locked ? frame_beat : (state == HUNT) | header_beat);

    // The header whose marker completes SYNC is checked as an aligned header
    wire checked_header = header_beat & (locked | (state == SYNC) & frame_beat & marker);

    assign locked = (state == ALIGNED);
    assign aligned = locked & in_window;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= HUNT;
            position <= 10'd0;
        end else if (!fifo_valid) begin
            state <= HUNT;
        end else begin
            position <= position + 10'd1;
            case (state)
                HUNT: begin
                    if (marker) begin
                        state <= SYNC;
                        position <= 10'd1;
                    end
                end

                // A marker at any other header position fails the sync but is
                // itself a candidate, so the sync restarts from it and does not
                // lose it by going through HUNT.
                SYNC: begin
                    if (header_beat) begin
                        if (marker && frame_beat) begin
                            state <= ALIGNED;
                        end else if (marker) begin
                            position <= 10'd1;
                        end else if (frame_beat || !code_good) begin
                            state <= HUNT;
                        end
                    end
                end

                default: begin
                    if (misaligned) begin
                        state <= HUNT;
                    end
                end
            endcase
        end
    end

    // Arrival offset and window
    wire [9:0] margin = read_offset - offset - WRITE_LATENCY;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            offset <= 10'd0;
            in_window <= 1'b0;
        end else begin
            if (slot_zero) begin
                offset <= cycle;
            end
            in_window <= (margin >= 10'd13) & (margin <= 10'd255);
        end
    end

    // Lookup two slots ahead of the beat in fifo_out
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_request <= 1'b0;
            lookup_slot <= 8'd0;
        end else begin
            lookup_request <= fifo_valid & (state != HUNT);
            lookup_slot <= position[9:2] + 8'd2;
        end
    end

    // Entry table by slot[1:0]
    reg [15:0] entry_table [0:3];

    always @(posedge clk) begin
        if (entry_write) begin
            entry_table[entry_index] <= entry_data;
        end
    end

    // Check stage
    reg [127:0] check_data;
    reg [15:0]  check_side;
    reg [7:0]   check_position;
    reg         check_code_good;
    reg         check_parity_good;
    reg         check_header;
    reg         check_body;
    reg         check_seen;
    reg         check_leaving;
    reg         check_window;

    always @(posedge clk) begin
        check_data <= fifo_data;
        check_side <= fifo_side;
        check_position <= position[7:0];
        check_code_good <= code_good;
        check_parity_good <= parity_good;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            check_header <= 1'b0;
            check_body <= 1'b0;
            check_seen <= 1'b0;
            check_leaving <= 1'b0;
            check_window <= 1'b0;
        end else begin
            check_header <= checked_header;
            check_body <= fifo_valid & ~header_beat & (state == ALIGNED);
            check_window <= in_window;
            check_seen <= header_beat & (state != HUNT);
            check_leaving <= misaligned;
        end
    end

    // Header check against the entry of the cell's page: {enable, port, slice, destination}
    wire       cell_page = check_side[8];
    wire [15:0] table_entry = entry_table[check_position[3:2]];
    wire [7:0] entry = cell_page ? table_entry[15:8] : table_entry[7:0];
    wire [1:0] destination = entry[1:0];
    wire       occupied = check_side[15];
    wire       known_page = egress_valid[cell_page];
    wire       source_match = entry[7] & (entry[4:2] == check_side[13:11]) & (entry[6:5] == check_side[10:9]);
    wire       cell_valid = check_header & check_code_good & occupied & known_page;
    wire       bad_header = check_header & (~check_code_good | (occupied & known_page & ~source_match));
    wire       accepted = cell_valid & source_match & ~check_leaving & check_window;
    wire [3:0] spaced;
    wire       deliver = accepted & spaced[destination];

    wire bad_parity = check_body & ~check_parity_good;

    // Spacing per destination port, in slots since its last cell (4 means 4 or more)
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_spacing
            reg [2:0] distance;

            assign spaced[index] = distance[2];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    distance <= 3'd4;
                end else if (!locked) begin
                    distance <= 3'd4;
                end else if (check_header) begin
                    if (deliver && destination == index) begin
                        distance <= 3'd1;
                    end else if (!distance[2]) begin
                        distance <= distance + 3'd1;
                    end
                end
            end
        end
    endgenerate

    // Spine registers
    reg [3:0] cell_target;

    always @(posedge clk) begin
        north_data <= check_data;
        north_beat <= check_position[1:0];
        north_group <= check_position[7:4];
        south_data <= check_data;
        south_beat <= check_position[1:0];
        south_group <= check_position[7:4];
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cell_target <= 4'b0000;
            cell_write <= 4'b0000;
        end else if (check_header) begin
            cell_target <= {4{deliver}} & (4'b0001 << destination);
            cell_write <= {4{deliver}} & (4'b0001 << destination);
        end else if (check_body) begin
            cell_write <= cell_target;
        end else begin
            cell_target <= 4'b0000;
            cell_write <= 4'b0000;
        end
    end

    // Events and counters
    reg parity_error;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            header_error <= 1'b0;
            parity_error <= 1'b0;
            spacing_error <= 1'b0;
            page_seen <= 2'b00;
            header_errors <= 16'd0;
            parity_errors <= 16'd0;
        end else begin
            header_error <= bad_header;
            parity_error <= bad_parity;
            spacing_error <= accepted & ~spaced[destination];
            page_seen <= {2{check_seen & check_code_good & occupied}} & {cell_page, ~cell_page};
            if (clear_errors) begin
                header_errors <= 16'd0;
                parity_errors <= 16'd0;
            end else begin
                if (header_error && header_errors != 16'hFFFF) begin
                    header_errors <= header_errors + 16'd1;
                end
                if (parity_error && parity_errors != 16'hFFFF) begin
                    parity_errors <= parity_errors + 16'd1;
                end
            end
        end
    end

    // Write latency check: a beat-0 strobe on the spine left fifo_out two cycles earlier
    reg [1:0] header_trace;

    always @(posedge clk) begin
        header_trace <= {header_trace[0], checked_header};
        if (reset_n && cell_write != 4'b0000 && north_beat == 2'd0) begin
            assert (header_trace[1]);
        end
    end

endmodule
