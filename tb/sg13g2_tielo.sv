// Behavioural model of the kit's tie-low cell for RTL simulation.
`timescale 1ns / 1ps

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
