// Cuts the client stream into cells. Words from the ingress SRAM are loaded one per
// cycle into two 512-bit cell registers, each 32-bit word behind its own clock gate,
// and the registers fill and empty in turn. A grant sends the older full register as
// a header beat and three payload beats, or an idle cell when no register is full.
module cell_builder (
    input  wire         core_clk,
    input  wire         rst_core_n,
    input  wire         scan_en,
    input  wire         core_run,
    input  wire [1:0]   port_id,
    input  wire         cal_grant,
    input  wire         cal_page,
    input  wire         cal_marker,
    input  wire [2:0]   cal_slice,
    input  wire         word_available,
    output wire         word_request,
    input  wire [31:0]  word_data,
    output reg  [127:0] cell_tx_data,
    output reg  [15:0]  cell_tx_side,
    output reg          cell_sent
);

    // Grant input register

    reg       grant;
    reg       page;
    reg       marker;
    reg [2:0] slice;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            grant <= 1'b0;
            page <= 1'b0;
            marker <= 1'b0;
            slice <= 3'd0;
        end else begin
            grant <= cal_grant;
            page <= cal_page;
            marker <= cal_marker;
            slice <= cal_slice;
        end
    end

    // Fill order

    reg       fill_cell;
    reg [3:0] fill_word;
    reg [1:0] cell_full;
    reg       send_cell;
    reg       sending;
    reg       tx_cell;
    reg [1:0] tx_beat;

    wire fill_busy = cell_full[fill_cell] | (sending & (tx_cell == fill_cell));

    assign word_request = core_run & word_available & ~fill_busy;

    // Word load pipeline: SRAM read, SRAM output, word register
    reg        request_valid;
    reg [4:0]  request_index;
    reg        land_valid;
    reg [4:0]  land_index;
    reg [31:0] load_enable;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fill_cell <= 1'b0;
            fill_word <= 4'd0;
            request_valid <= 1'b0;
            request_index <= 5'd0;
            land_valid <= 1'b0;
            land_index <= 5'd0;
            load_enable <= 32'd0;
        end else if (!core_run) begin
            fill_cell <= 1'b0;
            fill_word <= 4'd0;
            request_valid <= 1'b0;
            land_valid <= 1'b0;
            load_enable <= 32'd0;
        end else begin
            if (word_request) begin
                fill_word <= fill_word + 4'd1;
                fill_cell <= fill_cell ^ (&fill_word);
            end
            request_valid <= word_request;
            request_index <= {fill_cell, fill_word};
            land_valid <= request_valid;
            land_index <= request_index;
            load_enable <= {31'd0, land_valid} << land_index;
        end
    end

    // Cell registers
    wire [1023:0] cell_words;

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_word
            wire       word_clock;
            reg [31:0] word;

            clock_gate u_word_gate (
                .clk         (core_clk),
                .enable      (load_enable[w]),
                .scan_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                word <= word_data;
            end

            assign cell_words[32 * w +: 32] = word;
        end
    endgenerate

    // Beat selection
    wire         occupied = cell_full[send_cell];
    wire         start_send = grant & occupied;
    wire         read_cell = grant ? send_cell : tx_cell;
    wire [1:0]   read_beat = grant ? 2'd0 : tx_beat;
    wire [127:0] beat_words = cell_words[{read_cell, read_beat, 7'd0} +: 128];
    wire [127:0] beat_data = (start_send | sending) ? beat_words : 128'd0;
    wire [15:0]  beat_parity;

    generate
        for (w = 0; w < 16; w = w + 1) begin : g_parity
            assign beat_parity[w] = ^beat_data[8 * w +: 8];
        end
    endgenerate

    // Header
    wire [7:0] header_byte = {occupied, marker, slice, port_id, page};
    wire [7:0] header_check;

    header_code u_header_code (
        .header_in (header_byte),
        .code      (header_check)
    );

    // Send sequence. Emptying the FIFO does not stop a cell already on its
    // way, because its header has left as occupied.
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            send_cell <= 1'b0;
            sending <= 1'b0;
            tx_cell <= 1'b0;
            tx_beat <= 2'd0;
            cell_sent <= 1'b0;
        end else begin
            if (start_send) begin
                sending <= 1'b1;
                tx_cell <= send_cell;
                tx_beat <= 2'd1;
            end else if (sending) begin
                sending <= tx_beat != 2'd3;
                tx_beat <= tx_beat + 2'd1;
            end
            if (!core_run) begin
                send_cell <= 1'b0;
            end else if (start_send) begin
                send_cell <= ~send_cell;
            end
            cell_sent <= start_send;
        end
    end

    // Full flags
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cell_full <= 2'b00;
        end else if (!core_run) begin
            cell_full <= 2'b00;
        end else begin
            cell_full[0] <= load_enable[15] | (cell_full[0] & ~(start_send & ~send_cell));
            cell_full[1] <= load_enable[31] | (cell_full[1] & ~(start_send & send_cell));
        end
    end

    // Output registers
    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cell_tx_data <= 128'd0;
            cell_tx_side <= 16'd0;
        end else begin
            cell_tx_data <= beat_data;
            if (grant) begin
                cell_tx_side <= {header_byte, header_check};
            end else begin
                cell_tx_side <= beat_parity;
            end
        end
    end

    // Latency check: the header leaves two cycles after cal_grant
    reg [1:0] check_grant;
    reg [1:0] check_marker;
    reg [1:0] check_page;
    wire [7:0] check_code;

    header_code u_check_code (
        .header_in (cell_tx_side[15:8]),
        .code      (check_code)
    );

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            check_grant <= 2'b00;
            check_marker <= 2'b00;
            check_page <= 2'b00;
        end else begin
            check_grant <= {check_grant[0], cal_grant};
            check_marker <= {check_marker[0], cal_marker};
            check_page <= {check_page[0], cal_page};
        end
    end

    always @(posedge core_clk) begin
        if (rst_core_n && check_grant[1]) begin
            assert (cell_tx_side[14] == check_marker[1]);
            assert (cell_tx_side[10:9] == port_id);
            assert (cell_tx_side[8] == check_page[1]);
            assert (cell_tx_side[7:0] == check_code);
        end
        if (rst_core_n && grant) begin
            assert (!sending);
        end
    end

endmodule
