`timescale 1ns / 1ps

// Top-level testbench of sar_slice
module sar_slice_tb;

    // Register map
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_SLICE_ID = 16'h0004;
    localparam logic [15:0] REG_CAL_CONTROL = 16'h0008;
    localparam logic [15:0] REG_CAL_STATUS = 16'h000C;
    localparam logic [15:0] REG_READ_OFFSET = 16'h0010;
    localparam logic [15:0] REG_MON_CONTROL = 16'h0014;
    localparam logic [15:0] REG_MON_STATUS = 16'h0018;
    localparam logic [15:0] REG_LOSS_FRAMES = 16'h001C;
    localparam logic [15:0] REG_ERR_WINDOW = 16'h0020;
    localparam logic [15:0] REG_ERR_LIMIT = 16'h0024;
    localparam logic [15:0] REG_PLANE_A_STATUS = 16'h0028;
    localparam logic [15:0] REG_PLANE_B_STATUS = 16'h002C;
    localparam logic [15:0] REG_PLANE_A_ERRORS = 16'h0030;
    localparam logic [15:0] REG_PLANE_B_ERRORS = 16'h0034;
    localparam logic [15:0] REG_EVENT_STATUS = 16'h0038;
    localparam logic [15:0] REG_EVENT_ENABLE = 16'h003C;
    localparam logic [15:0] REG_GRID_STATUS = 16'h0040;
    localparam logic [15:0] REG_FIFO_DEPTH = 16'h0044;
    localparam logic [15:0] PAGE_BASE = 16'h1000;
    localparam logic [15:0] PORT_BASE = 16'h2000;
    localparam logic [7:0]  PORT_STATUS = 8'h00;
    localparam logic [7:0]  PORT_CLEAR = 8'h04;
    localparam logic [7:0]  IN_LOST = 8'h08;
    localparam logic [7:0]  OUT_LOST = 8'h0C;
    localparam logic [7:0]  CELLS_SENT = 8'h10;
    localparam logic [7:0]  CELLS_RECEIVED = 8'h14;
    localparam logic [7:0]  IN_LEVEL = 8'h18;

    localparam logic [31:0] DESIGN_ID = 32'h5A52_0100;
    localparam logic [2:0]  SLICE = 3'd5;
    localparam int          READ_OFFSET_RESET = 144;
    localparam logic [1:0]  OKAY = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;
    localparam logic [1:0]  DECERR = 2'b11;

    // Clocks, resets and pins
    real         core_period = 7.142;
    realtime     line_period = 12.5;
    logic        core_clk = 0;
    logic        axi_clk = 0;
    logic [3:0]  line_clk = 0;
    logic        rx_clk_a;
    logic        rx_clk_b;
    logic        rst_core_n = 1;
    logic        rst_axi_n = 1;
    logic [3:0]  rst_line_n = 4'hF;
    logic        rst_rx_a_n = 1;
    logic        rst_rx_b_n = 1;
    logic        frame_pulse = 0;
    logic        scan_mode = 0;

    logic [127:0] rx_a_data;
    logic [15:0]  rx_a_side;
    logic [127:0] rx_b_data;
    logic [15:0]  rx_b_side;
    logic [127:0] tx_a_data;
    logic [15:0]  tx_a_side;
    logic [127:0] tx_b_data;
    logic [15:0]  tx_b_side;
    logic [31:0]  line_in_data [4];
    logic [3:0]   line_in_valid;
    logic [31:0]  line_out_data [4];
    logic [3:0]   line_out_valid;

    // Power-on reset
    // The resets fall 1 ns in, before the first clock edge, so that every
    // asynchronous clear acts on a falling edge whatever state the flip-flops
    // start in; a reset that is low from time 0 has no edge.
    initial begin
        #1;
        rst_core_n = 0;
        rst_axi_n = 0;
        rst_line_n = 4'h0;
        rst_rx_a_n = 0;
        rst_rx_b_n = 0;
    end

    logic [15:0] s_axi_awaddr;
    logic [2:0]  s_axi_awprot;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [15:0] s_axi_araddr;
    logic [2:0]  s_axi_arprot;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        irq;
    logic [11:0] scan_out;

    // Reference grid, which the design's own counter follows once it runs
    logic [9:0]  ref_cycle = 0;
    int          ref_frame = 0;

    // Run state
    string       test = "workload";
    int          errors = 0;
    logic [31:0] cal [1024];
    int          route [4] = '{1, 2, 3, 0};
    bit          pulse_enable = 0;
    int          skip_pulse_frame = -1;
    int          extra_pulse_frame = -1;
    int          extra_pulse_cycle = 0;
    longint      frame_count [4][int];
    realtime     frame_time [int];
    real         watchdog_us = 2000.0;
    int          stop_frame = 0;
    logic [31:0] lost_words [4][2];

    // Clocks: axi_clk toggles on every core_clk rising edge, so the two are
    // edge-aligned and no delta-cycle ordering separates their edges.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2);
            core_clk = 1;
            axi_clk = ~axi_clk;
            #(core_period / 2);
            core_clk = 0;
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_line_clock
        initial begin
            #(1.7 + 3.1 * n);
            forever begin
                #(line_period / 2);
                line_clk[n] = ~line_clk[n];
            end
        end
    end

    always @(posedge core_clk) begin
        ref_cycle <= ref_cycle + 1;
        if (ref_cycle == 10'd1023)
            ref_frame <= ref_frame + 1;
    end

    // The pulse is high in reference cycle 1022. The edge that samples it starts
    // cycle 1023, and six edges later (cycle 5) the slot-0 header is on the pins.
    always @(posedge core_clk) begin
        #1;
        frame_pulse = pulse_enable
                      && ((ref_cycle == 10'd1022 && ref_frame != skip_pulse_frame)
                          || (ref_frame == extra_pulse_frame && ref_cycle == extra_pulse_cycle[9:0]));
    end

    // Design
    sar_slice dut (
        .core_clk        (core_clk),
        .axi_clk         (axi_clk),
        .line_clk0       (line_clk[0]),
        .line_clk1       (line_clk[1]),
        .line_clk2       (line_clk[2]),
        .line_clk3       (line_clk[3]),
        .rx_clk_a        (rx_clk_a),
        .rx_clk_b        (rx_clk_b),
        .scan_clk        (1'b0),
        .rst_core_n      (rst_core_n),
        .rst_axi_n       (rst_axi_n),
        .rst_line0_n     (rst_line_n[0]),
        .rst_line1_n     (rst_line_n[1]),
        .rst_line2_n     (rst_line_n[2]),
        .rst_line3_n     (rst_line_n[3]),
        .rst_rx_a_n      (rst_rx_a_n),
        .rst_rx_b_n      (rst_rx_b_n),
        .rx_a_data       (rx_a_data),
        .rx_a_side       (rx_a_side),
        .rx_b_data       (rx_b_data),
        .rx_b_side       (rx_b_side),
        .tx_a_data       (tx_a_data),
        .tx_a_side       (tx_a_side),
        .tx_b_data       (tx_b_data),
        .tx_b_side       (tx_b_side),
        .line0_in_data   (line_in_data[0]),
        .line0_in_valid  (line_in_valid[0]),
        .line0_out_data  (line_out_data[0]),
        .line0_out_valid (line_out_valid[0]),
        .line1_in_data   (line_in_data[1]),
        .line1_in_valid  (line_in_valid[1]),
        .line1_out_data  (line_out_data[1]),
        .line1_out_valid (line_out_valid[1]),
        .line2_in_data   (line_in_data[2]),
        .line2_in_valid  (line_in_valid[2]),
        .line2_out_data  (line_out_data[2]),
        .line2_out_valid (line_out_valid[2]),
        .line3_in_data   (line_in_data[3]),
        .line3_in_valid  (line_in_valid[3]),
        .line3_out_data  (line_out_data[3]),
        .line3_out_valid (line_out_valid[3]),
        .frame_pulse     (frame_pulse),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awprot    (s_axi_awprot),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arprot    (s_axi_arprot),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .irq             (irq),
        .scan_mode       (scan_mode),
        .scan_en         (1'b0),
        .scan_in         (12'd0),
        .scan_out        (scan_out)
    );

    // Bench parts
    axi_host u_host (
        .clk        (axi_clk),
        .rst_axi_n  (rst_axi_n),
        .rst_core_n (rst_core_n),
        .awaddr     (s_axi_awaddr),
        .awprot     (s_axi_awprot),
        .awvalid    (s_axi_awvalid),
        .awready    (s_axi_awready),
        .wdata      (s_axi_wdata),
        .wstrb      (s_axi_wstrb),
        .wvalid     (s_axi_wvalid),
        .wready     (s_axi_wready),
        .bresp      (s_axi_bresp),
        .bvalid     (s_axi_bvalid),
        .bready     (s_axi_bready),
        .araddr     (s_axi_araddr),
        .arprot     (s_axi_arprot),
        .arvalid    (s_axi_arvalid),
        .arready    (s_axi_arready),
        .rdata      (s_axi_rdata),
        .rresp      (s_axi_rresp),
        .rvalid     (s_axi_rvalid),
        .rready     (s_axi_rready)
    );

    plane_loop u_loop_a (
        .core_clk (core_clk),
        .cycle    (ref_cycle),
        .frame    (ref_frame),
        .tx_data  (tx_a_data),
        .tx_side  (tx_a_side),
        .rx_clk   (rx_clk_a),
        .rx_data  (rx_a_data),
        .rx_side  (rx_a_side)
    );

    plane_loop u_loop_b (
        .core_clk (core_clk),
        .cycle    (ref_cycle),
        .frame    (ref_frame),
        .tx_data  (tx_b_data),
        .tx_side  (tx_b_side),
        .rx_clk   (rx_clk_b),
        .rx_data  (rx_b_data),
        .rx_side  (rx_b_side)
    );

    tx_check u_tx (
        .core_clk   (core_clk),
        .cycle      (ref_cycle),
        .frame      (ref_frame),
        .tx_a_data  (tx_a_data),
        .tx_a_side  (tx_a_side),
        .tx_b_data  (tx_b_data),
        .tx_b_side  (tx_b_side),
        .rst_core_n (rst_core_n)
    );

    client_source #(.PORT(0)) u_source0 (.line_clk(line_clk[0]), .data(line_in_data[0]), .valid(line_in_valid[0]));
    client_source #(.PORT(1)) u_source1 (.line_clk(line_clk[1]), .data(line_in_data[1]), .valid(line_in_valid[1]));
    client_source #(.PORT(2)) u_source2 (.line_clk(line_clk[2]), .data(line_in_data[2]), .valid(line_in_valid[2]));
    client_source #(.PORT(3)) u_source3 (.line_clk(line_clk[3]), .data(line_in_data[3]), .valid(line_in_valid[3]));

    client_sink #(.PORT(0)) u_sink0 (.line_clk(line_clk[0]), .rst_line_n(rst_line_n[0]),
                                     .data(line_out_data[0]), .valid(line_out_valid[0]));
    client_sink #(.PORT(1)) u_sink1 (.line_clk(line_clk[1]), .rst_line_n(rst_line_n[1]),
                                     .data(line_out_data[1]), .valid(line_out_valid[1]));
    client_sink #(.PORT(2)) u_sink2 (.line_clk(line_clk[2]), .rst_line_n(rst_line_n[2]),
                                     .data(line_out_data[2]), .valid(line_out_valid[2]));
    client_sink #(.PORT(3)) u_sink3 (.line_clk(line_clk[3]), .rst_line_n(rst_line_n[3]),
                                     .data(line_out_data[3]), .valid(line_out_valid[3]));

    // Delivered words at every frame boundary, for the rate figure
    always @(posedge core_clk) begin
        if (ref_cycle == 10'd1023) begin
            frame_time[ref_frame + 1] = $realtime;
            frame_count[0][ref_frame + 1] = u_sink0.received;
            frame_count[1][ref_frame + 1] = u_sink1.received;
            frame_count[2][ref_frame + 1] = u_sink2.received;
            frame_count[3][ref_frame + 1] = u_sink3.received;
        end
    end

    // Reporting
    task automatic fail(input string text);
        errors++;
        if (errors <= 40)
            $display("%t ERROR %s: %s", $realtime, test, text);
    endtask

    task automatic expect_equal(input string what, input longint seen, input longint expected);
        if (seen != expected)
            fail($sformatf("%s is %0d (0x%0x), expected %0d (0x%0x)", what, seen, seen, expected, expected));
    endtask

    // Waiting on the grid. Every step resumes 1 ns after a core_clk edge, when
    // the reference counters hold the cycle that edge started.
    task automatic tick();
        @(posedge core_clk);
        #1;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) tick();
    endtask

    task automatic wait_cycle(input int cycle);
        tick();
        while (ref_cycle != cycle[9:0])
            tick();
    endtask

    task automatic wait_frames(input int frames, input int cycle);
        int target;
        target = ref_frame + frames;
        while (!(ref_frame == target && ref_cycle == cycle[9:0]))
            tick();
    endtask

    // Per-port access to the sources and sinks
    task automatic source_start(input int port, input longint numerator, input longint denominator);
        case (port)
            0: u_source0.start(numerator, denominator);
            1: u_source1.start(numerator, denominator);
            2: u_source2.start(numerator, denominator);
            default: u_source3.start(numerator, denominator);
        endcase
    endtask

    // Sources stop where a cell of theirs would start, so no partial cell is left
    task automatic source_stop(input int port);
        case (port)
            0: begin u_source0.stop_phase = u_tx.cell_phase[0]; u_source0.stop_at_cell = 1; end
            1: begin u_source1.stop_phase = u_tx.cell_phase[1]; u_source1.stop_at_cell = 1; end
            2: begin u_source2.stop_phase = u_tx.cell_phase[2]; u_source2.stop_at_cell = 1; end
            default: begin u_source3.stop_phase = u_tx.cell_phase[3]; u_source3.stop_at_cell = 1; end
        endcase
    endtask

    task automatic use_marker_safe_words();
        u_source0.marker_safe = 1;
        u_source1.marker_safe = 1;
        u_source2.marker_safe = 1;
        u_source3.marker_safe = 1;
        u_sink0.marker_safe = 1;
        u_sink1.marker_safe = 1;
        u_sink2.marker_safe = 1;
        u_sink3.marker_safe = 1;
        u_tx.marker_safe = 1;
    endtask

    function automatic bit source_running(input int port);
        case (port)
            0: return u_source0.enable;
            1: return u_source1.enable;
            2: return u_source2.enable;
            default: return u_source3.enable;
        endcase
    endfunction

    function automatic longint offered(input int port);
        case (port)
            0: return u_source0.offered;
            1: return u_source1.offered;
            2: return u_source2.offered;
            default: return u_source3.offered;
        endcase
    endfunction

    function automatic int unsigned next_sequence(input int port);
        case (port)
            0: return u_source0.next_sequence;
            1: return u_source1.next_sequence;
            2: return u_source2.next_sequence;
            default: return u_source3.next_sequence;
        endcase
    endfunction

    task automatic sink_enable(input int port, input bit [3:0] sources);
        for (int source = 0; source < 4; source++) begin
            if (!sources[source])
                continue;
            case (port)
                0: u_sink0.expect_from(source, 0);
                1: u_sink1.expect_from(source, 0);
                2: u_sink2.expect_from(source, 0);
                default: u_sink3.expect_from(source, 0);
            endcase
        end
        case (port)
            0: u_sink0.enable = 1;
            1: u_sink1.enable = 1;
            2: u_sink2.enable = 1;
            default: u_sink3.enable = 1;
        endcase
    endtask

    task automatic sink_lossy(input int port, input bit lossy);
        case (port)
            0: u_sink0.lossy = lossy;
            1: u_sink1.lossy = lossy;
            2: u_sink2.lossy = lossy;
            default: u_sink3.lossy = lossy;
        endcase
    endtask

    // Cells of a source start at the word number phase that the planes last showed
    task automatic sink_cell_start(input int port, input int source);
        case (port)
            0: begin u_sink0.cell_start[source] = 1; u_sink0.cell_phase[source] = u_tx.cell_phase[source]; end
            1: begin u_sink1.cell_start[source] = 1; u_sink1.cell_phase[source] = u_tx.cell_phase[source]; end
            2: begin u_sink2.cell_start[source] = 1; u_sink2.cell_phase[source] = u_tx.cell_phase[source]; end
            default: begin u_sink3.cell_start[source] = 1; u_sink3.cell_phase[source] = u_tx.cell_phase[source]; end
        endcase
    endtask

    task automatic sink_forbid(input int port, input int source, input int unsigned low, input int unsigned high);
        case (port)
            0: begin u_sink0.forbid_low[source] = low; u_sink0.forbid_high[source] = high; end
            1: begin u_sink1.forbid_low[source] = low; u_sink1.forbid_high[source] = high; end
            2: begin u_sink2.forbid_low[source] = low; u_sink2.forbid_high[source] = high; end
            default: begin u_sink3.forbid_low[source] = low; u_sink3.forbid_high[source] = high; end
        endcase
    endtask

    // A resumed stream must start at one of two words, a and b, after a gap
    task automatic sink_resume(input int port, input int source, input int unsigned a, input int unsigned b);
        case (port)
            0: begin u_sink0.resume_check[source] = 1; u_sink0.forbid_high[source] = a; u_sink0.resume_other[source] = b; end
            1: begin u_sink1.resume_check[source] = 1; u_sink1.forbid_high[source] = a; u_sink1.resume_other[source] = b; end
            2: begin u_sink2.resume_check[source] = 1; u_sink2.forbid_high[source] = a; u_sink2.resume_other[source] = b; end
            default: begin u_sink3.resume_check[source] = 1; u_sink3.forbid_high[source] = a; u_sink3.resume_other[source] = b; end
        endcase
    endtask

    // The next word of a source to arrive is kept for a later check
    task automatic sink_mark(input int port, input int source);
        case (port)
            0: u_sink0.mark[source] = 1;
            1: u_sink1.mark[source] = 1;
            2: u_sink2.mark[source] = 1;
            default: u_sink3.mark[source] = 1;
        endcase
    endtask

    task automatic sink_marked(input int port, input int source, output bit pending, output int unsigned number);
        case (port)
            0: begin pending = u_sink0.mark[source]; number = u_sink0.first_marked[source]; end
            1: begin pending = u_sink1.mark[source]; number = u_sink1.first_marked[source]; end
            2: begin pending = u_sink2.mark[source]; number = u_sink2.first_marked[source]; end
            default: begin pending = u_sink3.mark[source]; number = u_sink3.first_marked[source]; end
        endcase
    endtask

    // In lossy mode every gap must fall between two whole cells
    task automatic sink_whole_cells(input int port, input bit whole);
        for (int source = 0; source < 4; source++)
            case (port)
                0: begin u_sink0.whole_cells[source] = whole; u_sink0.cell_phase[source] = u_tx.cell_phase[source]; end
                1: begin u_sink1.whole_cells[source] = whole; u_sink1.cell_phase[source] = u_tx.cell_phase[source]; end
                2: begin u_sink2.whole_cells[source] = whole; u_sink2.cell_phase[source] = u_tx.cell_phase[source]; end
                default: begin u_sink3.whole_cells[source] = whole; u_sink3.cell_phase[source] = u_tx.cell_phase[source]; end
            endcase
    endtask

    task automatic all_whole_cells(input bit whole);
        for (int port = 0; port < 4; port++)
            sink_whole_cells(port, whole);
    endtask

    // Called at a line_clk edge: the number of the word sampled there, or of
    // the next one offered when the port is idle
    function automatic int unsigned word_at_edge(input int port);
        return line_in_valid[port] ? next_sequence(port) - 1 : next_sequence(port);
    endfunction

    function automatic longint now_cycle();
        return longint'(ref_frame) * 1024 + longint'(ref_cycle);
    endfunction

    task automatic wait_until(input longint cycle);
        while (now_cycle() < cycle)
            tick();
    endtask

    // First word of the first cell of a source whose word 0 is read from the
    // deskew SRAMs in or after the given cycle. Word 0 of the cell in slot s is
    // written Lw cycles after beat 0 leaves the FIFO, (delta - 5) after it left
    // the pins, and read in the next local cycle D + 16 * (s / 4).
    function automatic longint first_cell_read_from(input int source, input longint from_cycle,
                                                    input int delta, input int offset);
        longint lag;
        lag = longint'((delta - 5 + 1024) % 1024);
        for (int i = 0; i < u_tx.log_word[source].size(); i++) begin
            longint write;
            longint target;
            longint read;
            write = u_tx.log_cycle[source][i] + lag + 4;
            target = longint'((offset + 16 * (u_tx.log_slot[source][i] / 4)) % 1024);
            read = write + (target - write % 1024 + 1024) % 1024;
            if (read >= from_cycle)
                return longint'(u_tx.log_word[source][i]);
        end
        return -1;
    endfunction

    function automatic longint received(input int port);
        case (port)
            0: return u_sink0.received;
            1: return u_sink1.received;
            2: return u_sink2.received;
            default: return u_sink3.received;
        endcase
    endfunction

    function automatic longint received_from(input int port, input int source);
        case (port)
            0: return u_sink0.received_from[source];
            1: return u_sink1.received_from[source];
            2: return u_sink2.received_from[source];
            default: return u_sink3.received_from[source];
        endcase
    endfunction

    function automatic realtime first_delivery(input int port);
        case (port)
            0: return u_sink0.first_time;
            1: return u_sink1.first_time;
            2: return u_sink2.first_time;
            default: return u_sink3.first_time;
        endcase
    endfunction

    task automatic all_lossy(input bit lossy);
        for (int port = 0; port < 4; port++)
            sink_lossy(port, lossy);
        u_tx.lossy = lossy ? 4'b1111 : 4'b0000;
    endtask

    // Host access
    task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [1:0] expected);
        logic [1:0] response;
        u_host.write(address, data, strobe, response);
        if (response !== expected)
            fail($sformatf("write 0x%04x = 0x%08x (strobe %b) answered %b, expected %b",
                           address, data, strobe, response, expected));
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        write_expect(address, data, 4'hF, OKAY);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] response;
        u_host.read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read 0x%04x answered %b", address, response));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                               input logic [31:0] mask);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("read 0x%04x gave 0x%08x, expected 0x%08x under mask 0x%08x",
                           address, data, expected, mask));
    endtask

    function automatic logic [15:0] port_register(input int port, input logic [7:0] offset);
        return PORT_BASE + 16'(port) * 16'h0100 + 16'(offset);
    endfunction

    function automatic logic [15:0] page_entry(input int page, input int entry);
        return PAGE_BASE + 16'(page) * 16'h0400 + 16'(entry) * 16'd4;
    endfunction

    task automatic load_page(input int page);
        for (int entry = 0; entry < 256; entry++)
            write_register(page_entry(page, entry), cal[page * 256 + entry]);
    endtask

    task automatic read_calendars(input string name);
        $readmemh({"tests/cases/cal_", name, ".hex"}, cal);
        for (int page = 0; page < 2; page++)
            for (int slot = 0; slot < 256; slot++)
                u_tx.owner[page][slot] = cal[page * 256 + slot][31] ? int'(cal[page * 256 + slot][1:0]) : 15;
    endtask

    // Resets and bring-up
    task automatic release_at_next_gap(output realtime when);
        @(posedge core_clk);
        #(core_period / 4);
        when = $realtime;
    endtask

    task automatic await_grid_start();
        u_tx.expect_zero = 1;
        while (!rst_core_n)
            tick();
        wait_cycle(1023);
        wait_cycle(5);
        u_tx.expect_zero = 0;
    endtask

    task automatic bring_up(input string calendars);
        realtime when;
        logic [31:0] data;
        read_calendars(calendars);
        u_host.period_ns = 2.0 * core_period;
        u_loop_a.period_ns = core_period;
        u_loop_b.period_ns = core_period;
        u_tx.enable = 1;
        u_tx.expect_zero = 1;
        wait_cycles(16);
        release_at_next_gap(when);
        rst_core_n = 1;
        rst_axi_n = 1;
        rst_line_n = 4'hF;
        rst_rx_a_n = 1;
        rst_rx_b_n = 1;
        pulse_enable = 1;
        fork
            await_grid_start();
        join_none

        // reset values, read before the first frame pulse
        read_expect(REG_ID, DESIGN_ID, 32'hFFFF_FFFF);
        read_register(REG_FIFO_DEPTH, data);
        if (!(data == 4 || data == 6 || data == 8))
            fail($sformatf("FIFO_DEPTH reads %0d", data));
        read_expect(REG_SLICE_ID, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_CAL_CONTROL, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_CAL_STATUS, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_READ_OFFSET, READ_OFFSET_RESET, 32'hFFFF_FFFF);
        read_expect(REG_MON_CONTROL, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_MON_STATUS, 32'h0, 32'h7);
        read_expect(REG_LOSS_FRAMES, 32'd4, 32'hFFFF_FFFF);
        read_expect(REG_ERR_WINDOW, 32'd8, 32'hFFFF_FFFF);
        read_expect(REG_ERR_LIMIT, 32'd16, 32'hFFFF_FFFF);
        read_expect(REG_EVENT_STATUS, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_EVENT_ENABLE, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_GRID_STATUS, 32'h0, 32'hFFFF_FFFF);
        check_plane_errors_zero();
        for (int port = 0; port < 4; port++)
            for (int offset = 0; offset < 7; offset++)
                read_expect(port_register(port, 8'(4 * offset)), 32'h0, 32'hFFFF_FFFF);

        // what the runs rely on is written, not assumed
        write_register(REG_SLICE_ID, SLICE);
        write_register(REG_READ_OFFSET, READ_OFFSET_RESET);
        write_register(REG_LOSS_FRAMES, 32'd4);
        write_register(REG_ERR_WINDOW, 32'd8);
        write_register(REG_ERR_LIMIT, 32'd16);
        u_tx.slice_expected = SLICE;
        u_tx.slice_check = 1;
        while (u_tx.expect_zero)
            tick();
        read_expect(REG_GRID_STATUS, 32'h1, 32'hFFFF01);
    endtask

    task automatic wait_aligned(input int frames);
        logic [31:0] status;
        for (int frame = 0; frame < frames; frame++) begin
            wait_cycle(300);
            read_register(REG_MON_STATUS, status);
            if (status[4:3] == 2'b11)
                return;
        end
        fail($sformatf("planes not aligned after %0d frames, MON_STATUS 0x%08x", frames, status));
    endtask

    task automatic load_and_check_owners(input int ingress_page, input int egress_page);
        load_page(2 + egress_page);
        load_page(ingress_page);
        wait_cycle(5);
        u_tx.owner_check = 1;
    endtask

    task automatic start_clients(input longint numerator, input longint denominator);
        for (int port = 0; port < 4; port++)
            sink_enable(route[port], 4'b0001 << port);
        for (int port = 0; port < 4; port++)
            source_start(port, numerator, denominator);
    endtask

    task automatic pause_clients();
        u_source0.enable = 0;
        u_source1.enable = 0;
        u_source2.enable = 0;
        u_source3.enable = 0;
    endtask

    task automatic resume_clients();
        u_source0.enable = 1;
        u_source1.enable = 1;
        u_source2.enable = 1;
        u_source3.enable = 1;
    endtask

    task automatic stop_clients();
        for (int port = 0; port < 4; port++)
            source_stop(port);
        for (int port = 0; port < 4; port++)
            while (source_running(port))
                tick();
    endtask

    // Every word offered must arrive once the clients stop at a cell boundary
    task automatic check_drained(input int frames);
        wait_frames(frames, 300);
        for (int port = 0; port < 4; port++)
            expect_equal($sformatf("words of port %0d delivered to port %0d", port, route[port]),
                         received_from(route[port], port), offered(port));
    endtask

    task automatic check_port_counters(input bit cells);
        for (int port = 0; port < 4; port++) begin
            read_expect(port_register(port, PORT_STATUS), 32'h0, 32'h3);
            read_expect(port_register(port, IN_LOST), 32'h0, 32'hFFFF);
            read_expect(port_register(port, OUT_LOST), 32'h0, 32'hFFFF);
            if (cells) begin
                read_expect(port_register(port, CELLS_SENT), 32'(offered(port) / 16), 32'hFFFF_FFFF);
                read_expect(port_register(route[port], CELLS_RECEIVED),
                            32'(received(route[port]) / 16), 32'hFFFF_FFFF);
            end
        end
    endtask

    task automatic check_plane_errors_zero();
        read_expect(REG_PLANE_A_ERRORS, 32'h0, 32'hFFFF_FFFF);
        read_expect(REG_PLANE_B_ERRORS, 32'h0, 32'hFFFF_FFFF);
    endtask

    task automatic wait_locked(input int plane, input int frames);
        logic [31:0] data;
        for (int frame = 0; frame < frames; frame++) begin
            wait_cycle(300);
            read_register(plane == 0 ? REG_PLANE_A_STATUS : REG_PLANE_B_STATUS, data);
            if (data[17])
                return;
        end
        fail($sformatf("plane %s not in ALIGNED after %0d frames", plane == 0 ? "A" : "B", frames));
    endtask

    task automatic plane_status(input int plane, output int delta, output bit in_window, output bit locked);
        logic [31:0] data;
        read_register(plane == 0 ? REG_PLANE_A_STATUS : REG_PLANE_B_STATUS, data);
        delta = int'(data[9:0]);
        in_window = data[16];
        locked = data[17];
    endtask

    task automatic set_plane(input int plane, input int delay, input realtime phase);
        if (plane == 0) begin
            u_loop_a.delay = delay;
            u_loop_a.phase_ns = phase;
        end else begin
            u_loop_b.delay = delay;
            u_loop_b.phase_ns = phase;
        end
    endtask

    // Moves a plane to the given delay under its own reset, so that the jump in
    // the beat stream is never seen by an aligned plane.
    task automatic move_plane(input int plane, input int delay, input realtime phase);
        realtime when;
        release_at_next_gap(when);
        if (plane == 0)
            rst_rx_a_n = 0;
        else
            rst_rx_b_n = 0;
        wait_cycles(4);
        set_plane(plane, delay, phase);
        wait_cycles(8);
        release_at_next_gap(when);
        if (plane == 0)
            rst_rx_a_n = 1;
        else
            rst_rx_b_n = 1;
    endtask

    function automatic int window_position(input int delta);
        return (READ_OFFSET_RESET - delta - 4 + 2048) % 1024;
    endfunction

    // Lowest delivered client rate over whole frames up to the boundary where the
    // clients stop. The window opens two frames after the first boundary that
    // follows a delivered word, because the first frames fill the output buffers.
    // The same window is printed for the power analysis.
    task automatic print_figure();
        real lowest;
        int opens;
        lowest = 1.0e9;
        opens = 0;
        for (int port = 0; port < 4; port++) begin
            int first;
            real mbps;
            first = -1;
            foreach (frame_count[port][frame])
                if (first < 0 && frame_count[port][frame] > 0)
                    first = frame + 2;
            if (first < 0 || stop_frame - first < 16) begin
                fail($sformatf("port %0d delivered too few frames for a rate", port));
                continue;
            end
            mbps = real'(frame_count[port][stop_frame] - frame_count[port][first]) * 32.0 * 1000.0
                   / (real'(stop_frame - first) * 1024.0 * core_period);
            $display("port %0d: %0d words in %0d frames, %.1f Mb/s", port,
                     frame_count[port][stop_frame] - frame_count[port][first], stop_frame - first, mbps);
            if (mbps < lowest)
                lowest = mbps;
            if (first > opens)
                opens = first;
        end
        $display("FIGURE port_mbps %.1f", lowest);
        if (opens > 0) begin
            $display("FIGURE traffic_from_ns %.0f", frame_time[opens]);
            $display("FIGURE traffic_to_ns %.0f", frame_time[stop_frame]);
        end
    endtask

    // Runs
    `include "tb/sar_slice_tests.svh"

    initial begin
        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("test=%s", test));
        case (test)
            "workload": run_workload();
            "odu1": run_odu1();
            "phase": run_phase();
            "swap": run_swap();
            "window": run_window();
            "resets": run_resets();
            "failover": run_failover();
            "errors": run_errors();
            default: fail("unknown test");
        endcase
        errors += u_host.errors + u_tx.errors;
        errors += u_sink0.errors + u_sink1.errors + u_sink2.errors + u_sink3.errors;
        $display("%s: %0d errors at %.1f us", test, errors, $realtime / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        $display("%t ERROR %s: watchdog expired", $realtime, test);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
