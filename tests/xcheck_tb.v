// Four-state reset check of sar_slice: no control output may be X or Z once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

    // Clocks
    // axi_clk rises with every other core_clk edge. The receive clocks run at
    // the core rate with their own phases, and the line clocks at 80 MHz.
    reg core_clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rx_clk_a = 1'b0;
    reg rx_clk_b = 1'b0;
    reg scan_clk = 1'b0;
    reg [3:0] line_clk = 4'b0000;

    always #3.571 core_clk = ~core_clk;
    always #7.142 axi_clk = ~axi_clk;
    initial begin
        #1.3 forever #3.571 rx_clk_a = ~rx_clk_a;
    end
    initial begin
        #2.9 forever #3.571 rx_clk_b = ~rx_clk_b;
    end
    always #20.0 scan_clk = ~scan_clk;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : line_clocks
            initial begin
                #(1.7 * n) forever #6.25 line_clk[n] = ~line_clk[n];
            end
        end
    endgenerate

    // Inputs, all known from time 0
    reg         rst_core_n = 1'b1;
    reg         rst_axi_n = 1'b1;
    reg  [3:0]  rst_line_n = 4'hF;
    reg         rst_rx_a_n = 1'b1;
    reg         rst_rx_b_n = 1'b1;
    reg         frame_pulse = 1'b0;
    reg  [11:0] scan_in = 12'd0;

    reg  [127:0] rx_a_data = 128'd0;
    reg  [15:0]  rx_a_side = 16'd0;
    reg  [127:0] rx_b_data = 128'd0;
    reg  [15:0]  rx_b_side = 16'd0;

    reg  [31:0] line_in_data [0:3];
    reg  [3:0]  line_in_valid = 4'h0;

    reg  [15:0] s_axi_awaddr = 16'd0;
    reg         s_axi_awvalid = 1'b0;
    reg  [31:0] s_axi_wdata = 32'd0;
    reg  [3:0]  s_axi_wstrb = 4'h0;
    reg         s_axi_wvalid = 1'b0;
    reg  [15:0] s_axi_araddr = 16'd0;
    reg         s_axi_arvalid = 1'b0;

    integer word;
    initial begin
        for (word = 0; word < 4; word = word + 1)
            line_in_data[word] = 32'd0;
    end

    // Outputs
    wire [11:0]  scan_out;
    wire [127:0] tx_a_data;
    wire [15:0]  tx_a_side;
    wire [127:0] tx_b_data;
    wire [15:0]  tx_b_side;
    wire [31:0]  line_out_data [0:3];
    wire [3:0]   line_out_valid;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire         irq;

    sar_slice dut (
        .core_clk        (core_clk),
        .axi_clk         (axi_clk),
        .line_clk0       (line_clk[0]),
        .line_clk1       (line_clk[1]),
        .line_clk2       (line_clk[2]),
        .line_clk3       (line_clk[3]),
        .rx_clk_a        (rx_clk_a),
        .rx_clk_b        (rx_clk_b),
        .scan_clk        (scan_clk),
        .rst_core_n      (rst_core_n),
        .rst_axi_n       (rst_axi_n),
        .rst_line0_n     (rst_line_n[0]),
        .rst_line1_n     (rst_line_n[1]),
        .rst_line2_n     (rst_line_n[2]),
        .rst_line3_n     (rst_line_n[3]),
        .rst_rx_a_n      (rst_rx_a_n),
        .rst_rx_b_n      (rst_rx_b_n),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .frame_pulse     (frame_pulse),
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
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awprot    (3'b000),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (1'b1),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arprot    (3'b000),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (1'b1),
        .irq             (irq)
    );

    // Plane loop
    // Each plane returns the transmitted beats three of its own clock edges
    // later, which gives the aligners real frame markers to find.
    reg [143:0] loop_a [0:2];
    reg [143:0] loop_b [0:2];
    initial begin
        for (word = 0; word < 3; word = word + 1) begin
            loop_a[word] = 144'd0;
            loop_b[word] = 144'd0;
        end
    end

    always @(posedge rx_clk_a) begin
        loop_a[0] <= {tx_a_side, tx_a_data};
        loop_a[1] <= loop_a[0];
        loop_a[2] <= loop_a[1];
        {rx_a_side, rx_a_data} <= loop_a[2];
    end

    always @(posedge rx_clk_b) begin
        loop_b[0] <= {tx_b_side, tx_b_data};
        loop_b[1] <= loop_b[0];
        loop_b[2] <= loop_b[1];
        {rx_b_side, rx_b_data} <= loop_b[2];
    end

    // Line sources
    // Every port offers a word on three edges out of four. With no calendar
    // page valid nothing is sent, so the ingress buffers fill and overflow.
    generate
        for (n = 0; n < 4; n = n + 1) begin : line_sources
            reg [1:0] count = 2'd0;
            always @(posedge line_clk[n]) begin
                count <= count + 2'd1;
                line_in_valid[n] <= count != 2'd3;
                if (count != 2'd3)
                    line_in_data[n] <= line_in_data[n] + 32'h0101_0101 * (n + 1);
            end
        end
    endgenerate

    // Frame pulse every 1,024 core cycles
    reg        pulses_on = 1'b0;
    reg [9:0]  pulse_count = 10'd0;
    integer    pulses = 0;
    always @(posedge core_clk) begin
        if (pulses_on) begin
            pulse_count <= pulse_count + 10'd1;
            frame_pulse <= pulse_count == 10'd0;
            if (pulse_count == 10'd0)
                pulses = pulses + 1;
        end
    end

    // Unknown-value monitors
    // Every control output is sampled at the falling edge of its own clock,
    // half a cycle after it may have changed.
    reg     checking = 1'b0;
    integer samples = 0;
    integer unknowns = 0;

    task check_known(input [8*24-1:0] name, input integer port, input [127:0] value, input integer width);
        integer bit_index;
        reg bad;
        begin
            bad = 1'b0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                    bad = 1'b1;
            samples = samples + 1;
            if (bad) begin
                unknowns = unknowns + 1;
                if (unknowns <= 20 && port >= 0)
                    $display("XCHECK unknown line%0d_%0s = %b at %0t ps", port, name, value[0], $time);
                else if (unknowns <= 20)
                    case (width)
                        1:  $display("XCHECK unknown %0s = %b at %0t ps", name, value[0], $time);
                        2:  $display("XCHECK unknown %0s = %b at %0t ps", name, value[1:0], $time);
                        12: $display("XCHECK unknown %0s = %b at %0t ps", name, value[11:0], $time);
                        16: $display("XCHECK unknown %0s = %h at %0t ps", name, value[15:0], $time);
                        32: $display("XCHECK unknown %0s = %h at %0t ps", name, value[31:0], $time);
                        default: $display("XCHECK unknown %0s = %h at %0t ps", name, value, $time);
                    endcase
            end
        end
    endtask

    always @(negedge axi_clk) begin
        if (checking) begin
            check_known("irq", -1, irq, 1);
            check_known("s_axi_awready", -1, s_axi_awready, 1);
            check_known("s_axi_wready", -1, s_axi_wready, 1);
            check_known("s_axi_bvalid", -1, s_axi_bvalid, 1);
            check_known("s_axi_bresp", -1, s_axi_bresp, 2);
            check_known("s_axi_arready", -1, s_axi_arready, 1);
            check_known("s_axi_rvalid", -1, s_axi_rvalid, 1);
            check_known("s_axi_rresp", -1, s_axi_rresp, 2);
            check_known("s_axi_rdata", -1, s_axi_rdata, 32);
        end
    end

    always @(negedge core_clk) begin
        if (checking) begin
            check_known("tx_a_side", -1, tx_a_side, 16);
            check_known("tx_b_side", -1, tx_b_side, 16);
            check_known("tx_a_data", -1, tx_a_data, 128);
            check_known("tx_b_data", -1, tx_b_data, 128);
        end
    end

    generate
        for (n = 0; n < 4; n = n + 1) begin : line_monitors
            always @(negedge line_clk[n]) begin
                if (checking)
                    check_known("out_valid", n, line_out_valid[n], 1);
            end
        end
    endgenerate

    always @(negedge scan_clk) begin
        if (checking)
            check_known("scan_out", -1, scan_out, 12);
    end

    // Host accesses
    integer wait_cycles;
    integer failures = 0;

    task wait_axi(input integer limit);
        begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > limit) begin
                $display("XCHECK FAIL: no AXI handshake within %0d axi_clk cycles", limit);
                $display("XCHECK %0d samples of control outputs, %0d unknown", samples, unknowns);
                $finish;
            end
        end
    endtask

    task axi_write(input [15:0] address, input [31:0] data, input [3:0] strobes,
                   input [1:0] expected);
        begin
            @(posedge axi_clk);
            s_axi_awaddr <= address;
            s_axi_wdata <= data;
            s_axi_wstrb <= strobes;
            s_axi_awvalid <= 1'b1;
            s_axi_wvalid <= 1'b1;
            wait_cycles = 0;
            @(posedge axi_clk);
            while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
                wait_axi(4000);
                @(posedge axi_clk);
            end
            s_axi_awvalid <= 1'b0;
            s_axi_wvalid <= 1'b0;
            wait_cycles = 0;
            @(posedge axi_clk);
            while (s_axi_bvalid !== 1'b1) begin
                wait_axi(4000);
                @(posedge axi_clk);
            end
            if (s_axi_bresp !== expected) begin
                $display("XCHECK FAIL: write of %h to 0x%h answered %b, expected %b",
                         data, address, s_axi_bresp, expected);
                failures = failures + 1;
            end
        end
    endtask

    task axi_read(input [15:0] address, input [1:0] expected, output [31:0] data);
        begin
            @(posedge axi_clk);
            s_axi_araddr <= address;
            s_axi_arvalid <= 1'b1;
            wait_cycles = 0;
            @(posedge axi_clk);
            while (s_axi_arready !== 1'b1) begin
                wait_axi(4000);
                @(posedge axi_clk);
            end
            s_axi_arvalid <= 1'b0;
            wait_cycles = 0;
            @(posedge axi_clk);
            while (s_axi_rvalid !== 1'b1) begin
                wait_axi(4000);
                @(posedge axi_clk);
            end
            data = s_axi_rdata;
            if (s_axi_rresp !== expected) begin
                $display("XCHECK FAIL: read of 0x%h answered %b, expected %b",
                         address, s_axi_rresp, expected);
                failures = failures + 1;
            end
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] expected);
        reg [31:0] data;
        begin
            axi_read(address, 2'b00, data);
            if (data !== expected) begin
                $display("XCHECK FAIL: 0x%h read %h, expected %h", address, data, expected);
                failures = failures + 1;
            end
        end
    endtask

    // Sequence
    reg [31:0] read_value;
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("xcheck.vcd");
            $dumpvars(0, xcheck_tb);
        end

        // Assert every reset with all clocks running, and start checking once
        // the asynchronous resets and the first synchronizer edges have acted.
        repeat (8) @(posedge axi_clk);
        rst_core_n <= 1'b0;
        rst_axi_n <= 1'b0;
        rst_line_n <= 4'h0;
        rst_rx_a_n <= 1'b0;
        rst_rx_b_n <= 1'b0;
        repeat (8) @(posedge scan_clk);
        checking = 1'b1;
        repeat (16) @(posedge axi_clk);

        rst_core_n <= 1'b1;
        rst_axi_n <= 1'b1;
        rst_line_n <= 4'hF;
        rst_rx_a_n <= 1'b1;
        rst_rx_b_n <= 1'b1;

        // Idle grid, then register accesses
        repeat (200) @(posedge core_clk);
        expect_read(16'h0000, 32'h5A52_0100);
        expect_read(16'h0010, 32'd144);
        axi_write(16'h003C, 32'h0000_01FF, 4'hF, 2'b00);
        axi_write(16'h0004, 32'h0000_0005, 4'hF, 2'b00);
        expect_read(16'h0004, 32'h0000_0005);
        axi_write(16'h0004, 32'h0000_0003, 4'h3, 2'b10);
        axi_read(16'h0F00, 2'b11, read_value);

        // Running grid through three frame pulses
        @(posedge core_clk);
        pulses_on <= 1'b1;
        repeat (1500) @(posedge core_clk);
        axi_write(16'h1000, 32'h0000_0000, 4'hF, 2'b00);
        expect_read(16'h1000, 32'h0000_0000);
        axi_read(16'h2000, 2'b00, read_value);
        axi_read(16'h2308, 2'b00, read_value);
        axi_read(16'h0038, 2'b00, read_value);
        axi_write(16'h0038, 32'h0000_01FF, 4'hF, 2'b00);
        axi_read(16'h0040, 2'b00, read_value);
        if (read_value[0] !== 1'b1) begin
            $display("XCHECK FAIL: GRID_STATUS reads %h, the grid is not running", read_value);
            failures = failures + 1;
        end
        repeat (2000) @(posedge core_clk);
        axi_read(16'h0018, 2'b00, read_value);
        $display("XCHECK MON_STATUS %h after %0d frame pulses", read_value, pulses);

        checking = 1'b0;
        if (pulses < 3) begin
            $display("XCHECK FAIL: only %0d frame pulses were sent", pulses);
            failures = failures + 1;
        end
        if (irq !== 1'b1) begin
            $display("XCHECK FAIL: irq never rose, so the event path went unexercised");
            failures = failures + 1;
        end
        $display("XCHECK %0d samples of control outputs, %0d unknown", samples, unknowns);
        if (unknowns || failures)
            $display("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
