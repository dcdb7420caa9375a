// Output FIFO of 256 words between the egress reader and the line port. Cell
// words are written on the core side and read to line_out one per line cycle
// whenever the FIFO holds a word. The pointers count words and cross in Gray code,
// and a word that meets a full FIFO is dropped and reported.
module output_buffer (
    input  wire        core_clk,
    input  wire        rst_core_n,
    input  wire        core_run,
    input  wire        word_write,
    input  wire [31:0] word_data,
    output reg         word_dropped,
    input  wire        line_clk,
    input  wire        rst_line_n,
    input  wire        line_run,
    output reg  [31:0] line_out_data,
    output reg         line_out_valid
);

    wire [8:0] write_gray;
    wire [8:0] read_gray;

    // Core side

    wire [8:0]  write_pointer;
    wire [8:0]  read_pointer_core;
    reg         ram_write_enable;
    reg  [7:0]  ram_write_address;
    reg  [31:0] ram_write_data;

    pointer_sync u_read_pointer_sync (
        .clk     (core_clk),
        .reset_n (rst_core_n),
        .gray_in (read_gray),
        .binary  (read_pointer_core)
    );

    wire full = (write_pointer[8] != read_pointer_core[8]) & (write_pointer[7:0] == read_pointer_core[7:0]);
    wire accept = core_run & word_write & ~full;

    gray_pointer u_write_pointer (
        .clk       (core_clk),
        .reset_n   (rst_core_n),
        .clear     (~core_run),
        .increment (accept),
        .binary    (write_pointer),
        .gray      (write_gray)
    );

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ram_write_enable <= 1'b0;
            word_dropped <= 1'b0;
        end else begin
            ram_write_enable <= accept;
            word_dropped <= core_run & word_write & full;
        end
    end

    always @(posedge core_clk) begin
        ram_write_address <= write_pointer[7:0];
        ram_write_data <= word_data;
    end

    // Line side

    wire [8:0]  read_pointer;
    wire [8:0]  write_pointer_line;
    reg         ram_read_enable;
    reg  [7:0]  ram_read_address;
    wire [31:0] ram_read_data;
    reg         read_valid;

    pointer_sync u_write_pointer_sync (
        .clk     (line_clk),
        .reset_n (rst_line_n),
        .gray_in (write_gray),
        .binary  (write_pointer_line)
    );

    // Hold the reader for four edges after the line side starts. After a line
    // reset alone the core side clears its write pointer up to five core edges
    // after the reset, and our copy of it is certain to have passed that jump
    // only from the fourth edge after the restart.
    reg [3:0] read_hold;

    always @(posedge line_clk or negedge rst_line_n) begin
        if (!rst_line_n) begin
            read_hold <= 4'd0;
        end else if (!line_run) begin
            read_hold <= 4'd0;
        end else begin
            read_hold <= {read_hold[2:0], 1'b1};
        end
    end

    wire word_ready = line_run & read_hold[3] & (read_pointer != write_pointer_line);

    gray_pointer u_read_pointer (
        .clk       (line_clk),
        .reset_n   (rst_line_n),
        .clear     (~line_run),
        .increment (word_ready),
        .binary    (read_pointer),
        .gray      (read_gray)
    );

    always @(posedge line_clk or negedge rst_line_n) begin
        if (!rst_line_n) begin
            ram_read_enable <= 1'b0;
            read_valid <= 1'b0;
            line_out_valid <= 1'b0;
        end else begin
            ram_read_enable <= word_ready;
            read_valid <= ram_read_enable;
            line_out_valid <= read_valid;
        end
    end

    // The output register loads every cycle, straight from the SRAM, and
    // line_out_valid marks the cycles that carry a new word.
    always @(posedge line_clk) begin
        ram_read_address <= read_pointer[7:0];
        line_out_data <= ram_read_data;
    end

    sram_2p_256x32 u_output_ram (
        .write_clk     (core_clk),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_clk      (line_clk),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

endmodule
