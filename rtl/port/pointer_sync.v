// Gray pointer from the other clock domain, synchronized and decoded to binary
module pointer_sync (
    input  wire       clk,
    input  wire       reset_n,
    input  wire [8:0] gray_in,
    output reg  [8:0] binary
);

    wire [8:0] gray_seen;
    wire [8:0] decoded;

    sync_2ff #(
        .WIDTH (9)
    ) u_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (gray_in),
        .q       (gray_seen)
    );

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_decode
            assign decoded[i] = ^gray_seen[8:i];
        end
    endgenerate

    // The extra register also delays the pointer behind the peer's reset
    // flag, so a pointer that jumps on a reset is never used.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            binary <= 9'd0;
        end else begin
            binary <= decoded;
        end
    end

endmodule
