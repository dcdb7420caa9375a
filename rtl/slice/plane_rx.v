// Receive plane: elastic FIFO, frame aligner, header check and the receive spine
//
// Beats leave the elastic FIFO in fifo_out. We search for the frame marker in each
// of the four beat phases on its own, so a false start in one phase never hides the
// true marker in another, and the first candidate confirmed by a marker 1,024 beats
// later aligns the plane. A candidate is confirmed only if every beat that showed a
// header phase during its frame showed its own phase. Each header is then checked in the
// cycle after fifo_out against the egress entry of the cell's page, and a good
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
    input  wire         running,
    input  wire         read_start,
    input  wire [9:0]   grid_offset,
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
    output reg          locked,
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

    // Marker search
    wire [7:0] fifo_code;

    header_code u_fifo_code (
        .header_in (fifo_side[15:8]),
        .code      (fifo_code)
    );

    wire code_good = (fifo_code == fifo_side[7:0]);
    wire marker = fifo_valid & code_good & fifo_side[14];

    reg  [1:0] beat_phase;
    reg  [2:0] recent_markers;
    wire [3:0] syncing;
    wire [3:0] confirmed;
    wire       confirm = |confirmed;
    wire       misaligned;

    // A data beat's sideband is always its byte parity, so a beat whose sideband
    // is a header with a correct check code and differs from the parity of its
    // own data is a header proof, and its phase is the header phase, unless a
    // parity error made it.
    wire header_proof = fifo_valid & code_good & ~parity_good;
    wire [3:0] proof_now = {4{header_proof}} & (4'b0001 << beat_phase);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_phase <= 2'd0;
            recent_markers <= 3'd0;
        end else if (!fifo_valid) begin
            recent_markers <= 3'd0;
        end else begin
            beat_phase <= beat_phase + 2'd1;
            recent_markers <= {recent_markers[1:0], marker};
        end
    end

    // One tracker per beat phase, each in HUNT or SYNC. The count is the beat
    // position from the tracker's candidate, so its header positions fall on its
    // own phase. A marker at any other header position fails the sync but is
    // itself a candidate, so the tracker restarts from it. Until the grid runs the
    // local cycle means nothing, so a marker that would confirm only restarts its
    // tracker, and the plane aligns at the first marker after the grid starts.
    //
    // Each tracker collects the phases of the header proofs from its candidate up
    // to and including the confirming marker, a whole frame. It is confirmed only
    // when they all name its own phase. A frame with a true header proof therefore
    // names the header phase to every tracker, and one parity error adds a second
    // phase, which holds every tracker whose frame holds it for that frame. Without
    // any proof, a candidate is confirmed only while no marker came in the three
    // beats before it, because a cell whose payload repeats its own marker header
    // puts the true marker first.
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_tracker
            reg       sync;
            reg [9:0] count;
            reg [3:0] proofs;

            wire own_beat = fifo_valid & (beat_phase == index);
            wire frame_end = (count == 10'd0);
            wire [3:0] proofs_seen = proofs | proof_now;
            wire may_confirm = running & ((proofs_seen == 4'b0000) ? (recent_markers == 3'd0)
                                                                   : (proofs_seen == (4'b0001 << index)));

            assign syncing[index] = sync;
            assign confirmed[index] = own_beat & sync & frame_end & marker & may_confirm;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    sync <= 1'b0;
                    count <= 10'd0;
                    proofs <= 4'b0000;
                end else if (!fifo_valid || locked) begin
                    sync <= 1'b0;
                end else begin
                    count <= count + 10'd1;
                    proofs <= proofs_seen;
                    if (own_beat) begin
                        if (marker && !(sync && frame_end && may_confirm)) begin
                            sync <= 1'b1;
                            count <= 10'd1;
                            proofs <= proof_now;
                        end else if (sync && (marker || frame_end || !code_good)) begin
                            sync <= 1'b0;
                        end
                    end
                end
            end
        end
    endgenerate

    // Aligned position, 0 while searching
    reg [9:0] position;

    wire header_beat = fifo_valid & locked & (position[1:0] == 2'd0);
    wire frame_beat = header_beat & (position[9:2] == 8'd0);
    assign misaligned = header_beat & (frame_beat ^ marker);
    wire slot_zero = marker & (frame_beat | ~locked);

    // The header whose marker confirms a candidate is checked as an aligned header
    wire checked_header = header_beat | confirm;

    assign aligned = locked & in_window;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            locked <= 1'b0;
            position <= 10'd0;
        end else if (!fifo_valid || misaligned) begin
            locked <= 1'b0;
            position <= 10'd0;
        end else if (locked) begin
            position <= position + 10'd1;
        end else if (confirm) begin
            locked <= 1'b1;
            position <= 10'd1;
        end
    end

    // Arrival offset and window
    wire [9:0] margin = read_offset - offset - WRITE_LATENCY;
    wire       margin_inside = (margin >= 10'd13) & (margin <= 10'd255);

    // A marker in another phase can move the offset while we search, so the
    // aligning header takes its window from its own cycle, which is the offset
    // it captures.
    wire [9:0] arrival_margin = read_offset - cycle - WRITE_LATENCY;
    wire       arrival_inside = (arrival_margin >= 10'd13) & (arrival_margin <= 10'd255);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            offset <= 10'd0;
            in_window <= 1'b0;
        end else begin
            if (slot_zero) begin
                offset <= cycle;
            end
            in_window <= confirm ? arrival_inside : margin_inside;
        end
    end

    // Read offset of the current read frame, taken at each read start. The grid
    // takes up a new READ_OFFSET only two frame wraps after it was written, and
    // no cell is written while READ_OFFSET differs from either the grid's
    // offset or the current read frame's, so every cell in deskew is read on the
    // schedule it was written for. A value written back after the grid took up
    // the change, or a change before the first read start, stops writes too.
    reg       read_started;
    reg [9:0] frame_offset;
    reg       offset_settled;

    wire [9:0] read_point = read_started ? frame_offset : read_offset;
    wire       settled_now = (read_offset == read_point) & (read_offset == grid_offset);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_started <= 1'b0;
            frame_offset <= 10'd0;
        end else if (read_start) begin
            read_started <= 1'b1;
            frame_offset <= cycle + 10'd2;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            offset_settled <= 1'b0;
        end else begin
            offset_settled <= settled_now;
        end
    end

    // Lookup two slots ahead of the aligned beat. While searching we look up
    // slots 0 to 3 in turn, four cycles each, so the entries for the first cells
    // after alignment are in place whichever phase aligns.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_request <= 1'b0;
            lookup_slot <= 8'd0;
        end else begin
            lookup_request <= fifo_valid;
            lookup_slot <= locked ? position[9:2] + 8'd2 : {6'd0, cycle[3:2]};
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
            check_body <= fifo_valid & locked & ~header_beat;
            check_window <= confirm ? arrival_inside & settled_now : in_window & offset_settled;
            check_seen <= header_beat | fifo_valid & syncing[beat_phase];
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
