// Fail state of one plane: alignment-loss timer and header errors in a sliding window
//
// At each local frame boundary the loss counter counts an unaligned plane and
// restarts on an aligned one (it saturates at 255, so LOSS_FRAMES = 255 never fails), and the frame's header errors are shifted into an
// eight-frame history. The newest err_window frames are summed over the next three
// cycles, and either limit sets the fail latch, which only the host clears.
module plane_health (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       frame_start,
    input  wire       aligned,
    input  wire       header_error,
    input  wire [7:0] loss_frames,
    input  wire [3:0] err_window,
    input  wire [7:0] err_limit,
    input  wire       clear_fail,
    output reg        failed,
    output reg        event_fail
);

    reg [7:0]  loss_count;
    reg [7:0]  frame_errors;
    reg [63:0] history;
    reg [2:0]  evaluate;
    reg [35:0] pair_sum;
    reg [19:0] quad_sum;

    // Window length, 0 taken as 1 and anything above 8 as 8
    wire [3:0] window = (err_window == 4'd0) ? 4'd1 : (err_window > 4'd8) ? 4'd8 : err_window;

    wire [63:0] windowed;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_window
            assign windowed[8*index +: 8] = (index < window) ? history[8*index +: 8] : 8'd0;
        end
    endgenerate

    wire [10:0] window_sum = {1'b0, quad_sum[9:0]} + {1'b0, quad_sum[19:10]};
    wire        loss_fail = (loss_count > loss_frames);
    wire        error_fail = (err_limit != 8'd0) & (window_sum >= {3'b000, err_limit});
    wire        fail_now = evaluate[2] & (loss_fail | error_fail);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loss_count <= 8'd0;
            frame_errors <= 8'd0;
            history <= 64'd0;
            evaluate <= 3'b000;
            pair_sum <= 36'd0;
            quad_sum <= 20'd0;
            failed <= 1'b0;
            event_fail <= 1'b0;
        end else begin
            evaluate <= {evaluate[1:0], frame_start};
            event_fail <= fail_now & ~failed;

            // A clear empties the history, but a fail found in the same cycle still stands
            if (clear_fail) begin
                loss_count <= 8'd0;
                frame_errors <= 8'd0;
                history <= 64'd0;
                pair_sum <= 36'd0;
                quad_sum <= 20'd0;
                failed <= fail_now;
            end else begin
                if (frame_start) begin
                    history <= {history[55:0], frame_errors};
                    frame_errors <= {7'd0, header_error};
                    if (aligned) begin
                        loss_count <= 8'd0;
                    end else if (loss_count != 8'hFF) begin
                        loss_count <= loss_count + 8'd1;
                    end
                end else if (header_error && frame_errors != 8'hFF) begin
                    frame_errors <= frame_errors + 8'd1;
                end

                if (evaluate[0]) begin
                    pair_sum <= {{1'b0, windowed[63:56]} + {1'b0, windowed[55:48]},
                                 {1'b0, windowed[47:40]} + {1'b0, windowed[39:32]},
                                 {1'b0, windowed[31:24]} + {1'b0, windowed[23:16]},
                                 {1'b0, windowed[15:8]} + {1'b0, windowed[7:0]}};
                end

                if (evaluate[1]) begin
                    quad_sum <= {{1'b0, pair_sum[35:27]} + {1'b0, pair_sum[26:18]},
                                 {1'b0, pair_sum[17:9]} + {1'b0, pair_sum[8:0]}};
                end

                if (fail_now) begin
                    failed <= 1'b1;
                end
            end
        end
    end

endmodule
