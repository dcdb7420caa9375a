// Top register file in the core domain, with event status and interrupt level
module top_registers #(
    parameter FIFO_DEPTH = 4
) (
    input  wire        core_clk,
    input  wire        rst_core_n,

    input  wire        register_write,
    input  wire [4:0]  register_index,
    input  wire [31:0] register_write_data,
    output reg  [31:0] register_read_data,
    output wire        register_mapped,
    input  wire        event_refused,
    output wire        interrupt_pending,

    output reg  [2:0]  slice_id,
    output reg         cal_page_request,
    output reg  [9:0]  read_offset,
    output reg         force_enable,
    output reg         force_plane,
    output reg         clear_fail_a,
    output reg         clear_fail_b,
    output reg  [7:0]  loss_frames,
    output reg  [3:0]  err_window,
    output reg  [7:0]  err_limit,
    output reg         clear_errors_a,
    output reg         clear_errors_b,

    input  wire        cal_active_page,
    input  wire        cal_swap_pending,
    input  wire [3:0]  cal_valid,
    input  wire [3:0]  cal_in_use,
    input  wire        selected_plane,
    input  wire        fail_a,
    input  wire        fail_b,
    input  wire        aligned_a,
    input  wire        aligned_b,
    input  wire [9:0]  plane_a_offset,
    input  wire        plane_a_in_window,
    input  wire        plane_a_locked,
    input  wire [9:0]  plane_b_offset,
    input  wire        plane_b_in_window,
    input  wire        plane_b_locked,
    input  wire [15:0] plane_a_header_errors,
    input  wire [15:0] plane_a_parity_errors,
    input  wire [15:0] plane_b_header_errors,
    input  wire [15:0] plane_b_parity_errors,
    input  wire        grid_running,
    input  wire [7:0]  misplaced_count,
    input  wire [7:0]  missing_count,

    input  wire        event_misplaced,
    input  wire        event_missing,
    input  wire        event_ingress_spacing,
    input  wire        event_egress_spacing,
    input  wire        event_fail_a,
    input  wire        event_fail_b,
    input  wire        event_switch,
    input  wire [3:0]  port_event
);

    // Word index, byte address [6:2]
    localparam [4:0] INDEX_ID             = 5'd0;
    localparam [4:0] INDEX_SLICE_ID       = 5'd1;
    localparam [4:0] INDEX_CAL_CONTROL    = 5'd2;
    localparam [4:0] INDEX_CAL_STATUS     = 5'd3;
    localparam [4:0] INDEX_READ_OFFSET    = 5'd4;
    localparam [4:0] INDEX_MON_CONTROL    = 5'd5;
    localparam [4:0] INDEX_MON_STATUS     = 5'd6;
    localparam [4:0] INDEX_LOSS_FRAMES    = 5'd7;
    localparam [4:0] INDEX_ERR_WINDOW     = 5'd8;
    localparam [4:0] INDEX_ERR_LIMIT      = 5'd9;
    localparam [4:0] INDEX_PLANE_A_STATUS = 5'd10;
    localparam [4:0] INDEX_PLANE_B_STATUS = 5'd11;
    localparam [4:0] INDEX_PLANE_A_ERRORS = 5'd12;
    localparam [4:0] INDEX_PLANE_B_ERRORS = 5'd13;
    localparam [4:0] INDEX_EVENT_STATUS   = 5'd14;
    localparam [4:0] INDEX_EVENT_ENABLE   = 5'd15;
    localparam [4:0] INDEX_GRID_STATUS    = 5'd16;
    localparam [4:0] INDEX_FIFO_DEPTH     = 5'd17;

    localparam [31:0] DESIGN_ID = 32'h5A52_0100;
    localparam [31:0] DEPTH_VALUE = FIFO_DEPTH;

    reg  [7:0] event_status;
    reg  [8:0] event_enable;
    reg        port_event_any;

    assign register_mapped = register_index <= INDEX_FIFO_DEPTH;

    // Write strobes
    wire write_slice_id       = register_write && register_index == INDEX_SLICE_ID;
    wire write_cal_control    = register_write && register_index == INDEX_CAL_CONTROL;
    wire write_read_offset    = register_write && register_index == INDEX_READ_OFFSET;
    wire write_mon_control    = register_write && register_index == INDEX_MON_CONTROL;
    wire write_loss_frames    = register_write && register_index == INDEX_LOSS_FRAMES;
    wire write_err_window     = register_write && register_index == INDEX_ERR_WINDOW;
    wire write_err_limit      = register_write && register_index == INDEX_ERR_LIMIT;
    wire write_plane_a_errors = register_write && register_index == INDEX_PLANE_A_ERRORS;
    wire write_plane_b_errors = register_write && register_index == INDEX_PLANE_B_ERRORS;
    wire write_event_status   = register_write && register_index == INDEX_EVENT_STATUS;
    wire write_event_enable   = register_write && register_index == INDEX_EVENT_ENABLE;

    // Control registers
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            slice_id <= 3'd0;
            cal_page_request <= 1'b0;
            read_offset <= 10'd144;
            force_enable <= 1'b0;
            force_plane <= 1'b0;
            loss_frames <= 8'd4;
            err_window <= 4'd8;
            err_limit <= 8'd16;
            event_enable <= 9'd0;
        end else begin
            if (write_slice_id)
                slice_id <= register_write_data[2:0];
            if (write_cal_control)
                cal_page_request <= register_write_data[0];
            if (write_read_offset)
                read_offset <= register_write_data[9:0];
            if (write_mon_control) begin
                force_enable <= register_write_data[0];
                force_plane <= register_write_data[1];
            end
            if (write_loss_frames)
                loss_frames <= register_write_data[7:0];
            if (write_err_window)
                err_window <= register_write_data[3:0];
            if (write_err_limit)
                err_limit <= register_write_data[7:0];
            if (write_event_enable)
                event_enable <= register_write_data[8:0];
        end
    end

    // Clear pulses
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            clear_fail_a <= 1'b0;
            clear_fail_b <= 1'b0;
            clear_errors_a <= 1'b0;
            clear_errors_b <= 1'b0;
        end else begin
            clear_fail_a <= write_mon_control & register_write_data[8];
            clear_fail_b <= write_mon_control & register_write_data[9];
            clear_errors_a <= write_plane_a_errors;
            clear_errors_b <= write_plane_b_errors;
        end
    end

    // Event status
    wire [7:0] event_set = {
        event_refused,
        event_switch,
        event_fail_b,
        event_fail_a,
        event_egress_spacing,
        event_ingress_spacing,
        event_missing,
        event_misplaced
    };

    wire [7:0] event_clear = write_event_status ? register_write_data[7:0] : 8'd0;

    // A set in the cycle of a write-one-to-clear keeps the bit, so no event is lost
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            event_status <= 8'd0;
            port_event_any <= 1'b0;
        end else begin
            event_status <= (event_status & ~event_clear) | event_set;
            port_event_any <= |port_event;
        end
    end

    wire [8:0] event_word = {port_event_any, event_status};

    assign interrupt_pending = |(event_word & event_enable);

    // Read multiplexer
    always @(*) begin
        register_read_data = 32'd0;
        case (register_index)
            INDEX_ID:
                register_read_data = DESIGN_ID;
            INDEX_SLICE_ID:
                register_read_data[2:0] = slice_id;
            INDEX_CAL_CONTROL:
                register_read_data[0] = cal_page_request;
            INDEX_CAL_STATUS: begin
                register_read_data[0] = cal_active_page;
                register_read_data[1] = cal_swap_pending;
                register_read_data[7:4] = cal_valid;
                register_read_data[11:8] = cal_in_use;
            end
            INDEX_READ_OFFSET:
                register_read_data[9:0] = read_offset;
            INDEX_MON_CONTROL:
                register_read_data[1:0] = {force_plane, force_enable};
            INDEX_MON_STATUS:
                register_read_data[4:0] = {aligned_b, aligned_a, fail_b, fail_a, selected_plane};
            INDEX_LOSS_FRAMES:
                register_read_data[7:0] = loss_frames;
            INDEX_ERR_WINDOW:
                register_read_data[3:0] = err_window;
            INDEX_ERR_LIMIT:
                register_read_data[7:0] = err_limit;
            INDEX_PLANE_A_STATUS: begin
                register_read_data[9:0] = plane_a_offset;
                register_read_data[16] = plane_a_in_window;
                register_read_data[17] = plane_a_locked;
            end
            INDEX_PLANE_B_STATUS: begin
                register_read_data[9:0] = plane_b_offset;
                register_read_data[16] = plane_b_in_window;
                register_read_data[17] = plane_b_locked;
            end
            INDEX_PLANE_A_ERRORS:
                register_read_data = {plane_a_parity_errors, plane_a_header_errors};
            INDEX_PLANE_B_ERRORS:
                register_read_data = {plane_b_parity_errors, plane_b_header_errors};
            INDEX_EVENT_STATUS:
                register_read_data[8:0] = event_word;
            INDEX_EVENT_ENABLE:
                register_read_data[8:0] = event_enable;
            INDEX_GRID_STATUS: begin
                register_read_data[0] = grid_running;
                register_read_data[15:8] = misplaced_count;
                register_read_data[23:16] = missing_count;
            end
            INDEX_FIFO_DEPTH:
                register_read_data = DEPTH_VALUE;
            default:
                register_read_data = 32'd0;
        endcase
    end

endmodule
