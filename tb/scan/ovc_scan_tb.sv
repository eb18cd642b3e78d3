// Scan shift testbench that passes a pseudo-random pattern through every chain of a netlist of ovc.
`timescale 1ns / 1ps

module ovc_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 256;               // compared bits after the longest chain fills
  localparam real PERIOD = 40.0;           // 25 MHz shift clock

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire fig_ready;
  wire shot_valid;
  wire [95:0] shot_data;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;

  // Both clocks run at the shift period with aligned edges, resets are held inactive and the functional inputs idle.
  ovc dut (
    .clk_core    (clk),
    .clk_axi     (clk),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
    .fig_valid   (1'b0),
    .fig_ready   (fig_ready),
    .fig_data    (128'b0),
    .shot_valid  (shot_valid),
    .shot_ready  (1'b0),
    .shot_data   (shot_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'b0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'b0),
    .axi_wstrb   (4'b0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'b0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  // PATTERN
  bit pattern [CHAINS][MAX_LENGTH + TAIL];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int errors = 0;
  int compared [CHAINS];
  int first_error [CHAINS];

  initial begin
    int seed;
    int cycles;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      flag = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), flag));
      invert[chain] = flag[0];
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (32'(seed) << 8) ^ 32'(chain + 1);
      compared[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + TAIL;

    // SHIFT
    // scan_in changes at the falling edge, and scan_out is sampled just before the rising edge, so the bit driven
    // for rising edge c appears at rising edge c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, %0d bits compared, %s", chain, length[chain], compared[chain],
               first_error[chain] < 0 ? "intact" : "BROKEN");
    if (errors != 0)
      $error("SCAN FAIL: %0d mismatches", errors);
    else
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
