// AXI-side register file, interrupt and request path to the core domain.
module ovc_registers (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             command_valid,
  input             command_write,
  input      [13:0] command_address,
  input      [31:0] command_wdata,
  input       [3:0] command_wstrb,
  output reg        command_done,
  output reg  [1:0] command_response,
  output     [31:0] command_rdata,
  input             core_in_reset,
  input             core_enable,
  input             path_empty,
  input             bist_active,
  input             bist_done,
  input             bist_fail,
  input             bist_refused,
  input      [31:0] figure_count,
  input      [31:0] shot_count,
  input      [31:0] error_count,
  input      [31:0] subfield_count,
  input      [16:0] bist_result,
  input             field_done_flag,
  input             test_done_flag,
  input             error_flag,
  input             stall_flag,
  output reg        request,
  output            request_write,
  output      [1:0] request_target,
  output     [11:0] request_index,
  output     [31:0] request_wdata,
  output      [3:0] request_wstrb,
  input             request_busy,
  input             request_done,
  input             request_error,
  input      [31:0] request_rdata,
  output reg  [9:0] tolerance_setting,
  output     [19:0] centre_x_setting,
  output     [19:0] centre_y_setting,
  output reg        irq
);

  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;
  localparam [1:0] DECERR = 2'd3;

  localparam [1:0] TARGET_CONTROL = 2'd0;
  localparam [1:0] TARGET_BIST = 2'd1;
  localparam [1:0] TARGET_TABLE = 2'd2;
  localparam [1:0] TARGET_COEF = 2'd3;

  localparam [3:0] REG_ID = 4'd0;
  localparam [3:0] REG_CONTROL = 4'd1;
  localparam [3:0] REG_TOLERANCE = 4'd2;
  localparam [3:0] REG_CENTRE_X = 4'd3;
  localparam [3:0] REG_CENTRE_Y = 4'd4;
  localparam [3:0] REG_STATUS = 4'd5;
  localparam [3:0] REG_FIGURE_COUNT = 4'd6;
  localparam [3:0] REG_SHOT_COUNT = 4'd7;
  localparam [3:0] REG_ERROR_COUNT = 4'd8;
  localparam [3:0] REG_SUBFIELD_COUNT = 4'd9;
  localparam [3:0] REG_BIST_RESULT = 4'd10;
  localparam [3:0] REG_IRQ_ENABLE = 4'd11;
  localparam [3:0] REG_IRQ_STATUS = 4'd12;
  localparam [3:0] REG_BIST_CONTROL = 4'd13;

  // DECODE
  // Registers sit at 0x0000 to 0x0034, the subfield table at 0x2000 and the coefficient store at 0x4000.

  wire [3:0] register_index = command_address[3:0];
  wire in_registers = command_address[13:4] == 10'd0 && register_index <= REG_BIST_CONTROL;
  wire in_table = command_address[13:9] == 5'b00100;
  wire in_coef = command_address[13:12] == 2'b01;
  wire decode_error = !in_registers && !in_table && !in_coef;

  wire to_core = in_table || in_coef || (command_write && (register_index == REG_CONTROL || register_index == REG_BIST_CONTROL));

  wire [19:0] byte_mask = {{4{command_wstrb[2]}}, {8{command_wstrb[1]}}, {8{command_wstrb[0]}}};

  wire local_write = command_valid && command_write && in_registers && !to_core;

  // CONFIGURATION
  // A tolerance of zero would cut shots of no height, so a write of 0 stores 1.

  wire [9:0] tolerance_merged = (tolerance_setting & ~byte_mask[9:0]) | (command_wdata[9:0] & byte_mask[9:0]);
  wire [19:0] centre_x_merged = (centre_x_setting & ~byte_mask[19:0]) | (command_wdata[19:0] & byte_mask[19:0]);
  wire [19:0] centre_y_merged = (centre_y_setting & ~byte_mask[19:0]) | (command_wdata[19:0] & byte_mask[19:0]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tolerance_setting <= 10'd8;
    else if (local_write && register_index == REG_TOLERANCE)
      tolerance_setting <= (tolerance_merged == 10'd0) ? 10'd1 : tolerance_merged;
  end

  // Clock gates are also open during reset, so that gated banks take their reset value at a clock
  // edge too: a simulation that starts with the reset already low sees no falling edge on it.

  wire centre_x_clk;
  wire centre_y_clk;

  ovc_clock_gate u_centre_x_gate (.clk(clk), .enable((local_write && register_index == REG_CENTRE_X) || !rst_n), .test_enable(scan_en), .gated_clk(centre_x_clk));
  ovc_clock_gate u_centre_y_gate (.clk(clk), .enable((local_write && register_index == REG_CENTRE_Y) || !rst_n), .test_enable(scan_en), .gated_clk(centre_y_clk));

  reg [19:0] centre_x;
  reg [19:0] centre_y;

  always @(posedge centre_x_clk or negedge rst_n) begin
    if (!rst_n)
      centre_x <= 20'h80000;
    else
      centre_x <= centre_x_merged;
  end

  always @(posedge centre_y_clk or negedge rst_n) begin
    if (!rst_n)
      centre_y <= 20'h80000;
    else
      centre_y <= centre_y_merged;
  end

  assign centre_x_setting = centre_x;
  assign centre_y_setting = centre_y;

  // INTERRUPTS
  // The core holds each event flag high for two core cycles, so exactly one edge of this clock sees it.
  // A new event wins over a write-1-to-clear at the same edge.

  reg [3:0] irq_enable;
  reg [3:0] irq_status;
  reg       reload;

  wire low_byte_write = local_write && command_wstrb[0];
  wire [3:0] irq_events = {stall_flag, error_flag, test_done_flag, field_done_flag};
  wire [3:0] irq_clear = (low_byte_write && register_index == REG_IRQ_STATUS) ? command_wdata[3:0] : 4'd0;
  wire reload_clear = low_byte_write && register_index == REG_STATUS && command_wdata[7];

  wire [3:0] irq_enable_next = (low_byte_write && register_index == REG_IRQ_ENABLE) ? command_wdata[3:0] : irq_enable;
  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
  wire reload_next = (reload && !reload_clear) || test_done_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
      irq_status <= 4'd0;
      reload <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      reload <= reload_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ MULTIPLEXER
  // Core-domain fields are read straight from their core registers: the clocks are synchronous, so
  // every bit is sampled at the same edge.

  wire [7:0] status = {reload, bist_refused, bist_fail, bist_done, bist_active, core_in_reset, path_empty, core_enable};

  // REVISION
  // The metal revision comes from one tie cell a bit, so that a metal-only change can rewire a bit to a spare tie
  // cell of the other value. The base revision changes only with a new base.
  localparam [3:0] BASE_REVISION = 4'd3;

  wire [3:0] metal_revision;

  sg13g2_tielo u_metal_revision_0 (.L_LO(metal_revision[0]));
  sg13g2_tielo u_metal_revision_1 (.L_LO(metal_revision[1]));
  sg13g2_tielo u_metal_revision_2 (.L_LO(metal_revision[2]));
  sg13g2_tielo u_metal_revision_3 (.L_LO(metal_revision[3]));

  reg [31:0] register_value;

  always @(*) begin
    case (register_index)
      REG_ID:             register_value = {24'h4F5643, BASE_REVISION, metal_revision};
      REG_CONTROL:        register_value = {31'd0, core_enable};
      REG_TOLERANCE:      register_value = {22'd0, tolerance_setting};
      REG_CENTRE_X:       register_value = {12'd0, centre_x_setting};
      REG_CENTRE_Y:       register_value = {12'd0, centre_y_setting};
      REG_STATUS:         register_value = {24'd0, status};
      REG_FIGURE_COUNT:   register_value = figure_count;
      REG_SHOT_COUNT:     register_value = shot_count;
      REG_ERROR_COUNT:    register_value = error_count;
      REG_SUBFIELD_COUNT: register_value = subfield_count;
      REG_BIST_RESULT:    register_value = {15'd0, bist_result};
      REG_IRQ_ENABLE:     register_value = {28'd0, irq_enable};
      REG_IRQ_STATUS:     register_value = {28'd0, irq_status};
      default:            register_value = 32'd0;
    endcase
  end

  // REQUESTS TO THE CORE
  // Four-phase handshake on levels. request rises only while the core has no request in hand
  // (request_busy low), and stays high with its payload until request_done or a core reset is seen.
  // The core drops request_done and request_busy together, once request has fallen. request_busy
  // also covers a request that the core still carries out after a reset of this domain, so that its
  // answer is never taken for the next one. A core reset seen while waiting ends the access with
  // SLVERR. The core stays in reset for at least two edges of this clock, so request is low again
  // before the core leaves reset.

  reg pending;

  assign request_write = command_write;
  assign request_target = in_coef ? TARGET_COEF : in_table ? TARGET_TABLE : (register_index == REG_BIST_CONTROL) ? TARGET_BIST : TARGET_CONTROL;
  assign request_index = in_coef ? command_address[11:0] : {3'd0, command_address[8:0]};
  assign request_wdata = command_wdata;
  assign request_wstrb = command_wstrb;

  wire finish_decode_error = command_valid && decode_error;
  wire finish_local = command_valid && !decode_error && !to_core;
  wire finish_refused = (command_valid && !decode_error && to_core && core_in_reset) || (pending && core_in_reset);
  wire finish_core = pending && !core_in_reset && request && request_done;
  wire finish = finish_decode_error || finish_local || finish_refused || finish_core;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      command_done <= 1'b0;
      command_response <= OKAY;
    end else begin
      command_done <= finish;

      if (command_valid && !decode_error && to_core && !core_in_reset)
        pending <= 1'b1;
      else if (finish)
        pending <= 1'b0;

      if (finish)
        request <= 1'b0;
      else if (command_valid && !decode_error && to_core)
        request <= !request_busy;
      else if (pending && !request)
        request <= !request_busy;

      if (finish_decode_error)
        command_response <= DECERR;
      else if (finish_refused || (finish_core && request_error))
        command_response <= SLVERR;
      else if (finish)
        command_response <= OKAY;
    end
  end

  // READ DATA
  // Held from the end of a read until the next read ends. Refused reads return zero.

  wire read_clk;

  ovc_clock_gate u_read_gate (.clk(clk), .enable((finish && !command_write) || !rst_n), .test_enable(scan_en), .gated_clk(read_clk));

  reg [31:0] read_data;

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else if (finish_local)
      read_data <= register_value;
    else if (finish_core && !request_error)
      read_data <= request_rdata;
    else
      read_data <= 32'd0;
  end

  assign command_rdata = read_data;

endmodule
