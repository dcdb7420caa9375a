// Client word format, included by the sources and the checkers

localparam logic [30:0] FIRST = 31'h1E37_79B1;
localparam logic [30:0] FIRST_INVERSE = 31'h0E8B_2F51;
localparam logic [30:0] SECOND = 31'h5BD1_E995;
localparam logic [30:0] SECOND_INVERSE = 31'h659B_19BD;

// A word holds its port and a 29-bit sequence number, scrambled by an
// invertible multiply, shift and multiply so that every bit toggles like
// real traffic. Bit 23 is a check bit. In marker-safe words it makes byte 2
// even, so bits 2, 6, 10 and 14 of every parity sideband are 0 and no data
// beat can pass for a frame marker.
function automatic logic [30:0] scramble(input int port, input int unsigned number);
    logic [30:0] value;
    value = {port[1:0], number[28:0]} * FIRST;
    value = value ^ (value >> 16);
    return value * SECOND;
endfunction

function automatic logic [30:0] unscramble(input logic [31:0] word);
    logic [30:0] value;
    value = {word[31:24], word[22:0]} * SECOND_INVERSE;
    value = value ^ (value >> 16);
    return value * FIRST_INVERSE;
endfunction

function automatic logic [31:0] encode(input int port, input int unsigned number, input bit marker_safe);
    logic [30:0] value;
    logic check;
    value = scramble(port, number);
    check = ^value[22:16] ^ (marker_safe ? 1'b0 : value[30]);
    return {value[30:23], check, value[22:0]};
endfunction

function automatic int port_of(input logic [31:0] word);
    logic [30:0] plain;
    plain = unscramble(word);
    return int'(plain[30:29]);
endfunction

function automatic int unsigned number_of(input logic [31:0] word);
    logic [30:0] plain;
    plain = unscramble(word);
    return {3'b000, plain[28:0]};
endfunction
