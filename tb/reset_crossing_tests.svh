// Reset crossings of the host interface, checked at the AXI pins

// Pin watch
// Transfers and responses are counted at every rising axi_clk edge, as the master
// sees them there. A ready output may move only at an edge in RTL. The netlist
// runs delay resets and next-state logic by up to 2.4 ns and pass
// +ready_settle_ns=3 for the time that a ready may take after its edge.
realtime     ready_settle_ns = 0.0;

bit          pin_watch = 0;
int          address_transfers = 0;
int          data_transfers = 0;
int          write_responses = 0;
int          read_transfers = 0;
int          read_responses = 0;
int          core_reset_edges = -1;
int          last_transfer_edge = -1;
realtime     last_axi_edge = 0.0;
int          rule_errors [string];
string       trial = "";

task automatic rule_fail(input string rule, input string text);
    if (!rule_errors.exists(rule))
        rule_errors[rule] = 0;
    rule_errors[rule]++;
    if (rule_errors[rule] <= 4)
        fail($sformatf("%s: %s%s", rule, text, trial));
    else
        errors++;
endtask

task automatic clear_pin_counts();
    address_transfers = 0;
    data_transfers = 0;
    write_responses = 0;
    read_transfers = 0;
    read_responses = 0;
endtask

function automatic int open_writes();
    return (address_transfers < data_transfers ? address_transfers : data_transfers) - write_responses;
endfunction

always @(negedge rst_core_n)
    core_reset_edges = 0;

always @(posedge rst_core_n)
    core_reset_edges = -1;

// An AXI reset abandons whatever is in flight
always @(negedge rst_axi_n)
    clear_pin_counts();

