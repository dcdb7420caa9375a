// Shifts a pseudo-random pattern through every scan chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain count, lengths and the DUT instance, written for each netlist
    `include "scan_chains.vh"

    reg scan_clk = 1'b0;
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] scan_in = '0;

    `include "scan_dut.vh"

    localparam integer MARGIN = 64;
    localparam integer PATTERN = LONGEST + MARGIN;
    localparam integer CYCLES = PATTERN + LONGEST + MARGIN;

    reg [CHAINS-1:0] stimulus [0:CYCLES-1];
    reg [CHAINS-1:0] response [0:CYCLES-1];

    always #20.0 scan_clk = ~scan_clk;

    // Pattern
    // Each chain gets its own 31-bit LFSR sequence for PATTERN bits, then zeros
    // until the last bit has left the longest chain.
    integer cycle;
    integer chain;
    reg [30:0] lfsr [0:CHAINS-1];
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 31'h1234_567 ^ (31'h0101_0101 * (chain + 1));
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                stimulus[cycle][chain] = cycle < PATTERN ? lfsr[chain][0] : 1'b0;
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
        end
    end

    // Shift
    // scan_in changes and scan_out is sampled at the falling edge, so the bit
    // applied before shift edge k+1 is expected back after edge k+1+length.
    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge scan_clk);
            response[cycle] = scan_out;
            scan_in = stimulus[cycle];
        end
        judge;
        $finish;
    end

    // Verdict
    integer length;
    integer lag;
    integer bit_index;
    integer errors;
    integer failed_chains;
    integer measured;

    function integer mismatches(input integer chain, input integer delay);
        integer index;
        begin
            mismatches = 0;
            for (index = 0; index < PATTERN; index = index + 1)
                if (index + delay >= CYCLES || response[index + delay][chain] !== stimulus[index][chain])
                    mismatches = mismatches + 1;
        end
    endfunction

    task judge;
        begin
            failed_chains = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_length(chain);
                errors = mismatches(chain, length);
                if (errors == 0) begin
                    $display("SCAN chain %0d: %0d flip-flops, %0d bits shifted through", chain, length, PATTERN);
                end else begin
                    failed_chains = failed_chains + 1;
                    measured = -1;
                    for (lag = 0; lag <= LONGEST + MARGIN && measured < 0; lag = lag + 1)
                        if (mismatches(chain, lag) == 0)
                            measured = lag;
                    for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1)
                        if (response[bit_index + length][chain] !== stimulus[bit_index][chain]) begin
                            $display("SCAN chain %0d: bit %0d came out as %b, %b was shifted in",
                                     chain, bit_index, response[bit_index + length][chain],
                                     stimulus[bit_index][chain]);
                            bit_index = PATTERN;
                        end
                    if (measured >= 0)
                        $display("SCAN chain %0d: FAIL, %0d flip-flops expected, the pattern comes out after %0d",
                                 chain, length, measured);
                    else
                        $display("SCAN chain %0d: FAIL, %0d flip-flops expected, %0d of %0d bits wrong, no delay matches",
                                 chain, length, errors, PATTERN);
                end
            end
            if (failed_chains)
                $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
            else
                $display("SCAN PASS: %0d chains", CHAINS);
        end
    endtask

endmodule
