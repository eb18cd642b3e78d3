// AXI4-Lite slave that hands one transaction at a time to the register block.
module ovc_axi_port (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         axi_awvalid,
  output        axi_awready,
  input  [15:0] axi_awaddr,
  input         axi_wvalid,
  output        axi_wready,
  input  [31:0] axi_wdata,
  input   [3:0] axi_wstrb,
  output        axi_bvalid,
  input         axi_bready,
  output  [1:0] axi_bresp,
  input         axi_arvalid,
  output        axi_arready,
  input  [15:0] axi_araddr,
  output        axi_rvalid,
  input         axi_rready,
  output [31:0] axi_rdata,
  output  [1:0] axi_rresp,
  output        command_valid,     // one-cycle pulse, high at the edge of the handshake
  output        command_write,
  output [13:0] command_address,   // word address, held until the response is taken
  output [31:0] command_wdata,
  output  [3:0] command_wstrb,
  input         command_done,      // one-cycle pulse
  input   [1:0] command_response,  // held until the next command
  input  [31:0] command_rdata      // held until the next command
);

  // ARBITRATION
  // A write is started only with both its address and its data waiting, and it wins over a read
  // waiting at the same edge. The ready pulses follow in the next cycle, and the handshake takes place
  // at the edge that ends it. The command is carried out only at that edge and only if its valids are
  // still high there; a master in reset drops them before the handshake, and the port is then free
  // again with nothing carried out and no response.

  reg busy;
  reg write_ready;                 // drives both axi_awready and axi_wready
  reg read_ready;
  reg command_pulse;
  reg b_valid;
  reg r_valid;
  reg write_flag;                  // the command is a write

  wire start_write = !busy && axi_awvalid && axi_wvalid;
  wire start_read = !busy && !start_write && axi_arvalid;
  wire start = start_write || start_read;
  wire response_taken = (b_valid && axi_bready) || (r_valid && axi_rready);
  wire handshake = write_flag ? (axi_awvalid && axi_wvalid) : axi_arvalid;
  wire withdrawn = command_pulse && !handshake;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      command_pulse <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (response_taken || withdrawn)
        busy <= 1'b0;
      write_ready <= start_write;
      read_ready <= start_read;
      command_pulse <= start;
    end
  end

  // COMMAND
  // Clock gates are also open during reset, so that gated banks take their reset value at a clock
  // edge too: a simulation that starts with the reset already low sees no falling edge on it.

  wire command_clk;

  ovc_clock_gate u_command_gate (.clk(clk), .enable(start || !rst_n), .test_enable(scan_en), .gated_clk(command_clk));

  reg [13:0] address;
  reg [31:0] wdata;
  reg  [3:0] wstrb;

  always @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flag <= 1'b0;
      address <= 14'd0;
      wdata <= 32'd0;
      wstrb <= 4'd0;
    end else begin
      write_flag <= start_write;
      address <= start_write ? axi_awaddr[15:2] : axi_araddr[15:2];
      wdata <= axi_wdata;
      wstrb <= axi_wstrb;
    end
  end

  // RESPONSE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (command_done && write_flag)
        b_valid <= 1'b1;
      else if (axi_bready)
        b_valid <= 1'b0;
      if (command_done && !write_flag)
        r_valid <= 1'b1;
      else if (axi_rready)
        r_valid <= 1'b0;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;
  assign axi_bvalid = b_valid;
  assign axi_bresp = command_response;
  assign axi_rvalid = r_valid;
  assign axi_rresp = command_response;
  assign axi_rdata = command_rdata;

  assign command_valid = command_pulse && handshake;
  assign command_write = write_flag;
  assign command_address = address;
  assign command_wdata = wdata;
  assign command_wstrb = wstrb;

endmodule
