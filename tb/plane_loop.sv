// Fabric plane model: transmit beats come back on the receive port after a delay
module plane_loop (
    input  logic         core_clk,
    input  logic [9:0]   cycle,
    input  int           frame,
    input  logic [127:0] tx_data,
    input  logic [15:0]  tx_side,
    output logic         rx_clk,
    output logic [127:0] rx_data,
    output logic [15:0]  rx_side
);

    localparam int DEPTH = 4096;

    // The receive clock is a copy of core_clk shifted by phase_ns, and the beats
    // come back delay whole core cycles after they leave the transmit pins.
    realtime      phase_ns = 1.0;
    realtime      period_ns = 7.142;
    int           delay = 20;
    logic [143:0] line [DEPTH];
    bit           line_head [DEPTH];
    logic [1:0]   line_beat [DEPTH];
    longint       written = 0;

    // While hold is set the line keeps its last 4,096 beats, four whole
    // frames, and plays them again, as a fabric whose senders run on would
    bit           hold = 0;
    logic [7:0]   code_table [256];

    // Faults are planned per transmit frame, counted from the frame in which slot 0
    // leaves the transmit pins.
    bit           break_marker [int];
    int           header_faults [int];
    int           parity_faults [int];
    int           header_faults_done = 0;
    int           parity_faults_done = 0;
    int           header_budget = 0;
    int           parity_budget = 0;
    bit           parity_pending = 0;

    // Beats on the receive pins that pass the header rule for a frame marker:
    // data beats whose parity sideband looks like one, and true markers that
    // happen to equal their own parity
    longint       parity_markers = 0;
    longint       true_markers_like_parity = 0;

    // Another slice as sender. With remote set the line carries its frames
    // instead of the transmit pins: an occupied cell of remote_port in each slot
    // of remote_slots and idle cells of remote_idle_slice in every other slot.
    // The client's words repeat remote_pattern, which starts again at word 0 of
    // the first cell of every frame.
    bit           remote = 0;
    int           remote_slots [$];
    logic [2:0]   remote_slice = 3'd7;
    logic [2:0]   remote_idle_slice = 3'd7;
    logic [1:0]   remote_port = 2'd2;
    logic         remote_page = 1'b1;
    logic [31:0]  remote_pattern [$];

    // One data bit flipped at a beat position of one transmit frame, with the
    // sideband left as sent. The plan clears itself once the beat is written.
    int           flip_frame = -1;
    int           flip_position = 0;
    int           flip_bit = 0;
    int           flips_done = 0;

    // Receive clock stop. Once armed, the clock stops after the edge that
    // writes beat cut_beats - 1 of the next occupied cell of cut_port into the
    // FIFO, so the FIFO holds beats 0 to cut_beats - 1 of it and the capture
    // register the next one. The run clears stopped to start the clock again.
    bit           cut_armed = 0;
    int           cut_port = 1;
    int           cut_beats = 3;
    int           cut_edges = 0;
    bit           stopped = 0;
    logic [143:0] cut_first_beat;

    initial begin
        rx_clk = 0;
        rx_data = 0;
        rx_side = 0;
        for (int i = 0; i < DEPTH; i++)
            line[i] = 0;
        $readmemh("tests/cases/header_code.hex", code_table);
    end

    // At phase 0 the edge is driven by the core_clk process itself. Behind a
    // #0 in a forked process Verilator let the receive tree rise only at the
    // next event of the simulation, up to 1 ns late.
    always @(posedge core_clk) begin
        if (!stopped) begin
            if (phase_ns == 0.0)
                rx_clk = 1;
            fork
                begin
                    if (phase_ns != 0.0) begin
                        #(phase_ns);
                        rx_clk = 1;
                    end
                    #(period_ns / 2);
                    rx_clk = 0;
                end
            join_none
        end
    end

    always @(negedge core_clk) begin
        logic [127:0] data;
        logic [15:0]  side;
        int position;
        int slot;
        int beat;
        int tx_frame;
        data = tx_data;
        side = tx_side;
        position = (int'(cycle) + 1024 - 5) % 1024;
        slot = position / 4;
        beat = position % 4;
        tx_frame = (cycle < 5) ? frame - 1 : frame;

        if (remote) begin
            logic [7:0] header;
            int cell_number;
            cell_number = remote_cell(slot);
            header = {cell_number >= 0, slot == 0, cell_number >= 0 ? remote_slice : remote_idle_slice,
                      cell_number >= 0 ? remote_port : 2'd0, remote_page};
            data = 128'd0;
            if (cell_number >= 0)
                for (int word = 0; word < 4; word++)
                    data[32 * word +: 32] = remote_word(cell_number, 4 * beat + word);
            side = (beat == 0) ? {header, code_table[header]} : parity(data);
        end

        if (slot == 0 && beat == 0) begin
            header_budget = header_faults.exists(tx_frame) ? header_faults[tx_frame] : 0;
            parity_budget = parity_faults.exists(tx_frame) ? parity_faults[tx_frame] : 0;
            if (break_marker.exists(tx_frame) && break_marker[tx_frame]) begin
                side[14] = 1'b0;
                side[7:0] = code_table[side[15:8]];
            end
        end

        if (beat == 0) begin
            parity_pending = 0;
            if (slot >= 1 && slot <= 200 && !side[15] && header_budget > 0) begin
                side[7:0] = ~side[7:0];
                header_budget--;
                header_faults_done++;
            end
            if (slot >= 1 && slot <= 200 && side[15] && parity_budget > 0) begin
                parity_pending = 1;
                parity_budget--;
            end
        end
        if (beat == 1 && parity_pending) begin
            data[0] = ~data[0];
            parity_faults_done++;
        end

        if (tx_frame == flip_frame && position == flip_position) begin
            data[flip_bit] = ~data[flip_bit];
            flip_frame = -1;
            flips_done++;
        end

        if (!hold) begin
            line[written % DEPTH] = {side, data};
            line_head[written % DEPTH] = slot == 0 && beat == 0;
            line_beat[written % DEPTH] = beat[1:0];
        end
        written++;
    end

    // Position of a slot among the remote cells of a frame, -1 for an idle slot
    function automatic int remote_cell(input int slot);
        foreach (remote_slots[i])
            if (remote_slots[i] == slot)
                return i;
        return -1;
    endfunction

    // Word of a remote cell, counted from word 0 of its beat 0
    function automatic logic [31:0] remote_word(input int cell_number, input int word);
        return remote_pattern[(16 * cell_number + word) % remote_pattern.size()];
    endfunction

    function automatic logic [15:0] parity(input logic [127:0] data);
        logic [15:0] side;
        for (int i = 0; i < 16; i++)
            side[i] = ^data[8 * i +: 8];
        return side;
    endfunction

    always @(posedge rx_clk) begin
        #1;
        if (cut_edges > 0) begin
            cut_edges--;
            if (cut_edges == 0)
                stopped = 1;
        end
        if (written >= delay) begin
            {rx_side, rx_data} = line[(written - delay) % DEPTH];
            if (cut_armed && line_beat[(written - delay) % DEPTH] == 2'd0 && rx_side[15]
                && rx_side[10:9] == cut_port[1:0]) begin
                cut_armed = 0;
                cut_edges = cut_beats + 1;
                cut_first_beat = {rx_side, rx_data};
            end
            if (rx_side[14] && rx_side[7:0] == code_table[rx_side[15:8]] && rx_side == parity(rx_data)) begin
                if (line_head[(written - delay) % DEPTH])
                    true_markers_like_parity++;
                else
                    parity_markers++;
            end
        end
    end

endmodule
