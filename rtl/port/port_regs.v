// Partition registers on the register bus
module port_regs (
    input  wire        core_clk,
    input  wire        rst_core_n,
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [5:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,
    output reg         reg_ack,
    output reg         port_event,
    input  wire        in_dropped,
    input  wire        out_dropped,
    input  wire        cell_sent,
    input  wire        cell_received,
    input  wire        active_plane,
    input  wire        line_reset_active,
    input  wire [8:0]  in_level
);

    // Request input register

    reg       request;
    reg       write;
    reg [5:0] address;
    reg [1:0] write_bits;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request <= 1'b0;
            write <= 1'b0;
            address <= 6'd0;
            write_bits <= 2'd0;
        end else begin
            request <= reg_request;
            write <= reg_write;
            address <= reg_address;
            write_bits <= reg_write_data[1:0];
        end
    end

    // Address decode
    localparam PORT_STATUS    = 6'd0;
    localparam PORT_CLEAR     = 6'd1;
    localparam IN_LOST        = 6'd2;
    localparam OUT_LOST       = 6'd3;
    localparam CELLS_SENT     = 6'd4;
    localparam CELLS_RECEIVED = 6'd5;
    localparam IN_LEVEL       = 6'd6;

    wire clear_write = request & write & (address == PORT_CLEAR);
    wire read_access = request & ~write;

    // Sticky overflow bits, where a new drop wins over a clear
    reg in_overflow;
    reg out_overflow;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_overflow <= 1'b0;
            out_overflow <= 1'b0;
            port_event <= 1'b0;
        end else begin
            in_overflow <= in_dropped | (in_overflow & ~(clear_write & write_bits[0]));
            out_overflow <= out_dropped | (out_overflow & ~(clear_write & write_bits[1]));
            port_event <= in_overflow | out_overflow;
        end
    end

    // Saturating counters
    reg [15:0] in_lost;
    reg [15:0] out_lost;
    reg [31:0] cells_sent;
    reg [31:0] cells_received;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_lost <= 16'd0;
            out_lost <= 16'd0;
            cells_sent <= 32'd0;
            cells_received <= 32'd0;
        end else begin
            if (in_dropped & ~(&in_lost)) begin
                in_lost <= in_lost + 16'd1;
            end
            if (out_dropped & ~(&out_lost)) begin
                out_lost <= out_lost + 16'd1;
            end
            if (cell_sent & ~(&cells_sent)) begin
                cells_sent <= cells_sent + 32'd1;
            end
            if (cell_received & ~(&cells_received)) begin
                cells_received <= cells_received + 32'd1;
            end
        end
    end

    // Read data, valid in the acknowledge cycle and zero otherwise
    reg [31:0] read_value;

    always @(*) begin
        case (address)
            PORT_STATUS:    read_value = {23'd0, line_reset_active, 5'd0, active_plane, out_overflow, in_overflow};
            IN_LOST:        read_value = {16'd0, in_lost};
            OUT_LOST:       read_value = {16'd0, out_lost};
            CELLS_SENT:     read_value = cells_sent;
            CELLS_RECEIVED: read_value = cells_received;
            IN_LEVEL:       read_value = {23'd0, in_level};
            default:        read_value = 32'd0;
        endcase
    end

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reg_ack <= 1'b0;
            reg_read_data <= 32'd0;
        end else begin
            reg_ack <= request;
            reg_read_data <= read_access ? read_value : 32'd0;
        end
    end

endmodule
