module rocs_decoder_divider (
    input  logic               clk,
    input  logic               unit_clk,
    input  logic               rst_n,
    input  logic               scan_enable,
    input  logic               start,
    input  logic signed [30:0] numerator,
    input  logic        [20:0] denominator,
    output logic               done,
    output logic        [9:0]  quotient
);

    // only ten quotient bits are formed and the result is not saturated. every
    // product term is a sum sample times a ratio of magnitude 512 or less, which
    // keeps the quotient within -512 to 511 and the first remainder below the divisor

    logic        [29:0] magnitude;
    logic        [20:0] remainder;
    logic        [9:0]  shift_bits;
    logic        [20:0] divisor;
    logic               negative;
    logic               zero_divisor;
    logic               active;
    logic        [3:0]  steps_left;
    logic        [21:0] trial_value;
    logic        [20:0] trial_difference;
    logic               trial_fits;

    assign magnitude = numerator[30] ? 30'(-numerator) : numerator[29:0];

    assign trial_value = {remainder, shift_bits[9]};
    assign trial_fits = (trial_value >= {1'b0, divisor});
    assign trial_difference = trial_value[20:0] - divisor;

    logic step_clk;

    // this gate folds in the unit clock, which is open whenever a divide starts or runs
    rocs_clock_gate u_step_clock_gate (
        .clk(clk),
        .enable(start || active || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '0;
            shift_bits <= '0;
            divisor <= '0;
            negative <= 1'b0;
            zero_divisor <= 1'b0;
            steps_left <= '0;
        end else if (start) begin
            remainder <= {1'b0, magnitude[29:10]};
            shift_bits <= magnitude[9:0];
            divisor <= denominator;
            negative <= numerator[30];
            zero_divisor <= (denominator == '0);
            steps_left <= 4'd10;
        end else begin
            if (trial_fits) begin
                remainder <= trial_difference;
            end else begin
                remainder <= trial_value[20:0];
            end
            shift_bits <= {shift_bits[8:0], trial_fits};
            steps_left <= steps_left - 4'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            done <= 1'b0;
        end else if (active) begin
            if (steps_left == 4'd1) begin
                active <= 1'b0;
                done <= 1'b1;
            end
        end else begin
            done <= 1'b0;
        end
    end

    always_comb begin
        if (zero_divisor) begin
            quotient = '0;
        end else if (negative) begin
            quotient = -shift_bits;
        end else begin
            quotient = shift_bits;
        end
    end

endmodule
