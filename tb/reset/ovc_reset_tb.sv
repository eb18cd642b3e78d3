// Four-state reset testbench that checks the control outputs of ovc for unknown values after reset.
`timescale 1ns / 1ps

module ovc_reset_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam int RESET_AXI_CYCLES = 8;
  localparam int CHECK_FROM_AXI_CYCLE = 3;   // both domains are in reset from the second edge on
  localparam int IDLE_CYCLES = 400;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam logic [31:0] ID_VALUE = 32'h4F56_4330;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_rready = 1'b1;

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
  wire [15:0] scan_out;

  ovc dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .fig_valid   (1'b0),
    .fig_ready   (fig_ready),
    .fig_data    (128'b0),
    .shot_valid  (shot_valid),
    .shot_ready  (1'b1),
    .shot_data   (shot_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks are generated from time alone, so that their rising edges fall in the same time step as at the pins.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CORE_PERIOD) clk_axi = ~clk_axi;

  // UNKNOWN VALUE CHECK
  bit checking = 1'b0;
  string phase = "reset";
  int checked = 0;
  int errors = 0;

  task automatic report_unknown(string name, logic [31:0] value);
    errors++;
    if (errors <= 20)
      $display("%t %s: %s is %b", $realtime, phase, name, value);
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(fig_ready))
        report_unknown("fig_ready", 32'(fig_ready));
      if ($isunknown(shot_valid))
        report_unknown("shot_valid", 32'(shot_valid));
      if ($isunknown(axi_awready))
        report_unknown("axi_awready", 32'(axi_awready));
      if ($isunknown(axi_wready))
        report_unknown("axi_wready", 32'(axi_wready));
      if ($isunknown(axi_bvalid))
        report_unknown("axi_bvalid", 32'(axi_bvalid));
      if ($isunknown(axi_arready))
        report_unknown("axi_arready", 32'(axi_arready));
      if ($isunknown(axi_rvalid))
        report_unknown("axi_rvalid", 32'(axi_rvalid));
      if ($isunknown(irq))
        report_unknown("irq", 32'(irq));
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        report_unknown("axi_bresp", 32'(axi_bresp));
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp))
        report_unknown("axi_rresp", 32'(axi_rresp));
    end
  end

  // AXI ACCESSES
  // Inputs change and outputs are sampled at the falling edge of clk_axi. Every output is driven by a flop, so a
  // ready or valid seen there holds until the rising edge at which the transfer takes place.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge clk_axi);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk_axi);
      waited++;
    end
    @(negedge clk_axi);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk_axi);
      waited++;
    end
    data = axi_rdata;
    response = axi_rresp;
    if (waited >= HANDSHAKE_LIMIT) begin
      errors++;
      $display("%t read of 0x%04h: no response in %0d cycles", $realtime, address, HANDSHAKE_LIMIT);
    end
    @(negedge clk_axi);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge clk_axi);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    while ((axi_awvalid || axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
      bit address_taken;
      bit data_taken;
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_axi);
      waited++;
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
    end
    while (axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk_axi);
      waited++;
    end
    response = axi_bresp;
    if (waited >= HANDSHAKE_LIMIT) begin
      errors++;
      $display("%t write of 0x%04h: no response in %0d cycles", $realtime, address, HANDSHAKE_LIMIT);
    end
    @(negedge clk_axi);
  endtask

  // Register reads must return known data; a memory window returns whatever the macro holds, which starts unknown.
  task automatic read_register(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    $display("%t read 0x%04h: data 0x%08h, response %b", $realtime, address, data, response);
    if ($isunknown(data)) begin
      errors++;
      $display("%t read 0x%04h: unknown data", $realtime, address);
    end
    if (address == 16'h0000 && data !== ID_VALUE) begin
      errors++;
      $display("%t read 0x%04h: ID 0x%08h, expected 0x%08h", $realtime, address, data, ID_VALUE);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0] response;

    repeat (CHECK_FROM_AXI_CYCLE) @(posedge clk_axi);
    @(negedge clk_core);
    checking = 1'b1;
    repeat (RESET_AXI_CYCLES - CHECK_FROM_AXI_CYCLE) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);

    phase = "axi";
    read_register(16'h0000);
    read_register(16'h0014);
    read_register(16'h0004);
    read_register(16'h0008);
    read_register(16'h0030);
    axi_read(16'h2000, data, response);
    $display("%t read 0x2000: response %b", $realtime, response);
    axi_write(16'h002C, 32'h0000_0007, response);
    $display("%t write 0x002C: response %b", $realtime, response);
    read_register(16'h002C);
    axi_read(16'h0100, data, response);
    $display("%t read 0x0100: response %b", $realtime, response);

    phase = "after";
    repeat (32) @(posedge clk_core);
    checking = 1'b0;

    if (errors != 0)
      $error("RESET FAIL: %0d unknown values or failed accesses in %0d checked cycles", errors, checked);
    else
      $display("RESET PASS: %0d cycles checked, no unknown control output", checked);
    $finish;
  end

endmodule
