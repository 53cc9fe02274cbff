// Scan enable qualified by test mode, as a kit cell.
module scan_gate (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_enable
);

  // The flow finds this cell by name and hangs every scan enable pin it inserts on its output.
  sg13g2_and2_2 u_cell (
    .A (scan_en),
    .B (test_mode),
    .X (scan_enable)
  );

endmodule
