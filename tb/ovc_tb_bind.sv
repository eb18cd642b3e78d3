// Checks and faults of the testbench that are bound into the design.
`timescale 1ns / 1ps

// STORE CHECKS
module ovc_store_checks #(
  parameter int ENTRIES = 14,
  parameter int INDEX_WIDTH = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   advance,
  input logic                   issue_job,
  input logic                   take_bypass,
  input logic [12:1]            valid,
  input logic [INDEX_WIDTH-1:0] read_index
);

  // The stored figure is loaded into stage 1 when a job issues from the store, and into stage 10 when stage 9
  // holds a job. The RTL has no scan multiplexers, so the gates that scan_en opens are left out.
  wire store_read = advance & ((issue_job & ~take_bypass) | valid[9]);

  store_read_in_range: assert property (@(posedge clk) disable iff (~rst_n)
    store_read |-> read_index < ENTRIES)
    else $error("store read index %0d outside the %0d entries", read_index, ENTRIES);

`ifdef OVC_TB_FAULT_STORE_INDEX
  // FAULT
  // The index is forced to ENTRIES from the first job that reaches stage 9 until that job moves on.
  initial begin
    @(negedge clk iff (rst_n === 1'b1 && valid[9] === 1'b1));
    force ovc_refracture.read_index = INDEX_WIDTH'(ENTRIES);
    $display("store read index forced to %0d at %0.1f ns", ENTRIES, $realtime);
    @(negedge clk iff valid[9] !== 1'b1);
    release ovc_refracture.read_index;
  end
`endif

endmodule

bind ovc_refracture ovc_store_checks #(
  .ENTRIES     (ENTRIES),
  .INDEX_WIDTH (INDEX_WIDTH)
) u_store_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .advance     (advance),
  .issue_job   (issue_job),
  .take_bypass (take_bypass),
  .valid       (valid),
  .read_index  (read_index)
);

// REVISION FAULT
// Metal revision 1 in place of 0, as a metal-only change would read, which the ID check of the axi run must find.
`ifdef OVC_TB_FAULT_METAL_REVISION
module ovc_revision_fault;

  initial
    force ovc_registers.metal_revision = 4'd1;

endmodule

bind ovc_registers ovc_revision_fault u_revision_fault ();
`endif
