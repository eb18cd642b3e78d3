// Scan capture testbench that pulses each reset pin between two shifts and checks every flop of a netlist of ovc.
`timescale 1ns / 1ps

module ovc_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;           // 25 MHz tester clock
  localparam real PULSE = 20.0;            // reset pin low in capture
  localparam int REPORTED = 10;            // mismatches printed

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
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

  // The tester drives one clock on both clock pins, test_mode stays high and the functional inputs idle.
  ovc dut (
    .clk_core    (clk),
    .clk_axi     (clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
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
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN DESCRIPTION
  // Position 0 is next to scan_in. A flop's inversion is that of the path from scan_in to its scan input, and
  // after a pulse it holds its value (h) or reads the given value.
  int length [CHAINS];
  bit chain_invert [CHAINS];
  bit flop_invert [CHAINS][MAX_LENGTH];
  byte after_core [CHAINS][MAX_LENGTH];
  byte after_axi [CHAINS][MAX_LENGTH];
  string flop_name [CHAINS][MAX_LENGTH];
  int longest;

  task automatic read_expectations(string path);
    int file;
    int flops;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("CAPTURE FAIL: cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    flops = 0;
    while (!$feof(file)) begin
      int chain;
      int position;
      int inversion;
      string core;
      string axi;
      string name;
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %d %d %s %s %s", chain, position, inversion, core, axi, name) != 6 ||
          chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_LENGTH) begin
        $error("CAPTURE FAIL: unreadable line in %s: %s", path, line);
        $finish;
      end
      if (core == "-") begin
        length[chain] = position;
        chain_invert[chain] = inversion[0];
      end else if ((core != "h" && core != "0" && core != "1") || (axi != "h" && axi != "0" && axi != "1")) begin
        $error("CAPTURE FAIL: unknown value in %s: %s", path, line);
        $finish;
      end else begin
        flop_invert[chain][position] = inversion[0];
        after_core[chain][position] = core[0];
        after_axi[chain][position] = axi[0];
        flop_name[chain][position] = name;
        flops++;
      end
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $error("CAPTURE FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    $display("%0d flops on %0d chains, the longest %0d", flops, CHAINS, longest);
  endtask

  // PATTERN
  logic [31:0] state [CHAINS];
  bit driven [CHAINS][MAX_LENGTH];
  bit previous [CHAINS][MAX_LENGTH];
  bit loaded [CHAINS][MAX_LENGTH];
  bit expected [CHAINS][MAX_LENGTH];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // Each cycle drives scan_in with the clock low and samples scan_out 1 ns before the rising edge. The clock
  // stops low after the last cycle. A complemented shift loads the complement of the previous pattern, so that
  // each flop is captured once holding 0 and once holding 1.
  int errors = 0;
  int compared = 0;
  string capture_name = "";

  task automatic shift(bit check, bit complement);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < longest; cycle++)
        previous[chain][cycle] = driven[chain][cycle];
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (complement) begin
          driven[chain][cycle] = ~previous[chain][cycle];
        end else begin
          state[chain] = next_state(state[chain]);
          driven[chain][cycle] = state[chain][31];
        end
        scan_in[chain] = driven[chain][cycle];
      end
      #(PERIOD / 2 - 1.0);
      if (check) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < length[chain]) begin
            int position;
            logic want;
            position = length[chain] - 1 - cycle;
            want = expected[chain][position] ^ flop_invert[chain][position] ^ chain_invert[chain];
            compared++;
            if (scan_out[chain] !== want) begin
              errors++;
              if (errors <= REPORTED)
                $display("mismatch after %s: chain %0d position %0d %s: got %b, expected %b", capture_name, chain,
                         position, flop_name[chain][position], scan_out[chain], want);
            end
          end
        end
      end
      #1.0 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++)
        loaded[chain][position] = driven[chain][longest - 1 - position] ^ flop_invert[chain][position];
  endtask

  // CAPTURE
  // With the clocks held low, scan_en falls, the reset pin pulses low and scan_en rises again before the next
  // shift. The flops see no clock edge.
  int cleared_total = 0;
  int held_total = 0;

  task automatic capture(bit axi, string name);
    int cleared;
    int held;
    capture_name = name;
    #(PERIOD) scan_en = 1'b0;
    #(PERIOD);
    if (axi)
      rst_axi_n = 1'b0;
    else
      rst_core_n = 1'b0;
    #(PULSE);
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    #(PERIOD) scan_en = 1'b1;
    #(PERIOD);
    cleared = 0;
    held = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        byte after;
        after = axi ? after_axi[chain][position] : after_core[chain][position];
        if (after == "h") begin
          expected[chain][position] = loaded[chain][position];
          held++;
        end else begin
          expected[chain][position] = (after == "1");
          cleared++;
        end
      end
    end
    cleared_total += cleared;
    held_total += held;
    $display("%s: %0d flops cleared, %0d held", name, cleared, held);
  endtask

  initial begin
    int seed;
    string path;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("expect=%s", path)) begin
      $error("CAPTURE FAIL: no +expect file");
      $finish;
    end
    read_expectations(path);
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h85EB_CA6B ^ (32'(seed) << 8) ^ 32'(chain + 1);

    // SEQUENCE
    shift(1'b0, 1'b0);
    capture(1'b0, "rst_core_n pulse on a pattern");
    shift(1'b1, 1'b1);
    capture(1'b0, "rst_core_n pulse on its complement");
    shift(1'b1, 1'b0);
    capture(1'b1, "rst_axi_n pulse on a pattern");
    shift(1'b1, 1'b1);
    capture(1'b1, "rst_axi_n pulse on its complement");
    shift(1'b1, 1'b0);

    // RESULT
    if (errors != 0 || compared != cleared_total + held_total)
      $error("CAPTURE FAIL: %0d mismatches in %0d compared flop values (%0d expected)", errors, compared,
             cleared_total + held_total);
    else
      $display("CAPTURE PASS: 4 captures, %0d cleared, %0d held, %0d compared", cleared_total, held_total, compared);
    $finish;
  end

endmodule
