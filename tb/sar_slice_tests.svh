// Runs of sar_slice_tb, one task per +test value

localparam longint ODU1_NUMERATOR = 64'd249882497550;
localparam longint ODU1_DENOMINATOR = 64'd256000000000;

// Sustained workload and rate figure
task automatic run_workload();
    set_plane(0, 20, 1.3);
    set_plane(1, 37, 4.9);
    bring_up("workload");
    wait_aligned(6);
    load_and_check_owners(0, 0);
    u_tx.first_cell_check = 1;
    start_clients(1, 1);

    wait_frames(36, 0);
    stop_frame = ref_frame;
    stop_clients();
    check_drained(3);
    check_port_counters(1);
    check_plane_errors_zero();
    read_expect(REG_EVENT_STATUS, 32'h0, 32'h1FF);
    read_expect(REG_GRID_STATUS, 32'h1, 32'hFFFF01);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);
    for (int port = 0; port < 4; port++)
        if (u_tx.cells_sent[port] != offered(port) / 16)
            fail($sformatf("port %0d sent %0d cells for %0d words", port, u_tx.cells_sent[port], offered(port)));
    print_figure();
endtask

// ODU1 at +20 ppm on the worst legal calendar
task automatic run_odu1();
    logic [31:0] level;
    int highest;
    set_plane(0, 20, 2.2);
    set_plane(1, 26, 5.5);
    bring_up("odu1");
    wait_aligned(6);
    load_and_check_owners(0, 0);
    start_clients(ODU1_NUMERATOR, ODU1_DENOMINATOR);

    // port 1 owns slots 0 to 140, so its ingress level peaks just before slot 0
    highest = 0;
    for (int frame = 0; frame < 24; frame++) begin
        wait_cycle(1000);
        read_register(port_register(1, IN_LEVEL), level);
        if (int'(level[8:0]) > highest)
            highest = int'(level[8:0]);
    end
    $display("port 1 ingress SRAM level before slot 0: up to %0d words", highest);
    stop_frame = ref_frame;
    stop_clients();
    check_drained(3);
    check_port_counters(1);
    check_plane_errors_zero();
    read_expect(REG_EVENT_STATUS, 32'h0, 32'h1FF);
endtask

// Receive clock phase swept over one core period
task automatic run_phase();
    int reference;
    int delta;
    bit in_window;
    bit locked;
    logic [31:0] status;
    int steps;
    set_plane(0, 20, 0.0);
    set_plane(1, 20, 0.0);
    bring_up("workload");
    wait_aligned(6);
    load_and_check_owners(0, 0);
    start_clients(1, 1);
    wait_frames(1, 300);
    plane_status(0, reference, in_window, locked);

    steps = 10;
    for (int step = 0; step <= steps; step++) begin
        int plane;
        realtime phase;
        plane = (step % 2 == 0) ? 1 : 0;
        phase = (step == steps) ? core_period - 0.05 : step * core_period / steps;
        wait_cycle(400);
        move_plane(plane, 20, phase);
        for (int frame = 0; frame < 12; frame++) begin
            wait_cycle(300);
            read_register(REG_MON_STATUS, status);
            if (status[3 + plane])
                break;
        end
        plane_status(plane, delta, in_window, locked);
        if (!status[3 + plane] || !in_window || !locked)
            fail($sformatf("plane %s at phase %.2f ns not aligned: MON_STATUS 0x%02x, offset %0d",
                           plane == 0 ? "A" : "B", phase, status[7:0], delta));
        if (delta < reference - 1 || delta > reference + 1)
            fail($sformatf("plane %s at phase %.2f ns arrives at %0d, %0d at phase 0",
                           plane == 0 ? "A" : "B", phase, delta, reference));
        $display("phase %.2f ns: plane %s offset %0d", phase, plane == 0 ? "A" : "B", delta);
        read_register(plane == 0 ? REG_PLANE_A_ERRORS : REG_PLANE_B_ERRORS, status);
        if (status != 0) begin
            fail($sformatf("plane %s at phase %.2f ns counted %0d header and %0d parity errors",
                           plane == 0 ? "A" : "B", phase, status[15:0], status[31:16]));
            write_register(plane == 0 ? REG_PLANE_A_ERRORS : REG_PLANE_B_ERRORS, 32'h0);
        end
        write_register(REG_MON_CONTROL, 32'h1 | (32'(plane) << 1));
        wait_frames(1, 300);
        read_expect(REG_MON_STATUS, 32'(plane), 32'h1);
    end

    write_register(REG_MON_CONTROL, 32'h0);
    check_plane_errors_zero();
    stop_frame = ref_frame;
    stop_clients();
    check_drained(3);
    check_port_counters(1);
    check_test_mode_holds();
endtask

function automatic logic [333:0] output_pins();
    return {tx_a_data, tx_a_side, tx_b_data, tx_b_side, line_out_valid, irq,
            s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
            s_axi_rvalid, s_axi_rresp, s_axi_rdata};
endfunction

// In test mode every clock tree runs on scan_clk, which the bench holds low,
// so no output may move while the functional clocks run on. Test mode starts
// just after the edge that puts a slot header on the planes, so one more
// functional edge anywhere on the transmit path would change them. Entering
// test mode only makes the trees fall, and the run ends in it.
task automatic check_test_mode_holds();
    logic [333:0] held;
    logic [31:0] words [4];
    u_tx.enable = 0;
    u_sink0.enable = 0;
    u_sink1.enable = 0;
    u_sink2.enable = 0;
    u_sink3.enable = 0;
    tick();
    while (ref_cycle[1:0] != 2'd1)
        tick();
    scan_mode = 1;
    held = output_pins();
    words = line_out_data;
    for (int cycle = 0; cycle < 12; cycle++) begin
        @(negedge core_clk);
        if (output_pins() !== held)
            fail($sformatf("outputs moved in test mode with scan_clk held, %0d core cycles in", cycle + 1));
        for (int port = 0; port < 4; port++)
            if (line_out_valid[port] && line_out_data[port] !== words[port])
                fail($sformatf("line%0d_out_data moved in test mode with scan_clk held", port));
    end
endtask

// Calendar swaps with the planes at both edges of the deskew window
localparam int OP_END = 0;
localparam int OP_LOAD = 1;
localparam int OP_WRITE = 2;
localparam int OP_READ = 3;
localparam int OP_SWAP = 4;
localparam int OP_WAIT = 5;
localparam int OP_STATUS = 6;
localparam int OP_PARTIAL = 7;
localparam int OP_TRAFFIC = 8;
localparam int OP_SINKS = 9;
localparam int OP_FORCE = 10;
localparam int OP_CORE_RESET = 11;
localparam int OP_QUIET = 12;
localparam int OP_ERRORS_ZERO = 13;

// Places both planes at window positions x_a and x_b. Plane A arrives x_b - x_a
// cycles after plane B, so both deliver the same frame in one read frame. When
// plane B stays where it is, only plane A moves.
task automatic place_planes(input int x_a, input int x_b, input bit move_b);
    int delta [2];
    int offset [2];
    int delay [2];
    bit in_window;
    bit locked;
    plane_status(0, delta[0], in_window, locked);
    plane_status(1, delta[1], in_window, locked);
    offset[0] = (delta[0] - u_loop_a.delay + 4096) % 1024;
    offset[1] = (delta[1] - u_loop_b.delay + 4096) % 1024;
    delay[1] = u_loop_b.delay;
    if (move_b)
        delay[1] = (READ_OFFSET_RESET - 4 - x_b - offset[1] + 4096) % 1024;
    delay[0] = delay[1] + offset[1] - offset[0] + x_b - x_a;
    if (move_b && (delay[0] < 4 || delay[1] < 4)) begin
        delay[0] += 1024;
        delay[1] += 1024;
    end
    if (move_b)
        move_plane(1, delay[1], u_loop_b.phase_ns);
    move_plane(0, delay[0], u_loop_a.phase_ns);
    wait_frames(1, 300);
    wait_locked(0, 12);
    if (move_b)
        wait_locked(1, 12);
    plane_status(0, delta[0], in_window, locked);
    plane_status(1, delta[1], in_window, locked);
    if (window_position(delta[0]) != x_a || window_position(delta[1]) != x_b)
        fail($sformatf("planes at window positions %0d and %0d, wanted %0d and %0d",
                       window_position(delta[0]), window_position(delta[1]), x_a, x_b));
endtask

// Pulses rst_core_n with a host access presented while the core is in reset, so
// the access must wait and is served in the first cycles after the reset ends
task automatic core_reset_with_access(input bit write, input logic [15:0] address,
                                      inout logic [31:0] data, output logic [1:0] response);
    realtime when;
    release_at_next_gap(when);
    rst_core_n = 0;
    u_tx.expect_zero = 1;
    fork
        await_grid_start();
    join_none
    wait_cycles(4);
    fork
        if (write)
            u_host.write(address, data, 4'hF, response);
        else
            u_host.read(address, data, response);
        begin
            wait_cycles(12);
            release_at_next_gap(when);
            rst_core_n = 1;
        end
    join
endtask

task automatic run_swap();
    logic [31:0] script [256];
    logic [31:0] data;
    logic [1:0] response;
    int delta;
    bit in_window;
    bit locked;
    int swap_frame;
    bit swap_due;
    longint delivered [4];

    // The window position is X = (READ_OFFSET - delta - 4) mod 1024. Plane A
    // goes to X = 13, the latest arrival, and plane B to X = 255, the earliest.
    set_plane(0, 20, 2.0);
    set_plane(1, 20, 2.0);
    bring_up("swap");
    wait_aligned(6);
    place_planes(13, 255, 1);
    write_register(REG_MON_CONTROL, 32'h300);
    wait_aligned(12);
    plane_status(0, delta, in_window, locked);
    expect_equal("plane A window position", window_position(delta), 13);
    expect_equal("plane A in window", in_window, 1);
    plane_status(1, delta, in_window, locked);
    expect_equal("plane B window position", window_position(delta), 255);
    expect_equal("plane B in window", in_window, 1);

    $readmemh("tests/cases/swap_script.hex", script);
    swap_frame = 0;
    swap_due = 0;
    for (int step = 0; step < 256; step++) begin
        int op;
        int page;
        int entry;
        int low;
        op = int'(script[step][31:28]);
        $display("%t frame %0d swap script step %0d: 0x%08x", $realtime, ref_frame, step, script[step]);
        page = int'(script[step][27:26]);
        entry = int'(script[step][23:16]);
        low = int'(script[step][15:0]);
        case (op)
            OP_END: break;
            OP_LOAD: load_page(page);
            OP_WRITE: begin
                data = cal[page * 256 + entry] ^ (low[4] ? 32'hFFFF_FFFF : 32'h0);
                write_expect(page_entry(page, entry), data, 4'hF, low[1:0]);
                read_expect(REG_EVENT_STATUS, low[1:0] == SLVERR ? 32'h80 : 32'h0, 32'h80);
                write_register(REG_EVENT_STATUS, 32'h80);
            end
            OP_READ: read_expect(page_entry(page, entry), cal[page * 256 + entry], 32'hFFFF_FFFF);
            OP_SWAP: begin
                write_register(REG_CAL_CONTROL, 32'(low[0]));
                swap_frame = ref_frame;
                swap_due = low[4];
            end
            OP_WAIT: wait_frames(low, 600);
            OP_STATUS: begin
                read_expect(REG_CAL_STATUS, 32'(low), 32'hFFF);
                if (swap_due && u_tx.last_change_frame != swap_frame + 1)
                    fail($sformatf("page requested in frame %0d changed on the planes in frame %0d",
                                   swap_frame, u_tx.last_change_frame));
                swap_due = 0;
            end
            OP_PARTIAL: begin
                for (int n = 0; n < low; n++)
                    write_register(page_entry(page, n), cal[page * 256 + n]);
            end
            OP_TRAFFIC: begin
                if (offered(0) == 0)
                    start_clients(1, 1);
                else
                    resume_clients();
                wait_cycle(5);
                u_tx.owner_check = 1;
            end
            OP_SINKS: begin
                for (int port = 0; port < 4; port++)
                    sink_lossy(port, !low[0]);
                u_tx.lossy = low[0] ? 4'b0000 : 4'b1111;
                if (low[0]) begin
                    for (int port = 0; port < 4; port++) begin
                        write_register(port_register(port, PORT_CLEAR), 32'h3);
                        read_register(port_register(port, IN_LOST), lost_words[port][0]);
                        read_register(port_register(port, OUT_LOST), lost_words[port][1]);
                    end
                    wait_cycle(5);
                    u_tx.owner_check = 1;
                    u_tx.slice_check = 1;
                end
            end
            OP_FORCE: write_register(REG_MON_CONTROL, 32'(low[1:0]));
            OP_CORE_RESET: begin
                u_tx.owner_check = 0;
                u_tx.slice_check = 0;
                wait_cycle(500);
                core_reset_with_access(0, REG_CAL_STATUS, data, response);
                expect_equal("response to the access across the core reset", response, OKAY);
                expect_equal("CAL_STATUS after the core reset", data[11:0], low[11:0]);
                read_expect(REG_SLICE_ID, 32'h0, 32'h7);
                pause_clients();
                write_register(REG_SLICE_ID, SLICE);
                wait_aligned(12);
            end
            OP_QUIET: begin
                for (int port = 0; port < 4; port++)
                    delivered[port] = received(port);
                wait_frames(low, 600);
                for (int port = 0; port < 4; port++)
                    expect_equal($sformatf("words delivered to port %0d under an invalid egress page", port),
                                 received(port) - delivered[port], 0);
            end
            OP_ERRORS_ZERO: check_plane_errors_zero();
            default: fail($sformatf("unknown operation 0x%08x", script[step]));
        endcase
    end

    stop_clients();
    wait_frames(3, 300);
    check_tails();
    check_lost_unchanged();
endtask

// Realignments measured in the window run
int realign_count = 0;
longint realign_parity_markers = 0;

// Deskew window edges on plane A, with plane B carrying traffic meanwhile
task automatic run_window();
    logic [31:0] status;
    logic window_table [1024];
    int positions [4] = '{12, 13, 255, 256};
    int delta;
    bit in_window;
    bit locked;
    $readmemb("tests/cases/window.hex", window_table);
    set_plane(0, 20, 2.0);
    set_plane(1, 20, 2.0);
    bring_up("workload");
    wait_aligned(6);
    place_planes(134, 134, 1);
    write_register(REG_MON_CONTROL, 32'h300);
    wait_aligned(12);
    load_and_check_owners(0, 0);
    start_clients(1, 1);
    write_register(REG_MON_CONTROL, 32'h3);
    wait_frames(1, 300);

    foreach (positions[i]) begin
        place_planes(positions[i], 134, 0);
        plane_status(0, delta, in_window, locked);
        read_register(REG_MON_STATUS, status);
        $display("plane A at window position %0d: offset %0d, in window %0b, aligned %0b",
                 window_position(delta), delta, in_window, status[3]);
        expect_equal($sformatf("in-window bit at position %0d", positions[i]), in_window,
                     window_table[positions[i]]);
        expect_equal($sformatf("aligned A at position %0d", positions[i]), status[3],
                     window_table[positions[i]]);
        expect_equal($sformatf("aligner state at position %0d", positions[i]), locked, 1);
        read_register(REG_PLANE_A_ERRORS, status);
        if (status != 0) begin
            fail($sformatf("plane A counted %0d header and %0d parity errors on its way to position %0d",
                           status[15:0], status[31:16], positions[i]));
            write_register(REG_PLANE_A_ERRORS, 32'h0);
        end
        if (window_table[positions[i]]) begin
            write_register(REG_MON_CONTROL, 32'h1);
            wait_frames(2, 300);
            read_expect(REG_MON_STATUS, 32'h0, 32'h1);
            write_register(REG_MON_CONTROL, 32'h3);
            wait_frames(1, 300);
        end
    end

    write_register(REG_MON_CONTROL, 32'h300);
    check_plane_errors_zero();
    stop_frame = ref_frame;
    stop_clients();
    check_drained(3);
    check_port_counters(1);

    // cut cells at both edges, plane A selected
    for (int port = 0; port < 4; port++)
        source_start(port, 1, 1);
    write_register(REG_LOSS_FRAMES, 32'd255);
    cut_cells(13, 119);
    cut_cells(255, 120);
    cut_more(0, '{106});
    cut_more(1, '{147, 146});
    wait_frames(1, 300);
    all_lossy(0);
    all_whole_cells(0);
    write_register(REG_MON_CONTROL, 32'h300);
    write_register(REG_LOSS_FRAMES, 32'd4);
    check_plane_errors_zero();
    stop_clients();
    wait_frames(3, 300);
    check_tails();
    check_port_counters(1);
    $display("realignment: %0d resets, %0d data beats passed the header rule for a marker while hunting",
             realign_count, realign_parity_markers);
endtask

// Planes leaving and re-entering their deskew window through READ_OFFSET in
// traffic. Plane A sits at window position 180 and plane B at 80, so moving
// the offset by 100 either way takes one of them out. Writes act in cycle 600
// and status is read in cycle 850, clear of every boundary.
localparam int EXIT_WRITE_CYCLE = 600;
localparam int EXIT_READ_CYCLE = 850;
localparam int EXIT_WRITE_SPAN = 28;

task automatic timed_write(input longint cycle, input logic [15:0] address, input logic [31:0] data);
    longint first;
    wait_until(cycle);
    first = now_cycle();
    if (first != cycle)
        fail($sformatf("write 0x%04x meant for frame %0d cycle %0d starts in frame %0d cycle %0d",
                       address, cycle / 1024, cycle % 1024, ref_frame, ref_cycle));
    noted_write(address, data);
    if (now_cycle() + 5 > first + EXIT_WRITE_SPAN)
        fail($sformatf("write 0x%04x took %0d cycles, more than the calendar gaps allow", address, now_cycle() - first));
    $display("%t frame %0d cycle %0d: 0x%04x = 0x%0x", $realtime, cycle / 1024, cycle % 1024, address, data);
endtask

task automatic exit_write(input int frame, input logic [15:0] address, input logic [31:0] data);
    timed_write(longint'(frame) * 1024 + EXIT_WRITE_CYCLE, address, data);
endtask

task automatic exit_status(input int frame, input string step, output logic [31:0] monitor);
    logic [31:0] plane_a;
    logic [31:0] plane_b;
    wait_until(longint'(frame) * 1024 + EXIT_READ_CYCLE);
    if (now_cycle() != longint'(frame) * 1024 + EXIT_READ_CYCLE)
        fail($sformatf("status read meant for frame %0d starts in frame %0d cycle %0d", frame, ref_frame, ref_cycle));
    noted_read(REG_MON_STATUS, monitor);
    noted_read(REG_PLANE_A_STATUS, plane_a);
    noted_read(REG_PLANE_B_STATUS, plane_b);
    $display("%t frame %0d, %s: MON_STATUS 0x%02x, PLANE_A_STATUS 0x%05x, PLANE_B_STATUS 0x%05x",
             $realtime, frame, step, monitor[4:0], plane_a, plane_b);
endtask

task automatic expect_monitor(input logic [31:0] monitor, input logic [4:0] expected, input string step);
    if (monitor[4:0] !== expected)
        fail($sformatf("%s: MON_STATUS 0x%02x, expected 0x%02x", step, monitor[4:0], expected));
endtask

// Cycles from the transmit pins to the FIFO output, which the offset alone
// gives only modulo a frame
task automatic plane_lag(input int plane, input int delta, output longint lag);
    int delay;
    int pipeline;
    delay = plane == 0 ? u_loop_a.delay : u_loop_b.delay;
    pipeline = (delta - 5 - delay + 4096) % 1024;
    if (pipeline > 16)
        fail($sformatf("plane %s arrives %0d cycles after its loop delay", plane == 0 ? "A" : "B", pipeline));
    lag = longint'(delay + pipeline);
endtask

task automatic run_window_exit();
    int delta [2];
    int moved;
    int arrivals [3];
    longint lag [2];
    longint moved_lag;
    bit in_window;
    bit locked;
    int base;
    int start;
    longint from_cycle;
    logic [31:0] monitor;

    // Marker-safe words let a reset plane align at its first two markers
    use_marker_safe_words();
    set_plane(0, 150, 2.0);
    set_plane(1, 250, 2.0);
    bring_up("workload");
    wait_locked(0, 8);
    wait_locked(1, 8);
    plane_status(0, delta[0], in_window, locked);
    plane_status(1, delta[1], in_window, locked);
    expect_equal("plane B arrival after plane A", (delta[1] - delta[0] + 1024) % 1024, 100);
    base = (delta[0] + 4 + 180) % 1024;
    moved = (delta[1] - 220 + 1024) % 1024;
    plane_lag(0, delta[0], lag[0]);
    plane_lag(1, delta[1], lag[1]);
    arrivals = '{delta[0], delta[1], moved};
    write_register(REG_READ_OFFSET, base);
    wait_frames(3, 300);
    write_register(REG_MON_CONTROL, 32'h300);
    wait_aligned(2);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);

    // A write can act anywhere in its span, so a cell whose header left a
    // FIFO there could be kept or lost. The ingress slots whose headers would
    // leave either plane in that span, at both of B's offsets, are left idle.
    for (int slot = 0; slot < 256; slot++)
        foreach (arrivals[i]) begin
            int leaves;
            leaves = (arrivals[i] + 4 * slot) % 1024;
            if (leaves >= EXIT_WRITE_CYCLE - 2 && leaves <= EXIT_WRITE_CYCLE + EXIT_WRITE_SPAN) begin
                cal[slot][31] = 1'b0;
                u_tx.owner[0][slot] = 15;
            end
        end
    load_and_check_owners(0, 0);

    note_first.delete();
    note_last.delete();
    note_kind.delete();
    note_plane.delete();
    note_value.delete();
    note_lag.delete();
    for (int port = 0; port < 4; port++)
        sink_lossy(port, 1);
    all_whole_cells(1);
    wait_cycle(EXIT_READ_CYCLE + 40);
    from_cycle = now_cycle();
    start = ref_frame + 1;
    start_clients(1, 1);
    exit_status(start, "both planes inside", monitor);
    expect_monitor(monitor, 5'h18, "both planes inside");

    // B leaves while A is selected and usable, then returns
    exit_write(start + 1, REG_READ_OFFSET, base - 100);
    exit_status(start + 1, "B outside", monitor);
    expect_monitor(monitor, 5'h08, "B outside");
    exit_status(start + 2, "B outside, one frame boundary", monitor);
    exit_write(start + 3, REG_READ_OFFSET, base);
    exit_status(start + 3, "B back inside", monitor);
    expect_monitor(monitor, 5'h18, "B back inside");

    // A leaves while selected, so B is taken at the next boundary, and A
    // fails at the fifth frame boundary outside
    exit_write(start + 6, REG_READ_OFFSET, base + 100);
    exit_status(start + 6, "A outside, still selected", monitor);
    expect_monitor(monitor, 5'h10, "A outside before the read-side boundary");
    exit_status(start + 7, "A outside, B selected", monitor);
    expect_monitor(monitor, 5'h11, "A outside after the read-side boundary");
    exit_status(start + 10, "A outside four frame boundaries", monitor);
    expect_monitor(monitor, 5'h11, "A outside four frame boundaries");
    exit_status(start + 11, "A outside five frame boundaries", monitor);
    expect_monitor(monitor, 5'h13, "A outside five frame boundaries");
    exit_write(start + 12, REG_READ_OFFSET, base);
    exit_status(start + 12, "A back inside, failed", monitor);
    expect_monitor(monitor, 5'h1B, "A back inside");
    exit_write(start + 15, REG_MON_CONTROL, 32'h100);
    exit_status(start + 15, "A cleared", monitor);

    // Force A, then B aligns outside its window after a receive reset and
    // delay change. With force released A stays, being the only usable plane.
    exit_write(start + 16, REG_MON_CONTROL, 32'h1);
    exit_status(start + 17, "A forced", monitor);
    expect_monitor(monitor, 5'h18, "A forced");
    wait_until(longint'(start + 18) * 1024 + EXIT_WRITE_CYCLE);
    add_note(NOTE_LOCK, now_cycle() + 1, now_cycle() + 1, 1, 32'h0, 0);
    move_plane(1, u_loop_b.delay - 220, u_loop_b.phase_ns);
    wait_locked(1, 8);
    plane_status(1, delta[1], in_window, locked);
    expect_equal("plane B offset after its move", delta[1], moved);
    expect_equal("plane B in window after its move", in_window, 0);
    plane_lag(1, delta[1], moved_lag);
    add_note(NOTE_LOCK, now_cycle(), now_cycle(), 1, {1'b1, 21'd0, 10'(delta[1])}, moved_lag);
    start = ref_frame + 1;
    exit_write(start, REG_MON_CONTROL, 32'h0);
    exit_status(start, "B aligned outside its window", monitor);
    expect_equal("B aligned for the monitor outside its window", monitor[4], 0);

    // A leaves while it is the only usable plane and stays selected, then returns
    exit_write(start + 1, REG_READ_OFFSET, base + 100);
    exit_status(start + 1, "A and B outside", monitor);
    expect_equal("selected plane with both outside", monitor[0], 0);
    exit_write(start + 3, REG_READ_OFFSET, base);
    exit_status(start + 3, "A back inside", monitor);
    exit_status(start + 5, "A back inside, offset taken up", monitor);

    // Force onto B outside its window delivers nothing until B is inside
    exit_write(start + 6, REG_MON_CONTROL, 32'h3);
    exit_status(start + 7, "B forced outside", monitor);
    expect_equal("selected plane forced outside", monitor[0], 1);
    exit_write(start + 8, REG_READ_OFFSET, base - 100);
    exit_status(start + 8, "B forced inside", monitor);
    exit_write(start + 11, REG_MON_CONTROL, 32'h300);
    exit_status(start + 12, "B selected, force released", monitor);
    expect_monitor(monitor, 5'h19, "B selected, force released");

    // A move that stays inside the window for both planes still stops
    // writes, and a return before the grid takes it up cancels it
    exit_write(start + 13, REG_READ_OFFSET, base - 150);
    exit_status(start + 13, "change pending", monitor);
    expect_monitor(monitor, 5'h19, "change pending");
    exit_write(start + 14, REG_READ_OFFSET, base - 100);
    exit_status(start + 14, "change cancelled", monitor);

    // The old value written back after the grid took up 700 is a change of
    // its own. With the read start of 700 late in the frame, the write-back
    // falls between the take-up and the jump.
    exit_write(start + 16, REG_READ_OFFSET, 700);
    exit_status(start + 16, "both planes outside", monitor);
    expect_monitor(monitor, 5'h01, "both planes outside");
    exit_write(start + 18, REG_READ_OFFSET, base - 100);
    exit_status(start + 18, "written back after the take-up", monitor);
    expect_monitor(monitor, 5'h19, "written back after the take-up");
    wait_until(longint'(start + 21) * 1024);

    stop_clients();
    wait_frames(3, 300);
    run_window_model(from_cycle, now_cycle(), base, 4, delta[0], lag[0], arrivals[1], lag[1]);
    check_gaps_against_model();
    check_tails();
    check_port_counters(0);
    check_plane_errors_zero();
    read_expect(REG_EVENT_STATUS, 32'h70, 32'h70);

    late_first_pulse(int'(lag[0]) - 150);
    two_run_loss(int'(lag[0]) - 150, int'(lag[1]) - 250);
endtask

// Loop delay that brings a plane in with the given offset, plus whole frames
function automatic int loop_delay(input int delta, input int pipeline, input int frames);
    return (delta - 5 - pipeline + 2048) % 1024 + 1024 * frames;
endfunction

// Idles every slot of a page whose header leaves a plane with offset delta
// in local cycles first to last
task automatic idle_slots(input int page, input int delta, input int first, input int last);
    for (int slot = 0; slot < 256; slot++) begin
        int leaves;
        leaves = (delta + 4 * slot) % 1024;
        if (leaves >= first && leaves <= last) begin
            cal[page * 256 + slot][31] = 1'b0;
            u_tx.owner[page][slot] = 15;
        end
    end
endtask

// Calendars of the two-run case. Page 0 keeps the cells around the change
// in cycle 50 and gives slot 240 to port 0, which also owns slot 8. Page 1
// idles the slots around the changes at the frame boundary.
localparam int LOSS_A_DELTA = 120;
localparam int LOSS_B_DELTA = 1000;
localparam int LOSS_EXAMPLE_CYCLE = 22;
localparam int LOSS_SHORT_CYCLE = 994;
localparam int LOSS_LONG_CYCLE = 3;

task automatic two_run_calendars();
    read_calendars("workload");
    cal[240] = 32'h8000_0000;
    cal[512 + 240] = 32'h8000_0501;
    u_tx.owner[0][240] = 0;
    idle_slots(0, LOSS_A_DELTA, LOSS_EXAMPLE_CYCLE - 2, LOSS_EXAMPLE_CYCLE + EXIT_WRITE_SPAN);
    idle_slots(0, LOSS_B_DELTA, LOSS_EXAMPLE_CYCLE - 2, LOSS_EXAMPLE_CYCLE + EXIT_WRITE_SPAN);
    idle_slots(1, LOSS_A_DELTA, LOSS_SHORT_CYCLE - 2, 1023);
    idle_slots(1, LOSS_B_DELTA, LOSS_SHORT_CYCLE - 2, 1023);
    idle_slots(1, LOSS_A_DELTA, LOSS_LONG_CYCLE - 2, LOSS_LONG_CYCLE + EXIT_WRITE_SPAN);
    idle_slots(1, LOSS_B_DELTA, LOSS_LONG_CYCLE - 2, LOSS_LONG_CYCLE + EXIT_WRITE_SPAN);
endtask

// The first frame pulse comes long after a core reset. Plane A plays on the
// frames sent before the reset, so it holds a marker when the grid starts and
// aligns in cycle 10 of grid frame 0, before the first read start. The change
// from 600 to 150 in frame 0 must stop its writes until the first read on 150.
task automatic late_first_pulse(input int pipeline_a);
    realtime when;
    longint released;
    longint first;
    longint last;
    longint lag;
    longint written_from;
    int grid_start;
    int delta;
    bit in_window;
    bit locked;
    int gaps [4];

    // freeze A's line at a slot boundary, then reset the core alone
    while (ref_cycle[1:0] != 2'd1)
        tick();
    u_loop_a.hold = 1;
    set_plane_reset(1, 0);
    pulse_enable = 0;
    u_tx.owner_check = 0;
    u_tx.slice_check = 0;
    release_at_next_gap(when);
    rst_core_n = 0;
    u_tx.expect_zero = 1;
    u_loop_a.delay = loop_delay(10, pipeline_a, 1);
    wait_cycles(16);
    release_at_next_gap(when);
    rst_core_n = 1;
    released = now_cycle();

    // programmed while the grid is stopped
    two_run_calendars();
    write_register(REG_SLICE_ID, SLICE);
    write_register(REG_READ_OFFSET, 600);
    load_page(2);
    load_page(0);
    plane_status(0, delta, in_window, locked);
    expect_equal("plane A in ALIGNED before the first pulse", locked, 0);
    read_expect(REG_GRID_STATUS, 32'h0, 32'h1);

    wait_cycle(100);
    pulse_enable = 1;
    grid_start = ref_frame + 1;
    $display("%t first frame pulse %0d cycles after the core reset", $realtime,
             longint'(grid_start) * 1024 - 1 - released);
    if (longint'(grid_start) * 1024 - released <= 2048)
        fail("the first frame pulse is not late");
    fork
        begin
            wait_until(longint'(grid_start) * 1024 + 5);
            u_tx.expect_zero = 0;
            u_tx.slice_check = 1;
            u_tx.owner_check = 1;
        end
    join_none
    wait_until(longint'(grid_start) * 1024 + 1);
    first = now_cycle();
    write_register(REG_READ_OFFSET, 150);
    last = now_cycle() + 4;
    $display("%t 150 acts in cycles %0d to %0d of grid frame 0", $realtime, first % 1024, last % 1024);
    if (last >= longint'(grid_start) * 1024 + 1024)
        fail("READ_OFFSET 150 acts after grid frame 0");

    // fresh cells from here on
    wait_until(longint'(grid_start) * 1024 + 40);
    u_loop_a.hold = 0;
    for (int port = 0; port < 4; port++) begin
        int unsigned words_before [$];
        int unsigned words_after [$];
        sink_gaps(route[port], port, words_before, words_after);
        gaps[port] = words_before.size();
        sink_mark(route[port], port);
        source_start(port, 1, 1);
    end

    wait_cycle(300);
    plane_status(0, delta, in_window, locked);
    expect_equal("plane A offset after the late pulse", delta, 10);
    expect_equal("plane A in ALIGNED in grid frame 0", locked, 1);
    expect_equal("plane A window for 150", in_window, 1);
    read_expect(REG_MON_STATUS, 32'h08, 32'h09);

    // pages of the two-run case, loaded while this case runs out
    load_page(3);
    load_page(1);

    wait_until(longint'(grid_start + 3) * 1024 + 300);
    stop_clients();
    wait_frames(2, 300);

    // the first cell delivered is the first whose header left A in or after
    // cycle 150 of frame 2, and no cell is lost after it
    plane_lag(0, 10, lag);
    written_from = longint'(grid_start + 2) * 1024 + 150;
    for (int port = 0; port < 4; port++) begin
        int unsigned words_before [$];
        int unsigned words_after [$];
        longint expected;
        bit pending;
        int unsigned number;
        expected = -1;
        for (int i = 0; i < u_tx.log_word[port].size(); i++)
            if (u_tx.log_cycle[port][i] + lag >= written_from) begin
                expected = longint'(u_tx.log_word[port][i]);
                break;
            end
        sink_marked(route[port], port, pending, number);
        sink_gaps(route[port], port, words_before, words_after);
        $display("port %0d after the late pulse: first word %0d, the first written header gives %0d",
                 port, number, expected);
        if (pending)
            fail($sformatf("port %0d delivered nothing after the late pulse", port));
        else
            expect_equal($sformatf("first word of port %0d after the late pulse", port), number, expected);
        expect_equal($sformatf("gaps of port %0d after the late pulse", port), words_before.size(), gaps[port] + 1);
    end
    check_tails();
endtask

// A change of READ_OFFSET that takes the selected plane A out while B stays
// in, with A 144 cycles behind B, so the loss comes in two runs. Then the
// shortest and the longest loss, both on B.
task automatic two_run_loss(input int pipeline_a, input int pipeline_b);
    realtime when;
    int delta [2];
    longint lag [2];
    bit in_window;
    bit locked;
    int start;
    int frame;
    int short_frame;
    int long_frame;
    int sender;
    longint from_cycle;
    logic [31:0] monitor;
    int predicted [4][4];
    int seen [4][4];

    // A at 120 and B at 1000, both inside for 144
    write_register(REG_READ_OFFSET, READ_OFFSET_RESET);
    move_plane(0, loop_delay(LOSS_A_DELTA, pipeline_a, 1), u_loop_a.phase_ns);
    set_plane(1, loop_delay(LOSS_B_DELTA, pipeline_b, 0), u_loop_b.phase_ns);
    release_at_next_gap(when);
    set_plane_reset(1, 1);
    wait_frames(2, 300);
    wait_locked(0, 8);
    wait_locked(1, 8);
    for (int p = 0; p < 2; p++) begin
        plane_status(p, delta[p], in_window, locked);
        plane_lag(p, delta[p], lag[p]);
    end
    expect_equal("plane A offset", delta[0], LOSS_A_DELTA);
    expect_equal("plane B offset", delta[1], LOSS_B_DELTA);
    expect_equal("plane A lag behind plane B", lag[0] - lag[1], 144);
    write_register(REG_MON_CONTROL, 32'h1);
    wait_frames(1, 300);
    write_register(REG_MON_CONTROL, 32'h300);
    wait_frames(1, 300);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);

    note_first.delete();
    note_last.delete();
    note_kind.delete();
    note_plane.delete();
    note_value.delete();
    note_lag.delete();
    for (int port = 0; port < 4; port++) begin
        sink_clear_gaps(route[port]);
        model_first_word[port] = next_sequence(port);
    end
    wait_cycle(EXIT_READ_CYCLE + 40);
    from_cycle = now_cycle();
    start = ref_frame + 1;
    for (int port = 0; port < 4; port++)
        source_start(port, 1, 1);
    exit_status(start, "A at 120 and B at 1000", monitor);
    expect_monitor(monitor, 5'h18, "A at 120 and B at 1000");

    // D from 144 to 130 around cycle 50 of frame F. Sender frame M reaches B
    // in cycle 1000 of F - 1 and A in cycle 120 of F.
    frame = start + 2;
    sender = int'((longint'(frame) * 1024 + LOSS_A_DELTA - 5 - lag[0]) / 1024);
    timed_write(longint'(frame) * 1024 + LOSS_EXAMPLE_CYCLE, REG_READ_OFFSET, 130);
    exit_status(frame, "A outside for 130, B selected", monitor);
    expect_monitor(monitor, 5'h11, "A outside for 130");
    wait_until(longint'(frame + 1) * 1024 + 400);
    write_register(REG_CAL_CONTROL, 32'h1);

    // 130 to 5 showing by cycle 1023 of G, and 5 to 4 from cycle 3 of G + 3
    short_frame = frame + 3;
    timed_write(longint'(short_frame) * 1024 + LOSS_SHORT_CYCLE, REG_READ_OFFSET, 5);
    if (now_cycle() + 4 > longint'(short_frame) * 1024 + 1022)
        fail("READ_OFFSET 5 can act after cycle 1022");
    exit_status(short_frame + 2, "D of 5 taken up", monitor);
    long_frame = short_frame + 3;
    timed_write(longint'(long_frame) * 1024 + LOSS_LONG_CYCLE, REG_READ_OFFSET, 4);
    exit_status(long_frame + 3, "D of 4 taken up", monitor);
    expect_monitor(monitor, 5'h13, "A failed outside, B selected");

    stop_clients();
    wait_frames(3, 300);
    run_window_model(from_cycle, now_cycle(), READ_OFFSET_RESET, 4, delta[0], lag[0], delta[1], lag[1]);
    check_gaps_against_model();
    check_tails();

    // Every cell against the plan's runs: slots 239 to 255 of M - 1, slot 19
    // of M to slot 38 of M + 2, headers on B from cycle 0 of G + 1 to 4 of
    // G + 2 (1,029 cycles), and from cycle 1 of H to 3 of H + 3 (3,075 cycles)
    for (int port = 0; port < 4; port++) begin
        int unsigned words_before [$];
        int unsigned words_after [$];
        predicted[port] = '{0, 0, 0, 0};
        seen[port] = '{0, 0, 0, 0};
        sink_gaps(route[port], port, words_before, words_after);
        for (int i = 0; i < u_tx.log_word[port].size(); i++) begin
            longint sent;
            longint at_b;
            int sent_frame;
            int slot;
            int run;
            bit lost;
            sent = u_tx.log_cycle[port][i];
            if (sent < from_cycle)
                continue;
            at_b = sent + lag[1];
            sent_frame = int'((sent - 5) / 1024);
            slot = u_tx.log_slot[port][i];
            run = -1;
            if (sent_frame == sender - 1 && slot >= 239)
                run = 0;
            else if ((sent_frame == sender && slot >= 19) || sent_frame == sender + 1
                     || (sent_frame == sender + 2 && slot <= 38))
                run = 1;
            else if (at_b >= longint'(short_frame + 1) * 1024 && at_b <= longint'(short_frame + 2) * 1024 + 4)
                run = 2;
            else if (at_b >= longint'(long_frame) * 1024 + 1 && at_b <= longint'(long_frame + 3) * 1024 + 3)
                run = 3;
            lost = 0;
            foreach (words_before[g])
                if (u_tx.log_word[port][i] > words_before[g] && u_tx.log_word[port][i] < words_after[g])
                    lost = 1;
            if (run >= 0)
                predicted[port][run]++;
            if (lost && run >= 0)
                seen[port][run]++;
            if (lost != (run >= 0))
                fail($sformatf("port %0d cell of slot %0d in sender frame M + %0d %s, the plan %s it",
                               port, slot, sent_frame - sender, lost ? "was lost" : "was delivered",
                               run >= 0 ? "loses" : "keeps"));
        end
        $display("port %0d lost cells (plan, seen): run 1 %0d %0d, run 2 %0d %0d, shortest %0d %0d, longest %0d %0d",
                 port, predicted[port][0], seen[port][0], predicted[port][1], seen[port][1],
                 predicted[port][2], seen[port][2], predicted[port][3], seen[port][3]);
    end
endtask

// Plane A's reset is released so that beat 0 of the given slot is cut short at
// a different beat for each shift. A cut cell must never be delivered, so
// every gap in the sinks lies between whole cells and no word repeats.
task automatic cut_cells(input int position, input int slot);
    int delta;
    bit in_window;
    bit locked;
    place_planes(position, 134, 0);
    write_register(REG_MON_CONTROL, 32'h1);
    wait_frames(1, 300);
    read_expect(REG_MON_STATUS, 32'h8, 32'h9);
    all_lossy(1);
    all_whole_cells(1);
    for (int shift = 0; shift < 4; shift++) begin
        plane_status(0, delta, in_window, locked);
        if (window_position(delta) != position) begin
            $display("%t plane A came back at X = %0d, moved to %0d again", $realtime, window_position(delta), position);
            place_planes(position, 134, 0);
            plane_status(0, delta, in_window, locked);
        end
        cut_and_realign(0, delta, slot, shift, position == 255 && shift == 3);
    end
endtask

// One cut on the selected plane for each given slot, each in another
// partition or position
task automatic cut_more(input int plane, input int slots [$]);
    int delta;
    bit in_window;
    bit locked;
    write_register(REG_MON_CONTROL, 32'h1 | (32'(plane) << 1));
    wait_frames(1, 300);
    read_expect(REG_MON_STATUS, 32'(plane), 32'h1);
    foreach (slots[i]) begin
        plane_status(plane, delta, in_window, locked);
        cut_and_realign(plane, delta, slots[i], 2, 0);
    end
endtask

function automatic bit sent_in_slot(input int port, input int slot);
    for (int i = u_tx.log_slot[port].size() - 1; i >= 0; i--) begin
        if (u_tx.log_cycle[port][i] < now_cycle() - 1024)
            break;
        if (u_tx.log_slot[port][i] == slot)
            return 1;
    end
    return 0;
endfunction

task automatic set_plane_reset(input int plane, input bit level);
    if (plane == 0)
        rst_rx_a_n = level;
    else
        rst_rx_b_n = level;
endtask

function automatic longint plane_markers(input int plane, input bit true_ones);
    if (plane == 0)
        return true_ones ? u_loop_a.true_markers_like_parity : u_loop_a.parity_markers;
    return true_ones ? u_loop_b.true_markers_like_parity : u_loop_b.parity_markers;
endfunction

// With random payload in the cells, only the true frame markers qualify in
// HUNT, so the plane is in SYNC after the first marker that leaves the
// restarted FIFO and ALIGNED one frame later. When the second marker is
// missing the plane hunts again, and the two markers after it align the
// plane two frames late.
task automatic cut_and_realign(input int plane, input int delta, input int slot, input int shift,
                               input bit break_second);
    realtime when;
    longint released;
    longint marker;
    longint parity_markers;
    longint true_like_parity;
    logic [31:0] status;
    string name;
    name = plane == 0 ? "A" : "B";

    // wait for a frame in which the slot carries client words
    for (int frame = 0; frame < 8; frame++) begin
        wait_cycle((delta + 4 * slot - 4 + shift + 1024) % 1024);
        if (sent_in_slot(int'(cal[slot][1:0]), slot))
            break;
    end
    release_at_next_gap(when);
    set_plane_reset(plane, 0);
    wait_cycles(3);
    release_at_next_gap(when);
    set_plane_reset(plane, 1);
    tick();
    released = now_cycle();
    parity_markers = plane_markers(plane, 0);
    true_like_parity = plane_markers(plane, 1);
    marker = released + 16 + longint'((delta - int'((released + 16) % 1024) + 1024) % 1024);
    if (break_second)
        u_loop_a.break_marker[int'((marker + 1024 - longint'((delta - 5 + 1024) % 1024)) / 1024)] = 1;

    wait_until(marker + 100);
    read_register(plane == 0 ? REG_PLANE_A_STATUS : REG_PLANE_B_STATUS, status);
    parity_markers = plane_markers(plane, 0) - parity_markers;
    if (plane_markers(plane, 1) != true_like_parity)
        $display("%t plane %s: the first marker after the reset equals its parity", $realtime, name);
    else if (status[17])
        fail($sformatf("plane %s at X = %0d aligned at its first marker after a reset", name, window_position(delta)));
    if (break_second) begin
        wait_until(marker + 2148);
        read_register(REG_PLANE_A_STATUS, status);
        if (status[17])
            fail($sformatf("plane A at X = %0d aligned without its second marker", window_position(delta)));
        marker += 2048;
    end
    wait_until(marker + 1124);
    read_register(plane == 0 ? REG_PLANE_A_STATUS : REG_PLANE_B_STATUS, status);
    if (plane_markers(plane, 1) == true_like_parity && !status[17])
        fail($sformatf("plane %s at X = %0d not aligned at its second marker after a reset, status 0x%05x",
                       name, window_position(delta), status));
    $display("%t plane %s at X = %0d, slot %0d, reset shift %0d: aligned %.2f frames after the release, %0d data beats passed the header rule",
             $realtime, name, window_position(delta), slot, shift, real'(marker + 1024 - released) / 1024.0, parity_markers);
    realign_count++;
    realign_parity_markers += parity_markers;
endtask

// The tail of every stream arrives once the clients stop
task automatic check_tails();
    for (int port = 0; port < 4; port++) begin
        int unsigned last;
        case (route[port])
            0: last = u_sink0.last[port];
            1: last = u_sink1.last[port];
            2: last = u_sink2.last[port];
            default: last = u_sink3.last[port];
        endcase
        expect_equal($sformatf("last word of port %0d delivered", port), last, next_sequence(port) - 1);
    end
endtask

// Resets of one domain alone, then all together
task automatic reset_axi_alone();
    logic [31:0] data;
    logic [1:0] response;
    wait_cycle(400);

    // a refused write raises an event, and irq must fall with the AXI reset
    write_expect(page_entry(0, 7), cal[7], 4'hF, SLVERR);
    write_register(REG_EVENT_ENABLE, 32'h80);
    check_irq(1, "with a refused calendar write enabled");

    // a read in flight is abandoned, then a new one waits out the reset
    fork
        u_host.read(page_entry(0, 7), data, response);
        begin
            @(posedge axi_clk);
            #(core_period / 2 + 1.0);
            rst_axi_n = 0;
            u_host.abort = 1;
            #1;
            if (irq !== 1'b0)
                fail("irq stays high while rst_axi_n is asserted");
        end
    join
    u_host.abort = 0;
    fork
        u_host.read(REG_LOSS_FRAMES, data, response);
        begin
            repeat (6) @(posedge axi_clk);
            #(core_period / 2 + 1.0);
            rst_axi_n = 1;
        end
    join
    expect_equal("response to the access across the AXI reset", response, OKAY);
    expect_equal("LOSS_FRAMES across the AXI reset", data[7:0], 40);
    read_expect(page_entry(0, 7), cal[7], 32'hFFFF_FFFF);
    read_expect(REG_CAL_STATUS, 32'h550, 32'hFFF);
    check_irq(1, "after the AXI reset, which resets no register");
    write_register(REG_EVENT_STATUS, 32'h80);
    write_register(REG_EVENT_ENABLE, 32'h0);
endtask

// The output stays quiet up to the tenth line_clk edge after the release
task automatic check_output_quiet(input int port);
    for (int edge_count = 1; edge_count < 10; edge_count++) begin
        @(posedge line_clk[port]);
        #4;
        if (line_out_valid[port] !== 1'b0)
            fail($sformatf("line%0d_out_valid is %b after edge %0d of the line reset release",
                           port, line_out_valid[port], edge_count));
    end
endtask

// The core side sees the line side start two or three core_clk edges after
// the third line_clk edge
task automatic note_line_start_seen(input int port, output longint early, output longint late);
    repeat (3) @(posedge line_clk[port]);
    repeat (2) @(posedge core_clk);
    #1;
    early = now_cycle();
    tick();
    late = now_cycle();
endtask

task automatic reset_line_alone(input int port);
    logic [31:0] data;
    int upstream;
    int unsigned first_in_reset;
    int unsigned first_after;
    int delta;
    bit in_window;
    bit locked;
    longint seen_early;
    longint seen_late;
    longint resume_early;
    longint resume_late;
    bit pending;
    int unsigned resumed;
    for (int p = 0; p < 4; p++)
        if (route[p] == port)
            upstream = p;
    read_register(REG_MON_STATUS, data);
    plane_status(int'(data[0]), delta, in_window, locked);
    wait_cycle(400);
    sink_lossy(route[port], 1);
    sink_lossy(port, 1);
    u_tx.lossy[port] = 1;

    @(posedge line_clk[port]);
    #4;
    first_in_reset = next_sequence(port) - 1;
    rst_line_n[port] = 0;
    repeat (6) @(posedge line_clk[port]);
    read_expect(port_register(port, PORT_STATUS), 32'h100, 32'h103);
    repeat (10) @(posedge line_clk[port]);
    #4;
    rst_line_n[port] = 1;

    // The synchronizer holds the line side for two more edges, so the word
    // sampled on the third edge after release is the first one taken.
    first_after = next_sequence(port) + 1;
    sink_forbid(route[port], port, first_in_reset, first_after);
    sink_resume(route[port], port, first_after, first_after);
    sink_cell_start(port, upstream);
    sink_mark(port, upstream);
    fork
        check_output_quiet(port);
        note_line_start_seen(port, seen_early, seen_late);
    join
    wait_frames(3, 300);

    // the port's own output resumes with the first cell read after that
    resume_early = first_cell_read_from(upstream, seen_early, delta, READ_OFFSET_RESET);
    resume_late = first_cell_read_from(upstream, seen_late, delta, READ_OFFSET_RESET);
    sink_marked(port, upstream, pending, resumed);
    $display("%t port %0d output resumed at word %0d of port %0d (first cells read after the start: %0d, %0d)",
             $realtime, port, resumed, upstream, resume_early, resume_late);
    if (pending)
        fail($sformatf("port %0d delivered nothing after its line reset", port));
    else if (longint'(resumed) != resume_early && longint'(resumed) != resume_late)
        fail($sformatf("port %0d output resumed at word %0d of port %0d, expected %0d or %0d",
                       port, resumed, upstream, resume_early, resume_late));
    read_expect(port_register(port, PORT_STATUS), 32'h0, 32'h103);
    read_expect(port_register(port, IN_LOST), 32'h0, 32'hFFFF);
    read_expect(port_register(port, OUT_LOST), 32'h0, 32'hFFFF);
    sink_lossy(route[port], 0);
    sink_lossy(port, 0);
    u_tx.lossy[port] = 0;
endtask

// The plane is held in reset over two frame boundaries, so that only the
// other plane can keep egress page 0 in use
task automatic reset_rx_alone(input int plane);
    logic [31:0] status;
    realtime when;
    read_register(REG_MON_STATUS, status);
    wait_cycle(400);
    if (status[0] == plane[0])
        for (int port = 0; port < 4; port++)
            sink_lossy(port, 1);
    all_whole_cells(1);
    release_at_next_gap(when);
    set_plane_reset(plane, 0);
    wait_frames(2, 300);
    read_expect(REG_CAL_STATUS, 32'h550, 32'hFFF);
    release_at_next_gap(when);
    set_plane_reset(plane, 1);
    read_register(REG_MON_STATUS, status);
    expect_equal($sformatf("aligned %s right after its reset", plane == 0 ? "A" : "B"), status[3 + plane], 0);
    wait_aligned(12);
    read_expect(REG_MON_STATUS, 32'(1 - plane), 32'h7);
    wait_frames(1, 300);
    for (int port = 0; port < 4; port++)
        sink_lossy(port, 0);
    all_whole_cells(0);
    check_plane_errors_zero();
endtask

// After a core reset each line side takes the words offered from its second
// line_clk edge after the edge at which the partition FIFOs start, or from its
// third. Nothing older may arrive once the FIFOs start.
localparam int FIFO_START_EDGE = 14;

task automatic restart_edges(input int port, output int unsigned early, output int unsigned late);
    repeat (2) @(posedge line_clk[port]);
    early = word_at_edge(port);
    @(posedge line_clk[port]);
    late = word_at_edge(port);
endtask

task automatic watch_core_restart();
    int unsigned early [4];
    int unsigned late [4];
    @(posedge rst_core_n);
    repeat (FIFO_START_EDGE) @(posedge core_clk);
    for (int port = 0; port < 4; port++)
        sink_forbid(route[port], port, 0, 32'hFFFF_FFFF);
    fork
        restart_edges(0, early[0], late[0]);
        restart_edges(1, early[1], late[1]);
        restart_edges(2, early[2], late[2]);
        restart_edges(3, early[3], late[3]);
    join
    for (int port = 0; port < 4; port++) begin
        $display("%t port %0d takes words again from %0d or %0d", $realtime, port, early[port], late[port]);
        sink_forbid(route[port], port, 0, early[port]);
        sink_resume(route[port], port, early[port], late[port]);
    end
endtask

// After a core reset the host programs the slice again. The clients pause
// once the first words after the reset have been offered, because a backlog
// built while no page is valid would keep the output buffers full for good
// with clients at the full line rate. Overflows while the backlog leaves are
// expected, so the lost-word counters are judged from the point where the
// clients resume.
task automatic recover_after_core_reset();
    pause_clients();
    read_expect(REG_SLICE_ID, 32'h0, 32'h7);
    write_register(REG_SLICE_ID, SLICE);
    write_register(REG_LOSS_FRAMES, 32'd40);
    wait_frames(1, 5);
    u_tx.idle_only = 1;
    u_tx.slice_check = 1;
    wait_aligned(12);
    wait_frames(1, 4);
    u_tx.idle_only = 0;
    load_page(2);
    load_page(0);
    wait_cycle(5);
    u_tx.owner_check = 1;
    wait_frames(2, 300);
    for (int port = 0; port < 4; port++) begin
        write_register(port_register(port, PORT_CLEAR), 32'h3);
        read_register(port_register(port, IN_LOST), lost_words[port][0]);
        read_register(port_register(port, OUT_LOST), lost_words[port][1]);
    end
    resume_clients();
    wait_frames(2, 300);
    all_lossy(0);
    wait_frames(2, 300);
endtask

task automatic check_lost_unchanged();
    for (int port = 0; port < 4; port++) begin
        read_expect(port_register(port, PORT_STATUS), 32'h0, 32'h3);
        read_expect(port_register(port, IN_LOST), lost_words[port][0], 32'hFFFF);
        read_expect(port_register(port, OUT_LOST), lost_words[port][1], 32'hFFFF);
    end
endtask

task automatic reset_core_alone();
    logic [31:0] data;
    logic [1:0] response;
    wait_cycle(400);
    all_lossy(1);
    u_tx.owner_check = 0;
    u_tx.slice_check = 0;
    data = 32'd40;
    fork
        core_reset_with_access(1, REG_LOSS_FRAMES, data, response);
        watch_core_restart();
    join

    expect_equal("response to the write across the core reset", response, OKAY);
    read_expect(REG_LOSS_FRAMES, 32'd40, 32'hFFFF_FFFF);
    read_expect(REG_ERR_LIMIT, 32'd16, 32'hFFFF_FFFF);
    read_expect(REG_CAL_STATUS, 32'h0, 32'hFFF);
    read_expect(REG_MON_STATUS, 32'h0, 32'h7);
    read_expect(REG_GRID_STATUS, 32'h0, 32'hFFFF01);
    read_expect(REG_READ_OFFSET, READ_OFFSET_RESET, 32'h3FF);
    recover_after_core_reset();
    read_expect(REG_GRID_STATUS, 32'h1, 32'hFFFF01);
endtask

task automatic reset_everything();
    logic [31:0] data;
    logic [1:0] response;
    realtime when;
    wait_cycle(400);
    all_lossy(1);
    u_tx.owner_check = 0;
    u_tx.slice_check = 0;
    release_at_next_gap(when);
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_line_n = 4'h0;
    rst_rx_a_n = 0;
    rst_rx_b_n = 0;
    fork
        await_grid_start();
    join_none
    fork
        u_host.read(REG_ID, data, response);
        begin
            wait_cycles(20);
            release_at_next_gap(when);
            rst_core_n = 1;
            rst_axi_n = 1;
            rst_line_n = 4'hF;
            rst_rx_a_n = 1;
            rst_rx_b_n = 1;
        end
        watch_core_restart();
    join
    expect_equal("response to the access across all resets", response, OKAY);
    expect_equal("ID after all resets", data, DESIGN_ID);
    recover_after_core_reset();
endtask

task automatic run_resets();
    set_plane(0, 20, 1.1);
    set_plane(1, 45, 3.9);
    bring_up("workload");
    wait_aligned(6);
    load_and_check_owners(0, 0);
    start_clients(1, 1);
    write_register(REG_LOSS_FRAMES, 32'd40);
    wait_frames(2, 300);

    $display("%t rst_axi_n alone", $realtime);
    reset_axi_alone();
    for (int port = 0; port < 4; port++) begin
        $display("%t rst_line%0d_n alone", $realtime, port);
        reset_line_alone(port);
    end
    $display("%t rst_rx_b_n alone", $realtime);
    reset_rx_alone(1);
    $display("%t rst_rx_a_n alone", $realtime);
    reset_rx_alone(0);
    $display("%t rst_core_n alone", $realtime);
    reset_core_alone();
    $display("%t every reset together", $realtime);
    reset_everything();

    stop_clients();
    wait_frames(3, 300);
    check_tails();
    check_lost_unchanged();
    check_plane_errors_zero();
endtask

// Plane failover, with the expected monitor state of every frame from the model
task automatic run_failover();
    logic [31:0] rows [64];
    logic [31:0] status;
    logic [31:0] control;
    int frames;
    int start;
    int injected_a;
    int injected_b;
    $readmemh("tests/cases/failover.hex", rows);
    frames = int'(rows[0][7:0]);

    // Marker-safe words keep a plane in HUNT from taking a data beat for a
    // marker, so realignment takes exactly two frames as the model assumes.
    use_marker_safe_words();
    set_plane(0, 20, 1.6);
    set_plane(1, 33, 4.4);
    bring_up("workload");
    wait_aligned(6);
    write_register(REG_LOSS_FRAMES, 32'(rows[0][15:8]));
    write_register(REG_ERR_WINDOW, 32'(rows[0][19:16]));
    write_register(REG_ERR_LIMIT, 32'(rows[0][31:24]));
    load_and_check_owners(0, 0);
    start_clients(1, 1);
    wait_frames(2, 600);

    start = ref_frame + 1;
    injected_a = 0;
    injected_b = 0;
    for (int k = 0; k < frames; k++) begin
        logic [31:0] row;
        row = rows[1 + k];
        if (row[0])
            u_loop_a.break_marker[start + k] = 1;
        if (row[1])
            u_loop_b.break_marker[start + k] = 1;
        u_loop_a.header_faults[start + k] = int'(row[7:4]);
        u_loop_b.header_faults[start + k] = int'(row[11:8]);
        injected_a += int'(row[7:4]);
        injected_b += int'(row[11:8]);
    end

    control = 0;
    for (int port = 0; port < 4; port++)
        sink_lossy(port, rows[1][28]);
    for (int k = 0; k < frames; k++) begin
        logic [31:0] row;
        logic [4:0] expected;
        logic [31:0] plane_a;
        logic [31:0] plane_b;
        row = rows[1 + k];
        wait_frames(1, 300);
        read_register(REG_PLANE_A_STATUS, plane_a);
        read_register(REG_PLANE_B_STATUS, plane_b);
        $display("%t failover frame %0d: PLANE_A_STATUS 0x%05x, PLANE_B_STATUS 0x%05x", $realtime, k, plane_a, plane_b);
        if (ref_frame != start + k)
            fail($sformatf("scenario frame %0d read in frame %0d", k, ref_frame - start));
        read_register(REG_MON_STATUS, status);
        expected = {row[24], row[23], row[22], row[21], row[20]};
        if (status[4:0] !== expected)
            fail($sformatf("frame %0d: MON_STATUS 0x%02x, expected 0x%02x (selected, fail A, fail B, aligned A, aligned B)",
                           k, status[4:0], expected));

        wait_cycle(600);
        if (row[14])
            control = {30'd0, row[16], row[15]};
        if (row[12] || row[13] || row[14])
            write_register(REG_MON_CONTROL, control | {22'd0, row[13], row[12], 8'd0});
        if (k + 1 < frames)
            for (int port = 0; port < 4; port++)
                sink_lossy(port, rows[2 + k][28]);
    end

    if (u_loop_a.header_faults_done != injected_a || u_loop_b.header_faults_done != injected_b)
        fail("the plane model found fewer idle cells than the faults it was given");
    read_expect(REG_PLANE_A_ERRORS, 32'(injected_a), 32'hFFFF_FFFF);
    read_expect(REG_PLANE_B_ERRORS, 32'(injected_b), 32'hFFFF_FFFF);
    read_expect(REG_EVENT_STATUS, 32'h70, 32'h70);
    for (int port = 0; port < 4; port++)
        sink_lossy(port, 0);
    stop_clients();
    wait_frames(3, 300);
    check_tails();
    check_port_counters(0);
endtask

// Overflows, spacing errors, frame pulse faults, host errors and irq
task automatic check_irq(input bit expected, input string when);
    repeat (4) @(posedge axi_clk);
    #2;
    if (irq !== expected)
        fail($sformatf("irq is %b %s", irq, when));
endtask

task automatic probe_read(input logic [15:0] address, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    u_host.read(address, data, response);
    if (response !== expected)
        fail($sformatf("read 0x%04x answered %b, expected %b", address, response, expected));
    if (expected == DECERR && data !== 32'h0)
        fail($sformatf("unmapped read 0x%04x returned 0x%08x", address, data));
endtask

task automatic run_errors();
    logic [31:0] data;
    longint in_lost [4];
    longint out_lost;
    longint missing;
    set_plane(0, 20, 2.4);
    set_plane(1, 29, 5.1);
    bring_up("errors");
    wait_aligned(6);

    // frame pulse faults
    read_expect(REG_GRID_STATUS, 32'h1, 32'hFFFF01);
    skip_pulse_frame = ref_frame + 1;
    wait_frames(2, 300);
    read_expect(REG_GRID_STATUS, 32'h01_0001, 32'hFFFF01);
    read_expect(REG_EVENT_STATUS, 32'h2, 32'h3);
    extra_pulse_frame = ref_frame + 1;
    extra_pulse_cycle = 500;
    wait_frames(2, 300);
    read_expect(REG_GRID_STATUS, 32'h01_0101, 32'hFFFF01);
    read_expect(REG_EVENT_STATUS, 32'h3, 32'h3);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);

    // irq follows EVENT_STATUS and EVENT_ENABLE
    check_irq(0, "with every event disabled");
    write_register(REG_EVENT_ENABLE, 32'h1);
    check_irq(1, "with a misplaced pulse enabled");
    write_register(REG_EVENT_STATUS, 32'h1);
    read_expect(REG_EVENT_STATUS, 32'h2, 32'h3);
    check_irq(0, "after the misplaced pulse was cleared");
    write_register(REG_EVENT_ENABLE, 32'h2);
    check_irq(1, "with a missing pulse enabled");
    write_register(REG_EVENT_STATUS, 32'h2);
    check_irq(0, "after the missing pulse was cleared");
    read_expect(REG_EVENT_STATUS, 32'h0, 32'h1FF);

    // host errors
    probe_read(16'h0048, DECERR);
    probe_read(16'h0800, DECERR);
    probe_read(16'h2400, DECERR);
    probe_read(16'h3000, DECERR);
    probe_read(16'hFFFC, DECERR);
    probe_read(port_register(2, 8'h1C), DECERR);
    write_expect(16'h0048, 32'h1, 4'hF, DECERR);
    write_expect(16'h3000, 32'h1, 4'hF, DECERR);
    write_expect(REG_ID, 32'h1234_5678, 4'hF, OKAY);
    read_expect(REG_ID, DESIGN_ID, 32'hFFFF_FFFF);
    write_expect(REG_SLICE_ID, 32'h2, 4'h1, SLVERR);
    read_expect(REG_SLICE_ID, SLICE, 32'h7);
    write_expect(page_entry(2, 0), 32'h8000_0001, 4'h3, SLVERR);
    read_expect(REG_EVENT_STATUS, 32'h0, 32'hFF);

    // overflows in both directions. Ports 1 and 2 own 32 slots (512 words a
    // frame) against about 585 offered, so their ingress buffers fill after
    // about four frames and are judged at the end.
    load_page(2);
    load_page(3);
    load_page(1);
    load_page(0);
    wait_cycle(5);
    u_tx.owner_check = 1;
    u_tx.lossy = 4'b1111;
    route = '{1, 3, 3, 0};
    sink_enable(1, 4'b0001);
    sink_enable(3, 4'b0110);
    sink_enable(0, 4'b1000);
    sink_lossy(1, 1);
    sink_lossy(3, 1);
    sink_lossy(0, 1);
    for (int port = 0; port < 4; port++)
        source_start(port, 1, 1);
    wait_frames(4, 300);
    read_expect(port_register(0, PORT_STATUS), 32'h1, 32'h3);
    read_expect(port_register(1, PORT_STATUS), 32'h0, 32'h2);
    read_expect(port_register(2, PORT_STATUS), 32'h0, 32'h2);
    read_expect(port_register(3, PORT_STATUS), 32'h3, 32'h3);
    read_expect(REG_EVENT_STATUS, 32'h100, 32'h1FF);

    // header and parity faults on plane B, which is not selected. A window of
    // 0 acts as 1, so three errors a frame stay below a limit of 4.
    write_register(REG_ERR_WINDOW, 32'h0);
    read_expect(REG_ERR_WINDOW, 32'h0, 32'hF);
    write_register(REG_ERR_LIMIT, 32'd4);
    for (int frame = 1; frame <= 2; frame++) begin
        u_loop_b.header_faults[ref_frame + frame] = 3;
        u_loop_b.parity_faults[ref_frame + frame] = 2;
    end
    wait_frames(4, 300);
    expect_equal("header faults made on plane B", u_loop_b.header_faults_done, 6);
    expect_equal("parity faults made on plane B", u_loop_b.parity_faults_done, 4);
    read_expect(REG_PLANE_A_ERRORS, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_PLANE_B_ERRORS, 32'h0004_0006, 32'hFFFF_FFFF);
    write_register(REG_PLANE_B_ERRORS, 32'h0);
    read_expect(REG_PLANE_B_ERRORS, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);
    write_register(REG_ERR_WINDOW, 32'd8);
    write_register(REG_ERR_LIMIT, 32'd16);

    // parity faults on plane A while plane B is forced, so the cells that
    // carry them are counted but not delivered
    write_register(REG_MON_CONTROL, 32'h3);
    wait_frames(1, 300);
    u_loop_a.parity_faults[ref_frame + 1] = 2;
    wait_frames(2, 300);
    expect_equal("parity faults made on plane A", u_loop_a.parity_faults_done, 2);
    read_expect(REG_PLANE_A_ERRORS, 32'h0002_0000, 32'hFFFF_FFFF);
    write_register(REG_PLANE_A_ERRORS, 32'h0);
    write_register(REG_MON_CONTROL, 32'h1);
    wait_frames(1, 300);
    write_register(REG_MON_CONTROL, 32'h0);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);
    read_expect(REG_EVENT_STATUS, 32'h40, 32'h40);
    write_register(REG_EVENT_STATUS, 32'h40);
    check_irq(0, "with the port event disabled");
    write_register(REG_EVENT_ENABLE, 32'h100);
    check_irq(1, "with the port event enabled");

    // spacing errors on both sides after a swap to page 1
    write_register(REG_CAL_CONTROL, 32'h1);
    wait_frames(3, 300);
    read_expect(REG_CAL_STATUS, 32'h1, 32'h3);
    read_expect(REG_EVENT_STATUS, 32'h10C, 32'h1FF);

    // every word is delivered or counted. A source stops on the cell phase
    // that the planes last showed, and drops move the cell boundaries, so up
    // to 15 words of a port can stay behind in its ingress buffer.
    stop_clients();
    wait_frames(3, 300);
    read_expect(port_register(1, PORT_STATUS), 32'h1, 32'h3);
    read_expect(port_register(2, PORT_STATUS), 32'h1, 32'h3);
    for (int port = 0; port < 4; port++) begin
        longint predicted;
        predicted_in_lost(port, predicted);
        if (predicted == 0)
            fail($sformatf("the ingress model drops no word of port %0d", port));
        read_register(port_register(port, IN_LOST), data);
        in_lost[port] = longint'(data[15:0]);
        expect_equal($sformatf("IN_LOST of port %0d", port), in_lost[port], predicted);
    end
    read_register(port_register(3, OUT_LOST), data);
    out_lost = longint'(data[15:0]);
    if (out_lost == 0)
        fail("OUT_LOST of port 3 is 0 after its output buffer overflowed");
    if (offered(0) - received_from(1, 0) - in_lost[0] < 0 || offered(0) - received_from(1, 0) - in_lost[0] > 15)
        fail($sformatf("port 0 offered %0d words, %0d arrived and %0d were counted lost",
                       offered(0), received_from(1, 0), in_lost[0]));
    missing = offered(1) + offered(2) - in_lost[1] - in_lost[2]
              - received_from(3, 1) - received_from(3, 2) - out_lost;
    if (missing < 0 || missing > 30)
        fail($sformatf("ports 1 and 2 offered %0d words, %0d arrived, %0d and %0d were lost on ingress and %0d at port 3",
                       offered(1) + offered(2), received_from(3, 1) + received_from(3, 2),
                       in_lost[1], in_lost[2], out_lost));

    for (int port = 0; port < 4; port++)
        write_register(port_register(port, PORT_CLEAR), 32'h3);
    for (int port = 0; port < 4; port++)
        read_expect(port_register(port, PORT_STATUS), 32'h0, 32'h3);
    read_expect(REG_EVENT_STATUS, 32'h00C, 32'h1FF);
    check_irq(0, "after the overflows were cleared");
    write_register(REG_EVENT_ENABLE, 32'h8);
    check_irq(1, "with the egress spacing error enabled");
    write_register(REG_EVENT_STATUS, 32'hFF);
    read_expect(REG_EVENT_STATUS, 32'h0, 32'h1FF);
    check_irq(0, "after every event was cleared");
    check_plane_errors_zero();
endtask

// A core reset that falls while a ready output is high
task automatic run_ready_reset();
    void'($value$plusargs("ready_settle_ns=%f", ready_settle_ns));
    set_plane(0, 20, 1.1);
    set_plane(1, 45, 3.9);
    bring_up("workload");
    wait_aligned(6);
    ready_reset_access(0);
    ready_reset_access(1);
endtask

task automatic ready_reset_access(input bit write);
    logic [31:0] data;
    logic [1:0] response;
    realtime fell;
    int taken_at;
    all_lossy(1);
    u_tx.owner_check = 0;
    u_tx.slice_check = 0;
    clear_pin_counts();
    pin_watch = 1;
    fork
        if (write) begin
            data = 32'd40;
            u_host.write(REG_LOSS_FRAMES, data, 4'hF, response);
        end else begin
            u_host.read(REG_ID, data, response);
        end
        begin
            if (write)
                @(posedge s_axi_awready);
            else
                @(posedge s_axi_arready);
            #1;
            rst_core_n = 0;
            fell = $realtime;
            fork
                await_grid_start();
            join_none
            #2;
            $display("%t rst_core_n fell at %t: awready %b wready %b arready %b", $realtime, fell,
                     s_axi_awready, s_axi_wready, s_axi_arready);
            wait_cycles(12);
            #1;
            rst_core_n = 1;
        end
    join
    taken_at = last_transfer_edge;
    pin_watch = 0;
    $display("%t access answered: response %b data 0x%08x, taken %s", $realtime, response, data,
             taken_at < 0 ? "after the core reset" : $sformatf("at axi_clk edge %0d after the fall", taken_at));

    // One transfer, answered once, either before the fourth edge or after the reset
    expect_equal("transfers taken across the core reset", address_transfers + read_transfers, 1);
    expect_equal("responses given across the core reset", write_responses + read_responses, 1);
    if (taken_at < 0) begin
        expect_equal("response to the access taken after the core reset", response, OKAY);
        if (!write)
            expect_equal("ID read after the core reset", data, DESIGN_ID);
    end
    read_expect(REG_LOSS_FRAMES, taken_at < 0 && write ? 32'd40 : 32'd4, 32'hFFFF_FFFF);
    recover_after_core_reset();
    read_expect(REG_LOSS_FRAMES, 32'd40, 32'hFFFF_FFFF);
endtask

// Remote client on the receive planes
//
// Another slice sends client cells from its port 2 on page 1 and idle cells
// in every other slot, and port 3 takes the client's cells. A beat of the
// words 0x01010001, 0x01010101, 0x01010001 and 0x01010101 has the parity
// sideband 0xFDFD, which is a marker header of the sending port with a good
// check code, so a tracker in a data phase finds a repeating marker there.
localparam logic [31:0] REMOTE_ENTRY = 32'h8000_2703;
localparam logic [31:0] REMOTE_OTHER = 32'h8000_0700;

longint remote_words = 0;
int remote_next = 0;
logic [31:0] remote_block [16];

// A cell of the client that plane A received with a flipped data bit may be
// delivered with it while remote_flip_cell names it
int remote_flip_cell = -1;
int remote_flip_word = 0;
logic [31:0] remote_flip_bits = 32'h0;
int remote_flipped = 0;

task automatic remote_calendars();
    for (int page = 2; page < 4; page++) begin
        for (int slot = 0; slot < 256; slot++)
            cal[page * 256 + slot] = REMOTE_OTHER;
        cal[page * 256] = REMOTE_ENTRY;
        cal[page * 256 + 4] = REMOTE_ENTRY;
        cal[page * 256 + 8] = REMOTE_ENTRY;
        cal[page * 256 + 255] = REMOTE_ENTRY;
        load_page(page);
    end
endtask

task automatic set_remote_client(input int slots [$], input logic [31:0] pattern [$]);
    u_loop_a.remote_slots = slots;
    u_loop_b.remote_slots = slots;
    u_loop_a.remote_pattern = pattern;
    u_loop_b.remote_pattern = pattern;
    remote_next = 0;
endtask

function automatic string remote_client();
    string text;
    text = u_loop_a.remote_slots.size() == 1 ? "slot" : "slots";
    foreach (u_loop_a.remote_slots[i])
        text = {text, i == 0 ? " " : ", ", $sformatf("%0d", u_loop_a.remote_slots[i])};
    return {text, " client"};
endfunction

// A block of 16 words on port 3 must be the next cell of the frame. A cell
// that a restart of the selected plane lost is skipped here, and the word
// counts decide whether the loss was allowed.
task automatic check_remote_block();
    int cells;
    string words;
    cells = u_loop_a.remote_slots.size();
    for (int skip = 0; skip < cells; skip++) begin
        int cell_number;
        bit match;
        bit flipped;
        cell_number = (remote_next + skip) % cells;
        match = 1;
        flipped = cell_number == remote_flip_cell;
        for (int word = 0; word < 16; word++) begin
            logic [31:0] expected;
            expected = u_loop_a.remote_word(cell_number, word);
            if (remote_block[word] !== expected)
                match = 0;
            if (remote_block[word] !== (word == remote_flip_word ? expected ^ remote_flip_bits : expected))
                flipped = 0;
        end
        if (match || flipped) begin
            if (!match)
                remote_flipped++;
            remote_next = (cell_number + 1) % cells;
            return;
        end
    end

    foreach (remote_block[word])
        words = {words, $sformatf(" %08x", remote_block[word])};
    if (cells == 0) begin
        fail($sformatf("port 3 words %0d to %0d with no remote client:%s", remote_words - 16, remote_words - 1, words));
        return;
    end
    fail($sformatf("port 3 words %0d to %0d are no cell of the %s, expected slot %0d:%s", remote_words - 16,
                   remote_words - 1, remote_client(), u_loop_a.remote_slots[remote_next], words));
    remote_next = (remote_next + 1) % cells;
endtask

// Port 3 must show the remote cells in order, and no other port may deliver
task automatic watch_remote_client();
    fork
        forever begin
            @(negedge line_clk[3]);
            if (line_out_valid[3]) begin
                remote_block[remote_words % 16] = line_out_data[3];
                remote_words++;
                if (remote_words % 16 == 0)
                    check_remote_block();
            end
        end
        forever begin
            @(negedge line_clk[0]);
            if (line_out_valid[0])
                fail($sformatf("port 0 delivered 0x%08x with only idle cells for it", line_out_data[0]));
        end
        forever begin
            @(negedge line_clk[1]);
            if (line_out_valid[1])
                fail($sformatf("port 1 delivered 0x%08x with only idle cells for it", line_out_data[1]));
        end
        forever begin
            @(negedge line_clk[2]);
            if (line_out_valid[2])
                fail($sformatf("port 2 delivered 0x%08x with only idle cells for it", line_out_data[2]));
        end
    join_none
endtask

// Words of port 3 from cycle 600 over whole frames. The cells are delivered
// around cycle 140 to 250, so cycle 600 falls between two frames of them.
task automatic expect_remote_cells(input int frames, input int spare, input string when);
    longint start_words;
    longint cells;
    int per_frame;
    per_frame = u_loop_a.remote_slots.size();
    wait_cycle(600);
    start_words = remote_words;
    wait_frames(frames, 600);
    cells = (remote_words - start_words) / 16;
    if (remote_words - start_words != 16 * cells || cells > per_frame * frames
        || cells < per_frame * (frames - spare))
        fail($sformatf("port 3 received %0d words in %0d frames %s, expected %0d", remote_words - start_words,
                       frames, when, 16 * per_frame * frames));
endtask

task automatic expect_plane_clean(input int plane, input string when);
    logic [31:0] errors_seen;
    read_register(plane == 0 ? REG_PLANE_A_ERRORS : REG_PLANE_B_ERRORS, errors_seen);
    if (errors_seen != 0) begin
        fail($sformatf("plane %s counted %0d header and %0d parity errors %s", plane == 0 ? "A" : "B",
                       errors_seen[15:0], errors_seen[31:16], when));
        write_register(plane == 0 ? REG_PLANE_A_ERRORS : REG_PLANE_B_ERRORS, 32'h0);
    end
endtask

// The plane's reset is held for hold cycles and released in local cycle
// release_cycle. The plane must come back on the marker of slot 0, with the
// offset it had before, by the marker after the first one that leaves its
// FIFO, and port 3 keeps every client cell in every frame. A restart of the
// selected plane may lose up to spare_cells cells of the read frame in
// progress.
task automatic remote_restart(input int plane, input int release_cycle, input int hold,
                              input int reference, input int spare_cells);
    realtime when;
    logic [31:0] status;
    longint start_words;
    int frame_before;
    longint released;
    longint first_marker;
    longint cells;
    int per_frame;
    int delta;
    bit in_window;
    bit locked;
    bit selected;
    string name;
    string step;
    name = plane == 0 ? "A" : "B";
    step = $sformatf("after plane %s was released in cycle %0d (offset %0d) from %0d cycles in reset",
                     name, release_cycle, (release_cycle - reference + 1536) % 1024 - 512, hold);
    per_frame = u_loop_a.remote_slots.size();

    // a restart that follows another starts in its cycle 600
    if (ref_cycle != 10'd600)
        wait_cycle(600);
    start_words = remote_words;
    frame_before = ref_frame;
    read_register(REG_MON_STATUS, status);
    selected = status[0] == plane[0];

    wait_cycle((release_cycle - hold - 1 + 2048) % 1024);
    release_at_next_gap(when);
    set_plane_reset(plane, 0);
    wait_cycles(hold - 1);
    release_at_next_gap(when);
    set_plane_reset(plane, 1);
    released = now_cycle();

    // the FIFO reads again well within 16 cycles of the release
    first_marker = released + 16 + longint'((reference - int'((released + 16) % 1024) + 1024) % 1024);
    wait_until(first_marker + 1124);
    plane_status(plane, delta, in_window, locked);
    $display("%t %s, plane %s released in cycle %0d after %0d cycles: ALIGNED %0b, in window %0b, offset %0d",
             $realtime, remote_client(), name, release_cycle, hold, locked, in_window, delta);
    if (!locked || !in_window || delta != reference)
        fail($sformatf("%s: plane %s has ALIGNED %0b, in window %0b and offset %0d %s, expected offset %0d",
                       remote_client(), name, locked, in_window, delta, step, reference));
    expect_plane_clean(plane, step);

    wait_cycle(600);
    cells = (remote_words - start_words) / 16;
    if (remote_words - start_words != 16 * cells || cells > per_frame * (ref_frame - frame_before)
        || cells < per_frame * (ref_frame - frame_before) - (selected ? spare_cells : 0))
        fail($sformatf("%s: port 3 received %0d words in %0d frames %s, expected %0d", remote_client(),
                       remote_words - start_words, ref_frame - frame_before, step,
                       16 * per_frame * (ref_frame - frame_before)));
endtask

// Each plane alone delivers every client cell in every frame
task automatic remote_planes_deliver();
    for (int plane = 0; plane < 2; plane++) begin
        write_register(REG_MON_CONTROL, 32'h1 | (32'(plane) << 1));
        wait_frames(1, 300);
        read_expect(REG_MON_STATUS, 32'h18 | 32'(plane), 32'h1F);
        expect_remote_cells(2, 0, $sformatf("with plane %s forced", plane == 0 ? "A" : "B"));
    end
    write_register(REG_MON_CONTROL, 32'h0);
    for (int plane = 0; plane < 2; plane++)
        expect_plane_clean(plane, "with the remote client");
endtask

task automatic run_payload_marker();
    int reference [2];
    bit in_window;
    bit locked;
    int holds [12] = '{3, 23, 7, 16, 4, 11, 19, 5, 9, 13, 21, 6};
    int slots [$];
    logic [31:0] pattern [$];

    // Releases around slot 0, given from the offset. Beats 1 to 3 of slot 255
    // leave the FIFO in offsets -3 to -1, and those of slot 0 in 1 to 3.
    int late_slot [12] = '{-700, -301, -150, -40, -17, -13, -11, -9, -7, -5, 2, 333};
    int first_slot [16] = '{-650, -210, -16, -14, -12, -11, -10, -9, -8, -7, -6, -5, -4, -2, 6, 480};

    // Releases around the three cells, whose beats leave the FIFO in offsets
    // 0 to 35
    int three_cells [26] = '{-540, -24, -20, -16, -12, -10, -9, -8, -7, -5, -3, -1, 0, 1, 3, 6, 9, 12, 16, 20,
                             24, 28, 34, 40, 260, 610};

    u_loop_a.remote = 1;
    u_loop_b.remote = 1;
    set_plane(0, 20, 1.3);
    set_plane(1, 20, 4.4);
    bring_up("workload");
    wait_aligned(6);
    remote_calendars();
    plane_status(0, reference[0], in_window, locked);
    plane_status(1, reference[1], in_window, locked);
    $display("offsets with idle cells only: A %0d, B %0d", reference[0], reference[1]);
    read_expect(REG_CAL_STATUS, 32'hC0, 32'hFF0);
    watch_remote_client();

    // client in slot 255
    wait_cycle(600);
    slots = '{255};
    pattern = '{32'h0101_0001, 32'h0101_0101};
    set_remote_client(slots, pattern);
    wait_frames(2, 600);
    expect_remote_cells(2, 0, "with both planes aligned");
    expect_plane_clean(0, "with the slot 255 client");
    expect_plane_clean(1, "with the slot 255 client");
    foreach (late_slot[i])
        remote_restart(i % 2, (reference[i % 2] + late_slot[i] + 1024) % 1024, holds[i % 12], reference[i % 2], 1);
    remote_planes_deliver();

    // client in slot 0, whose header is also the frame marker
    wait_cycle(600);
    slots = '{0};
    set_remote_client(slots, pattern);
    wait_frames(2, 600);
    expect_remote_cells(2, 0, "with the client moved to slot 0");
    foreach (first_slot[i])
        remote_restart(i % 2, (reference[i % 2] + first_slot[i] + 1024) % 1024, holds[(i + 5) % 12], reference[i % 2], 1);
    remote_planes_deliver();

    // clients in slots 0, 4 and 8
    //
    // The pattern repeats every 12 words, so each 48-word frame of the client
    // starts with it. Beat 0 of slot 0 has the parity of its own marker header,
    // and beat 3 of slot 0, beat 2 of slot 4 and beat 1 of slot 8 read as
    // markers, each in a phase whose other beats all read as headers.
    wait_cycle(600);
    slots = '{0, 4, 8};
    pattern = '{32'h0101_0001, 32'h0101_0101, 32'h0101_0001, 32'h0101_0101, 32'h0, 32'h0, 32'h0, 32'h0,
                32'h0, 32'h0, 32'h0, 32'h0};
    set_remote_client(slots, pattern);
    wait_frames(2, 600);
    expect_remote_cells(2, 0, "with the clients moved to slots 0, 4 and 8");
    expect_plane_clean(0, "with clients in slots 0, 4 and 8");
    expect_plane_clean(1, "with clients in slots 0, 4 and 8");
    foreach (three_cells[i])
        remote_restart(i % 2, (reference[i % 2] + three_cells[i] + 1024) % 1024, holds[(i + 2) % 12],
                       reference[i % 2], 0);
    remote_planes_deliver();

    read_expect(REG_MON_STATUS, 32'h18, 32'h1E);
    read_expect(REG_EVENT_STATUS, 32'h0, 32'h30);

    // the same client with one flipped data bit after each restart of plane A
    false_proof_restarts(reference[0]);
endtask

// False header proofs
//
// With the three-cell client and idle cells whose header is not all zero,
// every idle header is a header proof and the marker of slot 0 is none. A data
// beat of an idle cell is zero with the sideband 0x0000, which is itself a
// header with a good check code, so one flipped data bit there makes a false
// proof in a data phase. Beat 3 of slot 0 is a payload marker, and a flipped
// bit in it makes the payload marker a proof of its own phase.
localparam logic [31:0] IDLE_ENTRY = 32'h8000_0200;

// Cycles from the release of a receive reset to the first beat that leaves the
// FIFO, at depths 4 and 8 alike, with the bench's receive phase of 1.3 ns. The
// restarts with the first beat on beat 0 and on beat 1 of slot 0 and the bit
// flipped in the marker beat hold the value: a plane that aligns a beat earlier
// counts the flipped beat as a parity error, and one that aligns a beat later
// aligns a frame later.
localparam int FIRST_BEAT_LAG = 9;

task automatic false_proof_calendars();
    for (int page = 2; page < 4; page++) begin
        for (int slot = 0; slot < 256; slot++)
            cal[page * 256 + slot] = (slot == 0 || slot == 4 || slot == 8) ? REMOTE_ENTRY : IDLE_ENTRY;
        load_page(page);
    end
endtask

// Plane A restarts with beat first_beat of the frame (0 is beat 0 of slot 0)
// as the first to leave its FIFO, and data bit 0 is flipped in a later beat: in
// beat 3 of slot 255 just before the second marker of slot 0 to leave the FIFO,
// or with in_marker in beat 3 of slot 0 one frame after the first one, where
// its tracker would be confirmed. Without the error the plane aligns on the
// second marker. An error before that marker may hold it for one frame, and one
// after it is an ordinary parity error. Once aligned, the plane must deliver
// the three cells of the frame.
task automatic false_proof_restart(input int reference, input int first_beat, input bit in_marker);
    realtime when;
    longint released;
    longint settled;
    longint flipped_at;
    longint aligned_by;
    longint start_words;
    longint words;
    int release_cycle;
    int position;
    int flips;
    bit counted;
    bit held;
    int delta;
    bit in_window;
    bit locked;
    logic [31:0] errors_seen;
    logic [31:0] status;
    int errors_before;
    string step;

    release_cycle = (reference + first_beat - FIRST_BEAT_LAG + 2048) % 1024;
    step = $sformatf("with a bit flipped in beat 3 of slot %0d and beat %0d first out of the FIFO (release in cycle %0d)",
                     in_marker ? 0 : 255, first_beat, release_cycle);

    // The loss count of a plane clears only at a frame boundary inside the
    // window, so the plane must pass one aligned before it restarts again.
    wait_cycle(1);
    wait_cycle((release_cycle - 4 + 1024) % 1024);
    release_at_next_gap(when);
    set_plane_reset(0, 0);
    wait_cycles(2);
    release_at_next_gap(when);
    set_plane_reset(0, 1);
    released = now_cycle();
    errors_before = errors;
    write_register(REG_PLANE_A_ERRORS, 32'h0);

    // error plan
    settled = released + FIRST_BEAT_LAG + (1024 - first_beat) % 1024 + 1024;
    if (in_marker) begin
        position = 3;
        flipped_at = released + FIRST_BEAT_LAG + (1027 - first_beat) % 1024 + 1024;
    end else begin
        position = 1023;
        flipped_at = settled - 1;
    end
    flips = u_loop_a.flips_done;
    u_loop_a.flip_position = position;
    u_loop_a.flip_bit = 0;
    u_loop_a.flip_frame = int'((flipped_at - 5 - longint'((reference - 5 + 1024) % 1024) - position) / 1024);
    remote_flip_cell = in_marker ? 0 : -1;
    remote_flip_word = 12;
    remote_flip_bits = 32'h1;
    remote_flipped = 0;

    counted = flipped_at > settled;
    aligned_by = counted ? settled : settled + 1024;
    wait_until(settled + 8);
    plane_status(0, delta, in_window, locked);
    held = !locked;
    wait_until(aligned_by + 8);
    start_words = remote_words;
    plane_status(0, delta, in_window, locked);
    wait_cycle(600);
    words = remote_words - start_words;
    read_register(REG_PLANE_A_ERRORS, errors_seen);

    if (u_loop_a.flips_done != flips + 1)
        fail($sformatf("no bit was flipped on plane A %s", step));
    if (!locked || !in_window || delta != reference)
        fail($sformatf("plane A has ALIGNED %0b, in window %0b and offset %0d %s, expected offset %0d", locked,
                       in_window, delta, step, reference));
    if (errors_seen != {15'd0, counted, 16'd0})
        fail($sformatf("plane A counted %0d header and %0d parity errors %s, expected %0d parity errors",
                       errors_seen[15:0], errors_seen[31:16], step, counted));
    if (words != 48)
        fail($sformatf("port 3 received %0d words in the frame in which plane A aligned %s, expected 48", words, step));
    if (remote_flipped != int'(counted && in_marker))
        fail($sformatf("port 3 received %0d cells with the flipped bit %s, expected %0d", remote_flipped, step,
                       counted && in_marker));
    remote_flip_cell = -1;

    // A failed plane A would fail every later restart, so its fail is cleared.
    read_register(REG_MON_STATUS, status);
    if (status[4:0] != 5'h18) begin
        fail($sformatf("MON_STATUS is 0x%02x %s, expected 0x18", status[4:0], step));
        write_register(REG_MON_CONTROL, 32'h101);
    end
    $display("%t %s: ALIGNED %0b %0s, offset %0d, %0d parity errors, %0d words, %0s", $realtime, step, locked,
             held ? "a frame after the second marker" : "on the second marker", delta, errors_seen[31:16], words,
             errors == errors_before ? "pass" : "FAIL");
endtask

// Both errors after restarts of plane A at first beats before, on and after
// slot 0, with plane A forced
task automatic false_proof_restarts(input int reference);
    int slot_255 [12] = '{770, 1000, 1021, 1023, 0, 1, 3, 4, 18, 130, 380, 559};
    int marker_beat [12] = '{900, 1000, 1022, 1023, 0, 1, 2, 3, 4, 33, 250, 559};

    write_register(REG_MON_CONTROL, 32'h1);
    expect_remote_cells(1, 0, "with plane A forced");
    write_register(REG_EVENT_STATUS, 32'h7F);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);

    foreach (slot_255[i])
        false_proof_restart(reference, slot_255[i], 0);
    foreach (marker_beat[i])
        false_proof_restart(reference, marker_beat[i], 1);

    read_expect(REG_EVENT_STATUS, 32'h0, 32'h7F);
    expect_plane_clean(1, "while plane A restarted");
    write_register(REG_MON_CONTROL, 32'h0);
endtask

// Slice 7 sends the client and slice 2 the idle cells
task automatic run_false_proof();
    int reference;
    bit in_window;
    bit locked;
    int slots [$];
    logic [31:0] pattern [$];

    u_loop_a.remote = 1;
    u_loop_b.remote = 1;
    u_loop_a.remote_idle_slice = 3'd2;
    u_loop_b.remote_idle_slice = 3'd2;
    set_plane(0, 20, 1.3);
    set_plane(1, 20, 4.4);
    bring_up("workload");
    wait_aligned(6);
    false_proof_calendars();
    read_expect(REG_CAL_STATUS, 32'hC0, 32'hFF0);
    watch_remote_client();

    wait_cycle(600);
    slots = '{0, 4, 8};
    pattern = '{32'h0101_0001, 32'h0101_0101, 32'h0101_0001, 32'h0101_0101, 32'h0, 32'h0, 32'h0, 32'h0,
                32'h0, 32'h0, 32'h0, 32'h0};
    set_remote_client(slots, pattern);
    plane_status(0, reference, in_window, locked);
    false_proof_restarts(reference);
endtask

// Receive clock stopped inside a cell
//
// Every port owns 40 slots: port s mod 4 in five of every eight groups of
// four slots, so each port's cells stay four slots apart.
task automatic forty_slot_calendars();
    for (int slot = 0; slot < 256; slot++) begin
        bit used;
        int port;
        used = (slot / 4) % 8 < 5;
        port = slot % 4;
        cal[slot] = used ? 32'h8000_0000 | 32'(port) : 32'h0;
        cal[512 + slot] = used ? 32'h8000_0000 | (32'(port) << 12) | (32'(SLICE) << 8) | 32'(route[port]) : 32'h0;
        u_tx.owner[0][slot] = used ? port : 15;
    end
endtask

// Words of the cut cell that reach its destination port
int unsigned cut_first_word = 0;
int cut_port_words = 0;

task automatic watch_cut_cell();
    fork
        forever begin
            @(negedge line_clk[2]);
            if (line_out_valid[2] && u_sink2.port_of(line_out_data[2]) == 1
                && u_sink2.number_of(line_out_data[2]) - cut_first_word < 16)
                cut_port_words++;
        end
    join_none
endtask

// rx_clk_a stops once beats 0 to beats - 1 of a cell of port 1 are in the
// FIFO, armed in local cycle arm_cycle, and starts again stop_cycles later at
// another phase. Plane A stays forced, so nothing of that cell may be
// delivered, and no header may be checked from beats that never arrived.
task automatic cut_clock(input int arm_cycle, input int beats, input int stop_cycles, input realtime phase);
    logic [31:0] first;
    logic [31:0] status;
    wait_cycle(arm_cycle);
    write_register(REG_PLANE_A_ERRORS, 32'h0);
    u_loop_a.cut_port = 1;
    u_loop_a.cut_beats = beats;
    u_loop_a.cut_armed = 1;
    while (!u_loop_a.stopped)
        tick();
    first = u_loop_a.cut_first_beat[31:0];
    if (u_sink2.port_of(first) != 1)
        fail($sformatf("the cut cell starts with word 0x%08x, not a word of port 1", first));
    cut_first_word = u_sink2.number_of(first);
    cut_port_words = 0;
    wait_cycles(stop_cycles);
    u_loop_a.phase_ns = phase;
    u_loop_a.stopped = 0;

    wait_locked(0, 6);
    wait_frames(2, 300);
    $display("%t rx_clk_a stopped after beat %0d of the port 1 cell from word %0d, %0d cycles at %.2f ns: %0d of its words delivered",
             $realtime, beats - 1, cut_first_word, stop_cycles, phase, cut_port_words);
    if (cut_port_words != 0)
        fail($sformatf("%0d words of the port 1 cell from word %0d were delivered, although rx_clk_a stopped after its beat %0d",
                       cut_port_words, cut_first_word, beats - 1));
    read_register(REG_PLANE_A_ERRORS, status);
    if (status != 0)
        fail($sformatf("plane A counted %0d header and %0d parity errors across the stop after beat %0d of the cell from word %0d",
                       status[15:0], status[31:16], beats - 1, cut_first_word));
    read_expect(REG_PLANE_A_STATUS, 32'h3_0000, 32'h3_0000);
endtask

task automatic run_cut_beat();
    set_plane(0, 20, 1.3);
    set_plane(1, 20, 1.3);
    bring_up("workload");
    wait_aligned(6);
    forty_slot_calendars();
    load_and_check_owners(0, 0);
    start_clients(1, 1);
    watch_cut_cell();
    write_register(REG_MON_CONTROL, 32'h1);
    wait_frames(2, 300);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);
    all_lossy(1);
    all_whole_cells(1);

    // the stop must come at phases below 6.1 ns, where each edge is
    // generated in the core cycle after the one that stopped the clock
    cut_clock(300, 3, 14, 4.4);
    cut_clock(650, 3, 47, 0.0);
    cut_clock(100, 3, 83, 5.6);
    cut_clock(900, 3, 114, 2.9);

    write_register(REG_MON_CONTROL, 32'h0);
    wait_frames(1, 300);
    all_lossy(0);
    all_whole_cells(0);
    read_expect(REG_MON_STATUS, 32'h18, 32'h1F);
    check_plane_errors_zero();
    stop_clients();
    wait_frames(3, 300);
    check_tails();
endtask
