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
  // figures, at most six that have left the input buffer are in flight, as
  // the pipeline holds a job at most every other stage and no figure is
  // issued in the cycle of a kill.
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
  localparam [1:0] ISSUE_SETUP = 2'd3;

  localparam [15:0] STEP_MAX = 16'hffff;

  // Job word: type, figure index, classification, the signs of the two edge
  // numerators, and for a row or cell its slice (bottom or edge x, height or
  // width, whether the row and the cell are the last).
  localparam SLICE_LOW = INDEX_WIDTH + 18;
  localparam JOB_WIDTH = SLICE_LOW + 42;

  // STATE DECLARED AHEAD OF USE
  reg                    shot_valid_q;
  reg                    issued_q;
  reg                    slice_issue;
  reg  [1:0]             issue_state;
  reg  [INDEX_WIDTH-1:0] write_index;
  reg  [INDEX_WIDTH-1:0] commit_index;
  reg  [INDEX_WIDTH-1:0] issue_index;
  reg  [INDEX_WIDTH-1:0] popped_index;
  // Each ring index carries a lap bit, which changes as the index wraps, so that equal indices on different laps
  // (a full store) are told apart from equal indices on the same lap (an empty one).
  reg                    write_lap;
  reg                    commit_lap;
  reg                    issue_lap;
  reg                    popped_lap;
  reg  [12:1]            valid;

  // context of the figure being sliced, loaded by every first job in stage 10
  reg  [15:0]            context_h;
  reg  [15:0]            context_w;
  reg                    context_row_mode;
  reg                    context_ltr;
  reg  signed [23:0]     context_bottom_max;   // max(y0, y1)
  reg  signed [23:0]     context_top_min;      // min(y2, y3)
  reg                    context_one_cell_row; // the first row is one cell wide
  reg  [15:0]            row_width;            // column width of the current grid row
  reg                    row_crossed;          // a tilted edge crosses the current grid row
  reg  signed [27:0]     s12_part_p;           // stage 12, also read by the shared adder in stage 11

  // row cursor: bottom and height of the current row, the height from its
  // bottom to the top of the figure, and whether it is the last
  reg  signed [23:0]     issue_row_bottom;
  reg  [15:0]            issue_row_step;
  reg  signed [24:0]     issue_row_remaining;
  reg                    issue_row_is_last;
  reg                    issue_row_last;       // the last row issued is the last row

  // cell cursor: edge x of the next cell and the extent of the row from there
  reg  signed [27:0]     issue_cell_position;
  reg  signed [27:0]     issue_cell_remaining;

  // bottom and top of the grid row whose cells retire
  reg  signed [23:0]     cell_row_bottom;
  reg  signed [23:0]     cell_row_top;

  wire advance = ~(shot_valid_q & ~shot_ready);
  wire kill;
  wire kill_pending;                           // a kill as soon as the pipeline advances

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

  // JOB WORD CARRY
  // Jobs enter the pipeline at least two cycles apart, so a stage register
  // keeps its job through the next stage as well. The job word is therefore
  // registered only in stages 3, 5, 7, 9 and 11, and each of those loads from
  // the one two stages before.
  wire [JOB_WIDTH-1:0] job_word_s9;
  wire [JOB_WIDTH-1:0] job_word_s11;

  // The one read port serves the issue and, for the job in stage 9, the
  // retiring side. A figure issued from the store waits while stage 9 holds
  // a job, which on the two-cycle job spacing costs it at most one cycle.
  wire [INDEX_WIDTH-1:0] s9_index = job_word_s9[INDEX_WIDTH+1:2];
  wire [INDEX_WIDTH-1:0] read_index = valid[9] ? s9_index : (slice_issue ? commit_index : issue_index);
  wire [ENTRY_WIDTH-1:0] stored_figure = store_entry[read_index];

  // ISSUE
  wire queue_has_figure = {issue_lap, issue_index} != {write_lap, write_index};
  wire slot_free = advance & ~issued_q;
  wire issue_first = slot_free & ~slice_issue & ~kill_pending & (queue_has_figure ? ~valid[9] : fig_valid);
  wire slice_job_ready = ~issue_state[1];
  wire issue_slice = slot_free & slice_issue & slice_job_ready;
  wire issue_job = issue_first | issue_slice;
  wire issue_row_job = issue_state == ISSUE_ROW;
  wire [1:0] issue_type = ~slice_issue ? JOB_FIRST : (issue_row_job ? JOB_ROW : JOB_CELL);
  wire take_bypass = ~slice_issue & ~queue_has_figure;
  wire [ENTRY_WIDTH-1:0] job_figure = take_bypass ? incoming : stored_figure;
  wire [INDEX_WIDTH-1:0] job_index = slice_issue ? commit_index : issue_index;

  // CURSOR STEPS
  // The row and the cell cursor step in different cycles, so they share
  // two adders. The row takes bottom + step and remaining - step, the cell
  // its edge x moved by one column and remaining less a column. A kill steps
  // the row cursor and the setup cycle after it the cell cursor.
  wire setup = issue_state == ISSUE_SETUP;
  wire first_retiring = valid[12] & (job_word_s11[1:0] == JOB_FIRST);
  wire issue_row_taken = issue_slice & issue_row_job;
  wire issue_cell_taken = issue_slice & ~issue_row_job;
  wire row_steps = first_retiring | issue_row_taken;
  wire cell_steps = setup | issue_cell_taken;
  wire signed [27:0] row_width_wide = {12'd0, row_width};
  wire signed [27:0] row_step_wide = {12'd0, issue_row_step};
  wire signed [27:0] position_left = row_steps ? {{4{issue_row_bottom[23]}}, issue_row_bottom} : issue_cell_position;
  wire signed [27:0] position_right = row_steps ? row_step_wide : (context_ltr ? row_width_wide : ~row_width_wide);
  wire signed [27:0] position_sum = position_left + position_right + {27'd0, ~row_steps & ~context_ltr};
  wire signed [27:0] remaining_left = row_steps ? {{3{issue_row_remaining[24]}}, issue_row_remaining} : issue_cell_remaining;
  wire signed [27:0] remaining_right = row_steps ? ~row_step_wide : ~row_width_wide;
  wire signed [27:0] remaining_sum = remaining_left + remaining_right + 28'sd1;

  wire signed [23:0] issue_row_top = position_sum[23:0];
  wire signed [24:0] issue_remaining_next = remaining_sum[24:0];
  wire signed [24:0] context_h_wide = {9'd0, context_h};
  wire [15:0] issue_step_next = (issue_remaining_next < context_h_wide) ? issue_remaining_next[15:0] : context_h;
  wire issue_is_last_next = issue_remaining_next <= context_h_wide;
  wire issue_cell_last = issue_cell_remaining <= row_width_wide;
  wire [15:0] issue_cell_width = issue_cell_last ? issue_cell_remaining[15:0] : row_width;

  // slice of a row or cell
  wire signed [27:0] issue_row_coordinate = {{4{issue_row_bottom[23]}}, issue_row_bottom};
  wire signed [27:0] issue_coordinate = issue_row_job ? issue_row_coordinate : issue_cell_position;
  wire [15:0] slice_size = issue_row_job ? issue_row_step : issue_cell_width;
  wire slice_last_row = issue_row_job ? issue_row_is_last : issue_row_last;
  wire [41:0] slice_word = {issue_cell_last, slice_last_row, slice_size, issue_coordinate[23:0]};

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
  // ya-y1, CELL xe-x0 and xe-x2. A cell edge lies within 2^24 of its side, so
  // every factor fits 26 bits.
  wire signed [25:0] job_x0_wide = {job_x0[24], job_x0};
  wire signed [25:0] job_x1_wide = {job_x1[24], job_x1};
  wire signed [25:0] job_x2_wide = {job_x2[24], job_x2};
  wire signed [25:0] job_y0_wide = {job_y0[24], job_y0};
  wire signed [25:0] job_y1_wide = {job_y1[24], job_y1};
  wire first_job = issue_type == JOB_FIRST;
  wire row_job = issue_type == JOB_ROW;
  wire signed [25:0] coordinate_short = issue_coordinate[25:0];
  wire signed [25:0] factor_a_plus  = first_job ? job_y0_wide : coordinate_short;
  wire signed [25:0] factor_a_minus = first_job ? job_y1_wide : (row_job ? job_y0_wide : job_x0_wide);
  wire signed [25:0] factor_b_plus  = first_job ? job_x1_wide : coordinate_short;
  wire signed [25:0] factor_b_minus = row_job ? job_y1_wide : job_x2_wide;
  wire signed [25:0] factor_a = factor_a_plus - factor_a_minus;
  wire signed [25:0] factor_b = factor_b_plus - factor_b_minus;

  // STAGE 1
  // The job stays here through stage 2, where its B operands are formed.
  wire                   s1_clk;
  reg  [1:0]             s1_type;
  reg  [INDEX_WIDTH-1:0] s1_index;
  reg                    s1_uncrossed;
  reg  [41:0]            s1_slice;
  reg  signed [24:0]     s1_hl;
  reg  signed [24:0]     s1_hr;
  reg  signed [24:0]     s1_wb;
  reg  signed [24:0]     s1_wt;
  reg  signed [24:0]     s1_dxl;
  reg  signed [24:0]     s1_dxr;
  reg  signed [24:0]     s1_dyb;
  reg  signed [24:0]     s1_dyt;
  reg  signed [25:0]     s1_fa;
  reg  signed [25:0]     s1_fb;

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
    s1_slice <= slice_word;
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

  // Xmax - Xmin = WB + max(dxr, 0) - min(dxl, 0). Every term of an unfolded
  // figure is positive, so a term of 2^16 or more already exceeds the limit.
  wire [15:0] span_right = (s1_dxr > 25'sd0) ? s1_dxr[15:0] : 16'd0;
  wire [16:0] left_negated = 17'd0 - s1_dxl[16:0];
  wire [15:0] span_left = s1_dxl[24] ? left_negated[15:0] : 16'd0;
  wire span_large = (s1_wb[24:16] != 9'd0) | (s1_dxr[24:16] != 9'd0 & ~s1_dxr[24]) | (s1_dxl[24] & ((s1_dxl[23:16] != 8'hff) | (s1_dxl[15:0] == 16'd0)));
  wire [17:0] span_sum = {2'b00, s1_wb[15:0]} + {2'b00, span_right} + {2'b00, span_left};
  wire row_mode = snap_bottom & snap_top & ~span_large & (span_sum <= 18'd63487);

  wire folded = (s1_hl <= 25'sd0) | (s1_hr <= 25'sd0) | (s1_wb < 25'sd0) | (s1_wt < 25'sd0);
  wire ltr = snap_bottom | (s1_dyb >= 25'sd0);

  // side slopes
  // A side leans +1 where 2dx > H and -1 where 2dx < -H. In row mode
  // |dx| < 2^16, so a side of 2^17 or more is vertical and the rest fits 19 bits.
  wire hl_small = s1_hl[24:17] == 8'd0;
  wire hr_small = s1_hr[24:17] == 8'd0;
  wire signed [18:0] dxl_twice = {s1_dxl[17:0], 1'b0};
  wire signed [18:0] dxr_twice = {s1_dxr[17:0], 1'b0};
  wire signed [18:0] hl_short = {1'b0, s1_hl[17:0]};
  wire signed [18:0] hr_short = {1'b0, s1_hr[17:0]};
  wire left_up    = row_mode & hl_small & (dxl_twice - hl_short > 19'sd0);
  wire left_down  = row_mode & hl_small & (dxl_twice + hl_short < 19'sd0);
  wire right_up   = row_mode & hr_small & (dxr_twice - hr_short > 19'sd0);
  wire right_down = row_mode & hr_small & (dxr_twice + hr_short < 19'sd0);

  wire signed [18:0] dxl_short = s1_dxl[18:0];
  wire signed [18:0] dxr_short = s1_dxr[18:0];
  wire signed [18:0] dev_left_sloped  = left_up ? dxl_short - hl_short : dxl_short + hl_short;
  wire signed [18:0] dev_right_sloped = right_up ? dxr_short - hr_short : dxr_short + hr_short;
  wire signed [24:0] dev_left  = (left_up | left_down) ? {{6{dev_left_sloped[18]}}, dev_left_sloped} : s1_dxl;
  wire signed [24:0] dev_right = (right_up | right_down) ? {{6{dev_right_sloped[18]}}, dev_right_sloped} : s1_dxr;

  wire s1_first = s1_type == JOB_FIRST;
  wire s1_row = s1_type == JOB_ROW;
  wire s1_cell = s1_type == JOB_CELL;

  // Edge division A takes the far side at the near vertex for FIRST, the
  // left side for ROW and the bottom edge for CELL. Division B takes the top
  // edge for FIRST and CELL and the right side for ROW.
  // The left side is divided with its whole run dxl. Its rows lie within HL
  // above y0, where the slope term sl*(ya-y0) is exactly the part of the
  // quotient that the deviation leaves out, so no quotient saturates.
  wire signed [25:0] dyb_wide = {s1_dyb[24], s1_dyb};
  wire signed [25:0] dxl_negated = 26'sd0 - {s1_dxl[24], s1_dxl};
  wire signed [24:0] mul_a_A = (s1_first & ltr) ? dev_right : (s1_cell ? s1_dyb : s1_dxl);
  wire signed [25:0] mul_b_A = (s1_first & ~ltr) ? dyb_wide : s1_fa;
  wire [23:0]        div_A = (s1_first & ltr) ? s1_hr[23:0] : (s1_cell ? s1_wb[23:0] : s1_hl[23:0]);
  wire signed [24:0] mul_a_B = s1_row ? dev_right : s1_dyt;
  wire signed [25:0] mul_b_B = (s1_first & ltr) ? dxl_negated : s1_fb;
  wire [23:0]        div_B = s1_row ? s1_hr[23:0] : s1_wt[23:0];

  wire zero_a = s1_cell & (snap_bottom | s1_uncrossed);
  wire zero_b = (~s1_row & snap_top) | s1_uncrossed;
  wire top_rises = ~snap_top & (s1_dyt > 25'sd0);
  wire top_falls = s1_dyt[24];
  wire bottom_rises = s1_dyb > 25'sd0;

  // EDGE NUMERATORS
  // One multiplier serves both divisions of a job: operation A in stage 1,
  // operation B in stage 2.
  wire               edge_operand_clk;
  reg  signed [24:0] edge_mul_a;
  reg  signed [25:0] edge_mul_b;
  reg  [23:0]        edge_divisor_in;

  ovc_clock_gate u_gate_edge_operand (
    .clk(clk),
    .enable(advance & (valid[1] | valid[2])),
    .test_enable(scan_en),
    .gated_clk(edge_operand_clk)
  );

  always @(posedge edge_operand_clk) begin
    edge_mul_a <= valid[1] ? mul_a_A : mul_a_B;
    edge_mul_b <= valid[1] ? mul_b_A : mul_b_B;
    edge_divisor_in <= valid[1] ? div_A : div_B;
  end

  wire signed [50:0] edge_product = edge_mul_a * edge_mul_b;

  // floor division of a negative numerator a: fdiv(a, d) = ~(~a / d)
  wire edge_negative = edge_product[50];
  wire [50:0] edge_magnitude = edge_negative ? ~edge_product : edge_product;
  wire edge_too_large = |edge_magnitude[50:48];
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
  // in stage 1, t*HR and t*WT in stage 2.
  wire [23:0] step_height_factor = valid[1] ? s1_hl[23:0] : s1_hr[23:0];
  wire [23:0] step_width_factor  = valid[1] ? s1_wb[23:0] : s1_wt[23:0];
  wire [33:0] step_height_product = tolerance * step_height_factor;
  wire [33:0] step_width_product  = tolerance * step_width_factor;

  wire        step_in_clk;
  reg  [33:0] step_height_numerator_q;
  reg  [33:0] step_width_numerator_q;
  reg  [24:0] step_height_divisor_q;
  reg  [24:0] step_width_divisor_q;

  ovc_clock_gate u_gate_step_in (
    .clk(clk),
    .enable(advance & (valid[1] | valid[2])),
    .test_enable(scan_en),
    .gated_clk(step_in_clk)
  );

  always @(posedge step_in_clk) begin
    step_height_numerator_q <= step_height_product;
    step_width_numerator_q <= step_width_product;
    step_height_divisor_q <= valid[1] ? dev_left : dev_right;
    step_width_divisor_q <= valid[1] ? s1_dyb : s1_dyt;
  end

  // DIVIDERS
  // The edge divider takes operation A of a job in stage 3 and operation B
  // in stage 4, the step dividers take theirs in stages 2 and 3. The step
  // divisors are signed deviations and rises, divided by their magnitude.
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
    .divisor({1'b0, edge_divisor_q}),
    .quotient(edge_quotient)
  );

  ovc_divider #(
    .DIVISOR_WIDTH(24),
    .QUOTIENT_WIDTH(16),
    .STAGES(7),
    .SIGNED_DIVISOR(1)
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
    .STAGES(7),
    .SIGNED_DIVISOR(1)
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

  // JOB WORD REGISTERS
  // Stage 3 takes the sign of numerator A, which the multiplier forms in
  // stage 2, and stage 5 the sign of numerator B, held from stage 3.
  wire [JOB_WIDTH-1:0] job_word_s1 = {s1_slice, 1'b0, 1'b0, bottom_rises, top_falls, top_rises, folded, snap_top, snap_bottom, ltr, row_mode, right_down, right_up, left_down, left_up, zero_b, zero_a, s1_index, s1_type};
  wire                 negative_b_clk;
  reg                  negative_b_q;

  ovc_clock_gate u_gate_negative_b (
    .clk(clk),
    .enable(advance & valid[3]),
    .test_enable(scan_en),
    .gated_clk(negative_b_clk)
  );

  always @(posedge negative_b_clk) begin
    negative_b_q <= edge_negative;
  end

  wire [JOB_WIDTH-1:0] job_word_in [0:4];
  wire [JOB_WIDTH-1:0] job_word_q  [0:4];

  assign job_word_in[0] = {job_word_s1[JOB_WIDTH-1:INDEX_WIDTH+18], 1'b0, edge_negative, job_word_s1[INDEX_WIDTH+15:0]};
  assign job_word_in[1] = {job_word_q[0][JOB_WIDTH-1:INDEX_WIDTH+18], negative_b_q, job_word_q[0][INDEX_WIDTH+16:0]};
  assign job_word_in[2] = job_word_q[1];
  assign job_word_in[3] = job_word_q[2];
  assign job_word_in[4] = job_word_q[3];

  genvar carry_index;
  generate
    for (carry_index = 0; carry_index < 5; carry_index = carry_index + 1) begin : gen_job_word
      wire job_word_clk;
      reg  [JOB_WIDTH-1:0] word_q;

      ovc_clock_gate u_gate (
        .clk(clk),
        .enable(advance & valid[2*carry_index+2]),
        .test_enable(scan_en),
        .gated_clk(job_word_clk)
      );

      always @(posedge job_word_clk) begin
        word_q <= job_word_in[carry_index];
      end

      assign job_word_q[carry_index] = word_q;
    end
  endgenerate

  assign job_word_s9  = job_word_q[3];
  assign job_word_s11 = job_word_q[4];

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
  // The figure of the job in stage 9 comes from the store. Stage 11 reads
  // it here as well.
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

  wire [1:0] s10_type         = job_word_s9[1:0];
  wire       s10_row_mode     = job_word_s9[INDEX_WIDTH+8];
  wire       s10_ltr          = job_word_s9[INDEX_WIDTH+9];
  wire       s10_snap_bottom  = job_word_s9[INDEX_WIDTH+10];
  wire       s10_snap_top     = job_word_s9[INDEX_WIDTH+11];
  wire       s10_top_rises    = job_word_s9[INDEX_WIDTH+13];
  wire       s10_top_falls    = job_word_s9[INDEX_WIDTH+14];
  wire       s10_bottom_rises = job_word_s9[INDEX_WIDTH+15];

  wire s10_first = s10_type == JOB_FIRST;

  // step sizes
  wire [15:0] hl_limited = (hl_quotient_q == 16'd0) ? 16'd1 : hl_quotient_q;
  wire [15:0] hr_limited = (step_height_quotient == 16'd0) ? 16'd1 : step_height_quotient;
  wire [15:0] row_height = (hl_limited < hr_limited) ? hl_limited : hr_limited;
  wire [15:0] wb_quotient = (wb_quotient_q == 16'd0) ? 16'd1 : wb_quotient_q;
  wire [15:0] wt_quotient = (step_width_quotient == 16'd0) ? 16'd1 : step_width_quotient;
  wire [15:0] wb_limited = s10_snap_bottom ? STEP_MAX : wb_quotient;
  wire [15:0] wt_limited = s10_snap_top ? STEP_MAX : wt_quotient;
  wire [15:0] column_width = (wb_limited < wt_limited) ? wb_limited : wt_limited;

  // first row
  // Y0 is the y of the near bottom vertex. Stage 11 takes y2-Y0 from here
  // too, with the scan direction of its own job.
  wire near_ltr = valid[11] ? job_word_s11[INDEX_WIDTH+9] : s10_ltr;
  wire signed [24:0] y2_wide = {s10_y2[23], s10_y2};
  wire signed [24:0] y3_wide = {s10_y3[23], s10_y3};
  wire signed [23:0] near_x = near_ltr ? s10_x0 : s10_x1;
  wire signed [23:0] near_y = near_ltr ? s10_y0 : s10_y1;
  wire signed [24:0] near_y_wide = {near_y[23], near_y};
  wire signed [24:0] top_left_above = y2_wide - near_y_wide;
  wire signed [24:0] top_right_above = y3_wide - near_y_wide;
  wire signed [24:0] height_total = s10_top_rises ? top_right_above : top_left_above;
  wire signed [24:0] cross_top = s10_top_falls ? top_right_above : top_left_above;

  wire signed [24:0] h_wide = {9'd0, row_height};
  wire last_row0 = h_wide >= height_total;
  wire [15:0] row0_height = last_row0 ? height_total[15:0] : row_height;
  wire crossed0 = ~s10_snap_bottom | (~s10_snap_top & (s10_top_rises | s10_top_falls) & (h_wide > cross_top));
  wire [15:0] width0 = (crossed0 & ~s10_row_mode) ? column_width : STEP_MAX;

  // The first job loads the slicing context and the cursors with its first
  // row and cell. The pipeline holds no job of a sliced figure behind it,
  // and a kill in this cycle comes from a job ahead.
  wire first_loads = advance & valid[10] & s10_first & ~kill;
  wire context_clk;

  ovc_clock_gate u_gate_context (
    .clk(clk),
    .enable(first_loads),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always @(posedge context_clk) begin
    context_h <= row_height;
    context_w <= column_width;
    context_row_mode <= s10_row_mode;
    context_ltr <= s10_ltr;
    context_bottom_max <= s10_bottom_rises ? s10_y1 : s10_y0;
    context_top_min <= s10_top_falls ? s10_y3 : s10_y2;
  end

  // STAGE 11
  wire [1:0]         s11_type       = job_word_s11[1:0];
  wire               s11_zero_a     = job_word_s11[INDEX_WIDTH+2];
  wire               s11_right_up   = job_word_s11[INDEX_WIDTH+6];
  wire               s11_right_down = job_word_s11[INDEX_WIDTH+7];
  wire               s11_ltr        = job_word_s11[INDEX_WIDTH+9];
  wire               s11_negative_a = job_word_s11[INDEX_WIDTH+16];
  wire signed [23:0] s11_row_bottom = job_word_s11[SLICE_LOW+23:SLICE_LOW];

  wire s11_first = s11_type == JOB_FIRST;
  wire s11_row   = s11_type == JOB_ROW;

  // right side before its quotient
  // A first job takes it at y0 less x0, which with the far-side quotient
  // gives the extent of the first row. A row takes it at ya.
  wire signed [27:0] x0_ext = {{4{s10_x0[23]}}, s10_x0};
  wire signed [27:0] x1_ext = {{4{s10_x1[23]}}, s10_x1};
  wire signed [27:0] y0_ext = {{4{s10_y0[23]}}, s10_y0};
  wire signed [27:0] y1_ext = {{4{s10_y1[23]}}, s10_y1};
  wire signed [27:0] y2_ext = {{4{s10_y2[23]}}, s10_y2};
  wire signed [27:0] row_bottom_ext = {{4{s11_row_bottom[23]}}, s11_row_bottom};
  wire signed [27:0] slope_from = s11_first ? y0_ext : row_bottom_ext;
  wire signed [27:0] slope_plus  = s11_right_up ? slope_from : (s11_right_down ? y1_ext : 28'sd0);
  wire signed [27:0] slope_minus = s11_right_up ? y1_ext : (s11_right_down ? slope_from : 28'sd0);
  wire signed [27:0] first_less_x0 = s11_first ? x0_ext : 28'sd0;
  wire signed [27:0] right_base = x1_ext - first_less_x0 + slope_plus - slope_minus;

  // QUOTIENT A
  // FIRST scanned right to left takes the far side from x1, so the quotient
  // is subtracted.
  wire signed [24:0] edge_quotient_wide = {1'b0, edge_quotient};
  wire signed [24:0] quotient_a_signed = s11_negative_a ? ~edge_quotient_wide : edge_quotient_wide;
  wire signed [27:0] quotient_a = s11_zero_a ? 28'sd0 : {{3{quotient_a_signed[24]}}, quotient_a_signed};
  wire subtract_a = s11_first & ~s11_ltr;
  wire signed [27:0] quotient_a_term = subtract_a ? ~quotient_a : quotient_a;
  wire signed [27:0] base_a = s11_first ? right_base : (s11_row ? x0_ext : y0_ext);

  // One adder forms the A result in stage 11 and the span in stage 12, as
  // the two stages never hold a job at once.
  wire signed [27:0] span_top;
  wire signed [27:0] late_sum_left  = valid[12] ? span_top : base_a;
  wire signed [27:0] late_sum_right = valid[12] ? ~s12_part_p : quotient_a_term;
  wire               late_sum_carry = valid[12] | subtract_a;
  wire signed [27:0] late_sum = late_sum_left + late_sum_right + {27'd0, late_sum_carry};
  wire signed [27:0] result_a = late_sum;

  // cell bottom
  wire signed [27:0] row_bottom_now = {{4{cell_row_bottom[23]}}, cell_row_bottom};
  wire signed [27:0] cell_bottom = (result_a > row_bottom_now) ? result_a : row_bottom_now;

  // The first job leaves the extent of its first row in the cell cursor.
  wire first_extent_loads = advance & valid[11] & s11_first;

  // STAGE 12
  // Part p holds L of a row and ylo of a cell. Part q holds y2-Y0, R or y2
  // before the B quotient.
  wire               s12_clk;
  reg  signed [27:0] s12_part_q;
  reg  [9:0]         s12_tag;      // field end, drop, dose

  ovc_clock_gate u_gate_s12 (
    .clk(clk),
    .enable(advance & valid[11]),
    .test_enable(scan_en),
    .gated_clk(s12_clk)
  );

  always @(posedge s12_clk) begin
    s12_part_p <= s11_type[1] ? cell_bottom : (s11_row ? result_a : 28'sd0);
    s12_part_q <= s11_first ? {{3{top_left_above[24]}}, top_left_above} : (s11_row ? right_base : y2_ext);
    s12_tag <= s10_tag;
  end

  wire [1:0]         s12_type        = job_word_s11[1:0];
  wire               s12_zero_b      = job_word_s11[INDEX_WIDTH+3];
  wire [1:0]         s12_slope_left  = job_word_s11[INDEX_WIDTH+5:INDEX_WIDTH+4];
  wire [1:0]         s12_slope_right = job_word_s11[INDEX_WIDTH+7:INDEX_WIDTH+6];
  wire               s12_row_mode    = job_word_s11[INDEX_WIDTH+8];
  wire               s12_ltr         = job_word_s11[INDEX_WIDTH+9];
  wire               s12_snap_bottom = job_word_s11[INDEX_WIDTH+10];
  wire               s12_snap_top    = job_word_s11[INDEX_WIDTH+11];
  wire               s12_folded      = job_word_s11[INDEX_WIDTH+12];
  wire               s12_negative_b  = job_word_s11[INDEX_WIDTH+17];
  wire signed [23:0] s12_slice_at    = job_word_s11[SLICE_LOW+23:SLICE_LOW];
  wire [15:0]        s12_slice_size  = job_word_s11[SLICE_LOW+39:SLICE_LOW+24];
  wire               s12_last_row    = job_word_s11[SLICE_LOW+40];
  wire               s12_last_cell   = job_word_s11[SLICE_LOW+41];

  wire [7:0] retire_dose      = s12_tag[7:0];
  wire       retire_drop      = s12_tag[8];
  wire       retire_field_end = s12_tag[9];

  // RETIRE
  // A first job finds its first row and cell in the cursors.
  wire retire = advance & valid[12];
  wire s12_first = s12_type == JOB_FIRST;
  wire s12_row = s12_type == JOB_ROW;
  wire s12_cell = s12_type == JOB_CELL;

  // QUOTIENT B
  wire signed [24:0] quotient_b_signed = s12_negative_b ? ~edge_quotient_wide : edge_quotient_wide;
  wire signed [27:0] quotient_b = s12_zero_b ? 28'sd0 : {{3{quotient_b_signed[24]}}, quotient_b_signed};
  wire signed [27:0] edge_sum = s12_part_q + quotient_b;

  // first row height, cell top and row extent
  wire signed [27:0] row0_height_wide = {12'd0, issue_row_step};
  wire signed [27:0] row_top_now = {{4{cell_row_top[23]}}, cell_row_top};
  wire signed [27:0] top_limit = s12_first ? row0_height_wide : row_top_now;
  wire edge_lower = edge_sum < top_limit;
  wire signed [27:0] first_height = (edge_lower & row_crossed) ? edge_sum : row0_height_wide;
  wire signed [27:0] cell_top = edge_lower ? edge_sum : row_top_now;
  assign span_top = s12_row ? edge_sum : cell_top;
  wire signed [27:0] span = late_sum;

  // EMPTY CELLS
  // Emptiness decides the emit, so it comes from its own adder. The sign of
  // part_q + B - part_p - 1 marks a span of zero or less, and all ones or
  // zero mark a span of exactly zero or one.
  wire signed [27:0] span_less_one = s12_part_q + quotient_b + ~s12_part_p;
  wire span_not_positive = span_less_one[27];
  wire span_zero = &span_less_one;
  wire span_one = span_less_one == 28'sd0;
  wire row_top_low = row_top_now <= s12_part_p;

  // width and height of a row-mode shot before the apex cut
  wire signed [27:0] row_shot_width = s12_first ? issue_cell_remaining : span;
  wire [15:0] row_shot_height = s12_first ? issue_row_step : s12_slice_size;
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

  // A row-mode shot with a bottom width of zero stands on its apex and is
  // kept where the top width grows.
  wire right_leans_right = s12_slope_right == 2'b01;
  wire left_leans_left = s12_slope_left == 2'b10;
  wire widening = (right_leans_right & ~left_leans_right) | (left_leans_left & ~right_leans_left);

  // A row-mode shot is empty where its bottom width is negative, zero
  // without widening, or one while both sides lean in.
  wire signed [27:0] first_row_width = issue_cell_remaining;
  wire row_width_negative = s12_first ? first_row_width[27] : span_not_positive & ~span_zero;
  wire row_width_zero = s12_first ? (first_row_width == 28'sd0) : span_zero;
  wire row_width_one = s12_first ? (first_row_width == 28'sd1) : span_one;
  wire row_emit_empty = row_width_negative | (row_width_zero & ~widening) | (row_width_one & slopes_close_by_two);

  // first cell: the whole first row or one column of it
  wire first_dropped = retire_drop;
  wire first_folded = s12_folded & ~retire_drop;
  wire grid_first_empty = (issue_cell_last & (issue_cell_remaining <= 28'sd0)) | (row_crossed & span_not_positive);
  wire first_empty = s12_row_mode ? row_emit_empty : grid_first_empty;
  wire first_one_cell_row = s12_row_mode | issue_cell_last;
  wire first_final = issue_row_is_last & first_one_cell_row;
  wire first_continues = ~first_dropped & ~first_folded & ~first_final;

  // grid row
  // The cells follow unless the row is empty. The row cursor waits on it
  // with its bottom at the row's top.
  wire span_empty = span_not_positive;
  wire grid_row_crossed = (~s12_snap_bottom & (s12_slice_at < context_bottom_max)) | (~s12_snap_top & (issue_row_bottom > context_top_min));

  wire row_mode_row = s12_row & s12_row_mode;
  wire grid_row = s12_row & ~s12_row_mode;

  reg job_final;
  reg job_empty;

  always @(*) begin
    if (s12_first) begin
      job_final = first_final | first_dropped | first_folded;
      job_empty = first_empty;
    end else if (row_mode_row) begin
      job_final = s12_last_row;
      job_empty = row_emit_empty;
    end else if (grid_row) begin
      job_final = span_empty & s12_last_row;
      job_empty = 1'b1;
    end else begin
      job_final = s12_last_row & s12_last_cell;
      job_empty = span_not_positive | row_top_low;
    end
  end

  wire job_no_shot = s12_first & (first_dropped | first_folded);
  wire emit = retire & ~job_no_shot & (~job_empty | job_final);
  wire commit = retire & job_final;
  wire done_at_retire = retire & job_no_shot;
  assign kill_pending = valid[12] & s12_first & first_continues;
  assign kill = advance & kill_pending;

  // SHOT WORD
  // A cell scanned right to left is placed from its right end. A row-mode
  // first shot is as wide as its row.
  wire [15:0] first_width = s12_row_mode ? issue_cell_remaining[15:0] : issue_cell_width;
  wire signed [23:0] cell_anchor = s12_first ? issue_cell_position[23:0] : s12_slice_at;
  wire [15:0] cell_width = s12_first ? first_width : s12_slice_size;
  wire signed [23:0] cell_x = s12_ltr ? cell_anchor : cell_anchor - {8'd0, cell_width};
  wire [23:0] shot_x = row_mode_row ? s12_part_p[23:0] : cell_x;
  wire [23:0] shot_y = s12_first ? issue_row_bottom : (s12_cell ? s12_part_p[23:0] : s12_slice_at);
  wire [15:0] shot_width = s12_row ? span[15:0] : cell_width;
  wire [15:0] grid_height = s12_first ? first_height[15:0] : span[15:0];
  wire [15:0] shot_height = (s12_row_mode & ~s12_cell) ? row_height_cut : grid_height;
  wire [93:0] cell_shot = {job_final, s12_first, retire_dose, s12_slope_right, s12_slope_left, shot_height, shot_width, shot_y, shot_x};
  wire [93:0] end_marker = {1'b1, 1'b0, 8'd0, 4'hf, 80'd0};
  wire [93:0] next_shot = job_empty ? end_marker : cell_shot;

  // OUTPUT REGISTER
  wire take = shot_valid_q & shot_ready;
  wire        shot_clk;
  reg  [93:0] shot_word_q;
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
  wire pop_now = issue_first & ({issue_lap, issue_index} == {popped_lap, popped_index});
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
  wire write_lap_next  = write_lap ^ (write_index == LAST_INDEX);
  wire commit_lap_next = commit_lap ^ (commit_index == LAST_INDEX);
  wire issue_lap_next  = issue_lap ^ (issue_index == LAST_INDEX);
  wire popped_lap_next = popped_lap ^ (popped_index == LAST_INDEX);

  // A kill replays every figure behind the one that is sliced.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= {INDEX_WIDTH{1'b0}};
      commit_index <= {INDEX_WIDTH{1'b0}};
      issue_index <= {INDEX_WIDTH{1'b0}};
      popped_index <= {INDEX_WIDTH{1'b0}};
      write_lap <= 1'b0;
      commit_lap <= 1'b0;
      issue_lap <= 1'b0;
      popped_lap <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      if (fig_valid) begin
        write_index <= write_index_next;
        write_lap <= write_lap_next;
      end
      if (commit) begin
        commit_index <= commit_index_next;
        commit_lap <= commit_lap_next;
      end
      if (kill) begin
        issue_index <= commit_index_next;
        issue_lap <= commit_lap_next;
      end else if (issue_first) begin
        issue_index <= issue_index_next;
        issue_lap <= issue_lap_next;
      end
      if (pop_now) begin
        popped_index <= popped_index_next;
        popped_lap <= popped_lap_next;
      end
      if (advance)
        issued_q <= issue_job;
    end
  end

  // SLICE ISSUE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      context_one_cell_row <= 1'b0;
    else if (kill)
      context_one_cell_row <= first_one_cell_row;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_issue <= 1'b0;
      issue_state <= ISSUE_ROW;
    end else if (kill) begin
      slice_issue <= 1'b1;
      issue_state <= ISSUE_SETUP;
    end else if (setup) begin
      issue_state <= (context_row_mode | context_one_cell_row) ? ISSUE_ROW : ISSUE_CELLS;
    end else if (issue_slice) begin
      if (issue_row_job) begin
        if (context_row_mode & issue_row_is_last)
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
      if (~span_empty)
        issue_state <= ISSUE_CELLS;
      else if (s12_last_row)
        slice_issue <= 1'b0;
      else
        issue_state <= ISSUE_ROW;
    end
  end

  // ROW CURSOR
  // A row issue and a kill step the cursor to the next row.
  wire row_cursor_clk;

  ovc_clock_gate u_gate_row_cursor (
    .clk(clk),
    .enable(first_loads | kill | issue_row_taken),
    .test_enable(scan_en),
    .gated_clk(row_cursor_clk)
  );

  always @(posedge row_cursor_clk) begin
    if (first_loads) begin
      issue_row_bottom <= near_y;
      issue_row_step <= row0_height;
      issue_row_remaining <= height_total;
      issue_row_is_last <= last_row0;
    end else begin
      issue_row_bottom <= issue_row_top;
      issue_row_step <= issue_step_next;
      issue_row_remaining <= issue_remaining_next;
      issue_row_is_last <= issue_is_last_next;
      issue_row_last <= issue_row_is_last;
    end
  end

  // CELL CURSOR AND ROW BOUNDS
  // A grid row retiring loads the cell cursor, its width and bounds even
  // when it is empty, since the next row reloads them before any cell.
  wire grid_row_starts = retire & grid_row;
  wire signed [27:0] grid_row_position = s12_ltr ? s12_part_p : edge_sum;
  wire signed [27:0] near_x_ext = {{4{near_x[23]}}, near_x};

  wire cell_position_clk;
  wire cell_remaining_clk;
  wire row_clk;
  wire cell_row_clk;

  ovc_clock_gate u_gate_cell_position (
    .clk(clk),
    .enable(first_loads | grid_row_starts | cell_steps),
    .test_enable(scan_en),
    .gated_clk(cell_position_clk)
  );

  always @(posedge cell_position_clk) begin
    if (first_loads)
      issue_cell_position <= near_x_ext;
    else if (grid_row_starts)
      issue_cell_position <= grid_row_position;
    else
      issue_cell_position <= position_sum;
  end

  ovc_clock_gate u_gate_cell_remaining (
    .clk(clk),
    .enable(first_extent_loads | grid_row_starts | cell_steps),
    .test_enable(scan_en),
    .gated_clk(cell_remaining_clk)
  );

  always @(posedge cell_remaining_clk) begin
    if (first_extent_loads)
      issue_cell_remaining <= result_a;
    else if (grid_row_starts)
      issue_cell_remaining <= span;
    else
      issue_cell_remaining <= remaining_sum;
  end

  ovc_clock_gate u_gate_row (
    .clk(clk),
    .enable(first_loads | grid_row_starts),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always @(posedge row_clk) begin
    row_width <= first_loads ? width0 : (grid_row_crossed ? context_w : STEP_MAX);
    row_crossed <= first_loads ? crossed0 : grid_row_crossed;
  end

  ovc_clock_gate u_gate_cell_row (
    .clk(clk),
    .enable(kill | grid_row_starts),
    .test_enable(scan_en),
    .gated_clk(cell_row_clk)
  );

  always @(posedge cell_row_clk) begin
    cell_row_bottom <= s12_first ? issue_row_bottom : s12_slice_at;
    cell_row_top <= s12_first ? issue_row_top : issue_row_bottom;
  end

  // OUTPUTS
  assign fifo_pop = fifo_pop_q;
  assign shot_valid = shot_valid_q;
  assign shot_word = {2'b00, shot_word_q};
  assign fold_error = fold_error_q;
  assign figure_done = figure_done_q;
  assign figure_done_field_end = figure_done_field_end_q;
  assign idle = ({write_lap, write_index} == {commit_lap, commit_index}) & ~shot_valid_q;

endmodule
