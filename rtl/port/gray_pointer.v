// Binary word pointer of a dual-clock FIFO with its Gray copy for the other domain
module gray_pointer (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       clear,
    input  wire       increment,
    output reg  [8:0] binary,
    output reg  [8:0] gray
);

    // The Gray copy trails the binary pointer by one edge, so a word is
    // published in the same edge that the SRAM writes or reads it.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            binary <= 9'd0;
            gray <= 9'd0;
        end else begin
            if (clear) begin
                binary <= 9'd0;
            end else if (increment) begin
                binary <= binary + 9'd1;
            end
            gray <= binary ^ {1'b0, binary[8:1]};
        end
    end

endmodule
