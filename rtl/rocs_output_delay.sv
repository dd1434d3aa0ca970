module rocs_output_delay (
    input  logic data_in,
    output logic data_out
);

    logic first_stage;
    logic second_stage;

    // three delay cells hold the data behind hout_clk at the host pins (about 0.8 ns at the
    // fast corner for hold, about 2.1 ns at the slow corner against the setup budget)
    (* keep *)
    sg13g2_dlygate4sd3_1 u_delay_0 (
        .A(data_in),
        .X(first_stage)
    );

    (* keep *)
    sg13g2_dlygate4sd3_1 u_delay_1 (
        .A(first_stage),
        .X(second_stage)
    );

    (* keep *)
    sg13g2_dlygate4sd3_1 u_delay_2 (
        .A(second_stage),
        .X(data_out)
    );

endmodule
