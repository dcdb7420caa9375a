// Frame alignment of plane_rx on repeated payload markers, with receive restarts around slot 0
`timescale 1ns/1ps

module align_tb;

    // Clocks
    // rx_clk runs at the core rate with a phase of its own.
    reg clk = 1'b0;
    reg rx_clk = 1'b0;

    always #3.571 clk = ~clk;
    initial begin
        #1.3 forever #3.571 rx_clk = ~rx_clk;
    end

    reg reset_n = 1'b0;
    reg rx_reset_n = 1'b0;
    reg [9:0] cycle = 10'd0;

    always @(posedge clk) begin
        cycle <= cycle + 10'd1;
    end

    // Streams
    // 0: idle cells from slice 7 (a marker of slot 0 that differs from its parity)
    // 1: slice 7, port 2 in slots 0, 4 and 8, with a 12-word pattern
    // 2: the same client in slots 0, 100 and 200
    // 3: two clients alternating two words, slice 7 port 2 in slot 0 and port 3 in slot 255
    // 4: the alternating client in slot 0 alone
    // 5: stream 1 with idle cells from slice 2 on page 1, and after each restart one data bit
    //    flipped in beat 3 of slot 255 before the second marker of slot 0 to leave the FIFO
    // 6: the same with the bit flipped in beat 3 of slot 0 a frame after the first one
    // Idle cells of streams 1 to 4 have an all-zero header, as slice 0's port 0 sends on page 0.
    integer stream;

    function automatic [7:0] check_code(input [7:0] h);
        check_code = {h[7] ^ h[6] ^ h[5], h[6] ^ h[5] ^ h[4], h[5] ^ h[4] ^ h[3], h[4] ^ h[3] ^ h[2],
                      h[7] ^ h[3] ^ h[2] ^ h[1], h[6] ^ h[2] ^ h[1] ^ h[0], h[6] ^ h[1] ^ h[0],
                      h[7] ^ h[6] ^ h[0]};
    endfunction

    function automatic [31:0] pattern_word(input integer index);
        case (index)
            0, 2: pattern_word = 32'h0101_0001;
            1, 3: pattern_word = 32'h0101_0101;
            default: pattern_word = 32'h0;
        endcase
    endfunction

    // Word w of the cell in a slot, and its header
    function automatic [31:0] cell_word(input integer slot, input integer w);
        cell_word = 32'h0;
        case (stream)
            1, 5, 6: if (slot == 0 || slot == 4 || slot == 8) cell_word = pattern_word((4 * slot + w) % 12);
            2: if (slot == 0 || slot == 100 || slot == 200) cell_word = pattern_word((16 * (slot / 100) + w) % 12);
            3: if (slot == 0 || slot == 255) cell_word = pattern_word(w % 2);
            4: if (slot == 0) cell_word = pattern_word(w % 2);
            default: cell_word = 32'h0;
        endcase
    endfunction

    function automatic [7:0] cell_header(input integer slot);
        cell_header = 8'h00;
        if (stream == 0)
            cell_header = slot == 0 ? 8'h7C : 8'h3C;
        else if (slot == 0)
            cell_header = 8'hFD;
        else if (((stream == 1 || stream >= 5) && (slot == 4 || slot == 8))
                 || (stream == 2 && (slot == 100 || slot == 200)))
            cell_header = 8'hBD;
        else if (stream == 3 && slot == 255)
            cell_header = 8'hBF;
        else if (stream >= 5)
            cell_header = 8'h11;
    endfunction

    function automatic [143:0] frame_beat(input integer position);
        reg [127:0] data;
        reg [15:0] side;
        integer slot;
        integer i;
        slot = position / 4;
        for (i = 0; i < 4; i = i + 1)
            data[32*i +: 32] = cell_word(slot, 4 * (position % 4) + i);
        for (i = 0; i < 16; i = i + 1)
            side[i] = ^data[8*i +: 8];
        if (position % 4 == 0)
            side = {cell_header(slot), check_code(cell_header(slot))};
        frame_beat = {side, data};
    endfunction

    // Receive plane
    // Beats are also numbered from the start of the run. Beat flip_at goes out
    // with data bit 0 flipped and its sideband as sent.
    reg [9:0] position = 10'd0;
    reg [143:0] rx_beat = 144'd0;
    longint sent = 0;
    longint flip_at = -1;
    integer flips = 0;

    always @(posedge rx_clk) begin
        position <= position + 10'd1;
        rx_beat <= frame_beat(position) ^ {143'd0, sent == flip_at};
        sent <= sent + 1;
        if (sent == flip_at)
            flips = flips + 1;
    end

    wire [9:0] offset;
    wire in_window;
    wire locked;
    wire aligned;
    wire [15:0] parity_errors;

    plane_rx #(
        .FIFO_DEPTH (`ALIGN_FIFO_DEPTH)
    ) dut (
        .rx_clk        (rx_clk),
        .rx_reset_n    (rx_reset_n),
        .scan_enable   (1'b0),
        .rx_data       (rx_beat[127:0]),
        .rx_side       (rx_beat[143:128]),
        .clk           (clk),
        .reset_n       (reset_n),
        .cycle         (cycle),
        .running       (1'b1),
        .read_start    (1'b0),
        .grid_offset   (10'd0),
        .read_offset   (10'd0),
        .egress_valid  (2'b11),
        .clear_errors  (1'b0),
        .lookup_request(),
        .lookup_slot   (),
        .entry_write   (1'b0),
        .entry_index   (2'd0),
        .entry_data    (16'd0),
        .page_seen     (),
        .offset        (offset),
        .in_window     (in_window),
        .locked        (locked),
        .aligned       (aligned),
        .header_errors (),
        .parity_errors (parity_errors),
        .header_error  (),
        .spacing_error (),
        .north_data    (),
        .north_beat    (),
        .north_group   (),
        .south_data    (),
        .south_beat    (),
        .south_group   (),
        .cell_write    ()
    );

    // Every beat that leaves the FIFO in ALIGNED must be the beat of its aligned position.
    // The beat in fifo_out is beat sent - latency of the stream, with the latency taken
    // in ALIGNED before the first restart, and it must keep that number.
    integer wrong_beats = 0;
    integer misnumbered = 0;
    integer latency = 0;
    longint confirm_index = 0;

    always @(posedge clk) begin
        if (dut.fifo_valid && dut.locked
            && dut.fifo_out !== (frame_beat(dut.position) ^ {143'd0, sent - latency == flip_at}))
            wrong_beats = wrong_beats + 1;
        if (dut.fifo_valid && dut.locked && (sent - latency) % 1024 != dut.position)
            misnumbered = misnumbered + 1;
        if (dut.confirm)
            confirm_index = sent - latency;
    end

    // Restarts
    // The plane must align within two frames and a few cycles of FIFO latency:
    // the first marker of slot 0 comes within a frame and confirms a frame later.
    localparam integer RESTARTS = 40;
    localparam integer ALIGN_LIMIT = 2048 + 16;

    integer restart;
    integer release_position;
    integer waited;
    integer failures = 0;

    // A bit flipped before the second marker of slot 0 to leave the FIFO may hold the
    // plane until the third. One flipped after it is an ordinary parity error.
    longint first_index;
    longint settled;
    longint aligned_by;
    integer first_beat;
    integer flips_before;
    integer parity_before;
    integer parity_expected;
    reg error_seen;

    initial begin
        if (!$value$plusargs("stream=%d", stream))
            stream = 1;
        #50;
        reset_n = 1'b1;
        rx_reset_n = 1'b1;

        if (stream >= 5) begin
            while (locked !== 1'b1)
                @(posedge clk);
            @(posedge clk);
            latency = (sent - dut.position) % 1024;
        end

        for (restart = 0; restart < RESTARTS; restart = restart + 1) begin
            // 32 releases from 12 beats before slot 0 to 19 after it, then spread over the frame
            release_position = (1024 + (restart < 32 ? restart - 12 : 97 * restart)) % 1024;
            @(posedge rx_clk);
            while (position != release_position)
                @(posedge rx_clk);
            rx_reset_n = 1'b0;
            repeat (3) @(posedge rx_clk);
            rx_reset_n = 1'b1;

            waited = 0;
            while (locked !== 1'b0 && waited < 8) begin
                @(posedge clk);
                waited = waited + 1;
            end

            // error plan from the first beat of the restarted FIFO
            if (stream >= 5) begin
                while (dut.fifo_valid !== 1'b0)
                    @(posedge clk);
                while (dut.fifo_valid !== 1'b1)
                    @(posedge clk);
                first_index = sent - latency;
                first_beat = first_index % 1024;
                settled = first_index + (1024 - first_beat) % 1024 + 1024;
                flip_at = stream == 5 ? settled - 1 : first_index + (1027 - first_beat) % 1024 + 1024;
                aligned_by = flip_at > settled ? settled : settled + 1024;
                flips_before = flips;
                parity_before = parity_errors;
            end

            waited = 0;
            while (locked !== 1'b1 && waited <= ALIGN_LIMIT + 1024) begin
                @(posedge clk);
                waited = waited + 1;
            end
            wrong_beats = 0;
            misnumbered = 0;
            repeat (3000) @(posedge clk);

            error_seen = 1'b0;
            if (stream >= 5) begin
                parity_expected = flip_at > confirm_index;
                error_seen = flips != flips_before + 1 || confirm_index > aligned_by || misnumbered != 0
                             || parity_errors - parity_before != parity_expected;
                $display("stream %0d: first beat %0d, bit flipped %0d beats later, aligned on the marker %0d beats later (at most %0d), %0d parity errors",
                         stream, first_beat, flip_at - first_index, confirm_index - first_index, aligned_by - first_index,
                         parity_errors - parity_before);
            end
            if (locked !== 1'b1 || waited > (stream >= 5 ? ALIGN_LIMIT + 1024 : ALIGN_LIMIT) || wrong_beats != 0
                || error_seen) begin
                failures = failures + 1;
                $display("ERROR stream %0d: release at beat %0d: ALIGNED %b after %0d cycles, %0d beats off their aligned position",
                         stream, release_position, locked, waited, wrong_beats);
            end else begin
                $display("stream %0d: release at beat %0d: aligned after %0d cycles", stream, release_position, waited);
            end
        end

        if (failures == 0)
            $display("ALIGN PASS stream %0d", stream);
        else
            $display("ALIGN FAIL stream %0d: %0d of %0d restarts", stream, failures, RESTARTS);
        $finish;
    end

endmodule
