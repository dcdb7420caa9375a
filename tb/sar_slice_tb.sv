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

    // Elastic FIFO depth. A build for another legal depth defines
    // BENCH_FIFO_DEPTH, and only that build sets the design's parameter.
`ifdef BENCH_FIFO_DEPTH
    localparam int FIFO_DEPTH = `BENCH_FIFO_DEPTH;
`else
    localparam int FIFO_DEPTH = 4;
`endif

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
`ifdef BENCH_FIFO_DEPTH
    sar_slice #(.FIFO_DEPTH(FIFO_DEPTH)) dut (
`else
    sar_slice dut (
`endif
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

    // Ready outputs
    // The constraints time the ready outputs' path from core_active over a
    // whole axi_clk cycle, so no ready may rise after a core_clk edge that
    // falls between two axi_clk edges.
    logic [2:0] ready_before = 3'b000;
    always @(posedge core_clk) begin
        #1;
        if (rst_axi_n && rst_core_n && !axi_clk
            && ({s_axi_awready, s_axi_wready, s_axi_arready} & ~ready_before) != 3'b000)
            fail("an AXI ready output rose after a core_clk edge between axi_clk edges");
        ready_before = {s_axi_awready, s_axi_wready, s_axi_arready};
    end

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

    // Deskew and plane selection model. A run notes every host write that acts
    // on them and every status it reads, with the first and last cycle in which
    // the access can act, and the model then replays the grid cycle by cycle
    // against the transmit log. It gives the cells that each source delivers.
    // It starts inside a read frame, with both planes in ALIGNED, no plane
    // failed, plane A selected and nothing in deskew.
    localparam int NOTE_OFFSET = 0;
    localparam int NOTE_CONTROL = 1;
    localparam int NOTE_LOCK = 2;
    localparam int NOTE_MON_STATUS = 3;
    localparam int NOTE_PLANE_STATUS = 4;

    longint      note_first [$];
    longint      note_last [$];
    int          note_kind [$];
    int          note_plane [$];
    logic [31:0] note_value [$];
    longint      note_lag [$];
    int unsigned model_cells [4][$];
    int unsigned model_first_word [4] = '{0, 0, 0, 0};

    task automatic add_note(input int kind, input longint first, input longint last, input int plane,
                            input logic [31:0] value, input longint lag);
        note_first.push_back(first);
        note_last.push_back(last);
        note_kind.push_back(kind);
        note_plane.push_back(plane);
        note_value.push_back(value);
        note_lag.push_back(lag);
    endtask

    // The interface gives no latency for a top register write, so the write
    // is taken to act anywhere up to four cycles after its response.
    task automatic noted_write(input logic [15:0] address, input logic [31:0] data);
        longint first;
        first = now_cycle();
        write_register(address, data);
        add_note(address == REG_READ_OFFSET ? NOTE_OFFSET : NOTE_CONTROL, first, now_cycle() + 4, 0, data, 0);
    endtask

    task automatic noted_read(input logic [15:0] address, output logic [31:0] data);
        longint first;
        first = now_cycle();
        read_register(address, data);
        add_note(address == REG_MON_STATUS ? NOTE_MON_STATUS : NOTE_PLANE_STATUS, first, now_cycle(),
                 address == REG_PLANE_B_STATUS ? 1 : 0, data, 0);
    endtask

    function automatic bit inside_window(input int offset, input int delta);
        int position;
        position = (offset - delta - 4 + 2048) % 1024;
        return position >= 13 && position <= 255;
    endfunction

    task automatic run_window_model(input longint from_cycle, input longint to_cycle, input int offset,
                                    input int loss_frames, input int delta_a, input longint lag_a,
                                    input int delta_b, input longint lag_b);
        int          cell_port [longint];
        int          cell_slot [longint];
        int unsigned cell_word [longint];
        int          register_now;
        int          register_before;
        int          grid_offset;
        int          grid_before;
        int          grid_older;
        int          frame_offset;
        int          frame_before;
        int          frame_next;
        int          take_frame;
        int          delta [2];
        longint      lag [2];
        bit          locked [2];
        bit          window [2];
        bit          failed [2];
        int          loss [2];
        bit          force_on;
        int          forced;
        int          selected;
        int          frame_plane;
        longint      read_start;
        longint      boundary_at;
        longint      quiet_until;
        bit          quiet_cells;
        bit          occupied [2][4][16];
        int          held_source [2][4][16];
        int unsigned held_word [2][4][16];
        longint      due_cycle [$];
        int          due_plane [$];
        int          due_source [$];
        int          due_position [$];
        int unsigned due_word [$];
        int          next;

        for (int port = 0; port < 4; port++) begin
            model_cells[port].delete();
            for (int i = 0; i < u_tx.log_word[port].size(); i++) begin
                cell_port[u_tx.log_cycle[port][i]] = port;
                cell_slot[u_tx.log_cycle[port][i]] = u_tx.log_slot[port][i];
                cell_word[u_tx.log_cycle[port][i]] = u_tx.log_word[port][i];
            end
        end
        register_now = offset;
        register_before = offset;
        grid_offset = offset;
        grid_before = offset;
        grid_older = offset;
        frame_offset = offset;
        frame_before = offset;
        frame_next = offset;
        take_frame = -1;
        delta[0] = delta_a;
        delta[1] = delta_b;
        lag[0] = lag_a;
        lag[1] = lag_b;
        for (int p = 0; p < 2; p++) begin
            locked[p] = 1;
            window[p] = 0;
            failed[p] = 0;
            loss[p] = 0;
            for (int q = 0; q < 4; q++)
                for (int position = 0; position < 16; position++)
                    occupied[p][q][position] = 0;
        end
        force_on = 0;
        forced = 0;
        selected = 0;
        frame_plane = 0;
        boundary_at = -10;
        read_start = from_cycle - longint'((int'(from_cycle % 1024) - (offset - 2) + 2048) % 1024);
        quiet_until = -1;
        quiet_cells = 0;
        next = 0;

        for (longint c = from_cycle; c <= to_cycle; c++) begin
            int local_cycle;
            bit quiet_boundary;
            bit quiet_header;
            local_cycle = int'(c % 1024);

            // a write can act anywhere in its span, so no header or boundary may fall there
            quiet_boundary = c <= quiet_until;
            quiet_header = quiet_boundary && quiet_cells;
            for (int i = next; i < note_kind.size() && note_first[i] <= c; i++)
                if (note_kind[i] == NOTE_OFFSET || note_kind[i] == NOTE_CONTROL) begin
                    quiet_boundary = 1;
                    quiet_header |= note_kind[i] == NOTE_OFFSET;
                end

            // grid takes up a new offset
            if (local_cycle == 0 && take_frame == int'(c / 1024)) begin
                grid_offset = register_now;
                take_frame = -1;
            end

            for (int p = 0; p < 2; p++)
                window[p] = locked[p] && inside_window(register_before, delta[p]);

            // local frame boundary
            if (local_cycle == 0) begin
                if (quiet_boundary)
                    fail($sformatf("a noted write can act across the frame boundary at cycle %0d", c));
                for (int p = 0; p < 2; p++) begin
                    if (window[p])
                        loss[p] = 0;
                    else if (loss[p] < 255)
                        loss[p]++;
                    if (loss[p] > loss_frames)
                        failed[p] = 1;
                end
            end

            // read-side boundary and read start. The boundary follows the
            // offset in use two cycles earlier, so a value taken up in cycle 0
            // places no boundary in cycles 0 and 1 of that frame.
            if (local_cycle == (grid_older - 3 + 1024) % 1024) begin
                if (quiet_boundary)
                    fail($sformatf("a noted write can act across the read-side boundary at cycle %0d", c));
                if (force_on)
                    selected = forced;
                else if ((failed[selected] || !window[selected]) && window[1 - selected] && !failed[1 - selected])
                    selected = 1 - selected;
                boundary_at = c;
            end
            if (c == boundary_at + 1) begin
                read_start = c;
                frame_plane = selected;
                frame_next = grid_offset;
            end
            if (c == boundary_at + 2)
                frame_offset = frame_next;

            // word 0 of a group is read, and both planes' flags are cleared
            if (c - read_start >= 2 && (c - read_start - 2) % 16 == 0 && (c - read_start - 2) / 16 < 64) begin
                int position;
                position = int'(((c - read_start - 2) / 16) % 16);
                for (int q = 0; q < 4; q++) begin
                    if (occupied[frame_plane][q][position])
                        model_cells[held_source[frame_plane][q][position]].push_back(held_word[frame_plane][q][position]);
                    occupied[0][q][position] = 0;
                    occupied[1][q][position] = 0;
                end
            end

            // word 0 written Lw cycles after the header left the FIFO
            while (due_cycle.size() > 0 && due_cycle[0] == c) begin
                int q;
                q = route[due_source[0]];
                occupied[due_plane[0]][q][due_position[0]] = 1;
                held_source[due_plane[0]][q][due_position[0]] = due_source[0];
                held_word[due_plane[0]][q][due_position[0]] = due_word[0];
                void'(due_cycle.pop_front());
                void'(due_plane.pop_front());
                void'(due_source.pop_front());
                void'(due_position.pop_front());
                void'(due_word.pop_front());
            end

            // headers leaving the FIFOs
            for (int p = 0; p < 2; p++) begin
                longint sent;
                int slot;
                if (!locked[p] || (local_cycle - delta[p] + 1024) % 4 != 0)
                    continue;
                sent = c - lag[p];
                if (!cell_port.exists(sent))
                    continue;
                slot = ((local_cycle - delta[p] + 1024) % 1024) / 4;
                if (cell_slot[sent] != slot)
                    fail($sformatf("model: plane %s header of slot %0d in cycle %0d was sent in slot %0d",
                                   p == 0 ? "A" : "B", slot, c, cell_slot[sent]));
                if (quiet_header)
                    fail($sformatf("a cell header of port %0d leaves plane %s in cycle %0d while a READ_OFFSET write can act",
                                   cell_port[sent], p == 0 ? "A" : "B", c));
                if (window[p] && register_before == grid_before && register_before == frame_before) begin
                    due_cycle.push_back(c + 4);
                    due_plane.push_back(p);
                    due_source.push_back(cell_port[sent]);
                    due_position.push_back((slot / 4) % 16);
                    due_word.push_back(cell_word[sent]);
                end
            end

            // status reads are compared in their first and last cycle
            for (int i = next; i < note_kind.size() && note_first[i] <= c; i++) begin
                if (note_kind[i] != NOTE_MON_STATUS && note_kind[i] != NOTE_PLANE_STATUS)
                    continue;
                if (note_first[i] != c && note_last[i] != c)
                    continue;
                if (note_kind[i] == NOTE_MON_STATUS) begin
                    logic [4:0] expected;
                    expected = {window[1], window[0], failed[1], failed[0], selected[0]};
                    if (note_value[i][4:0] !== expected)
                        fail($sformatf("MON_STATUS read in frame %0d cycle %0d is 0x%02x, the model gives 0x%02x",
                                       c / 1024, local_cycle, note_value[i][4:0], expected));
                end else begin
                    int p;
                    p = note_plane[i];
                    if (note_value[i][17] !== locked[p] || note_value[i][16] !== window[p]
                        || (locked[p] && int'(note_value[i][9:0]) != delta[p]))
                        fail($sformatf("PLANE_%s_STATUS read in frame %0d cycle %0d is 0x%05x, the model gives ALIGNED %0b, window %0b, offset %0d",
                                       p == 0 ? "A" : "B", c / 1024, local_cycle, note_value[i], locked[p], window[p], delta[p]));
                end
            end

            // writes act from the next cycle
            register_before = register_now;
            grid_older = grid_before;
            grid_before = grid_offset;
            frame_before = frame_offset;
            while (next < note_kind.size() && note_last[next] <= c) begin
                logic [31:0] value;
                value = note_value[next];
                case (note_kind[next])
                    NOTE_OFFSET: begin
                        if (take_frame < 0 && int'(value[9:0]) != grid_offset)
                            take_frame = int'((c + 1) / 1024) + 2;
                        else if (take_frame >= 0 && int'(value[9:0]) == grid_offset)
                            take_frame = -1;
                        register_now = int'(value[9:0]);
                        quiet_until = c + 1;
                        quiet_cells = 1;
                    end
                    NOTE_CONTROL: begin
                        force_on = value[0];
                        forced = int'(value[1]);
                        for (int p = 0; p < 2; p++)
                            if (value[8 + p]) begin
                                failed[p] = 0;
                                loss[p] = 0;
                            end
                        quiet_until = c + 1;
                        quiet_cells = 0;
                    end
                    NOTE_LOCK: begin
                        locked[note_plane[next]] = value[31];
                        if (value[31]) begin
                            delta[note_plane[next]] = int'(value[9:0]);
                            lag[note_plane[next]] = note_lag[next];
                        end
                    end
                    default: ;
                endcase
                next++;
            end
        end
    endtask

    task automatic sink_gaps(input int port, input int source, output int unsigned words_before [$],
                             output int unsigned words_after [$]);
        case (port)
            0: begin words_before = u_sink0.gap_before[source]; words_after = u_sink0.gap_after[source]; end
            1: begin words_before = u_sink1.gap_before[source]; words_after = u_sink1.gap_after[source]; end
            2: begin words_before = u_sink2.gap_before[source]; words_after = u_sink2.gap_after[source]; end
            default: begin words_before = u_sink3.gap_before[source]; words_after = u_sink3.gap_after[source]; end
        endcase
    endtask

    task automatic sink_clear_gaps(input int port);
        for (int source = 0; source < 4; source++)
            case (port)
                0: begin u_sink0.gap_before[source].delete(); u_sink0.gap_after[source].delete(); end
                1: begin u_sink1.gap_before[source].delete(); u_sink1.gap_after[source].delete(); end
                2: begin u_sink2.gap_before[source].delete(); u_sink2.gap_after[source].delete(); end
                default: begin u_sink3.gap_before[source].delete(); u_sink3.gap_after[source].delete(); end
            endcase
    endtask

    // Every gap in a delivered stream must be one that the model gives, and no other
    task automatic check_gaps_against_model();
        for (int source = 0; source < 4; source++) begin
            int unsigned expected_before [$];
            int unsigned expected_after [$];
            int unsigned seen_before [$];
            int unsigned seen_after [$];
            int unsigned next_word;
            next_word = model_first_word[source];
            foreach (model_cells[source][i]) begin
                if (model_cells[source][i] < next_word)
                    fail($sformatf("model delivers word %0d of port %0d after word %0d",
                                   model_cells[source][i], source, next_word - 1));
                if (model_cells[source][i] != next_word) begin
                    expected_before.push_back(next_word - 1);
                    expected_after.push_back(model_cells[source][i]);
                    $display("port %0d: the model loses words %0d to %0d", source, next_word,
                             model_cells[source][i] - 1);
                end
                next_word = model_cells[source][i] + 16;
            end
            sink_gaps(route[source], source, seen_before, seen_after);
            if (seen_before.size() != expected_before.size())
                fail($sformatf("port %0d shows %0d gaps at port %0d, the model %0d", source,
                               seen_before.size(), route[source], expected_before.size()));
            foreach (seen_before[i]) begin
                if (i < expected_before.size()) begin
                    if (seen_before[i] != expected_before[i] || seen_after[i] != expected_after[i])
                        fail($sformatf("port %0d gap %0d runs from word %0d to %0d, the model from %0d to %0d",
                                       source, i, seen_before[i], seen_after[i], expected_before[i], expected_after[i]));
                end else begin
                    fail($sformatf("port %0d gap %0d from word %0d to %0d is not in the model",
                                   source, i, seen_before[i], seen_after[i]));
                end
            end
            if (model_cells[source].size() == 0)
                fail($sformatf("model delivers nothing of port %0d", source));
            else
                expect_equal($sformatf("last word of port %0d in the model", source),
                             model_cells[source][$] + 15, next_sequence(source) - 1);
        end
    endtask

    // Ingress overflow model. Words are taken into the cell registers in turn,
    // a register is free again in the cycle after the header of its cell reaches
    // the pins, and takes are published at edge c + 2. The core side is taken to
    // see a written word seen_after cycles after its line edge, which the
    // interface leaves open, so a prediction stands only when it holds for any.
    function automatic realtime edge_time(input longint cycle);
        return core_period / 2.0 + real'(cycle - 1) * core_period;
    endfunction

    function automatic realtime offer_time(input int port, input int number);
        case (port)
            0: return u_source0.offer_time[number];
            1: return u_source1.offer_time[number];
            2: return u_source2.offer_time[number];
            default: return u_source3.offer_time[number];
        endcase
    endfunction

    task automatic predict_ingress(input int port, input int seen_after, output int unsigned written [$]);
        realtime written_time [$];
        longint taken_cycle [$];
        longint cycle;
        int seen;
        written.delete();
        if (offered(port) == 0)
            return;
        cycle = longint'((offer_time(port, 0) - core_period / 2.0) / core_period);
        seen = 0;
        for (int number = 0; number < int'(offered(port)); number++) begin
            realtime sample;
            sample = offer_time(port, number) - 2.0 * line_period;
            while (edge_time(cycle + 2) < sample) begin
                int filling;
                bit free;
                filling = taken_cycle.size() / 16;
                free = filling < 2 || (filling - 2 < u_tx.log_cycle[port].size()
                                       && cycle >= u_tx.log_cycle[port][filling - 2] + 1);
                if (free && taken_cycle.size() < written_time.size()
                    && written_time[taken_cycle.size()] < edge_time(cycle) - real'(seen_after) * core_period)
                    taken_cycle.push_back(cycle);
                cycle++;
            end
            while (seen < taken_cycle.size() && edge_time(taken_cycle[seen] + 2) < sample)
                seen++;
            if (written_time.size() - seen > 256)
                fail($sformatf("ingress model of port %0d holds %0d words", port, written_time.size() - seen));
            if (written_time.size() - seen != 256) begin
                written_time.push_back(offer_time(port, number));
                written.push_back(number);
            end
        end
    endtask

    // Predicted IN_LOST of a port, after checking that every cell sent holds
    // the written words the model gives
    task automatic predicted_in_lost(input int port, output longint lost);
        int unsigned early [$];
        int unsigned late [$];
        int wrong;
        predict_ingress(port, 0, early);
        predict_ingress(port, 8, late);
        if (early.size() != late.size())
            fail($sformatf("ingress drops of port %0d depend on when the core side sees a written word", port));
        else
            foreach (early[i])
                if (early[i] != late[i]) begin
                    fail($sformatf("ingress drops of port %0d depend on when the core side sees a written word", port));
                    break;
                end
        wrong = 0;
        for (int sent = 0; sent < u_tx.log_word[port].size() && 16 * sent < early.size(); sent++)
            if (u_tx.log_word[port][sent] != early[16 * sent]) begin
                wrong++;
                if (wrong <= 4)
                    fail($sformatf("cell %0d of port %0d starts at word %0d, the ingress model at %0d",
                                   sent, port, u_tx.log_word[port][sent], early[16 * sent]));
            end
        lost = offered(port) - longint'(early.size());
        if (lost > 64'hFFFF)
            lost = 64'hFFFF;
        $display("port %0d: %0d words offered, %0d dropped by the ingress model, %0d cells checked",
                 port, offered(port), lost, u_tx.log_word[port].size());
    endtask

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
        else if (data != FIFO_DEPTH)
            fail($sformatf("FIFO_DEPTH reads %0d, the bench was built for %0d", data, FIFO_DEPTH));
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
    `include "tb/reset_crossing_tests.svh"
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
            "window_exit": run_window_exit();
            "resets": run_resets();
            "failover": run_failover();
            "errors": run_errors();
            "ready_reset": run_ready_reset();
            "core_reset_sweep": run_core_reset_sweep();
            "axi_reset_sweep": run_axi_reset_sweep();
            "payload_marker": run_payload_marker();
            "cut_beat": run_cut_beat();
            "false_proof": run_false_proof();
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

    // payload_marker ends with the false-proof restarts, which take another 600 us
    initial begin
        string name;
        if ($value$plusargs("test=%s", name) && name == "payload_marker")
            watchdog_us = 3000.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        $display("%t ERROR %s: watchdog expired", $realtime, test);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
