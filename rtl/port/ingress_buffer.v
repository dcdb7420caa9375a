// Ingress FIFO of 256 words between the line port and the cell builder. Client
// words are written into the ingress SRAM at line rate and read on the core side
// one per request. The pointers count words and cross in Gray code. A word that
// meets a full FIFO is dropped, and each drop toggles a flag that the core side counts.
module ingress_buffer (
    input  wire        line_clk,
    input  wire        rst_line_n,
    input  wire        line_run,
    input  wire [31:0] line_in_data,
    input  wire        line_in_valid,
    input  wire        core_clk,
    input  wire        rst_core_n,
    input  wire        core_run,
    input  wire        word_request,
    output wire        word_available,
    output reg  [31:0] word_data,
    output reg         word_dropped,
    output reg  [8:0]  level
);

    wire [8:0]  write_gray;
    wire [8:0]  read_gray;

    // Line side

    reg  [31:0] in_data;
    reg         in_valid;
    wire [8:0]  write_pointer;
    wire [8:0]  read_pointer_line;
    reg         ram_write_enable;
    reg  [7:0]  ram_write_address;
    reg  [31:0] ram_write_data;
    reg         overflow_toggle;

    always @(posedge line_clk) begin
        in_data <= line_in_data;
    end

    always @(posedge line_clk or negedge rst_line_n) begin
        if (!rst_line_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= line_in_valid;
        end
    end

    // After a line reset alone the line side writes before the core side has
    // cleared its read pointer, so the copy here may pass through a mixed Gray
    // value. We ignore it until the write pointer first reaches 256. Both sides
    // restart from 0, so the FIFO cannot be full before then.
    reg lapped;

    always @(posedge line_clk or negedge rst_line_n) begin
        if (!rst_line_n) begin
            lapped <= 1'b0;
        end else if (!line_run) begin
            lapped <= 1'b0;
        end else if (write_pointer[8]) begin
            lapped <= 1'b1;
        end
    end

    wire pointers_meet = (write_pointer[8] != read_pointer_line[8]) & (write_pointer[7:0] == read_pointer_line[7:0]);
    wire full = (lapped | write_pointer[8]) & pointers_meet;
    wire accept = line_run & in_valid & ~full;
    wire drop = line_run & in_valid & full;

    gray_pointer u_write_pointer (
        .clk       (line_clk),
        .reset_n   (rst_line_n),
        .clear     (~line_run),
        .increment (accept),
        .binary    (write_pointer),
        .gray      (write_gray)
    );

    pointer_sync u_read_pointer_sync (
        .clk     (line_clk),
        .reset_n (rst_line_n),
        .gray_in (read_gray),
        .binary  (read_pointer_line)
    );

    always @(posedge line_clk or negedge rst_line_n) begin
        if (!rst_line_n) begin
            ram_write_enable <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            ram_write_enable <= accept;
            overflow_toggle <= overflow_toggle ^ drop;
        end
    end

    always @(posedge line_clk) begin
        ram_write_address <= write_pointer[7:0];
        ram_write_data <= in_data;
    end

    // Core side

    wire [8:0]  read_pointer;
    wire [8:0]  write_pointer_core;
    reg         ram_read_enable;
    reg  [7:0]  ram_read_address;
    wire [31:0] ram_read_data;
    wire        overflow_seen;
    reg         overflow_delayed;
    reg         overflow_previous;

    pointer_sync u_write_pointer_sync (
        .clk     (core_clk),
        .reset_n (rst_core_n),
        .gray_in (write_gray),
        .binary  (write_pointer_core)
    );

    assign word_available = read_pointer != write_pointer_core;

    gray_pointer u_read_pointer (
        .clk       (core_clk),
        .reset_n   (rst_core_n),
        .clear     (~core_run),
        .increment (word_request),
        .binary    (read_pointer),
        .gray      (read_gray)
    );

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ram_read_enable <= 1'b0;
        end else begin
            ram_read_enable <= word_request;
        end
    end

    always @(posedge core_clk) begin
        ram_read_address <= read_pointer[7:0];
        word_data <= ram_read_data;
    end

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            level <= 9'd0;
        end else if (!core_run) begin
            level <= 9'd0;
        end else begin
            level <= write_pointer_core - read_pointer;
        end
    end

    // Drop count toward the core
    sync_2ff u_overflow_sync (
        .clk     (core_clk),
        .reset_n (rst_core_n),
        .d       (overflow_toggle),
        .q       (overflow_seen)
    );

    // The toggle goes through one register more than the run flag, so a
    // toggle cleared by a line reset arrives after the run flag has dropped
    // and is not counted.
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            overflow_delayed <= 1'b0;
            overflow_previous <= 1'b0;
            word_dropped <= 1'b0;
        end else begin
            overflow_delayed <= overflow_seen;
            overflow_previous <= overflow_delayed;
            word_dropped <= core_run & (overflow_delayed ^ overflow_previous);
        end
    end

    sram_2p_256x32 u_ingress_ram (
        .write_clk     (line_clk),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_clk      (core_clk),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

endmodule
