// Behavioural model of the kit's tie-high cell for RTL simulation.
`timescale 1ns / 1ps

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule
