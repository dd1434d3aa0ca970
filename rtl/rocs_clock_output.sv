module rocs_clock_output (
    input  logic clk_in,
    output logic clk_out
);

    // the flow moves this input onto the clock leaf of the host output registers, so the
    // forwarded clock and the data leave from the same branch
    (* keep *)
    sg13g2_buf_4 u_cell (
        .A(clk_in),
        .X(clk_out)
    );

endmodule