always @(posedge axi_clk) begin
    last_axi_edge = $realtime;
    if (core_reset_edges >= 0)
        core_reset_edges++;
    if (pin_watch && core_reset_edges >= 4 && {s_axi_awready, s_axi_wready, s_axi_arready} != 3'b000)
        rule_fail("ready_in_core_reset",
                  $sformatf("ready outputs %b at axi_clk edge %0d after rst_core_n fell",
                            {s_axi_awready, s_axi_wready, s_axi_arready}, core_reset_edges));
    if (pin_watch && rst_axi_n) begin
        if (s_axi_awvalid && s_axi_awready) begin
            address_transfers++;
            last_transfer_edge = core_reset_edges;
        end
        if (s_axi_wvalid && s_axi_wready)
            data_transfers++;
        if (s_axi_arvalid && s_axi_arready) begin
            read_transfers++;
            last_transfer_edge = core_reset_edges;
        end
        if (s_axi_bvalid && s_axi_bready) begin
            if (open_writes() <= 0)
                rule_fail("response_without_transfer",
                          "write response with no write transfer open; the slave took a write that the master did not complete");
            write_responses++;
        end
        if (s_axi_rvalid && s_axi_rready) begin
            if (read_responses >= read_transfers)
                rule_fail("response_without_transfer",
                          "read response with no read transfer open; the slave took a read that the master did not complete");
            read_responses++;
        end
    end
end

always @(s_axi_awready or s_axi_wready or s_axi_arready)
    if (pin_watch && rst_axi_n && $realtime - last_axi_edge > ready_settle_ns)
        rule_fail("ready_between_edges",
                  $sformatf("ready outputs became %b %.3f ns after the axi_clk edge",
                            {s_axi_awready, s_axi_wready, s_axi_arready}, $realtime - last_axi_edge));

// Pin-level master
// It drives the host model's outputs 1 ns after an edge and decides at the edges
// themselves, so that its view of each handshake is the one that the watch counts.
// abandon_access drops everything at once, as a master does when rst_axi_n asserts.
localparam int ACCESS_ANSWERED = 0;
localparam int ACCESS_NOT_ACCEPTED = 1;
localparam int ACCESS_NOT_ANSWERED = 2;
localparam int ACCESS_ABANDONED = 3;

bit          abandon_access = 0;

task automatic drop_access();
    u_host.awvalid = 0;
    u_host.wvalid = 0;
    u_host.bready = 0;
    u_host.arvalid = 0;
    u_host.rready = 0;
endtask

task automatic pin_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input int patience, output int outcome, output logic [1:0] response,
                          output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit answered;
    int waited;
    address_done = 0;
    data_done = !write;
    answered = 0;
    waited = 0;
    response = 2'bxx;
    read_data = 'x;
    #1;
    if (write) begin
        u_host.awaddr = address;
        u_host.awvalid = 1;
        u_host.wdata = data;
        u_host.wstrb = 4'hF;
        u_host.wvalid = 1;
        u_host.bready = 1;
    end else begin
        u_host.araddr = address;
        u_host.arvalid = 1;
        u_host.rready = 1;
    end

    while (!answered && !abandon_access && waited < patience) begin
        @(posedge axi_clk);
        waited++;
        if (abandon_access)
            break;
        address_taken = write ? u_host.awvalid && s_axi_awready : u_host.arvalid && s_axi_arready;
        data_taken = write && u_host.wvalid && s_axi_wready;
        if (address_done && data_done) begin
            answered = write ? s_axi_bvalid : s_axi_rvalid;
            response = write ? s_axi_bresp : s_axi_rresp;
            read_data = s_axi_rdata;
        end
        #1;
        if (abandon_access)
            break;
        if (address_taken) begin
            address_done = 1;
            u_host.awvalid = 0;
            u_host.arvalid = 0;
        end
        if (data_taken) begin
            data_done = 1;
            u_host.wvalid = 0;
        end
    end

    drop_access();
    if (answered)
        outcome = ACCESS_ANSWERED;
    else if (abandon_access)
        outcome = ACCESS_ABANDONED;
    else if (address_done && data_done)
        outcome = ACCESS_NOT_ANSWERED;
    else
        outcome = ACCESS_NOT_ACCEPTED;
endtask

// Host access with an answer expected, for the readbacks
task automatic pin_read(input logic [15:0] address, output logic [31:0] data, output bit good);
    int outcome;
    logic [1:0] response;
    @(posedge axi_clk);
    pin_access(0, address, 32'h0, 200, outcome, response, data);
    good = outcome == ACCESS_ANSWERED && response == OKAY;
    if (!good)
        rule_fail("access_after_reset",
                  $sformatf("read 0x%04x ended with outcome %0d, response %b", address, outcome, response));
endtask

task automatic pin_write(input logic [15:0] address, input logic [31:0] data);
    int outcome;
    logic [1:0] response;
    logic [31:0] ignored;
    @(posedge axi_clk);
    pin_access(1, address, data, 200, outcome, response, ignored);
    if (outcome != ACCESS_ANSWERED || response != OKAY)
        rule_fail("access_after_reset",
                  $sformatf("write 0x%04x = 0x%08x ended with outcome %0d, response %b",
                            address, data, outcome, response));
endtask

// Bring-up for the sweeps: no traffic and no grid, only the host interface
task automatic bring_up_host();
    realtime when;
    u_host.period_ns = 2.0 * core_period;
    u_loop_a.period_ns = core_period;
    u_loop_b.period_ns = core_period;
    wait_cycles(16);
    release_at_next_gap(when);
    rst_core_n = 1;
    rst_axi_n = 1;
    rst_line_n = 4'hF;
    rst_rx_a_n = 1;
    rst_rx_b_n = 1;
    wait_cycles(8);
    void'($value$plusargs("ready_settle_ns=%f", ready_settle_ns));
    u_host.reset_settle_ns = ready_settle_ns;
    pin_watch = 1;
endtask

task automatic sweep_summary(input string name, input int trials);
    string text;
    text = "";
    foreach (rule_errors[rule])
        text = {text, $sformatf(" %s=%0d", rule, rule_errors[rule])};
    $display("SWEEP %s: %0d trials,%s", name, trials, text == "" ? " no rule broken" : text);
endtask

// Core reset sweep
// rst_core_n falls at 0.05 ns steps from 5 ns before to 1 ns after each axi_clk
// edge of one access, up to the edge at which an access of that kind is answered
// without a reset. Every transfer that the master completes must be answered
// once, no other response may come, and the readies obey the core-reset rule of
// the pin watch.
localparam int CORE_KINDS = 4;

function automatic logic [15:0] core_kind_address(input int kind);
    case (kind)
        0: return REG_LOSS_FRAMES;
        1: return REG_ID;
        2: return page_entry(1, 77);
        default: return page_entry(3, 200);
    endcase
endfunction

task automatic core_reset_trial(input int kind, input int edge_index, input realtime lead);
    int outcome;
    logic [1:0] response;
    logic [31:0] data;
    bit write;
    write = kind == 0 || kind == 3;
    @(posedge axi_clk);
    trial = $sformatf(" (%s of 0x%04x, rst_core_n falls %.3f ns before edge %0d of the access, at %.3f ns)",
                      write ? "write" : "read", core_kind_address(kind), lead, edge_index,
                      $realtime + edge_index * 2.0 * core_period - lead);
    fork
        pin_access(write, core_kind_address(kind), 32'h0000_0028, 120, outcome, response, data);
        begin
            #(edge_index * 2.0 * core_period - lead);
            rst_core_n = 0;
            repeat (6)
                @(posedge axi_clk);
            #(core_period / 4);
            rst_core_n = 1;
        end
    join
    repeat (4)
        @(posedge axi_clk);

    if (outcome == ACCESS_NOT_ANSWERED || open_writes() > 0 || read_transfers > read_responses)
        rule_fail("transfer_not_answered",
                  "transfer accepted and never answered");
    else if (outcome == ACCESS_NOT_ACCEPTED)
        rule_fail("access_after_reset",
                  "access never accepted after the core reset");
    clear_pin_counts();
endtask

// Edges from the start of an access to the one at which the master sees its answer
task automatic answer_edges(input int kind, output int edges);
    int outcome;
    logic [1:0] response;
    logic [31:0] data;
    realtime started;
    @(posedge axi_clk);
    started = $realtime;
    pin_access(kind == 0 || kind == 3, core_kind_address(kind), 32'h0000_0028, 120, outcome, response, data);
    edges = int'(($realtime - started) / (2.0 * core_period));
    if (outcome != ACCESS_ANSWERED || response != OKAY)
        rule_fail("access_after_reset",
                  $sformatf("access to 0x%04x without a reset ended with outcome %0d, response %b",
                            core_kind_address(kind), outcome, response));
    clear_pin_counts();
endtask

task automatic run_core_reset_sweep();
    int first_kind;
    int last_kind;
    int edges;
    int trials;
    first_kind = 0;
    last_kind = CORE_KINDS - 1;
    if ($value$plusargs("kind=%d", first_kind))
        last_kind = first_kind;
    trials = 0;
    bring_up_host();
    for (int kind = first_kind; kind <= last_kind; kind++) begin
        answer_edges(kind, edges);
        $display("core reset sweep: access of kind %0d answered at edge %0d", kind, edges);
        for (int edge_index = 1; edge_index <= edges; edge_index++)
            for (int step = 0; step < 120; step++) begin
                core_reset_trial(kind, edge_index, 5.0 - 0.05 * step - 0.025);
                trials++;
            end
    end
    trial = "";
    sweep_summary("core_reset", trials);
endtask

// AXI reset sweep
// A write is sent and rst_axi_n falls at 0.05 ns steps from 5 ns before to 0.5 ns
// after each of three core edges: the handshake edge, the one at which the core
// samples request_valid and the one at which it copies the command. Every other
// trial starts one axi_clk cycle later, so that both values of axi_phase meet
// the handshake.
// Afterwards the target holds the old or the written value. A torn command
// carries some address bits cleared, so every watched register whose address
// is the target's with bits cleared is read after each trial, and all of them
// at the end of each target.
localparam int WATCHED = 10;
localparam int HANDSHAKE_EDGE = 2;

logic [15:0] watched_address [WATCHED];
logic [31:0] watched_mask [WATCHED];
logic [31:0] watched_rest [WATCHED];
logic [31:0] watched_value [WATCHED];

// CAL_CONTROL stays at 1 so that page 0 is not the one in use and takes writes
task automatic watch_registers();
    watched_address = '{REG_SLICE_ID, REG_CAL_CONTROL, REG_READ_OFFSET, REG_MON_CONTROL, REG_LOSS_FRAMES,
                        REG_ERR_WINDOW, REG_ERR_LIMIT, REG_EVENT_ENABLE, 16'h0, 16'h0};

    // A function call inside an assignment pattern reads as zero in Verilator 5.046
    watched_address[8] = page_entry(0, 1);
    watched_address[9] = page_entry(0, 0);
    watched_mask = '{32'h7, 32'h1, 32'h3FF, 32'h3, 32'hFF, 32'hF, 32'hFF, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    watched_rest = '{32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
endtask

function automatic bit reachable(input int target, input int index);
    return (watched_address[index] & ~watched_address[target]) == 16'h0;
endfunction

// Both values of a target differ from each other in every bit of its field
function automatic logic [31:0] next_value(input int target, input logic [31:0] current);
    logic [31:0] pattern;
    pattern = (current & watched_mask[target]) == (32'h5A5A_A5A5 & watched_mask[target])
              ? 32'hA5A5_5A5A : 32'h5A5A_A5A5;
    return pattern & watched_mask[target];
endfunction

task automatic check_watched(input int target, input bit all, input logic [31:0] written,
                             input int outcome, input logic [1:0] response);
    logic [31:0] seen;
    bit good;
    for (int index = 0; index < WATCHED; index++) begin
        if (!all && !reachable(target, index))
            continue;
        pin_read(watched_address[index], seen, good);
        seen &= watched_mask[index];
        if (index == target) begin
            if (outcome == ACCESS_ANSWERED && response == OKAY && seen != written)
                rule_fail("write_lost",
                          $sformatf("reads 0x%08x after an OKAY response", seen));
            else if (seen != written && seen != watched_value[index])
                rule_fail("torn_write",
                          $sformatf("reads 0x%08x, neither the old 0x%08x nor the written value",
                                    seen, watched_value[index]));
        end else if (seen != watched_value[index]) begin
            rule_fail("other_register_changed",
                      $sformatf("0x%04x reads 0x%08x instead of 0x%08x",
                                watched_address[index], seen, watched_value[index]));
            // back to its rest value, so that the next stray write shows as well
            pin_write(watched_address[index], watched_rest[index]);
            seen = watched_rest[index];
        end
        watched_value[index] = seen;
    end
endtask

task automatic axi_reset_trial(input int target, input bit late, input int core_edge, input realtime lead);
    int outcome;
    logic [1:0] response;
    logic [31:0] ignored;
    logic [31:0] written;
    realtime after;
    written = next_value(target, watched_value[target]);
    after = (2 * HANDSHAKE_EDGE + core_edge) * core_period - lead;
    @(posedge axi_clk);
    if (late)
        @(posedge axi_clk);
    trial = $sformatf(" (write of 0x%08x to 0x%04x, rst_axi_n falls %.3f ns before core edge %0d from the handshake, at %.3f ns)",
                      written, watched_address[target], lead, core_edge, $realtime + after);
    fork
        pin_access(1, watched_address[target], written, 60, outcome, response, ignored);
        begin
            #(after);
            rst_axi_n = 0;
            abandon_access = 1;
            drop_access();
            repeat (3)
                @(posedge axi_clk);
            #(core_period / 4);
            rst_axi_n = 1;
        end
    join
    abandon_access = 0;
    repeat (4)
        @(posedge axi_clk);
    check_watched(target, 0, written, outcome, response);
endtask

task automatic run_axi_reset_sweep();
    int first_target;
    int last_target;
    int trials;
    bit good;
    watch_registers();
    first_target = 0;
    last_target = WATCHED - 2;
    if ($value$plusargs("target=%d", first_target))
        last_target = first_target;
    trials = 0;
    bring_up_host();
    foreach (watched_address[index])
        for (int other = 0; other < index; other++)
            if (watched_address[index] == watched_address[other])
                fail($sformatf("watched registers %0d and %0d share address 0x%04x", other, index,
                               watched_address[index]));

    // MON_CONTROL and page 0 entry 0 are watched only, since the first forces a
    // plane and the second is where a calendar write loses all its entry bits
    for (int target = first_target; target <= last_target; target++) begin
        if (target == 3)
            continue;
        for (int index = 0; index < WATCHED; index++) begin
            pin_write(watched_address[index], watched_rest[index]);
            pin_read(watched_address[index], watched_value[index], good);
            watched_value[index] &= watched_mask[index];
        end
        for (int core_edge = 0; core_edge < 3; core_edge++)
            for (int step = 0; step < 110; step++) begin
                axi_reset_trial(target, step % 2, core_edge, 5.0 - 0.05 * step - 0.025);
                trials++;
            end
        trial = "";
        check_watched(target, 1, watched_value[target], ACCESS_NOT_ANSWERED, 2'bxx);
    end

    // a last access of each kind after all the resets
    pin_write(REG_LOSS_FRAMES, 32'd4);
    pin_read(REG_ID, watched_value[0], good);
    if (good && watched_value[0] != DESIGN_ID)
        rule_fail("access_after_reset", $sformatf("ID reads 0x%08x", watched_value[0]));
    sweep_summary("axi_reset", trials);
endtask
