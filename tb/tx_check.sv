// Checker of the cells on both transmit planes
module tx_check (
    input  logic         core_clk,
    input  logic [9:0]   cycle,
    input  int           frame,
    input  logic [127:0] tx_a_data,
    input  logic [15:0]  tx_a_side,
    input  logic [127:0] tx_b_data,
    input  logic [15:0]  tx_b_side,
    input  logic         rst_core_n
);

    `include "tb/client_words.svh"

    localparam int NO_OWNER = 15;

    bit          enable = 0;
    bit          expect_zero = 0;
    bit          owner_check = 0;
    bit          idle_only = 0;
    bit          slice_check = 0;
    bit   [2:0]  slice_expected = 0;
    bit   [3:0]  lossy = 4'b0000;
    bit   [3:0]  started = 4'b0000;
    bit          first_cell_check = 0;
    bit          marker_safe = 0;
    bit   [3:0]  first_cell_seen = 4'b0000;
    int          owner [2][256];
    logic [7:0]  code_table [256];
    logic [143:0] first_cells [16];
    int unsigned next_sequence [4];
    int          cell_phase [4];
    longint      cells_sent [4];
    int          last_change_frame = -1;
    int          errors = 0;
    int          reset_edges = 0;
    bit          owner_check_was = 0;
    longint      last_grant [4];
    longint      absolute_slot = 0;

    // Every occupied cell of a port: its first word number, its slot and the
    // reference cycle in which its beat 0 is on the pins
    int unsigned log_word [4][$];
    int          log_slot [4][$];
    longint      log_cycle [4][$];

    bit          frame_page = 0;
    bit          frame_page_known = 0;
    bit          swap_frame = 0;
    bit          in_cell = 0;
    bit          occupied = 0;
    int          cell_port = 0;
    int          cell_slot = 0;
    longint      cell_cycle = 0;
    logic [31:0] words [16];
    logic [143:0] beats [4];

    initial begin
        $readmemh("tests/cases/header_code.hex", code_table);
        $readmemh("tests/cases/first_cells.hex", first_cells);
        for (int p = 0; p < 2; p++)
            for (int s = 0; s < 256; s++)
                owner[p][s] = NO_OWNER;
        for (int i = 0; i < 4; i++) begin
            next_sequence[i] = 0;
            cells_sent[i] = 0;
            cell_phase[i] = 0;
            last_grant[i] = -1000;
        end
    end

    task automatic note(input string text);
        errors++;
        if (errors <= 20)
            $display("%t ERROR tx_check: %s", $realtime, text);
    endtask

    function automatic logic [15:0] parity(input logic [127:0] data);
        logic [15:0] side;
        for (int i = 0; i < 16; i++)
            side[i] = ^data[8 * i +: 8];
        return side;
    endfunction

    task automatic check_header(input int slot, input logic [15:0] side);
        int expected_owner;
        if (side[7:0] !== code_table[side[15:8]])
            note($sformatf("slot %0d header 0x%04x has a wrong check code", slot, side));
        if (slot == 0 && side[14] !== 1'b1)
            note($sformatf("no frame marker six edges after the edge that sampled frame_pulse (header 0x%04x)", side));
        if (slot != 0 && side[14] !== 1'b0)
            note($sformatf("slot %0d header 0x%04x carries the frame marker", slot, side));
        if (slice_check && side[13:11] !== slice_expected)
            note($sformatf("slot %0d carries slice %0d, expected %0d", slot, side[13:11], slice_expected));
        if (slot == 0) begin
            swap_frame = frame_page_known && side[8] != frame_page;
            if (swap_frame)
                last_change_frame = frame;
            frame_page = side[8];
            frame_page_known = 1;
        end else if (frame_page_known && side[8] !== frame_page) begin
            note($sformatf("slot %0d carries page %0b inside a frame of page %0b", slot, side[8], frame_page));
        end
        // Grants follow the entry of the cell's page, except the three idle slots
        // after a swap and a grant less than four slots after the port's last one.
        if (owner_check || idle_only) begin
            expected_owner = owner[side[8]][slot];
            if (idle_only || (swap_frame && slot < 3))
                expected_owner = NO_OWNER;
            else if (expected_owner != NO_OWNER && absolute_slot - last_grant[expected_owner] < 4)
                expected_owner = NO_OWNER;
            if (expected_owner != NO_OWNER)
                last_grant[expected_owner] = absolute_slot;
            if (expected_owner == NO_OWNER && (side[15] || side[10:9] != 0))
                note($sformatf("slot %0d header 0x%04x, expected an idle cell of port 0", slot, side));
            if (expected_owner != NO_OWNER && side[10:9] != expected_owner[1:0])
                note($sformatf("slot %0d header 0x%04x, expected a cell of port %0d", slot, side, expected_owner));
        end
    endtask

    task automatic check_cell();
        int unsigned number;
        int source;
        if (!occupied) begin
            for (int b = 0; b < 4; b++)
                if (beats[b][127:0] != 0)
                    note($sformatf("idle cell in slot %0d has payload", cell_slot));
            return;
        end
        cells_sent[cell_port]++;
        log_word[cell_port].push_back(number_of(words[0]));
        log_slot[cell_port].push_back(cell_slot);
        log_cycle[cell_port].push_back(cell_cycle);
        if (first_cell_check && !first_cell_seen[cell_port]) begin
            first_cell_seen[cell_port] = 1;
            for (int b = 0; b < 4; b++) begin
                logic [143:0] expected;
                logic [143:0] mask;
                expected = first_cells[4 * cell_port + b];
                mask = (b == 0) ? {8'hBF, 8'h00, {128{1'b1}}} : {144{1'b1}};
                if ((beats[b] & mask) !== (expected & mask))
                    note($sformatf("first cell of port %0d, beat %0d is 0x%036x, expected 0x%036x",
                                   cell_port, b, beats[b], expected));
            end
        end
        for (int i = 0; i < 16; i++) begin
            source = port_of(words[i]);
            number = number_of(words[i]);
            if (words[i] !== encode(source, number, marker_safe)) begin
                note($sformatf("slot %0d word %0d is 0x%08x, not a client word", cell_slot, i, words[i]));
            end else if (source != cell_port) begin
                note($sformatf("slot %0d cell of port %0d holds word 0x%08x of port %0d",
                               cell_slot, cell_port, words[i], source));
            end else if (started[source] && number != next_sequence[source]
                         && !(lossy[source] && number > next_sequence[source])) begin
                note($sformatf("slot %0d word %0d of port %0d is number %0d, expected %0d",
                               cell_slot, i, source, number, next_sequence[source]));
            end
            if (source == cell_port) begin
                if (i == 0)
                    cell_phase[source] = int'(number % 16);
                started[source] = 1;
                next_sequence[source] = number + 1;
            end
        end
    endtask

    always @(negedge core_clk) begin
        int position;
        int slot;
        int beat;
        reset_edges = rst_core_n ? 0 : reset_edges + 1;
        if (owner_check && !owner_check_was)
            for (int i = 0; i < 4; i++)
                last_grant[i] = -1000;
        owner_check_was = owner_check;

        if (enable && (rst_core_n || reset_edges > 3) && {tx_a_data, tx_a_side} !== {tx_b_data, tx_b_side})
            note($sformatf("planes differ: A 0x%04x_%032x, B 0x%04x_%032x",
                           tx_a_side, tx_a_data, tx_b_side, tx_b_data));

        // The output registers may lack a reset and clear on the first edges
        // of a core reset, so the first three edges are not judged.
        if (!enable) begin
            in_cell = 0;
        end else if (expect_zero || !rst_core_n) begin
            in_cell = 0;
            frame_page_known = 0;
            if ((rst_core_n || reset_edges > 3) && {tx_a_data, tx_a_side} !== 0)
                note($sformatf("transmit pins not zero before the grid runs: 0x%04x_%032x", tx_a_side, tx_a_data));
        end else begin
            position = (int'(cycle) + 1024 - 5) % 1024;
            slot = position / 4;
            beat = position % 4;
            absolute_slot = longint'((cycle < 5) ? frame - 1 : frame) * 256 + slot;
            if (beat == 0) begin
                check_header(slot, tx_a_side);
                in_cell = 1;
                occupied = tx_a_side[15];
                cell_port = int'(tx_a_side[10:9]);
                cell_slot = slot;
                cell_cycle = longint'(frame) * 1024 + longint'(cycle);
            end else if (in_cell && tx_a_side !== parity(tx_a_data)) begin
                note($sformatf("slot %0d beat %0d sideband 0x%04x, parity 0x%04x",
                               slot, beat, tx_a_side, parity(tx_a_data)));
            end
            if (in_cell) begin
                beats[beat] = {tx_a_side, tx_a_data};
                for (int i = 0; i < 4; i++)
                    words[4 * beat + i] = tx_a_data[32 * i +: 32];
                if (beat == 3) begin
                    check_cell();
                    in_cell = 0;
                end
            end
        end
    end

endmodule
