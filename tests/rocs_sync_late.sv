module rocs_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic first_stage;
    logic second_stage;
    logic late;
    logic held;
    string late_name;

    // the instance that +late_sync names lets its first stage keep the old value for one edge after
    // each change of d, as a metastable first stage may resolve
    initial begin
        late = 1'b0;
        if ($value$plusargs("late_sync=%s", late_name))
            late = late_name == $sformatf("%m");
        if (late)
            $display("late synchronizer %m");
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
            held <= 1'b0;
        end else begin
            second_stage <= first_stage;
            if (late && d != first_stage && !held) begin
                held <= 1'b1;
            end else begin
                first_stage <= d;
                held <= 1'b0;
            end
        end
    end

    assign q = second_stage;

endmodule
