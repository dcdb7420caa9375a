// Reset synchronizer: asserted at once, released after two clock edges
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire scan_mode,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test the reset pin drives the domain directly, so the tester controls it
    assign reset_out_n = scan_mode ? reset_in_n : stage2;

endmodule
