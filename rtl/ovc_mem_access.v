// Core configuration, counters and status, and the core side of register and memory-window requests.
module ovc_mem_access (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             request,
  input             request_write,
  input       [1:0] request_target,     // 0 CONTROL, 1 BIST_CONTROL, 2 subfield table, 3 coefficient store
  input      [11:0] request_index,
  input      [31:0] request_wdata,
  input       [3:0] request_wstrb,
  output reg        request_busy,
  output reg        request_done,
  output reg        request_error,
  output     [31:0] request_rdata,
  input       [9:0] tolerance_setting,
  input      [19:0] centre_x_setting,
  input      [19:0] centre_y_setting,
  output reg        core_enable,
  output      [9:0] tolerance,
  output     [19:0] centre_x,
  output     [19:0] centre_y,
  output reg        bist_active,
  output reg        pointer_reset,
  input             path_empty,
  input             ev_figure_accepted,
  input             ev_shot_sent,
  input             ev_format_error,
  input             ev_range_error,
  input             ev_subfield_start,
  input             ev_field_done,
  output     [31:0] figure_count,
  output     [31:0] shot_count,
  output     [31:0] error_count,
  output     [31:0] subfield_count,
  output reg        bist_done,
  output reg        bist_fail,
  output reg        bist_refused,
  output reg        field_done_flag,
  output reg        test_done_flag,
  output reg        error_flag,
  output reg        test_start,
  input             test_done,
  input      [16:0] test_result,
  output reg        table_acc_valid,
  output reg        coef_acc_valid,
  output            acc_write,
  output     [11:0] acc_index,
  output     [31:0] acc_wdata,
  output      [3:0] acc_wstrb,
  input             table_acc_done,
  input      [31:0] table_acc_rdata,
  input             coef_acc_done,
  input      [31:0] coef_acc_rdata
);

  localparam [1:0] TARGET_CONTROL = 2'd0;
  localparam [1:0] TARGET_BIST = 2'd1;
  localparam [1:0] TARGET_TABLE = 2'd2;
  localparam [1:0] TARGET_COEF = 2'd3;

  // REQUEST DECISION
  // A request is decided at the first edge that sees it. The AXI side holds the request, its payload
  // and the configuration registers steady from the edge that raised it, so they are sampled together
  // here. request_busy rises with the decision. request_done and request_error hold the answer until
  // request falls, and then request_done and request_busy fall together. A memory access is carried
  // out even if request falls first, after a reset of the AXI domain.

  wire take = request && !request_busy;
  wire window = request_target == TARGET_TABLE || request_target == TARGET_COEF;
  wire write_one = request_wstrb[0] && request_wdata[0];
  wire control_write = request_target == TARGET_CONTROL;
  wire start_write = request_target == TARGET_BIST && write_one;

  wire start_allowed = !core_enable && path_empty && !bist_active;
  wire enable_allowed = core_enable || path_empty;

  wire do_disable = take && !bist_active && control_write && request_wstrb[0] && !request_wdata[0];
  wire do_enable = take && !bist_active && control_write && write_one && !core_enable && path_empty;
  wire do_start = take && start_write && start_allowed;
  wire do_refuse = take && start_write && !start_allowed;
  wire do_access = take && !bist_active && window;

  wire answer_now = take && !do_access;
  wire answer_error = bist_active || do_refuse || (control_write && write_one && !enable_allowed);
  wire access_done = table_acc_done || coef_acc_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      request_done <= 1'b0;
      request_error <= 1'b0;
    end else begin
      if (take)
        request_busy <= 1'b1;
      else if (request_done && !request)
        request_busy <= 1'b0;

      if (answer_now || access_done)
        request_done <= 1'b1;
      else if (!request)
        request_done <= 1'b0;

      if (answer_now)
        request_error <= answer_error;
      else if (access_done)
        request_error <= 1'b0;
    end
  end

  // CORE CONFIGURATION
  // Clock gates are also open during reset, so that gated banks take their reset value at a clock
  // edge too: a simulation that starts with the reset already low sees no falling edge on it.

  wire config_clk;

  ovc_clock_gate u_config_gate (.clk(clk), .enable(do_enable || !rst_n), .test_enable(scan_en), .gated_clk(config_clk));

  reg  [9:0] tolerance_core;
  reg [19:0] centre_x_core;
  reg [19:0] centre_y_core;

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance_core <= 10'd0;
      centre_x_core <= 20'd0;
      centre_y_core <= 20'd0;
    end else begin
      tolerance_core <= tolerance_setting;
      centre_x_core <= centre_x_setting;
      centre_y_core <= centre_y_setting;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_enable <= 1'b0;
    else if (do_disable)
      core_enable <= 1'b0;
    else if (do_enable)
      core_enable <= 1'b1;
  end

  assign tolerance = tolerance_core;
  assign centre_x = centre_x_core;
  assign centre_y = centre_y_core;

  // MEMORY WINDOW ACCESS

  wire access_clk;

  ovc_clock_gate u_access_gate (.clk(clk), .enable(do_access || !rst_n), .test_enable(scan_en), .gated_clk(access_clk));

  reg        write_flag;
  reg [11:0] index;
  reg [31:0] wdata;
  reg  [3:0] wstrb;

  always @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flag <= 1'b0;
      index <= 12'd0;
      wdata <= 32'd0;
      wstrb <= 4'd0;
    end else begin
      write_flag <= request_write;
      index <= request_index;
      wdata <= request_wdata;
      wstrb <= request_wstrb;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_acc_valid <= 1'b0;
      coef_acc_valid <= 1'b0;
    end else begin
      if (do_access && request_target == TARGET_TABLE)
        table_acc_valid <= 1'b1;
      else if (table_acc_done)
        table_acc_valid <= 1'b0;
      if (do_access && request_target == TARGET_COEF)
        coef_acc_valid <= 1'b1;
      else if (coef_acc_done)
        coef_acc_valid <= 1'b0;
    end
  end

  assign acc_write = write_flag;
  assign acc_index = index;
  assign acc_wdata = wdata;
  assign acc_wstrb = wstrb;

  wire rdata_clk;

  ovc_clock_gate u_rdata_gate (.clk(clk), .enable((access_done && !write_flag) || !rst_n), .test_enable(scan_en), .gated_clk(rdata_clk));

  reg [31:0] rdata;

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= 32'd0;
    else
      rdata <= table_acc_done ? table_acc_rdata : coef_acc_rdata;
  end

  assign request_rdata = rdata;

  // MEMORY TEST

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_start <= 1'b0;
      pointer_reset <= 1'b0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      test_start <= do_start;
      pointer_reset <= test_done;
      if (do_start) begin
        bist_active <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_refused <= 1'b0;
      end else if (test_done) begin
        bist_active <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= |test_result;
      end
      if (do_refuse)
        bist_refused <= 1'b1;
    end
  end

  // EVENTS
  // Event pulses are registered once on arrival from the data path. Each flag below stays high for two
  // core cycles, so that exactly one edge of the AXI clock sees it.

  reg figure_event;
  reg shot_event;
  reg format_event;
  reg range_event;
  reg subfield_event;
  reg field_event;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      figure_event <= 1'b0;
      shot_event <= 1'b0;
      format_event <= 1'b0;
      range_event <= 1'b0;
      subfield_event <= 1'b0;
      field_event <= 1'b0;
      field_done_flag <= 1'b0;
      test_done_flag <= 1'b0;
      error_flag <= 1'b0;
    end else begin
      figure_event <= ev_figure_accepted;
      shot_event <= ev_shot_sent;
      format_event <= ev_format_error;
      range_event <= ev_range_error;
      subfield_event <= ev_subfield_start;
      field_event <= ev_field_done;
      field_done_flag <= ev_field_done || field_event;
      test_done_flag <= test_done || pointer_reset;
      error_flag <= ev_format_error || ev_range_error || format_event || range_event;
    end
  end

  // COUNTERS

  wire figure_clk;
  wire shot_clk;
  wire format_clk;
  wire range_clk;
  wire subfield_clk;

  reg [31:0] figures;
  reg [31:0] shots;
  reg [15:0] format_errors;
  reg [15:0] range_errors;
  reg [31:0] subfields;

  ovc_clock_gate u_figure_gate (.clk(clk), .enable(figure_event || !rst_n), .test_enable(scan_en), .gated_clk(figure_clk));
  ovc_clock_gate u_shot_gate (.clk(clk), .enable(shot_event || !rst_n), .test_enable(scan_en), .gated_clk(shot_clk));
  ovc_clock_gate u_format_gate (.clk(clk), .enable((format_event && format_errors != 16'hFFFF) || !rst_n), .test_enable(scan_en), .gated_clk(format_clk));
  ovc_clock_gate u_range_gate (.clk(clk), .enable((range_event && range_errors != 16'hFFFF) || !rst_n), .test_enable(scan_en), .gated_clk(range_clk));
  ovc_clock_gate u_subfield_gate (.clk(clk), .enable(subfield_event || !rst_n), .test_enable(scan_en), .gated_clk(subfield_clk));

  always @(posedge figure_clk or negedge rst_n) begin
    if (!rst_n)
      figures <= 32'd0;
    else
      figures <= figures + 32'd1;
  end

  always @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n)
      shots <= 32'd0;
    else
      shots <= shots + 32'd1;
  end

  always @(posedge format_clk or negedge rst_n) begin
    if (!rst_n)
      format_errors <= 16'd0;
    else
      format_errors <= format_errors + 16'd1;
  end

  always @(posedge range_clk or negedge rst_n) begin
    if (!rst_n)
      range_errors <= 16'd0;
    else
      range_errors <= range_errors + 16'd1;
  end

  always @(posedge subfield_clk or negedge rst_n) begin
    if (!rst_n)
      subfields <= 32'd0;
    else
      subfields <= subfields + 32'd1;
  end

  assign figure_count = figures;
  assign shot_count = shots;
  assign error_count = {range_errors, format_errors};
  assign subfield_count = subfields;

endmodule
