module rocs_scan_enable (
    input  logic test_mode,
    input  logic scan_data,
    output logic scan_en
);

    // kept as one cell because the flow finds the scan enable net on its output
    (* keep *)
    sg13g2_and2_1 u_cell (
        .A(test_mode),
        .B(scan_data),
        .X(scan_en)
    );

endmodule
