// Reads both deskew SRAMs at the same address, a fixed offset after the read-side
// frame boundary, and passes the selected plane's cells to the output buffer. Word k
// of group g is read 16g + k cycles after the boundary, and at word 0 each plane's
// flag for the position is sampled and cleared. The plane is chosen at the boundary.
module egress_reader (
    input  wire        core_clk,
    input  wire        rst_core_n,
    input  wire        core_run,
    input  wire        grid_read_start,
    input  wire        sel_plane,
    input  wire [15:0] occupied_a,
    input  wire [15:0] occupied_b,
    output wire        flag_clear,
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
    wire flag_a = occupied_a[read_cycle[7:4]];
    wire flag_b = occupied_b[read_cycle[7:4]];
    wire take_cell = core_run & (active_plane ? flag_b : flag_a);

    assign flag_clear = first_word;
    assign flag_position = read_cycle[7:4];

    // Copy pipeline: SRAM read, SRAM output, plane select
    reg        cell_copy;
    reg        copy_read;
    reg        copy_land;
    reg        plane_read;
    reg        plane_land;
    reg [31:0] deskew_word_a;
    reg [31:0] deskew_word_b;

    wire copy_word = first_word ? take_cell : (cell_copy & read_enable);

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cell_copy <= 1'b0;
            copy_read <= 1'b0;
            copy_land <= 1'b0;
            plane_read <= 1'b0;
            plane_land <= 1'b0;
            word_write <= 1'b0;
            cell_received <= 1'b0;
        end else begin
            if (first_word) begin
                cell_copy <= take_cell;
            end
            copy_read <= copy_word;
            copy_land <= copy_read;
            plane_read <= active_plane;
            plane_land <= plane_read;
            word_write <= copy_land;
            cell_received <= first_word & take_cell;
        end
    end

    always @(posedge core_clk) begin
        deskew_word_a <= read_data_a;
        deskew_word_b <= read_data_b;
        word_data <= plane_land ? deskew_word_b : deskew_word_a;
    end

endmodule
