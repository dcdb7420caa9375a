// CRC-8 (x^8 + x^2 + x + 1) over the eight header bits, first bit is bit 7
module header_code (
    input  wire [7:0] header_in,
    output wire [7:0] code
);

    wire [7:0] h = header_in;

    assign code[0] = h[7] ^ h[6] ^ h[0];
    assign code[1] = h[6] ^ h[1] ^ h[0];
    assign code[2] = h[6] ^ h[2] ^ h[1] ^ h[0];
    assign code[3] = h[7] ^ h[3] ^ h[2] ^ h[1];
    assign code[4] = h[4] ^ h[3] ^ h[2];
    assign code[5] = h[5] ^ h[4] ^ h[3];
    assign code[6] = h[6] ^ h[5] ^ h[4];
    assign code[7] = h[7] ^ h[6] ^ h[5];

endmodule
