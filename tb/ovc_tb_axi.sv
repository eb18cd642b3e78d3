// AXI4-Lite master of the ovc testbench, one transaction at a time.
`timescale 1ns / 1ps

module ovc_tb_axi (
  input  logic        clk_axi,
  input  logic        clk_core,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT_CYCLES = 400;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE_READ = 3;

  int unsigned errors = 0;
  string first_error = "";
  int unsigned writes_issued = 0;
  int unsigned reads_issued = 0;
  int unsigned writes_answered = 0;
  int unsigned reads_answered = 0;
  bit ready_random = 1'b0;

  // REQUEST
  bit request_busy = 1'b0;
  int request_kind = 0;
  logic [15:0] request_address = 16'd0;
  logic [15:0] request_read_address = 16'd0;
  logic [31:0] request_data = 32'd0;
  logic [3:0] request_strobe = 4'hF;
  int request_address_delay = 0;
  int request_data_delay = 0;
  bit request_check = 1'b0;
  logic [1:0] request_expected_response = 2'd0;
  bit request_check_data = 1'b0;
  logic [31:0] request_expected_data = 32'd0;
  logic [31:0] request_mask = 32'd0;

  // RESULT
  bit result_answered = 1'b0;
  bit result_read_answered = 1'b0;
  logic [1:0] result_response = 2'd0;
  logic [1:0] result_read_response = 2'd0;
  logic [31:0] result_data = 32'd0;

  logic [31:0] held_rdata = 32'd0;
  logic [1:0] held_rresp = 2'd0;
  logic [1:0] held_bresp = 2'd0;
  bit rvalid_stalled = 1'b0;
  bit bvalid_stalled = 1'b0;

  initial begin
    awvalid = 1'b0;
    awaddr = 16'd0;
    wvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = 16'd0;
    rready = 1'b1;
  end

  task automatic report(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("BENCH FAIL axi: %s at %0.1f ns", message, $realtime);
    $error("axi: %s", message);
  endtask

  // PORT RESET
  // The two-flop synchronizer of rst_n is modelled from a start state of ones, the latest
  // that the first reset can act. Until then the port's outputs hold their start state.
  logic [1:0] reset_stage = 2'b11;
  bit reset_acted = 1'b0;
  bit port_in_reset = 1'b0;

  // RESPONSE CHANNEL RULES
  always @(posedge clk_axi) begin
    if (reset_acted) begin
      if (rvalid_stalled && (!rvalid || rdata !== held_rdata || rresp !== held_rresp))
        report("read data changed or dropped before it was taken");
      if (bvalid_stalled && (!bvalid || bresp !== held_bresp))
        report("write response changed or dropped before it was taken");
      rvalid_stalled = rvalid && !rready;
      bvalid_stalled = bvalid && !bready;
      held_rdata = rdata;
      held_rresp = rresp;
      held_bresp = bresp;
      if (rvalid && rready)
        reads_answered++;
      if (bvalid && bready)
        writes_answered++;
      if (reads_answered > reads_issued)
        report("read response without a read");
      if (writes_answered > writes_issued)
        report("write response without a write");
    end

    // A reset that acts here clears the port, so a response still owed or held is dropped.
    // Requests offered later, while the port is still in reset, are owed their answers.
    reset_stage = {reset_stage[0], rst_n};
    if (reset_stage[1] == 1'b0 && !port_in_reset) begin
      reset_acted = 1'b1;
      rvalid_stalled = 1'b0;
      bvalid_stalled = 1'b0;
      reads_issued = reads_answered;
      writes_issued = writes_answered;
    end
    port_in_reset = (reset_stage[1] == 1'b0);
  end

  // Inputs change at the falling edge of clk_core, half a core cycle clear of every rising edge.
  always @(negedge clk_core) begin
    if (ready_random) begin
      bready = ($urandom_range(0, 3) != 0);
      rready = ($urandom_range(0, 3) != 0);
    end
    else begin
      bready = 1'b1;
      rready = 1'b1;
    end
  end

  // BUS PROCESS
  // Every transaction is carried out here, so the tasks below only post a request.
  always begin
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit write_wanted;
    bit read_wanted;
    wait (request_busy);
    write_wanted = (request_kind == KIND_WRITE || request_kind == KIND_WRITE_READ);
    read_wanted = (request_kind == KIND_READ || request_kind == KIND_WRITE_READ);
    address_done = !write_wanted;
    data_done = !write_wanted;
    read_address_done = !read_wanted;
    result_answered = 1'b0;
    result_read_answered = 1'b0;
    result_response = 2'bxx;
    result_read_response = 2'bxx;
    result_data = 32'hxxxxxxxx;
    if (write_wanted)
      writes_issued++;
    if (read_wanted)
      reads_issued++;
    @(posedge clk_axi);
    @(negedge clk_core);
    awaddr = request_address;
    wdata = request_data;
    wstrb = request_strobe;
    araddr = (request_kind == KIND_READ) ? request_address : request_read_address;
    awvalid = write_wanted && request_address_delay == 0;
    wvalid = write_wanted && request_data_delay == 0;
    arvalid = read_wanted;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES; cycle++) begin
      @(posedge clk_axi);
      if (awvalid && awready)
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      if (arvalid && arready)
        read_address_done = 1'b1;
      if (write_wanted && !result_answered && bvalid && bready) begin
        result_answered = 1'b1;
        result_response = bresp;
        if (!address_done || !data_done)
          report($sformatf("write response to 0x%04h before its address and data were taken", request_address));
      end
      if (read_wanted && !result_read_answered && rvalid && rready) begin
        result_read_answered = 1'b1;
        result_read_response = rresp;
        result_data = rdata;
        if (!read_address_done)
          report($sformatf("read data before the read address was taken"));
      end
      if ((!write_wanted || result_answered) && (!read_wanted || result_read_answered))
        break;
      @(negedge clk_core);
      awvalid = !address_done && cycle + 1 >= request_address_delay;
      wvalid = !data_done && cycle + 1 >= request_data_delay;
      arvalid = !read_address_done;
    end
    @(negedge clk_core);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (request_kind == KIND_READ) begin
      result_answered = result_read_answered;
      result_response = result_read_response;
    end
    if (request_check) begin
      if (!result_answered)
        report($sformatf("no response to the %s of 0x%04h", write_wanted ? "write" : "read", request_address));
      else if (result_response !== request_expected_response)
        report($sformatf("%s of 0x%04h answered %0d, expected %0d", write_wanted ? "write" : "read", request_address, result_response, request_expected_response));
      else if (request_check_data && (result_data & request_mask) !== (request_expected_data & request_mask))
        report($sformatf("0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", request_address, result_data, request_expected_data, request_mask));
    end
    request_busy = 1'b0;
  end

  task automatic post(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe, bit check_response, logic [1:0] expected);
    wait (!request_busy);
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_address_delay = 0;
    request_data_delay = 0;
    request_check = check_response;
    request_expected_response = expected;
    request_check_data = 1'b0;
    request_busy = 1'b1;
    wait (!request_busy);
  endtask

  // WRITES AND READS
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = 2'd0, input logic [3:0] strobe = 4'hF);
    post(KIND_WRITE, address, data, strobe, 1'b1, expected);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = 2'd0);
    post(KIND_READ, address, 32'd0, 4'hF, 1'b1, expected);
    data = result_data;
  endtask

  task automatic check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    wait (!request_busy);
    request_kind = KIND_READ;
    request_address = address;
    request_check = 1'b1;
    request_expected_response = 2'd0;
    request_check_data = 1'b1;
    request_expected_data = expected;
    request_mask = mask;
    request_busy = 1'b1;
    wait (!request_busy);
  endtask

  task automatic write_timed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay, output logic [1:0] response, output bit answered);
    wait (!request_busy);
    request_kind = KIND_WRITE;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_check = 1'b0;
    request_busy = 1'b1;
    wait (!request_busy);
    response = result_response;
    answered = result_answered;
  endtask

  // A write and a read offered at the same edge.
  task automatic write_with_read(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address, output logic [1:0] write_response, output logic [31:0] read_data, output logic [1:0] read_response);
    wait (!request_busy);
    request_kind = KIND_WRITE_READ;
    request_address = write_address;
    request_read_address = read_address;
    request_data = data;
    request_strobe = 4'hF;
    request_address_delay = 0;
    request_data_delay = 0;
    request_check = 1'b0;
    request_busy = 1'b1;
    wait (!request_busy);
    if (!result_answered || !result_read_answered)
      report($sformatf("write to 0x%04h with a read of 0x%04h left unanswered", write_address, read_address));
    write_response = result_response;
    read_response = result_read_response;
    read_data = result_data;
  endtask

  // ACCESSES AROUND A RESET
  // The caller places these at a falling edge of clk_core, so the address is seen at the next AXI edge.
  task automatic start_read(input logic [15:0] address);
    reads_issued++;
    araddr = address;
    arvalid = 1'b1;
  endtask

  // Offers a request that the caller withdraws with abandon before its handshake. No answer is owed
  // to it, so it is not counted, and any response to it fails the response checks above.
  task automatic offer_write(input logic [15:0] address, input logic [31:0] data);
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
  endtask

  task automatic offer_read(input logic [15:0] address);
    araddr = address;
    arvalid = 1'b1;
  endtask

  // Drops an access that a reset cuts off. Its answer may still come before the reset acts.
  task automatic abandon();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  // Completes an access begun with start_read, from the next AXI edge on.
  task automatic finish_read(output logic [31:0] data, output logic [1:0] response, output bit answered);
    bit address_done;
    address_done = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    data = 32'hxxxxxxxx;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES; cycle++) begin
      @(posedge clk_axi);
      if (arvalid && arready)
        address_done = 1'b1;
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        answered = 1'b1;
        break;
      end
      @(negedge clk_core);
      arvalid = !address_done;
    end
    @(negedge clk_core);
    arvalid = 1'b0;
  endtask

endmodule
