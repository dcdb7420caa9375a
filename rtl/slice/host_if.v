// Host interface: AXI4-Lite slave, axi_clk to core_clk bridge, register dispatch
//
// The AXI side takes one transaction at a time, holds its address and data in
// axi_clk registers and raises request_valid. The core side copies the command,
// decodes it and answers from the top registers, the calendar host bus or one
// partition's register bus, then holds reply_valid until request_valid drops.
// The two clocks are edge-aligned 2:1 from one source, so every transfer between
// them is an ordinary timed path. Only the resets cross unsynchronized, so each
// side sees the other's reset through one synchronizer and never samples a
// register that the other side's reset clears.
module host_if #(
    parameter FIFO_DEPTH = 4
) (
    input  wire        axi_clk,
    input  wire        rst_axi_n,
    input  wire        core_clk,
    input  wire        rst_core_n,

    // AXI4-Lite slave
    input  wire [15:0] s_axi_awaddr,
    input  wire [2:0]  s_axi_awprot,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire [2:0]  s_axi_arprot,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg         irq,

    // Control
    output wire [2:0]  slice_id,
    output wire        cal_page_request,
    output wire [9:0]  read_offset,
    output wire        force_enable,
    output wire        force_plane,
    output wire        clear_fail_a,
    output wire        clear_fail_b,
    output wire [7:0]  loss_frames,
    output wire [3:0]  err_window,
    output wire [7:0]  err_limit,
    output wire        clear_errors_a,
    output wire        clear_errors_b,

    // Status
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

    // Events
    input  wire        event_misplaced,
    input  wire        event_missing,
    input  wire        event_ingress_spacing,
    input  wire        event_egress_spacing,
    input  wire        event_fail_a,
    input  wire        event_fail_b,
    input  wire        event_switch,
    input  wire [3:0]  port_event,

    // Calendar host bus
    output reg         cal_host_request,
    output wire        cal_host_write,
    output wire [1:0]  cal_host_page,
    output wire [7:0]  cal_host_entry,
    output wire [31:0] cal_host_write_data,
    input  wire [31:0] cal_host_read_data,
    input  wire        cal_host_ack,
    input  wire        cal_host_refused,

    // Partition register bus
    output reg  [3:0]  reg_request,
    output wire        reg_write,
    output wire [5:0]  reg_address,
    output wire [31:0] reg_write_data,
    input  wire [31:0] reg_read_data,
    input  wire        reg_ack
);

    localparam [1:0] RESPONSE_OKAY   = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;
    localparam [1:0] RESPONSE_DECERR = 2'b11;

    // Core-side flops read by the AXI side
    reg         core_active;
    reg         core_busy;
    reg         reply_valid;
    reg  [31:0] reply_data;
    reg  [1:0]  reply_code;
    reg         interrupt_level;

    // AXI side
    reg         axi_phase;
    reg         write_ready;
    reg         read_ready;
    reg         request_valid;
    reg         request_write;
    reg         request_strobe_ok;
    reg  [15:2] request_address;
    reg  [31:0] request_data;
    reg         write_response_valid;
    reg         read_response_valid;
    reg  [1:0]  response_code;
    reg  [31:0] read_data;

    // The core reset clears core_active at once, and the AXI side takes it up only
    // through this synchronizer. Every ready output is gated by its output, so the
    // readies change only at axi_clk edges and are low from the fourth edge after
    // rst_core_n falls.
    wire core_up;

    sync_2ff u_core_up_sync (
        .clk     (axi_clk),
        .reset_n (rst_axi_n),
        .d       (core_active),
        .q       (core_up)
    );

    wire axi_idle = ~write_ready & ~read_ready & ~request_valid & ~write_response_valid & ~read_response_valid;
    wire accept_allowed = axi_idle & core_up & ~core_busy;
    wire write_accept = write_ready & core_up;
    wire read_accept = read_ready & core_up;

    // Command capture. These registers have no reset, because the core copies them
    // after request_valid and an AXI reset must not change them under that copy.
    always @(posedge axi_clk) begin
        if (write_accept) begin
            request_write <= 1'b1;
            request_address <= s_axi_awaddr[15:2];
            request_data <= s_axi_wdata;
            request_strobe_ok <= &s_axi_wstrb;
        end
        if (read_accept) begin
            request_write <= 1'b0;
            request_address <= s_axi_araddr[15:2];
        end
    end

    always @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            axi_phase <= 1'b0;
            irq <= 1'b0;
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            request_valid <= 1'b0;
            write_response_valid <= 1'b0;
            read_response_valid <= 1'b0;
            response_code <= RESPONSE_OKAY;
            read_data <= 32'd0;
        end else begin
            axi_phase <= ~axi_phase;
            irq <= interrupt_level;

            // Ready for exactly one cycle, write first
            write_ready <= accept_allowed & s_axi_awvalid & s_axi_wvalid;
            read_ready <= accept_allowed & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;

            if (write_accept || read_accept)
                request_valid <= 1'b1;

            // Reply from the core side. A core reset during the wait ends the
            // transaction with SLVERR, so the master is never left hanging.
            if (request_valid && reply_valid) begin
                request_valid <= 1'b0;
                write_response_valid <= request_write;
                read_response_valid <= ~request_write;
                response_code <= reply_code;
                read_data <= reply_data;
            end else if (request_valid && !core_up) begin
                request_valid <= 1'b0;
                write_response_valid <= request_write;
                read_response_valid <= ~request_write;
                response_code <= RESPONSE_SLVERR;
                read_data <= 32'd0;
            end

            if (write_response_valid && s_axi_bready)
                write_response_valid <= 1'b0;
            if (read_response_valid && s_axi_rready)
                read_response_valid <= 1'b0;
        end
    end

    assign s_axi_awready = write_accept;
    assign s_axi_wready = write_accept;
    assign s_axi_arready = read_accept;
    assign s_axi_bvalid = write_response_valid;
    assign s_axi_bresp = response_code;
    assign s_axi_rvalid = read_response_valid;
    assign s_axi_rresp = response_code;
    assign s_axi_rdata = read_data;

    // Core side

    // Phase rule. Every other core edge coincides with an axi edge, and
    // axi_edge_next is high in the core cycle that ends on one. Core flops that
    // the AXI side reads (core_active, core_busy, reply_valid, interrupt_level)
    // load only on such an edge, and reply_data and reply_code settle before
    // reply_valid rises, so the AXI side always sees a value held for two core
    // cycles. In the other direction we sample request_valid only on the core
    // edge between two axi edges, and copy the command from axi registers that
    // have not changed since an earlier axi edge.
    //
    // axi_phase is sampled on every core edge. An AXI reset clears it at any
    // instant, so it passes two more stages before use, which keeps the edge
    // pattern in step and gives a late resolution a whole cycle. phase_ready
    // masks the four cycles after a core reset in which the history is not valid.
    reg [1:0] phase_stages;
    reg       phase_sample;
    reg       phase_previous;
    reg [2:0] phase_warm;
    reg       phase_ready;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            phase_stages <= 2'b00;
            phase_sample <= 1'b0;
            phase_previous <= 1'b0;
            phase_warm <= 3'b000;
            phase_ready <= 1'b0;
        end else begin
            phase_stages <= {phase_stages[0], axi_phase};
            phase_sample <= phase_stages[1];
            phase_previous <= phase_sample;
            phase_warm <= {phase_warm[1:0], 1'b1};
            phase_ready <= phase_warm[2];
        end
    end

    wire axi_edge_next = phase_ready & (phase_sample ^ phase_previous);

    // Command copy
    reg         request_seen;
    reg         decode_stage;
    reg  [15:2] command_address;
    reg  [31:0] command_data;
    reg         command_write;
    reg         command_strobe_ok;

    wire start = axi_edge_next & request_seen & core_active & ~core_busy;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_seen <= 1'b0;
            decode_stage <= 1'b0;
            command_address <= 14'd0;
            command_data <= 32'd0;
            command_write <= 1'b0;
            command_strobe_ok <= 1'b0;
        end else begin
            if (!axi_edge_next)
                request_seen <= request_valid;
            decode_stage <= start;
            if (start) begin
                command_address <= request_address;
                command_data <= request_data;
                command_write <= request_write;
                command_strobe_ok <= request_strobe_ok;
            end
        end
    end

    // Address decode
    wire [31:0] register_read_data;
    wire        register_mapped;

    wire top_hit = command_address[15:7] == 9'd0 && register_mapped;
    wire calendar_hit = command_address[15:12] == 4'h1;
    wire port_hit = command_address[15:10] == 6'b001000 && command_address[7:2] <= 6'd6;
    wire address_hit = top_hit | calendar_hit | port_hit;
    wire strobe_error = command_write & ~command_strobe_ok;
    wire issue = decode_stage & address_hit & ~strobe_error;
    wire register_write = issue & top_hit & command_write;

    wire [3:0] port_select = 4'b0001 << command_address[9:8];

    assign cal_host_write = command_write;
    assign cal_host_page = command_address[11:10];
    assign cal_host_entry = command_address[9:2];
    assign cal_host_write_data = command_data;
    assign reg_write = command_write;
    assign reg_address = command_address[7:2];
    assign reg_write_data = command_data;

    // Dispatch, completion and reply
    reg  waiting_calendar;
    reg  waiting_port;
    reg  result_ready;

    wire calendar_done = waiting_calendar & cal_host_ack;
    wire port_done = waiting_port & reg_ack;
    wire event_refused = calendar_done & cal_host_refused;

    wire interrupt_pending;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_active <= 1'b0;
            cal_host_request <= 1'b0;
            reg_request <= 4'd0;
            waiting_calendar <= 1'b0;
            waiting_port <= 1'b0;
            result_ready <= 1'b0;
        end else begin
            // Up only once the AXI side has no request left from before the reset
            if (axi_edge_next && !request_seen)
                core_active <= 1'b1;

            cal_host_request <= issue & calendar_hit;
            reg_request <= (issue & port_hit) ? port_select : 4'd0;

            if (issue & calendar_hit)
                waiting_calendar <= 1'b1;
            else if (cal_host_ack)
                waiting_calendar <= 1'b0;
            if (issue & port_hit)
                waiting_port <= 1'b1;
            else if (reg_ack)
                waiting_port <= 1'b0;

            if ((decode_stage && (!address_hit || strobe_error || top_hit)) || calendar_done || port_done)
                result_ready <= 1'b1;
            if (axi_edge_next && result_ready)
                result_ready <= 1'b0;
        end
    end

    // Reply registers that the AXI side reads. The core reset must not change them
    // between two core edges, so they take no asynchronous reset and are cleared
    // at the core edges in which the phase history is not ready.
    always @(posedge core_clk) begin
        if (decode_stage && !address_hit) begin
            reply_code <= RESPONSE_DECERR;
            reply_data <= 32'd0;
        end else if (decode_stage && strobe_error) begin
            reply_code <= RESPONSE_SLVERR;
            reply_data <= 32'd0;
        end else if (decode_stage && top_hit) begin
            reply_code <= RESPONSE_OKAY;
            reply_data <= register_read_data;
        end else if (calendar_done) begin
            reply_code <= cal_host_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
            reply_data <= cal_host_read_data;
        end else if (port_done) begin
            reply_code <= RESPONSE_OKAY;
            reply_data <= reg_read_data;
        end

        if (!phase_ready) begin
            core_busy <= 1'b0;
            reply_valid <= 1'b0;
            interrupt_level <= 1'b0;
        end else begin
            if (axi_edge_next)
                interrupt_level <= interrupt_pending;
            if (start)
                core_busy <= 1'b1;
            if (axi_edge_next && result_ready)
                reply_valid <= 1'b1;
            if (axi_edge_next && reply_valid && !request_seen) begin
                reply_valid <= 1'b0;
                core_busy <= 1'b0;
            end
        end
    end

    top_registers #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_top_registers (
        .core_clk              (core_clk),
        .rst_core_n            (rst_core_n),
        .register_write        (register_write),
        .register_index        (command_address[6:2]),
        .register_write_data   (command_data),
        .register_read_data    (register_read_data),
        .register_mapped       (register_mapped),
        .event_refused         (event_refused),
        .interrupt_pending     (interrupt_pending),
        .slice_id              (slice_id),
        .cal_page_request      (cal_page_request),
        .read_offset           (read_offset),
        .force_enable          (force_enable),
        .force_plane           (force_plane),
        .clear_fail_a          (clear_fail_a),
        .clear_fail_b          (clear_fail_b),
        .loss_frames           (loss_frames),
        .err_window            (err_window),
        .err_limit             (err_limit),
        .clear_errors_a        (clear_errors_a),
        .clear_errors_b        (clear_errors_b),
        .cal_active_page       (cal_active_page),
        .cal_swap_pending      (cal_swap_pending),
        .cal_valid             (cal_valid),
        .cal_in_use            (cal_in_use),
        .selected_plane        (selected_plane),
        .fail_a                (fail_a),
        .fail_b                (fail_b),
        .aligned_a             (aligned_a),
        .aligned_b             (aligned_b),
        .plane_a_offset        (plane_a_offset),
        .plane_a_in_window     (plane_a_in_window),
        .plane_a_locked        (plane_a_locked),
        .plane_b_offset        (plane_b_offset),
        .plane_b_in_window     (plane_b_in_window),
        .plane_b_locked        (plane_b_locked),
        .plane_a_header_errors (plane_a_header_errors),
        .plane_a_parity_errors (plane_a_parity_errors),
        .plane_b_header_errors (plane_b_header_errors),
        .plane_b_parity_errors (plane_b_parity_errors),
        .grid_running          (grid_running),
        .misplaced_count       (misplaced_count),
        .missing_count         (missing_count),
        .event_misplaced       (event_misplaced),
        .event_missing         (event_missing),
        .event_ingress_spacing (event_ingress_spacing),
        .event_egress_spacing  (event_egress_spacing),
        .event_fail_a          (event_fail_a),
        .event_fail_b          (event_fail_b),
        .event_switch          (event_switch),
        .port_event            (port_event)
    );

endmodule
