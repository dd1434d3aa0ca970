module rocs_reset_delay (
    input  logic clk,
    input  logic reset_n,
    input  logic hold,
    input  logic test_mode,
    output logic stop_n_out,
    output logic reset_n_out
);

    logic request_n;
    logic first_stage;
    logic second_stage;
    logic request_seen_n;
    logic [15:2] history;

    assign request_n = reset_n & ~hold;

    // These flops have no reset because they generate one. They sample the request level, so they
    // settle within 17 edges of a held reset from any start. A request shorter than 16 cycles is
    // not passed on.
    always_ff @(posedge clk) begin
        first_stage <= request_n;
        second_stage <= first_stage | request_seen_n | (|history);
    end

    // assertion delay
    // The history takes the request through a synchronizer of its own. Sampled by a plain flop
    // beside first_stage, synthesis merges the two, and first_stage then feeds a second load.
    rocs_sync u_history_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(request_n),
        .q(request_seen_n)
    );

    always_ff @(posedge clk) begin
        history <= {history[14:2], request_seen_n};
    end

    // stop, one edge ahead of the reset
    assign stop_n_out = test_mode | request_seen_n | (|history[14:2]);

    // test mode bypass, so that scan shift through the stages resets nothing
    assign reset_n_out = test_mode ? reset_n : second_stage;

endmodule
