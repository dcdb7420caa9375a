// AXI4-Lite host for the testbench, one transaction at a time
module axi_host (
    input  logic        clk,
    input  logic        rst_axi_n,
    input  logic        rst_core_n,
    output logic [15:0] awaddr,
    output logic [2:0]  awprot,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [15:0] araddr,
    output logic [2:0]  arprot,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    // Inputs change 1 ns after the rising edge. Outputs are sampled three quarters
    // into the cycle, because core_clk edges fall on the middle of an axi_clk cycle
    // and some ready outputs may follow core-domain state.
    realtime period_ns = 14.284;
    int      timeout_cycles = 4000;
    bit      abort = 0;
    int      errors = 0;
    int      transactions = 0;
    int      axi_reset_edges = 0;
    int      core_reset_edges = 0;

    initial begin
        awaddr = 0;
        awprot = 0;
        awvalid = 0;
        wdata = 0;
        wstrb = 0;
        wvalid = 0;
        bready = 0;
        araddr = 0;
        arprot = 0;
        arvalid = 0;
        rready = 0;
    end

    task automatic note(input string text);
        errors++;
        if (errors <= 20)
            $display("%t ERROR axi_host: %s", $realtime, text);
    endtask

    task automatic sample_point();
        #(period_ns * 0.75 - 1.0);
    endtask

    // A transaction starts 1 ns after an edge, at once when the previous one
    // has just ended there
    realtime aligned_at = -1.0;

    task automatic next_cycle();
        @(posedge clk);
        #1;
        aligned_at = $realtime;
    endtask

    task automatic start_cycle();
        if ($realtime != aligned_at)
            next_cycle();
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output logic [1:0] response);
        bit address_done = 0;
        bit data_done = 0;
        bit got = 0;
        bit address_taken;
        bit data_taken;
        int waited = 0;
        response = 2'bxx;
        start_cycle();
        awaddr = address;
        awvalid = 1;
        wdata = data;
        wstrb = strobe;
        wvalid = 1;
        bready = 1;
        while (!(address_done && data_done) && !abort) begin
            sample_point();
            address_taken = awvalid && awready;
            data_taken = wvalid && wready;
            next_cycle();
            if (address_taken) begin
                awvalid = 0;
                address_done = 1;
            end
            if (data_taken) begin
                wvalid = 0;
                data_done = 1;
            end
            if (++waited > timeout_cycles) begin
                note($sformatf("write 0x%04x not accepted", address));
                break;
            end
        end
        while (address_done && data_done && !got && !abort) begin
            sample_point();
            got = bvalid;
            response = bresp;
            next_cycle();
            if (++waited > timeout_cycles) begin
                note($sformatf("write 0x%04x has no response", address));
                break;
            end
        end
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        transactions++;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data,
                        output logic [1:0] response);
        bit address_done = 0;
        bit got = 0;
        bit address_taken;
        int waited = 0;
        response = 2'bxx;
        data = 'x;
        start_cycle();
        araddr = address;
        arvalid = 1;
        rready = 1;
        while (!address_done && !abort) begin
            sample_point();
            address_taken = arvalid && arready;
            next_cycle();
            if (address_taken) begin
                arvalid = 0;
                address_done = 1;
            end
            if (++waited > timeout_cycles) begin
                note($sformatf("read 0x%04x not accepted", address));
                break;
            end
        end
        while (address_done && !got && !abort) begin
            sample_point();
            got = rvalid;
            data = rdata;
            response = rresp;
            next_cycle();
            if (++waited > timeout_cycles) begin
                note($sformatf("read 0x%04x has no response", address));
                break;
            end
        end
        arvalid = 0;
        rready = 0;
        transactions++;
    endtask

    // Nothing may be accepted while either domain is in reset. The synchronizers
    // hold the AXI side for two axi_clk edges and the core side for two core_clk
    // edges after the pins rise, so those edges are guarded as well. A transfer
    // at one of the first three axi_clk edges after rst_core_n falls is still
    // taken and answered, so the core-reset guard starts at the fourth.
    int      core_low_edges = 0;

    // A netlist with delays clears its outputs some time after rst_axi_n falls.
    // Such a bench sets reset_settle_ns, and we judge the outputs against the
    // AXI reset only once it has been low that long.
    realtime reset_settle_ns = 0.0;
    realtime axi_reset_fell = 0.0;

    always @(negedge rst_axi_n)
        axi_reset_fell = $realtime;

    always @(posedge clk) begin
        if (!rst_axi_n)
            axi_reset_edges <= 2;
        else if (axi_reset_edges > 0)
            axi_reset_edges <= axi_reset_edges - 1;
        if (!rst_core_n)
            core_reset_edges <= 1;
        else if (core_reset_edges > 0)
            core_reset_edges <= core_reset_edges - 1;
        core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
    end

    bit      axi_in_reset;

    always begin
        @(posedge clk);
        sample_point();
        axi_in_reset = !rst_axi_n && $realtime - axi_reset_fell >= reset_settle_ns;
        if (axi_reset_edges > 0 || axi_in_reset
            || ((core_reset_edges > 0 || !rst_core_n) && core_low_edges >= 3)) begin
            if (awready || wready || arready)
                note("ready asserted while the host interface is in reset");
            if (axi_in_reset && (bvalid || rvalid))
                note("response valid while rst_axi_n is asserted");
        end
        if (rst_axi_n || axi_in_reset) begin
            if (bvalid && !bready)
                note("write response without a request");
            if (rvalid && !rready)
                note("read response without a request");
        end
    end

endmodule
