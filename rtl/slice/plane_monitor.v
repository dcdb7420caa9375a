// Plane fail detection and the plane select for every partition
//
// The select is a level rule evaluated in cycle D-3 of every frame, so the new
// value reaches the partitions in cycle D-2 together with grid_read_start and all
// of them switch at the same read-side frame boundary.
module plane_monitor (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       frame_start,
    input  wire       read_boundary,
    input  wire       aligned_a,
    input  wire       aligned_b,
    input  wire       header_error_a,
    input  wire       header_error_b,
    input  wire [7:0] loss_frames,
    input  wire [3:0] err_window,
    input  wire [7:0] err_limit,
    input  wire       force_enable,
    input  wire       force_plane,
    input  wire       clear_fail_a,
    input  wire       clear_fail_b,
    output reg        selected_plane,
    output wire       fail_a,
    output wire       fail_b,
    output wire       event_fail_a,
    output wire       event_fail_b,
    output reg        event_switch
);

    plane_health u_health_a (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_start  (frame_start),
        .aligned      (aligned_a),
        .header_error (header_error_a),
        .loss_frames  (loss_frames),
        .err_window   (err_window),
        .err_limit    (err_limit),
        .clear_fail   (clear_fail_a),
        .failed       (fail_a),
        .event_fail   (event_fail_a)
    );

    plane_health u_health_b (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_start  (frame_start),
        .aligned      (aligned_b),
        .header_error (header_error_b),
        .loss_frames  (loss_frames),
        .err_window   (err_window),
        .err_limit    (err_limit),
        .clear_fail   (clear_fail_b),
        .failed       (fail_b),
        .event_fail   (event_fail_b)
    );

    // Switch rule
    wire usable_a = aligned_a & ~fail_a;
    wire usable_b = aligned_b & ~fail_b;
    wire selected_usable = selected_plane ? usable_b : usable_a;
    wire other_usable = selected_plane ? usable_a : usable_b;
    wire next_plane = force_enable ? force_plane : (selected_usable | ~other_usable) ? selected_plane : ~selected_plane;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            selected_plane <= 1'b0;
            event_switch <= 1'b0;
        end else begin
            event_switch <= read_boundary & (next_plane != selected_plane);
            if (read_boundary) begin
                selected_plane <= next_plane;
            end
        end
    end

endmodule
