// Ingress and egress calendars: two pages each in single-port SRAMs
//
// The four phases of a slot share out the SRAM accesses: plane A's egress lookup
// in phase 0, plane B's in phase 1, the ingress lookup for the next slot in phase 2
// and one host access in phase 3. The ingress entry read at the end of phase 2 is
// turned into a grant two edges later, after the spacing check. A page becomes
// valid only when the host writes all 256 entries in ascending order, and a host
// write to a page in use is refused.
module calendar (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire [9:0]  cycle,
    input  wire        running,
    input  wire        frame_start,
    input  wire        page_request,

    // Host access
    input  wire        host_request,
    input  wire        host_write,
    input  wire [1:0]  host_page,
    input  wire [7:0]  host_entry,
    input  wire [31:0] host_write_data,
    output reg  [31:0] host_read_data,
    output reg         host_ack,
    output reg         host_refused,

    // Page status
    output reg         active_page,
    output wire        swap_pending,
    output wire [3:0]  page_valid,
    output wire [3:0]  page_in_use,
    output reg         event_spacing,

    // Grants
    output reg  [3:0]  grant,
    output reg         grant_page,
    output reg         grant_marker,
    output reg         slot_strobe,

    // Egress lookups
    input  wire        lookup_a_request,
    input  wire [7:0]  lookup_a_slot,
    input  wire        lookup_b_request,
    input  wire [7:0]  lookup_b_slot,
    output reg         entry_a_write,
    output reg  [1:0]  entry_a_index,
    output reg  [15:0] entry_a_data,
    output reg         entry_b_write,
    output reg  [1:0]  entry_b_index,
    output reg  [15:0] entry_b_data,
    input  wire [1:0]  page_seen_a,
    input  wire [1:0]  page_seen_b
);

    localparam [1:0] PHASE_PLANE_A = 2'd0;
    localparam [1:0] PHASE_PLANE_B = 2'd1;
    localparam [1:0] PHASE_INGRESS = 2'd2;
    localparam [1:0] PHASE_HOST = 2'd3;

    // Commands are registered one cycle ahead of the phase they use
    wire [1:0] phase = cycle[1:0];
    wire [1:0] next_phase = phase + 2'd1;
    wire [7:0] slot = cycle[9:2];

    // SRAM command registers, shared because the four accesses of a slot never overlap
    reg  [3:0]  sram_enable;
    reg         sram_write;
    reg  [7:0]  sram_address;
    reg  [31:0] sram_write_data;
    reg  [3:0]  capture;
    wire [31:0] read_data [0:3];
    wire [31:0] read_q [0:3];

    // Pending host access
    reg        host_pending;
    reg        host_is_write;
    reg [1:0]  host_target;
    reg [7:0]  host_address;
    reg [31:0] host_data;
    reg [2:0]  host_pipe;
    reg        host_pipe_refused;

    // Lookup bookkeeping
    reg        lookup_live;
    reg        lookup_page;
    reg        plane_a_issued;
    reg [1:0]  plane_a_index;
    reg        plane_b_issued;
    reg [1:0]  plane_b_index;
    reg        fresh_page;
    reg [1:0]  seen_current;
    reg [1:0]  seen_previous;
    reg [2:0]  lookup_trace;

    // In use
    assign page_in_use[0] = page_valid[0] & ~active_page;
    assign page_in_use[1] = page_valid[1] & active_page;
    assign page_in_use[2] = page_valid[2] & (seen_current[0] | seen_previous[0]);
    assign page_in_use[3] = page_valid[3] & (seen_current[1] | seen_previous[1]);

    assign swap_pending = page_request ^ active_page;

    wire host_issue = (next_phase == PHASE_HOST) & host_pending;
    wire host_blocked = host_is_write & page_in_use[host_target];
    wire host_accepted_write = host_issue & host_is_write & ~host_blocked;

    // Grant decision in phase 0 of the granted slot
    wire        ingress_enable = lookup_page ? read_q[1][31] : read_q[0][31];
    wire [1:0]  ingress_port = lookup_page ? read_q[1][1:0] : read_q[0][1:0];
    wire        evaluate = running & (phase == 2'd0);
    wire        swap_now = frame_start & swap_pending & page_valid[{1'b0, page_request}];
    wire        held_off = swap_now | (fresh_page & ((slot == 8'd1) | (slot == 8'd2)));
    wire        requested = evaluate & lookup_live & ingress_enable & ~held_off;
    wire [3:0]  spaced;
    wire        granted = requested & spaced[ingress_port];

    // Pages: ingress 0, ingress 1, egress 0, egress 1
    sram_1p_256x32 u_ingress0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data[0])
    );

    sram_1p_256x32 u_ingress1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data[1])
    );

    sram_1p_256x32 u_egress0 (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data[2])
    );

    sram_1p_256x32 u_egress1 (
        .clk        (clk),
        .enable     (sram_enable[3]),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data[3])
    );

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_page
            reg [7:0] fill;
            reg       valid;

            assign page_valid[index] = valid;

            // Read capture, clocked only in the cycle after a read
            wire capture_clk;
            reg [31:0] read_hold;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (capture[index]),
                .scan_enable (scan_enable),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                read_hold <= read_data[index];
            end

            assign read_q[index] = read_hold;

            // Fill index: only an ascending run of all 256 entries validates the page
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    fill <= 8'd0;
                    valid <= 1'b0;
                end else if (host_accepted_write && host_target == index) begin
                    if (host_address == 8'd0) begin
                        fill <= 8'd1;
                        valid <= 1'b0;
                    end else if (fill != 8'd0 && host_address == fill) begin
                        fill <= fill + 8'd1;
                        valid <= (fill == 8'd255);
                    end else begin
                        fill <= 8'd0;
                        valid <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Spacing per port, in slots since the last grant (4 means 4 or more)
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_spacing
            reg [2:0] distance;

            assign spaced[index] = distance[2];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    distance <= 3'd4;
                end else if (evaluate) begin
                    if (granted && ingress_port == index) begin
                        distance <= 3'd1;
                    end else if (!distance[2]) begin
                        distance <= distance + 3'd1;
                    end
                end
            end
        end
    endgenerate

    // SRAM schedule
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sram_enable <= 4'b0000;
            sram_write <= 1'b0;
            sram_address <= 8'd0;
            capture <= 4'b0000;
            lookup_live <= 1'b0;
            lookup_page <= 1'b0;
            plane_a_issued <= 1'b0;
            plane_a_index <= 2'd0;
            plane_b_issued <= 1'b0;
            plane_b_index <= 2'd0;
        end else begin
            capture <= sram_enable & {4{~sram_write}};
            sram_enable <= 4'b0000;
            sram_write <= 1'b0;

            case (next_phase)
                PHASE_PLANE_A: begin
                    plane_a_issued <= lookup_a_request;
                    plane_a_index <= lookup_a_slot[1:0];
                    if (lookup_a_request) begin
                        sram_enable <= 4'b1100;
                        sram_address <= lookup_a_slot;
                    end
                end
                PHASE_PLANE_B: begin
                    plane_b_issued <= lookup_b_request;
                    plane_b_index <= lookup_b_slot[1:0];
                    if (lookup_b_request) begin
                        sram_enable <= 4'b1100;
                        sram_address <= lookup_b_slot;
                    end
                end
                PHASE_INGRESS: begin
                    lookup_live <= running & page_valid[{1'b0, active_page}];
                    lookup_page <= active_page;
                    sram_address <= slot + 8'd1;
                    if (running) begin
                        sram_enable <= {2'b00, active_page, ~active_page};
                    end
                end
                default: begin
                    if (host_issue && !host_blocked) begin
                        sram_enable <= 4'b0001 << host_target;
                        sram_write <= host_is_write;
                        sram_address <= host_address;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (host_accepted_write) begin
            sram_write_data <= host_data;
        end
    end

    // Egress entries to the planes: {page 1, page 0} x {enable, port, slice, destination}.
    // Plane A's read is captured at the end of phase 1 and plane B's at the end of phase 2.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_a_write <= 1'b0;
            entry_a_index <= 2'd0;
            entry_a_data <= 16'd0;
            entry_b_write <= 1'b0;
            entry_b_index <= 2'd0;
            entry_b_data <= 16'd0;
        end else begin
            entry_a_write <= (phase == 2'd2) & plane_a_issued;
            entry_b_write <= (phase == 2'd3) & plane_b_issued;
            if (phase == 2'd2) begin
                entry_a_index <= plane_a_index;
                entry_a_data <= {read_q[3][31], read_q[3][13:12], read_q[3][10:8], read_q[3][1:0],
                                 read_q[2][31], read_q[2][13:12], read_q[2][10:8], read_q[2][1:0]};
            end
            if (phase == 2'd3) begin
                entry_b_index <= plane_b_index;
                entry_b_data <= {read_q[3][31], read_q[3][13:12], read_q[3][10:8], read_q[3][1:0],
                                 read_q[2][31], read_q[2][13:12], read_q[2][10:8], read_q[2][1:0]};
            end
        end
    end

    // Host access: latched on request, issued in phase 2 for the phase 3 slot
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            host_pending <= 1'b0;
            host_is_write <= 1'b0;
            host_target <= 2'd0;
            host_address <= 8'd0;
            host_data <= 32'd0;
            host_pipe <= 3'b000;
            host_pipe_refused <= 1'b0;
            host_ack <= 1'b0;
            host_refused <= 1'b0;
            host_read_data <= 32'd0;
        end else begin
            if (host_request) begin
                host_pending <= 1'b1;
                host_is_write <= host_write;
                host_target <= host_page;
                host_address <= host_entry;
                host_data <= host_write_data;
            end else if (host_issue) begin
                host_pending <= 1'b0;
            end

            host_pipe <= {host_pipe[1:0], host_issue};
            if (host_issue) begin
                host_pipe_refused <= host_blocked;
            end

            // Read data sits in its capture register during the third cycle
            host_ack <= host_pipe[2];
            host_refused <= host_pipe[2] & host_pipe_refused;
            if (host_pipe[2] && !host_is_write) begin
                host_read_data <= read_q[host_target];
            end else begin
                host_read_data <= 32'd0;
            end
        end
    end

    // Grants and ingress page swap
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            grant <= 4'b0000;
            grant_page <= 1'b0;
            grant_marker <= 1'b0;
            slot_strobe <= 1'b0;
            event_spacing <= 1'b0;
            active_page <= 1'b0;
            fresh_page <= 1'b0;
        end else begin
            grant <= {4{granted}} & (4'b0001 << ingress_port);
            slot_strobe <= evaluate;
            event_spacing <= requested & ~spaced[ingress_port];
            // Slot 0 was looked up under the old page, but a swap puts the whole frame under the new one
            if (evaluate) begin
                grant_page <= swap_now ? page_request : lookup_page;
                grant_marker <= (slot == 8'd0);
            end

            // Slots 0 to 2 of a new page stay idle, so a port keeps 4 slots of spacing
            if (frame_start) begin
                fresh_page <= swap_now;
                if (swap_now) begin
                    active_page <= page_request;
                end
            end
        end
    end

    // Egress pages seen in this and the previous frame
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            seen_current <= 2'b00;
            seen_previous <= 2'b00;
        end else if (frame_start) begin
            seen_previous <= seen_current;
            seen_current <= page_seen_a | page_seen_b;
        end else begin
            seen_current <= seen_current | page_seen_a | page_seen_b;
        end
    end

    // Grant latency check: read edge to grant register is two edges
    always @(posedge clk) begin
        lookup_trace <= {lookup_trace[1:0], (sram_enable[1:0] != 2'b00) & (phase == PHASE_INGRESS)};
        if (reset_n && grant != 4'b0000) begin
            assert (lookup_trace[2] && phase == 2'd1);
        end
    end

endmodule
