// Re-fracture unit: cuts each corrected figure into shots within the tolerance.
module ovc_refracture #(
  parameter FIFO_DEPTH = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [9:0]  tolerance,
  input         fig_valid,
  input  [24:0] x0,
  input  [24:0] y0,
  input  [24:0] x1,
  input  [24:0] y1,
  input  [24:0] x2,
  input  [24:0] y2,
  input  [24:0] x3,
  input  [24:0] y3,
  input  [7:0]  dose,
  input         drop,
  input         field_end,
  output        fifo_pop,
  output        shot_valid,
  input         shot_ready,
  output [95:0] shot_word,
  output        fold_error,
  output        figure_done,
  output        figure_done_field_end,
  output        idle
);

  function integer index_width;
    input integer count;
    integer value;
    begin
      index_width = 1;
      for (value = 2; value < count; value = value * 2)
        index_width = index_width + 1;
    end
  endfunction

  // A figure stays stored until its last job retires. Besides the queued
  // figures, at most six that have left the input buffer are in flight: the
  // pipeline holds a job every other stage, and a job issued as a figure is
  // sliced does not count as taken.
  localparam ENTRIES     = FIFO_DEPTH + 6;
  localparam INDEX_WIDTH = index_width(ENTRIES);
  localparam ENTRY_WIDTH = 202;

  localparam [INDEX_WIDTH-1:0] LAST_INDEX = ENTRIES - 1;

  localparam [1:0] JOB_FIRST = 2'd0;
  localparam [1:0] JOB_ROW   = 2'd1;
  localparam [1:0] JOB_CELL  = 2'd2;

  localparam [1:0] ISSUE_CELLS = 2'd0;
  localparam [1:0] ISSUE_ROW   = 2'd1;
  localparam [1:0] ISSUE_WAIT  = 2'd2;

  localparam [15:0] STEP_MAX = 16'hffff;

  // job word: type, figure index, classification
  localparam JOB_WIDTH = INDEX_WIDTH + 13;

  // STATE DECLARED AHEAD OF USE
  reg                    shot_valid_q;
  reg                    issued_q;
  reg                    slice_issue;
  reg  [1:0]             issue_state;
  reg  [INDEX_WIDTH-1:0] write_index;
  reg  [INDEX_WIDTH-1:0] commit_index;
  reg  [INDEX_WIDTH-1:0] issue_index;
  reg  [INDEX_WIDTH-1:0] popped_index;
  reg  [12:1]            valid;

  // context of the figure being sliced
  reg  [15:0]            context_h;
  reg  [15:0]            context_w;
  reg                    context_row_mode;
  reg                    context_ltr;
  reg  [15:0]            row_width;            // column width of the current grid row
  reg                    row_crossed;          // a tilted edge crosses the current grid row

  // rows as issued
  reg  signed [23:0]     issue_row_top;
  reg  signed [24:0]     issue_row_remaining;
  reg  [15:0]            issue_row_step;
  reg                    issue_row_next_last;
  reg                    issue_row_last;

  // rows as retired
  reg  signed [23:0]     retire_row_bottom;
  reg  signed [23:0]     retire_row_top;
  reg  signed [24:0]     retire_row_remaining;
  reg  [15:0]            retire_row_step;
  reg                    retire_row_next_last;
  reg                    retire_row_last;

  // cells as issued and as retired
  reg  signed [27:0]     issue_cell_position;
  reg  signed [27:0]     issue_cell_remaining;
  reg  signed [27:0]     retire_cell_position;
  reg  signed [27:0]     retire_cell_remaining;
  reg  [15:0]            retire_cell_width;
  reg                    retire_cell_last;

  wire advance = ~(shot_valid_q & ~shot_ready);
  wire kill;

  // FIGURE STORE
  wire [ENTRY_WIDTH-1:0] incoming = {field_end, drop, dose, y3[23:0], y2[23:0], y1[23:0], y0[23:0], x3[23:0], x2[23:0], x1[23:0], x0[23:0]};
  wire [ENTRY_WIDTH-1:0] store_entry [0:ENTRIES-1];

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin : gen_entry
      localparam [INDEX_WIDTH-1:0] THIS_INDEX = entry_index;

      wire entry_clk;
      reg  [ENTRY_WIDTH-1:0] figure_q;

      ovc_clock_gate u_gate (
        .clk(clk),
        .enable(fig_valid & (write_index == THIS_INDEX)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        figure_q <= incoming;
      end

      assign store_entry[entry_index] = figure_q;
    end
  endgenerate

  // The one read port serves the issue and, for the job in stage 9, the
  // retiring side. A figure issued from the store waits while stage 9 holds
  // a job, which on the two-cycle job spacing costs it at most one cycle.
  wire [JOB_WIDTH+1:0]   carry_stage [2:12];
  wire [INDEX_WIDTH-1:0] s9_index = carry_stage[9][INDEX_WIDTH+1:2];
  wire [INDEX_WIDTH-1:0] read_index = valid[9] ? s9_index : (slice_issue ? commit_index : issue_index);
  wire [ENTRY_WIDTH-1:0] stored_figure = store_entry[read_index];

  // ISSUE
  wire queue_has_figure = issue_index != write_index;
  wire slot_free = advance & ~issued_q;
  wire issue_first = slot_free & ~slice_issue & (queue_has_figure ? ~valid[9] : fig_valid);
  wire slice_job_ready = issue_state != ISSUE_WAIT;
  wire issue_slice = slot_free & slice_issue & slice_job_ready;
  wire issue_job = issue_first | issue_slice;
  wire issue_row_job = issue_state == ISSUE_ROW;
  wire [1:0] issue_type = issue_first ? JOB_FIRST : (issue_row_job ? JOB_ROW : JOB_CELL);
  wire take_bypass = ~slice_issue & ~queue_has_figure;
  wire [ENTRY_WIDTH-1:0] job_figure = take_bypass ? incoming : stored_figure;
  wire [INDEX_WIDTH-1:0] job_index = slice_issue ? commit_index : issue_index;

  wire signed [27:0] issue_row_coordinate = {{4{issue_row_top[23]}}, issue_row_top};
  wire signed [27:0] issue_coordinate = issue_row_job ? issue_row_coordinate : issue_cell_position;

  // DIFFERENCES
  wire signed [24:0] job_x0 = {job_figure[23], job_figure[23:0]};
  wire signed [24:0] job_x1 = {job_figure[47], job_figure[47:24]};
  wire signed [24:0] job_x2 = {job_figure[71], job_figure[71:48]};
  wire signed [24:0] job_x3 = {job_figure[95], job_figure[95:72]};
  wire signed [24:0] job_y0 = {job_figure[119], job_figure[119:96]};
  wire signed [24:0] job_y1 = {job_figure[143], job_figure[143:120]};
  wire signed [24:0] job_y2 = {job_figure[167], job_figure[167:144]};
  wire signed [24:0] job_y3 = {job_figure[191], job_figure[191:168]};

  wire signed [24:0] height_left  = job_y2 - job_y0;
  wire signed [24:0] height_right = job_y3 - job_y1;
  wire signed [24:0] width_bottom = job_x1 - job_x0;
  wire signed [24:0] width_top    = job_x3 - job_x2;
  wire signed [24:0] run_left     = job_x2 - job_x0;
  wire signed [24:0] run_right    = job_x3 - job_x1;
  wire signed [24:0] rise_bottom  = job_y1 - job_y0;
  wire signed [24:0] rise_top     = job_y3 - job_y2;

  // factors of the two edge numerators: FIRST y0-y1 and x1-x2, ROW ya-y0 and
  // ya-y1, CELL xe-x0 and xe-x2
  wire signed [27:0] job_x0_wide = {{3{job_x0[24]}}, job_x0};
  wire signed [27:0] job_x1_wide = {{3{job_x1[24]}}, job_x1};
  wire signed [27:0] job_x2_wide = {{3{job_x2[24]}}, job_x2};
  wire signed [27:0] job_y0_wide = {{3{job_y0[24]}}, job_y0};
  wire signed [27:0] job_y1_wide = {{3{job_y1[24]}}, job_y1};
  wire first_job = issue_type == JOB_FIRST;
  wire row_job = issue_type == JOB_ROW;
  wire signed [27:0] factor_a_plus  = first_job ? job_y0_wide : issue_coordinate;
  wire signed [27:0] factor_a_minus = first_job ? job_y1_wide : (row_job ? job_y0_wide : job_x0_wide);
  wire signed [27:0] factor_b_plus  = first_job ? job_x1_wide : issue_coordinate;
  wire signed [27:0] factor_b_minus = row_job ? job_y1_wide : job_x2_wide;
  wire signed [27:0] factor_a = factor_a_plus - factor_a_minus;
  wire signed [27:0] factor_b = factor_b_plus - factor_b_minus;

  // STAGE 1
  wire                   s1_clk;
  reg  [1:0]             s1_type;
  reg  [INDEX_WIDTH-1:0] s1_index;
  reg                    s1_uncrossed;
  reg  signed [24:0]     s1_hl;
  reg  signed [24:0]     s1_hr;
  reg  signed [24:0]     s1_wb;
  reg  signed [24:0]     s1_wt;
  reg  signed [24:0]     s1_dxl;
  reg  signed [24:0]     s1_dxr;
  reg  signed [24:0]     s1_dyb;
  reg  signed [24:0]     s1_dyt;
  reg  signed [27:0]     s1_fa;
  reg  signed [27:0]     s1_fb;

  ovc_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(advance & issue_job),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_type <= issue_type;
    s1_index <= job_index;
    s1_uncrossed <= issue_slice & ~issue_row_job & ~row_crossed;
    s1_hl <= height_left;
    s1_hr <= height_right;
    s1_wb <= width_bottom;
    s1_wt <= width_top;
    s1_dxl <= run_left;
    s1_dxr <= run_right;
    s1_dyb <= rise_bottom;
    s1_dyt <= rise_top;
    s1_fa <= factor_a;
    s1_fb <= factor_b;
  end

  // CLASSIFICATION
  wire signed [24:0] tolerance_plus  = {15'd0, tolerance};
  wire signed [24:0] tolerance_minus = -tolerance_plus;

  wire snap_bottom = ((s1_dyb <= tolerance_plus) & (s1_dyb >= tolerance_minus)) | (s1_wb == 25'sd0);
  wire snap_top    = ((s1_dyt <= tolerance_plus) & (s1_dyt >= tolerance_minus)) | (s1_wt == 25'sd0);

  wire signed [26:0] wb_wide = {{2{s1_wb[24]}}, s1_wb};
  wire signed [26:0] dxr_wide = {{2{s1_dxr[24]}}, s1_dxr};
  wire signed [26:0] dxl_wide = {{2{s1_dxl[24]}}, s1_dxl};
  wire signed [26:0] span_right = (s1_dxr > 25'sd0) ? dxr_wide : 27'sd0;
  wire signed [26:0] span_left = (s1_dxl < 25'sd0) ? dxl_wide : 27'sd0;
  wire signed [26:0] span = wb_wide + span_right - span_left;
  wire row_mode = snap_bottom & snap_top & (span <= 27'sd63487);

  wire folded = (s1_hl <= 25'sd0) | (s1_hr <= 25'sd0) | (s1_wb < 25'sd0) | (s1_wt < 25'sd0);
  wire ltr = snap_bottom | (s1_dyb >= 25'sd0);

  // side slopes: +1 where 2dx > H, -1 where 2dx < -H, 0 on a tie
  wire signed [25:0] dxl_twice = {s1_dxl, 1'b0};
  wire signed [25:0] dxr_twice = {s1_dxr, 1'b0};
  wire signed [25:0] hl_wide = {s1_hl[24], s1_hl};
  wire signed [25:0] hr_wide = {s1_hr[24], s1_hr};
  wire left_up    = row_mode & (dxl_twice - hl_wide > 26'sd0);
  wire left_down  = row_mode & (dxl_twice + hl_wide < 26'sd0);
  wire right_up   = row_mode & (dxr_twice - hr_wide > 26'sd0);
  wire right_down = row_mode & (dxr_twice + hr_wide < 26'sd0);

  wire signed [24:0] dev_left  = left_up ? s1_dxl - s1_hl : (left_down ? s1_dxl + s1_hl : s1_dxl);
  wire signed [24:0] dev_right = right_up ? s1_dxr - s1_hr : (right_down ? s1_dxr + s1_hr : s1_dxr);

  wire s1_first = s1_type == JOB_FIRST;
  wire s1_row = s1_type == JOB_ROW;
  wire s1_cell = s1_type == JOB_CELL;

  // operands of the edge divisions: A is FIRST the far side at the near
  // vertex, ROW the left side, CELL the bottom edge; B is FIRST and CELL the
  // top edge, ROW the right side
  wire signed [27:0] dyb_wide = {{3{s1_dyb[24]}}, s1_dyb};
  wire signed [27:0] wb_factor = {{3{s1_wb[24]}}, s1_wb};
  wire signed [24:0] mul_a_A = s1_first ? (ltr ? dev_right : dev_left) : (s1_row ? dev_left : s1_dyb);
  wire signed [27:0] mul_b_A = (s1_first & ~ltr) ? dyb_wide : s1_fa;
  wire [23:0]        div_A = (s1_first & ltr) ? s1_hr[23:0] : (s1_cell ? s1_wb[23:0] : s1_hl[23:0]);
  wire signed [24:0] mul_a_B = s1_row ? dev_right : s1_dyt;
  wire signed [27:0] mul_b_B = (s1_first & ltr) ? s1_fb - wb_factor : s1_fb;
  wire [23:0]        div_B = s1_row ? s1_hr[23:0] : s1_wt[23:0];

  wire [23:0] abs_dyb = s1_dyb[24] ? 24'd0 - s1_dyb[23:0] : s1_dyb[23:0];
  wire [23:0] abs_dyt = s1_dyt[24] ? 24'd0 - s1_dyt[23:0] : s1_dyt[23:0];
  wire [23:0] abs_dev_left  = dev_left[24] ? 24'd0 - dev_left[23:0] : dev_left[23:0];
  wire [23:0] abs_dev_right = dev_right[24] ? 24'd0 - dev_right[23:0] : dev_right[23:0];

  wire zero_a = s1_cell & (snap_bottom | s1_uncrossed);
  wire zero_b = (~s1_row & snap_top) | s1_uncrossed;

  // STAGE 2
  // The job word travels to retirement. The B operands wait here for a cycle.
  wire               s2_clk;
  reg  [JOB_WIDTH-1:0] s2_job;
  reg  signed [24:0] s2_mul_a_B;
  reg  signed [27:0] s2_mul_b_B;
  reg  [23:0]        s2_div_B;
  reg  [23:0]        s2_hr;
  reg  [23:0]        s2_wt;
  reg  [23:0]        s2_abs_dev_right;
  reg  [23:0]        s2_abs_dyt;

  ovc_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(advance & valid[1]),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_job <= {folded, snap_top, snap_bottom, ltr, row_mode, right_down, right_up, left_down, left_up, zero_b, zero_a, s1_index, s1_type};
    s2_mul_a_B <= mul_a_B;
    s2_mul_b_B <= mul_b_B;
    s2_div_B <= div_B;
    s2_hr <= s1_hr[23:0];
    s2_wt <= s1_wt[23:0];
    s2_abs_dev_right <= abs_dev_right;
    s2_abs_dyt <= abs_dyt;
  end

  // EDGE NUMERATORS
  // One multiplier serves both divisions of a job: operation A in the cycle
  // after classification, operation B a cycle later.
  wire               edge_operand_clk;
  reg  signed [24:0] edge_mul_a;
  reg  signed [27:0] edge_mul_b;
  reg  [23:0]        edge_divisor_in;

  ovc_clock_gate u_gate_edge_operand (
    .clk(clk),
    .enable(advance & (valid[1] | valid[2])),
    .test_enable(scan_en),
    .gated_clk(edge_operand_clk)
  );

  always @(posedge edge_operand_clk) begin
    edge_mul_a <= valid[1] ? mul_a_A : s2_mul_a_B;
    edge_mul_b <= valid[1] ? mul_b_A : s2_mul_b_B;
    edge_divisor_in <= valid[1] ? div_A : s2_div_B;
  end

  wire signed [52:0] edge_product = edge_mul_a * edge_mul_b;

  // floor division of a negative numerator a: fdiv(a, d) = ~(~a / d)
  wire edge_negative = edge_product[52];
  wire [52:0] edge_magnitude = edge_negative ? ~edge_product : edge_product;
  wire edge_too_large = |edge_magnitude[52:48];
  wire [47:0] edge_numerator = edge_magnitude[47:0] | {48{edge_too_large}};

  wire        edge_in_clk;
  reg  [47:0] edge_numerator_q;
  reg  [23:0] edge_divisor_q;

  ovc_clock_gate u_gate_edge_in (
    .clk(clk),
    .enable(advance & (valid[2] | valid[3])),
    .test_enable(scan_en),
    .gated_clk(edge_in_clk)
  );

  always @(posedge edge_in_clk) begin
    edge_numerator_q <= edge_numerator;
    edge_divisor_q <= edge_divisor_in;
  end

  // STEP NUMERATORS
  // One multiplier pair serves both step divisions of a job: t*HL and t*WB
  // from stage 1, t*HR and t*WT from stage 2 a cycle later.
  wire [23:0] step_height_factor = valid[1] ? s1_hl[23:0] : s2_hr;
  wire [23:0] step_width_factor  = valid[1] ? s1_wb[23:0] : s2_wt;
  wire [33:0] step_height_product = tolerance * step_height_factor;
  wire [33:0] step_width_product  = tolerance * step_width_factor;

  wire        step_in_clk;
  reg  [33:0] step_height_numerator_q;
  reg  [33:0] step_width_numerator_q;
  reg  [23:0] step_height_divisor_q;
  reg  [23:0] step_width_divisor_q;

  ovc_clock_gate u_gate_step_in (
    .clk(clk),
    .enable(advance & (valid[1] | valid[2])),
    .test_enable(scan_en),
    .gated_clk(step_in_clk)
  );

  always @(posedge step_in_clk) begin
    step_height_numerator_q <= step_height_product;
    step_width_numerator_q <= step_width_product;
    step_height_divisor_q <= valid[1] ? abs_dev_left : s2_abs_dev_right;
    step_width_divisor_q <= valid[1] ? abs_dyb : s2_abs_dyt;
  end

  // DIVIDERS
  // The edge divider takes operation A of a job in stage 3 and operation B
  // in stage 4, the step dividers take theirs in stages 2 and 3.
  wire [23:0] edge_quotient;
  wire [15:0] step_height_quotient;
  wire [15:0] step_width_quotient;

  ovc_divider #(
    .DIVISOR_WIDTH(24),
    .QUOTIENT_WIDTH(24),
    .STAGES(8)
  ) u_edge_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(valid[3] | valid[4]),
    .numerator(edge_numerator_q),
    .divisor(edge_divisor_q),
    .quotient(edge_quotient)
  );

  ovc_divider #(
    .DIVISOR_WIDTH(24),
    .QUOTIENT_WIDTH(16),
    .STAGES(7)
  ) u_height_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(valid[2] | valid[3]),
    .numerator({6'd0, step_height_numerator_q}),
    .divisor(step_height_divisor_q),
    .quotient(step_height_quotient)
  );

  ovc_divider #(
    .DIVISOR_WIDTH(24),
    .QUOTIENT_WIDTH(16),
    .STAGES(7)
  ) u_width_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(valid[2] | valid[3]),
    .numerator({6'd0, step_width_numerator_q}),
    .divisor(step_width_divisor_q),
    .quotient(step_width_quotient)
  );

  // STAGES 3 TO 12
  // The job word, with the signs of the two edge numerators added in stages
  // 3 and 4.
  assign carry_stage[2] = {2'b00, s2_job};

  genvar carry_index;
  generate
    for (carry_index = 3; carry_index <= 12; carry_index = carry_index + 1) begin : gen_carry
      wire carry_clk;
      reg  [JOB_WIDTH+1:0] carry_q;
      wire [JOB_WIDTH+1:0] carry_d;

      if (carry_index == 3) begin : gen_sign_a
        assign carry_d = {1'b0, edge_negative, carry_stage[2][JOB_WIDTH-1:0]};
      end else if (carry_index == 4) begin : gen_sign_b
        assign carry_d = {edge_negative, carry_stage[3][JOB_WIDTH:0]};
      end else begin : gen_plain
        assign carry_d = carry_stage[carry_index-1];
      end

      ovc_clock_gate u_gate (
        .clk(clk),
        .enable(advance & valid[carry_index-1]),
        .test_enable(scan_en),
        .gated_clk(carry_clk)
      );

      always @(posedge carry_clk) begin
        carry_q <= carry_d;
      end

      assign carry_stage[carry_index] = carry_q;
    end
  endgenerate

  // STEP QUOTIENTS
  // The step dividers deliver HL and WB in stage 9 and HR and WT in stage 10.
  wire        step_hold_clk;
  reg  [15:0] hl_quotient_q;
  reg  [15:0] wb_quotient_q;

  ovc_clock_gate u_gate_step_hold (
    .clk(clk),
    .enable(advance & valid[9]),
    .test_enable(scan_en),
    .gated_clk(step_hold_clk)
  );

  always @(posedge step_hold_clk) begin
    hl_quotient_q <= step_height_quotient;
    wb_quotient_q <= step_width_quotient;
  end

  // STAGE 10
  // The figure of the job in stage 9 comes from the store.
  wire               s10_clk;
  reg  signed [23:0] s10_x0;
  reg  signed [23:0] s10_x1;
  reg  signed [23:0] s10_y0;
  reg  signed [23:0] s10_y1;
  reg  signed [23:0] s10_y2;
  reg  signed [23:0] s10_y3;
  reg  [9:0]         s10_tag;      // field end, drop, dose

  ovc_clock_gate u_gate_s10 (
    .clk(clk),
    .enable(advance & valid[9]),
    .test_enable(scan_en),
    .gated_clk(s10_clk)
  );

  always @(posedge s10_clk) begin
    s10_x0 <= stored_figure[23:0];
    s10_x1 <= stored_figure[47:24];
    s10_y0 <= stored_figure[119:96];
    s10_y1 <= stored_figure[143:120];
    s10_y2 <= stored_figure[167:144];
    s10_y3 <= stored_figure[191:168];
    s10_tag <= stored_figure[201:192];
  end

  wire [1:0] s10_type        = carry_stage[10][1:0];
  wire       s10_zero_a      = carry_stage[10][INDEX_WIDTH+2];
  wire       s10_zero_b      = carry_stage[10][INDEX_WIDTH+3];
  wire       s10_left_up     = carry_stage[10][INDEX_WIDTH+4];
  wire       s10_left_down   = carry_stage[10][INDEX_WIDTH+5];
  wire       s10_right_up    = carry_stage[10][INDEX_WIDTH+6];
  wire       s10_right_down  = carry_stage[10][INDEX_WIDTH+7];
  wire       s10_row_mode    = carry_stage[10][INDEX_WIDTH+8];
  wire       s10_ltr         = carry_stage[10][INDEX_WIDTH+9];
  wire       s10_snap_bottom = carry_stage[10][INDEX_WIDTH+10];
  wire       s10_snap_top    = carry_stage[10][INDEX_WIDTH+11];

  wire s10_first = s10_type == JOB_FIRST;
  wire s10_row   = s10_type == JOB_ROW;

  // step sizes
  wire [15:0] hl_limited = (hl_quotient_q == 16'd0) ? 16'd1 : hl_quotient_q;
  wire [15:0] hr_limited = (step_height_quotient == 16'd0) ? 16'd1 : step_height_quotient;
  wire [15:0] row_height = (hl_limited < hr_limited) ? hl_limited : hr_limited;
  wire [15:0] wb_quotient = (wb_quotient_q == 16'd0) ? 16'd1 : wb_quotient_q;
  wire [15:0] wt_quotient = (step_width_quotient == 16'd0) ? 16'd1 : step_width_quotient;
  wire [15:0] wb_limited = s10_snap_bottom ? STEP_MAX : wb_quotient;
  wire [15:0] wt_limited = s10_snap_top ? STEP_MAX : wt_quotient;
  wire [15:0] column_width = (wb_limited < wt_limited) ? wb_limited : wt_limited;

  // first row: Y0 is the y of the near bottom vertex, Y1 the top of the figure
  wire signed [24:0] x0_wide = {s10_x0[23], s10_x0};
  wire signed [24:0] x1_wide = {s10_x1[23], s10_x1};
  wire signed [24:0] y0_wide = {s10_y0[23], s10_y0};
  wire signed [24:0] y1_wide = {s10_y1[23], s10_y1};
  wire signed [24:0] y2_wide = {s10_y2[23], s10_y2};
  wire signed [24:0] y3_wide = {s10_y3[23], s10_y3};
  wire signed [23:0] near_x = s10_ltr ? s10_x0 : s10_x1;
  wire signed [23:0] near_y = s10_ltr ? s10_y0 : s10_y1;
  wire signed [24:0] near_y_wide = {near_y[23], near_y};
  wire top_rises = ~s10_snap_top & (s10_y3 > s10_y2);
  wire signed [24:0] figure_top = top_rises ? y3_wide : y2_wide;
  wire signed [23:0] top_min = (s10_y3 < s10_y2) ? s10_y3 : s10_y2;
  wire signed [23:0] bottom_max = (s10_y1 > s10_y0) ? s10_y1 : s10_y0;
  wire signed [24:0] top_min_wide = {top_min[23], top_min};
  wire signed [24:0] height_total = figure_top - near_y_wide;
  wire signed [24:0] cross_top = top_min_wide - near_y_wide;
  wire signed [24:0] top_above_near = y2_wide - near_y_wide;

  wire signed [24:0] h_wide = {9'd0, row_height};
  wire [15:0] row0_height = (h_wide < height_total) ? row_height : height_total[15:0];
  wire last_row0 = h_wide >= height_total;
  wire crosses_top = (h_wide > cross_top) & (height_total > cross_top);
  wire crossed0 = ~s10_snap_bottom | (~s10_snap_top & crosses_top);
  wire [15:0] width0 = (crossed0 & ~s10_row_mode) ? column_width : STEP_MAX;
  wire signed [24:0] remaining0 = last_row0 ? 25'sd0 : height_total - h_wide;

  // extent of the first row less the far-side quotient: WB, plus the slope
  // of the right side over y0-y1 when the scan runs left to right
  wire signed [25:0] width_bottom_wide = {x1_wide[24], x1_wide} - {x0_wide[24], x0_wide};
  wire signed [25:0] bottom_drop = {y0_wide[24], y0_wide} - {y1_wide[24], y1_wide};
  wire signed [25:0] far_slope_term = (s10_ltr & s10_right_up) ? bottom_drop : ((s10_ltr & s10_right_down) ? -bottom_drop : 26'sd0);
  wire signed [27:0] extent_base = {{2{width_bottom_wide[25]}}, width_bottom_wide} + {{2{far_slope_term[25]}}, far_slope_term};

  // ROW: the row's bottom ya, one row ahead where the row before retires now
  wire row_retires_now = valid[12] & (carry_stage[12][1:0] == JOB_ROW);
  wire signed [23:0] row_ahead_top = retire_row_top + {8'd0, retire_row_step};
  wire signed [23:0] row_bottom_ahead = row_retires_now ? row_ahead_top : retire_row_top;
  wire signed [24:0] row_bottom_wide = {row_bottom_ahead[23], row_bottom_ahead};
  wire signed [25:0] left_rise = {row_bottom_wide[24], row_bottom_wide} - {y0_wide[24], y0_wide};
  wire signed [25:0] right_rise = {row_bottom_wide[24], row_bottom_wide} - {y1_wide[24], y1_wide};
  wire signed [25:0] left_slope_term = s10_left_up ? left_rise : (s10_left_down ? -left_rise : 26'sd0);
  wire signed [25:0] right_slope_term = s10_right_up ? right_rise : (s10_right_down ? -right_rise : 26'sd0);
  wire signed [27:0] row_left_base = {{3{x0_wide[24]}}, x0_wide} + {{2{left_slope_term[25]}}, left_slope_term};
  wire signed [27:0] row_right_base = {{3{x1_wide[24]}}, x1_wide} + {{2{right_slope_term[25]}}, right_slope_term};

  // STAGE 11
  // base_a: FIRST extent base, ROW left base, CELL y0; base_b: ROW right
  // base, CELL y2; FIRST also keeps its near vertex, first row and step sizes
  wire               s11_clk;
  reg  signed [27:0] s11_base_a;
  reg  signed [27:0] s11_base_b;
  reg  signed [23:0] s11_near_x;       // ROW: max(y0, y1)
  reg  signed [23:0] s11_near_y;       // ROW: min(y2, y3)
  reg  signed [24:0] s11_top_above;
  reg  [15:0]        s11_row0_height;
  reg                s11_last_row0;
  reg                s11_crossed0;
  reg  [15:0]        s11_w0;
  reg  [15:0]        s11_h;
  reg  [15:0]        s11_w;
  reg  signed [24:0] s11_remaining0;
  reg  [9:0]         s11_tag;

  ovc_clock_gate u_gate_s11 (
    .clk(clk),
    .enable(advance & valid[10]),
    .test_enable(scan_en),
    .gated_clk(s11_clk)
  );

  always @(posedge s11_clk) begin
    s11_base_a <= s10_first ? extent_base : (s10_row ? row_left_base : {{3{y0_wide[24]}}, y0_wide});
    s11_base_b <= s10_row ? row_right_base : {{3{y2_wide[24]}}, y2_wide};
    s11_near_x <= s10_row ? bottom_max : near_x;
    s11_near_y <= s10_row ? top_min : near_y;
    s11_top_above <= top_above_near;
    s11_row0_height <= row0_height;
    s11_last_row0 <= last_row0;
    s11_crossed0 <= crossed0;
    s11_w0 <= width0;
    s11_h <= row_height;
    s11_w <= column_width;
    s11_remaining0 <= remaining0;
    s11_tag <= s10_tag;
  end

  wire [1:0] s11_type      = carry_stage[11][1:0];
  wire       s11_zero_a    = carry_stage[11][INDEX_WIDTH+2];
  wire       s11_row_mode  = carry_stage[11][INDEX_WIDTH+8];
  wire       s11_ltr       = carry_stage[11][INDEX_WIDTH+9];
  wire       s11_negative_a = carry_stage[11][JOB_WIDTH];

  wire s11_first = s11_type == JOB_FIRST;
  wire s11_row   = s11_type == JOB_ROW;

  // QUOTIENT A
  wire signed [24:0] edge_quotient_wide = {1'b0, edge_quotient};
  wire signed [24:0] quotient_a_signed = s11_negative_a ? ~edge_quotient_wide : edge_quotient_wide;
  wire signed [27:0] quotient_a_extended = {{3{quotient_a_signed[24]}}, quotient_a_signed};
  wire signed [27:0] quotient_a = s11_zero_a ? 28'sd0 : quotient_a_extended;
  wire signed [27:0] result_a = s11_base_a + quotient_a;

  // FIRST: the far side moves the extent out when the scan runs left to
  // right and in when it runs right to left
  wire signed [27:0] extent0 = s11_ltr ? result_a : s11_base_a - quotient_a;
  wire signed [27:0] w0_wide = {12'd0, s11_w0};
  wire last_in_row0 = s11_row_mode | (extent0 <= w0_wide);
  wire signed [27:0] width0_cell = last_in_row0 ? extent0 : w0_wide;
  wire signed [27:0] near_x_wide = {{4{s11_near_x[23]}}, s11_near_x};
  wire signed [27:0] next_position0 = s11_ltr ? near_x_wide + w0_wide : near_x_wide - w0_wide;
  wire signed [27:0] rest0 = extent0 - w0_wide;

  // ROW: the right base less L; CELL: the room to T and to the row top above ylo
  wire signed [27:0] width_base = s11_base_b - result_a;
  wire signed [27:0] row_bottom_now = {{4{retire_row_bottom[23]}}, retire_row_bottom};
  wire signed [27:0] row_top_now = {{4{retire_row_top[23]}}, retire_row_top};
  wire signed [27:0] cell_bottom = (result_a > row_bottom_now) ? result_a : row_bottom_now;
  wire signed [27:0] cell_top_room = s11_base_b - cell_bottom;
  wire signed [27:0] cell_row_room = row_top_now - cell_bottom;

  // STAGE 12
  // part_a: FIRST cell width, ROW L, CELL ylo; part_b: FIRST next position,
  // ROW right base less L, CELL room to T; part_c: FIRST rest of the row,
  // ROW right base, CELL room to the row top
  wire               s12_clk;
  reg  signed [27:0] s12_part_a;
  reg  signed [27:0] s12_part_b;
  reg  signed [27:0] s12_part_c;
  reg  signed [23:0] s12_near_x;
  reg  signed [23:0] s12_near_y;
  reg  signed [24:0] s12_top_above;
  reg  [15:0]        s12_row0_height;
  reg                s12_last_row0;
  reg                s12_crossed0;
  reg                s12_last_in_row;
  reg  [15:0]        s12_w0;
  reg  [15:0]        s12_h;
  reg  [15:0]        s12_w;
  reg  signed [24:0] s12_remaining0;
  reg  [9:0]         s12_tag;

  ovc_clock_gate u_gate_s12 (
    .clk(clk),
    .enable(advance & valid[11]),
    .test_enable(scan_en),
    .gated_clk(s12_clk)
  );

  always @(posedge s12_clk) begin
    s12_part_a <= s11_first ? width0_cell : (s11_row ? result_a : cell_bottom);
    s12_part_b <= s11_first ? next_position0 : (s11_row ? width_base : cell_top_room);
    s12_part_c <= s11_first ? rest0 : (s11_row ? s11_base_b : cell_row_room);
    s12_near_x <= s11_near_x;
    s12_near_y <= s11_near_y;
    s12_top_above <= s11_top_above;
    s12_row0_height <= s11_row0_height;
    s12_last_row0 <= s11_last_row0;
    s12_crossed0 <= s11_crossed0;
    s12_last_in_row <= last_in_row0;
    s12_w0 <= s11_w0;
    s12_h <= s11_h;
    s12_w <= s11_w;
    s12_remaining0 <= s11_remaining0;
    s12_tag <= s11_tag;
  end

  wire [1:0] s12_type;
  wire       s12_zero_b;
  wire [1:0] s12_slope_left;
  wire [1:0] s12_slope_right;
  wire       s12_row_mode;
  wire       s12_ltr;
  wire       s12_snap_bottom;
  wire       s12_snap_top;
  wire       s12_folded;
  wire       s12_negative_b;

  assign s12_type        = carry_stage[12][1:0];
  assign s12_zero_b      = carry_stage[12][INDEX_WIDTH+3];
  assign s12_slope_left  = carry_stage[12][INDEX_WIDTH+5:INDEX_WIDTH+4];
  assign s12_slope_right = carry_stage[12][INDEX_WIDTH+7:INDEX_WIDTH+6];
  assign s12_row_mode    = carry_stage[12][INDEX_WIDTH+8];
  assign s12_ltr         = carry_stage[12][INDEX_WIDTH+9];
  assign s12_snap_bottom = carry_stage[12][INDEX_WIDTH+10];
  assign s12_snap_top    = carry_stage[12][INDEX_WIDTH+11];
  assign s12_folded      = carry_stage[12][INDEX_WIDTH+12];
  assign s12_negative_b  = carry_stage[12][JOB_WIDTH+1];

  wire [7:0] retire_dose      = s12_tag[7:0];
  wire       retire_drop      = s12_tag[8];
  wire       retire_field_end = s12_tag[9];

  // RETIRE
  wire retire = advance & valid[12];
  wire s12_first = s12_type == JOB_FIRST;
  wire s12_row = s12_type == JOB_ROW;
  wire s12_cell = s12_type == JOB_CELL;

  // QUOTIENT B: FIRST top edge at the near vertex, ROW right side, CELL top edge
  wire signed [24:0] quotient_b_signed = s12_negative_b ? ~edge_quotient_wide : edge_quotient_wide;
  wire signed [27:0] quotient_b_extended = {{3{quotient_b_signed[24]}}, quotient_b_signed};
  wire signed [27:0] quotient_b = s12_zero_b ? 28'sd0 : quotient_b_extended;

  // FIRST height, ROW width R-L, CELL height min(yb, T) - ylo
  wire signed [27:0] top_above_wide = {{3{s12_top_above[24]}}, s12_top_above};
  wire signed [27:0] first_top_room = top_above_wide + quotient_b;
  wire signed [27:0] row0_height_wide = {12'd0, s12_row0_height};
  wire signed [27:0] first_height = (s12_crossed0 & (first_top_room < row0_height_wide)) ? first_top_room : row0_height_wide;
  wire signed [27:0] row_extent = s12_part_b + quotient_b;
  wire signed [27:0] cell_edge_room = s12_part_b + quotient_b;
  wire signed [27:0] cell_height = (cell_edge_room < s12_part_c) ? cell_edge_room : s12_part_c;

  // width and height of a row-mode shot before the apex cut
  wire signed [27:0] row_shot_width = s12_first ? s12_part_a : row_extent;
  wire [15:0] row_shot_height = s12_first ? s12_row0_height : retire_row_step;
  wire signed [27:0] row_shot_height_wide = {12'd0, row_shot_height};
  wire signed [27:0] row_shot_height_twice = {11'd0, row_shot_height, 1'b0};

  // apex: where the top width turns negative the height is cut to
  // floor(width / (sl - sr)), and a height of zero empties the cell
  wire left_leans_right = s12_slope_left == 2'b01;
  wire left_vertical = s12_slope_left == 2'b00;
  wire right_leans_left = s12_slope_right == 2'b10;
  wire right_vertical = s12_slope_right == 2'b00;
  wire slopes_close_by_one = (left_leans_right & right_vertical) | (left_vertical & right_leans_left);
  wire slopes_close_by_two = left_leans_right & right_leans_left;
  wire apex_cut = (slopes_close_by_one & (row_shot_width < row_shot_height_wide)) | (slopes_close_by_two & (row_shot_width < row_shot_height_twice));
  wire signed [27:0] apex_height = slopes_close_by_two ? {row_shot_width[27], row_shot_width[27:1]} : row_shot_width;
  wire [15:0] row_height_cut = apex_cut ? apex_height[15:0] : row_shot_height;
  wire apex_empty = apex_cut & (apex_height == 28'sd0);

  // A row-mode shot with a bottom width of zero stands on its apex and is
  // kept where the top width grows.
  wire right_leans_right = s12_slope_right == 2'b01;
  wire left_leans_left = s12_slope_left == 2'b10;
  wire widening = (right_leans_right & ~left_leans_right) | (left_leans_left & ~right_leans_left);
  wire row_shot_empty = (row_shot_width < 28'sd0) | ((row_shot_width == 28'sd0) & ~widening) | apex_empty;

  // first cell
  wire first_dropped = retire_drop;
  wire first_folded = s12_folded & ~retire_drop;
  wire grid_first_empty = (s12_part_a <= 28'sd0) | (first_height <= 28'sd0);
  wire first_empty = s12_row_mode ? row_shot_empty : grid_first_empty;
  wire first_final = s12_last_row0 & s12_last_in_row;
  wire first_continues = ~first_dropped & ~first_folded & ~first_final;

  // row of row mode
  wire row_final = retire_row_next_last;

  // row of grid mode: the cells follow unless it is empty
  wire grid_row_empty = row_extent <= 28'sd0;
  wire signed [23:0] next_row_top = retire_row_top + {8'd0, retire_row_step};
  wire next_row_crossed = (~s12_snap_bottom & (retire_row_top < s12_near_x)) | (~s12_snap_top & (next_row_top > s12_near_y));
  wire [15:0] next_row_width = next_row_crossed ? context_w : STEP_MAX;
  wire signed [27:0] context_w_wide = {12'd0, context_w};
  wire row_fits_crossed = row_extent <= context_w_wide;
  wire row_fits_open = row_extent <= 28'sd65535;
  wire [15:0] first_cell_width_crossed = row_fits_crossed ? row_extent[15:0] : context_w;
  wire [15:0] first_cell_width_open = row_fits_open ? row_extent[15:0] : STEP_MAX;
  wire [15:0] grid_first_cell_width = next_row_crossed ? first_cell_width_crossed : first_cell_width_open;
  wire grid_first_cell_last = next_row_crossed ? row_fits_crossed : row_fits_open;

  // cell of grid mode
  wire cell_empty = cell_height <= 28'sd0;
  wire cell_final = retire_row_last & retire_cell_last;

  wire row_mode_row = s12_row & s12_row_mode;
  wire grid_row = s12_row & ~s12_row_mode;

  reg job_final;
  reg job_empty;

  always @(*) begin
    if (s12_first) begin
      job_final = first_final | first_dropped | first_folded;
      job_empty = first_empty;
    end else if (row_mode_row) begin
      job_final = row_final;
      job_empty = row_shot_empty;
    end else if (grid_row) begin
      job_final = grid_row_empty & row_final;
      job_empty = 1'b1;
    end else begin
      job_final = cell_final;
      job_empty = cell_empty;
    end
  end

  wire job_no_shot = s12_first & (first_dropped | first_folded);
  wire emit = retire & ~job_no_shot & (~job_empty | job_final);
  wire commit = retire & job_final;
  wire done_at_retire = retire & job_no_shot;
  assign kill = retire & s12_first & first_continues;

  // SHOT WORD
  // A cell scanned right to left is placed from its right end.
  wire signed [27:0] cell_width_wide = {12'd0, retire_cell_width};
  wire signed [27:0] shot_width_wide = s12_first ? s12_part_a : cell_width_wide;
  wire signed [27:0] near_x_retire = {{4{s12_near_x[23]}}, s12_near_x};
  wire signed [27:0] shot_anchor = s12_first ? near_x_retire : retire_cell_position;
  wire signed [27:0] cell_x = s12_ltr ? shot_anchor : shot_anchor - shot_width_wide;
  wire signed [27:0] shot_x = row_mode_row ? s12_part_a : cell_x;
  wire [23:0] shot_y = s12_first ? s12_near_y : (s12_cell ? s12_part_a[23:0] : retire_row_top);
  wire [15:0] shot_width = s12_first ? s12_part_a[15:0] : (s12_cell ? retire_cell_width : row_extent[15:0]);
  wire [15:0] grid_height = s12_first ? first_height[15:0] : cell_height[15:0];
  wire [15:0] shot_height = (s12_row_mode & ~s12_cell) ? row_height_cut : grid_height;
  wire [95:0] cell_shot = {2'b00, job_final, s12_first, retire_dose, s12_slope_right, s12_slope_left, shot_height, shot_width, shot_y, shot_x[23:0]};
  wire [95:0] end_marker = {2'b00, 1'b1, 1'b0, 8'd0, 4'hf, 80'd0};
  wire [95:0] next_shot = job_empty ? end_marker : cell_shot;

  // OUTPUT REGISTER
  wire take = shot_valid_q & shot_ready;
  wire        shot_clk;
  reg  [95:0] shot_word_q;
  reg         shot_field_end_q;

  ovc_clock_gate u_gate_shot (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(shot_clk)
  );

  always @(posedge shot_clk) begin
    shot_word_q <= next_shot;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_valid_q <= 1'b0;
      shot_field_end_q <= 1'b0;
    end else if (emit) begin
      shot_valid_q <= 1'b1;
      shot_field_end_q <= retire_field_end & job_final;
    end else if (take) begin
      shot_valid_q <= 1'b0;
    end
  end

  // EVENTS
  // A figure issued in the cycle of a kill is issued again later, so it is
  // taken from the input buffer only then.
  wire pop_now = issue_first & (issue_index == popped_index) & ~kill;
  wire last_shot_taken = take & shot_word_q[93];

  reg fifo_pop_q;
  reg figure_done_q;
  reg figure_done_field_end_q;
  reg fold_error_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_pop_q <= 1'b0;
      figure_done_q <= 1'b0;
      figure_done_field_end_q <= 1'b0;
      fold_error_q <= 1'b0;
    end else begin
      fifo_pop_q <= pop_now;
      figure_done_q <= last_shot_taken | done_at_retire;
      figure_done_field_end_q <= done_at_retire ? retire_field_end : (last_shot_taken & shot_field_end_q);
      fold_error_q <= retire & s12_first & first_folded;
    end
  end

  // VALID PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 12'd0;
    else if (advance)
      valid <= {valid[11:1], issue_job} & {12{~kill}};
  end

  // POINTERS
  wire [INDEX_WIDTH-1:0] write_index_next  = (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
  wire [INDEX_WIDTH-1:0] commit_index_next = (commit_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : commit_index + 1'b1;
  wire [INDEX_WIDTH-1:0] issue_index_next  = (issue_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : issue_index + 1'b1;
  wire [INDEX_WIDTH-1:0] popped_index_next = (popped_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : popped_index + 1'b1;

  // A kill replays every figure behind the one that is sliced.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= {INDEX_WIDTH{1'b0}};
      commit_index <= {INDEX_WIDTH{1'b0}};
      issue_index <= {INDEX_WIDTH{1'b0}};
      popped_index <= {INDEX_WIDTH{1'b0}};
      issued_q <= 1'b0;
    end else begin
      if (fig_valid)
        write_index <= write_index_next;
      if (commit)
        commit_index <= commit_index_next;
      if (kill)
        issue_index <= commit_index_next;
      else if (issue_first)
        issue_index <= issue_index_next;
      if (pop_now)
        popped_index <= popped_index_next;
      if (advance)
        issued_q <= issue_job;
    end
  end

  // SLICING CONTEXT
  wire context_clk;

  ovc_clock_gate u_gate_context (
    .clk(clk),
    .enable(kill),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always @(posedge context_clk) begin
    context_h <= s12_h;
    context_w <= s12_w;
    context_row_mode <= s12_row_mode;
    context_ltr <= s12_ltr;
  end

  // ROW CURSORS
  // Each cursor holds the top of its last row, the height left above it,
  // the height of the next row and whether that row is the last.
  wire [15:0] first_step = (s12_remaining0 < {9'd0, s12_h}) ? s12_remaining0[15:0] : s12_h;
  wire first_next_last = s12_remaining0 <= {9'd0, s12_h};
  wire signed [23:0] first_top = s12_near_y + {8'd0, s12_row0_height};

  wire signed [24:0] issue_remaining_next = issue_row_remaining - {9'd0, issue_row_step};
  wire [15:0] issue_step_next = (issue_remaining_next < {9'd0, context_h}) ? issue_remaining_next[15:0] : context_h;
  wire issue_next_last_next = issue_remaining_next <= {9'd0, context_h};

  wire signed [24:0] retire_remaining_next = retire_row_remaining - {9'd0, retire_row_step};
  wire [15:0] retire_step_next = (retire_remaining_next < {9'd0, context_h}) ? retire_remaining_next[15:0] : context_h;
  wire retire_next_last_next = retire_remaining_next <= {9'd0, context_h};

  wire issue_row_taken = issue_slice & issue_row_job;
  wire retire_row_taken = retire & s12_row;
  wire issue_row_clk;
  wire retire_row_clk;

  ovc_clock_gate u_gate_issue_row (
    .clk(clk),
    .enable(kill | issue_row_taken),
    .test_enable(scan_en),
    .gated_clk(issue_row_clk)
  );

  always @(posedge issue_row_clk) begin
    if (kill) begin
      issue_row_top <= first_top;
      issue_row_remaining <= s12_remaining0;
      issue_row_step <= first_step;
      issue_row_next_last <= first_next_last;
      issue_row_last <= s12_last_row0;
    end else begin
      issue_row_top <= issue_row_top + {8'd0, issue_row_step};
      issue_row_remaining <= issue_remaining_next;
      issue_row_step <= issue_step_next;
      issue_row_next_last <= issue_next_last_next;
      issue_row_last <= issue_row_next_last;
    end
  end

  ovc_clock_gate u_gate_retire_row (
    .clk(clk),
    .enable(kill | retire_row_taken),
    .test_enable(scan_en),
    .gated_clk(retire_row_clk)
  );

  always @(posedge retire_row_clk) begin
    if (kill) begin
      retire_row_bottom <= s12_near_y;
      retire_row_top <= first_top;
      retire_row_remaining <= s12_remaining0;
      retire_row_step <= first_step;
      retire_row_next_last <= first_next_last;
      retire_row_last <= s12_last_row0;
    end else begin
      retire_row_bottom <= retire_row_top;
      retire_row_top <= next_row_top;
      retire_row_remaining <= retire_remaining_next;
      retire_row_step <= retire_step_next;
      retire_row_next_last <= retire_next_last_next;
      retire_row_last <= retire_row_next_last;
    end
  end

  // CELL CURSORS
  wire signed [27:0] row_width_wide = {12'd0, row_width};
  wire issue_cell_last = issue_cell_remaining <= row_width_wide;
  wire issue_cell_taken = issue_slice & ~issue_row_job;
  wire retire_cell_taken = retire & s12_cell;
  wire grid_row_starts = retire & grid_row & ~grid_row_empty;
  wire signed [27:0] row_right = s12_part_c + quotient_b;
  wire signed [27:0] grid_row_position = s12_ltr ? s12_part_a : row_right;

  wire [15:0] first_cell_width = (s12_part_c < {12'd0, s12_w0}) ? s12_part_c[15:0] : s12_w0;
  wire first_cell_last = s12_part_c <= {12'd0, s12_w0};

  wire signed [27:0] retire_cell_remaining_next = retire_cell_remaining - row_width_wide;
  wire [15:0] retire_cell_width_next = (retire_cell_remaining_next < row_width_wide) ? retire_cell_remaining_next[15:0] : row_width;
  wire retire_cell_last_next = retire_cell_remaining_next <= row_width_wide;

  wire row_start = kill | grid_row_starts;
  wire row_clk;
  wire issue_cell_clk;
  wire retire_cell_clk;

  ovc_clock_gate u_gate_row (
    .clk(clk),
    .enable(row_start),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always @(posedge row_clk) begin
    row_width <= kill ? s12_w0 : next_row_width;
    row_crossed <= kill ? s12_crossed0 : next_row_crossed;
  end

  ovc_clock_gate u_gate_issue_cell (
    .clk(clk),
    .enable(row_start | issue_cell_taken),
    .test_enable(scan_en),
    .gated_clk(issue_cell_clk)
  );

  always @(posedge issue_cell_clk) begin
    if (kill) begin
      issue_cell_position <= s12_part_b;
      issue_cell_remaining <= s12_part_c;
    end else if (grid_row_starts) begin
      issue_cell_position <= grid_row_position;
      issue_cell_remaining <= row_extent;
    end else begin
      issue_cell_position <= context_ltr ? issue_cell_position + row_width_wide : issue_cell_position - row_width_wide;
      issue_cell_remaining <= issue_cell_remaining - row_width_wide;
    end
  end

  ovc_clock_gate u_gate_retire_cell (
    .clk(clk),
    .enable(row_start | retire_cell_taken),
    .test_enable(scan_en),
    .gated_clk(retire_cell_clk)
  );

  always @(posedge retire_cell_clk) begin
    if (kill) begin
      retire_cell_position <= s12_part_b;
      retire_cell_remaining <= s12_part_c;
      retire_cell_width <= first_cell_width;
      retire_cell_last <= first_cell_last;
    end else if (grid_row_starts) begin
      retire_cell_position <= grid_row_position;
      retire_cell_remaining <= row_extent;
      retire_cell_width <= grid_first_cell_width;
      retire_cell_last <= grid_first_cell_last;
    end else begin
      retire_cell_position <= s12_ltr ? retire_cell_position + row_width_wide : retire_cell_position - row_width_wide;
      retire_cell_remaining <= retire_cell_remaining_next;
      retire_cell_width <= retire_cell_width_next;
      retire_cell_last <= retire_cell_last_next;
    end
  end

  // SLICE ISSUE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_issue <= 1'b0;
      issue_state <= ISSUE_ROW;
    end else if (kill) begin
      slice_issue <= 1'b1;
      issue_state <= (s12_row_mode | s12_last_in_row) ? ISSUE_ROW : ISSUE_CELLS;
    end else if (issue_slice) begin
      if (issue_row_job) begin
        if (context_row_mode & issue_row_next_last)
          slice_issue <= 1'b0;
        if (~context_row_mode)
          issue_state <= ISSUE_WAIT;
      end else if (issue_cell_last) begin
        if (issue_row_last)
          slice_issue <= 1'b0;
        else
          issue_state <= ISSUE_ROW;
      end
    end else if (retire & grid_row) begin
      if (~grid_row_empty)
        issue_state <= ISSUE_CELLS;
      else if (row_final)
        slice_issue <= 1'b0;
      else
        issue_state <= ISSUE_ROW;
    end
  end

  // OUTPUTS
  assign fifo_pop = fifo_pop_q;
  assign shot_valid = shot_valid_q;
  assign shot_word = shot_word_q;
  assign fold_error = fold_error_q;
  assign figure_done = figure_done_q;
  assign figure_done_field_end = figure_done_field_end_q;
  assign idle = (write_index == commit_index) & ~shot_valid_q;

endmodule
