// Start of one clock domain after its reset, and whether both FIFO sides may run
module domain_start #(
    parameter HOLD = 1
) (
    input  wire clk,
    input  wire reset_n,
    input  wire peer_sync_reset_n,
    input  wire scan_mode,
    input  wire peer_started,
    output reg  started,
    output wire peer_seen,
    output wire run
);

    // Start HOLD edges after the reset ends
    reg [3:0] hold_count;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_count <= 4'd0;
            started <= 1'b0;
        end else begin
            if (!started) begin
                hold_count <= hold_count + 4'd1;
            end
            started <= started | (hold_count == HOLD - 1);
        end
    end

    sync_2ff u_peer_sync (
        .clk     (clk),
        .reset_n (peer_sync_reset_n),
        .d       (peer_started),
        .q       (peer_seen)
    );

    // The synchronizers are not scanned, so in test the peer flag is
    // ignored to keep the logic behind it controllable.
    assign run = started & (peer_seen | scan_mode);

endmodule
