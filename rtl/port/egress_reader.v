// Reads both deskew SRAMs at the same address, a fixed offset after the read-side
// frame boundary, and passes the selected plane's cells to the output buffer. Word k
// of group g is read 16g + k cycles after the boundary. A cell is copied when its
// position's occupied flag is set at word 0, and its words are written to the output
// buffer only when the complete flag is also set at word 2. The plane is chosen at
// the boundary.
module egress_reader (
    input  wire        core_clk,
    input  wire        rst_core_n,
    input  wire        core_run,
    input  wire        grid_read_start,
    input  wire        sel_plane,
    input  wire [15:0] occupied_a,
    input  wire [15:0] occupied_b,
    input  wire [15:0] complete_a,
    input  wire [15:0] complete_b,
    output wire        flag_clear,
    output wire        complete_clear,
    output wire [3:0]  flag_position,
    output reg         read_enable,
    output wire [7:0]  read_address,
    input  wire [31:0] read_data_a,
    input  wire [31:0] read_data_b,
    output reg         word_write,
    output reg  [31:0] word_data,
    output reg         active_plane,
    output reg         cell_received
);

    // Frame boundary input register

    reg read_start;
    reg plane_request;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_start <= 1'b0;
            plane_request <= 1'b0;
        end else begin
            read_start <= grid_read_start;
            plane_request <= sel_plane;
        end
    end

    // Read counter
    reg [9:0] read_cycle;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_enable <= 1'b0;
            read_cycle <= 10'd0;
            active_plane <= 1'b0;
        end else if (read_start) begin
            read_enable <= 1'b1;
            read_cycle <= 10'd0;
            active_plane <= plane_request;
        end else if (read_enable) begin
            read_cycle <= read_cycle + 10'd1;
        end
    end

    assign read_address = read_cycle[7:0];

    // Position flags
    wire first_word = read_enable & (read_cycle[3:0] == 4'd0);
    wire check_word = read_enable & (read_cycle[3:0] == 4'd2);
    wire flag_a = occupied_a[read_cycle[7:4]];
    wire flag_b = occupied_b[read_cycle[7:4]];
    wire whole_a = complete_a[read_cycle[7:4]];
    wire whole_b = complete_b[read_cycle[7:4]];
    wire take_cell = core_run & (active_plane ? flag_b : flag_a);
    wire cell_whole = active_plane ? whole_b : whole_a;

    assign flag_clear = first_word;
    assign complete_clear = check_word;
    assign flag_position = read_cycle[7:4];

    // Copy pipeline: SRAM read, SRAM output, plane select
    reg        cell_copy;
    reg        cell_keep;
    reg        copy_read;
    reg        copy_land;
    reg        plane_read;
    reg        plane_land;
    reg [31:0] deskew_word_a;
    reg [31:0] deskew_word_b;

    wire copy_word = first_word ? take_cell : (cell_copy & read_enable);

    // Word 0 of a cell reaches the last stage in the cycle that reads word 2,
    // so the complete flag sampled there gates the cell from its first word on.
    // A cell cut short on its plane never reaches the output buffer.
    wire keep_cell = check_word ? (core_run & cell_copy & cell_whole) : (core_run & cell_keep);

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cell_copy <= 1'b0;
            cell_keep <= 1'b0;
            copy_read <= 1'b0;
            copy_land <= 1'b0;
            plane_read <= 1'b0;
            plane_land <= 1'b0;
            word_write <= 1'b0;
            cell_received <= 1'b0;
        end else begin
            if (!core_run) begin
                cell_copy <= 1'b0;
            end else if (first_word) begin
                cell_copy <= take_cell;
            end
            cell_keep <= keep_cell;
            copy_read <= copy_word;
            copy_land <= copy_read;
            plane_read <= active_plane;
            plane_land <= plane_read;
            word_write <= copy_land & keep_cell;
            cell_received <= check_word & keep_cell;
        end
    end

    always @(posedge core_clk) begin
        deskew_word_a <= read_data_a;
        deskew_word_b <= read_data_b;
        word_data <= plane_land ? deskew_word_b : deskew_word_a;
    end

    // Order check: the output buffer gets every cell from its word 0, one word
    // per cycle. A new read offset can still end a cell early.
    reg [3:0] check_index_read;
    reg [3:0] check_index_land;
    reg [3:0] check_index;
    reg [3:0] check_index_last;
    reg       check_write_last;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            check_index_read <= 4'd0;
            check_index_land <= 4'd0;
            check_index <= 4'd0;
            check_index_last <= 4'd0;
            check_write_last <= 1'b0;
        end else begin
            check_index_read <= read_cycle[3:0];
            check_index_land <= check_index_read;
            check_index <= check_index_land;
            check_index_last <= check_index;
            check_write_last <= word_write;
        end
    end

    always @(posedge core_clk) begin
        if (rst_core_n && word_write && !check_write_last) begin
            assert (check_index == 4'd0);
        end
        if (rst_core_n && word_write && check_write_last) begin
            assert (check_index == check_index_last + 4'd1 || check_index == 4'd0);
        end
    end

endmodule
