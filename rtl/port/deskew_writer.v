// Writes this port's cells from one plane into the plane's deskew SRAM at
// {group, word}. The four beats are held in staging registers behind per-beat clock
// gates, and the words leave one per cycle, word 0 one cycle after the input register
// holds beat 0. Per position we keep an occupied flag, set when word 0 is written, and
// a complete flag, written at word 2 of every cell to say whether beat 3 arrived right
// after beats 0 to 2 of the same cell.
module deskew_writer (
    input  wire         core_clk,
    input  wire         rst_core_n,
    input  wire         scan_en,
    input  wire [127:0] cell_rx_data,
    input  wire [1:0]   cell_rx_beat,
    input  wire [3:0]   cell_rx_group,
    input  wire         cell_rx_write,
    input  wire         flag_clear,
    input  wire         complete_clear,
    input  wire [3:0]   flag_position,
    output reg  [15:0]  occupied,
    output reg  [15:0]  complete,
    input  wire         read_enable,
    input  wire [7:0]   read_address,
    output wire [31:0]  read_data
);

    // Input register

    reg [127:0] rx_data;
    reg [3:0]   rx_group;
    reg [3:0]   beat_load;

    always @(posedge core_clk) begin
        rx_data <= cell_rx_data;
        rx_group <= cell_rx_group;
    end

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            beat_load <= 4'd0;
        end else begin
            beat_load[0] <= cell_rx_write & (cell_rx_beat == 2'd0);
            beat_load[1] <= cell_rx_write & (cell_rx_beat == 2'd1);
            beat_load[2] <= cell_rx_write & (cell_rx_beat == 2'd2);
            beat_load[3] <= cell_rx_write & (cell_rx_beat == 2'd3);
        end
    end

    // Beat staging
    wire [3:0]   beat_clock;
    reg  [95:0]  beat0_words;
    reg  [127:0] beat1_words;
    reg  [127:0] beat2_words;
    reg  [127:0] beat3_words;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_beat
            clock_gate u_beat_gate (
                .clk         (core_clk),
                .enable      (beat_load[b]),
                .scan_enable (scan_en),
                .gated_clk   (beat_clock[b])
            );
        end
    endgenerate

    // Word 0 goes to the SRAM straight from the input register, so only
    // words 1 to 3 of beat 0 are staged.
    always @(posedge beat_clock[0]) begin
        beat0_words <= rx_data[127:32];
    end

    always @(posedge beat_clock[1]) begin
        beat1_words <= rx_data;
    end

    always @(posedge beat_clock[2]) begin
        beat2_words <= rx_data;
    end

    always @(posedge beat_clock[3]) begin
        beat3_words <= rx_data;
    end

    // Word sequence
    reg        write_enable;
    reg [7:0]  write_address;
    reg [31:0] write_data;

    wire [511:0] staged_words = {beat3_words, beat2_words, beat1_words, beat0_words, 32'd0};
    wire [3:0]   next_word = write_address[3:0] + 4'd1;
    wire [31:0]  next_data = staged_words[{next_word, 5'd0} +: 32];
    wire         last_word = write_address[3:0] == 4'd15;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_enable <= 1'b0;
        end else if (beat_load[0]) begin
            write_enable <= 1'b1;
        end else if (last_word) begin
            write_enable <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (beat_load[0]) begin
            write_address <= {rx_group, 4'd0};
            write_data <= rx_data[31:0];
        end else if (write_enable) begin
            write_address[3:0] <= next_word;
            write_data <= next_data;
        end
    end

    // Position flags
    wire        flag_set = write_enable & (write_address[3:0] == 4'd0);
    wire [15:0] set_mask = flag_set ? (16'd1 << write_address[7:4]) : 16'd0;
    wire [15:0] clear_mask = flag_clear ? (16'd1 << flag_position) : 16'd0;

    // A set and a clear of one position in one cycle only happen outside the
    // deskew window. The set wins, so the cell waits for the next visit of its position.
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            occupied <= 16'd0;
        end else begin
            occupied <= set_mask | (occupied & ~clear_mask);
        end
    end

    // Beat order
    reg [2:0] beat_run;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            beat_run <= 3'd0;
        end else begin
            beat_run[0] <= beat_load[0];
            beat_run[1] <= beat_run[0] & beat_load[1];
            beat_run[2] <= beat_run[1] & beat_load[2];
        end
    end

    // Complete flags. A cell whose strobe stops early keeps the words of an
    // older cell in its staging registers, so the flag of its position must
    // read clear even when an earlier cell there was never read (a read offset
    // moved earlier skips a read). We therefore write the flag at word 2 of
    // every cell, the cycle in which beat 3 is staged, rather than only set it.
    wire        flag_write = write_enable & (write_address[3:0] == 4'd2);
    wire        cell_whole = beat_run[2] & beat_load[3];
    wire [15:0] write_mask = flag_write ? (16'd1 << write_address[7:4]) : 16'd0;
    wire [15:0] whole_mask = cell_whole ? write_mask : 16'd0;
    wire [15:0] complete_clear_mask = complete_clear ? (16'd1 << flag_position) : 16'd0;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            complete <= 16'd0;
        end else begin
            complete <= whole_mask | (complete & ~write_mask & ~complete_clear_mask);
        end
    end

    sram_2p_256x32 u_deskew_ram (
        .write_clk     (core_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // Latency checks: word 0 is written one cycle after the input register
    // holds beat 0, at the cell's group, and beat 3 of a whole cell is staged
    // while its word 2 is written
    reg       check_beat0;
    reg [3:0] check_group;
    reg       check_write;
    reg       check_whole;
    reg [3:0] check_position;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            check_beat0 <= 1'b0;
            check_group <= 4'd0;
            check_write <= 1'b0;
            check_whole <= 1'b0;
            check_position <= 4'd0;
        end else begin
            check_beat0 <= beat_load[0];
            check_group <= rx_group;
            check_write <= flag_write;
            check_whole <= cell_whole;
            check_position <= write_address[7:4];
        end
    end

    always @(posedge core_clk) begin
        if (rst_core_n && check_beat0) begin
            assert (write_enable && write_address == {check_group, 4'd0});
        end
        if (rst_core_n && flag_set) begin
            assert (check_beat0);
        end
        if (rst_core_n && cell_whole) begin
            assert (flag_write);
        end
        if (rst_core_n && check_write) begin
            assert (complete[check_position] == check_whole);
        end
    end

endmodule
