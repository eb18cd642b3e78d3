// Register map, word formats and reference geometry for the ovc testbench.
package ovc_tb_pkg;

  // CASE LIMITS
  localparam int MAX_FIGURES = 4096;
  localparam int MAX_SHOTS = 65536;
  localparam int MAX_FIGURE_SHOTS = 16384;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TOLERANCE = 16'h0008;
  localparam logic [15:0] REG_CENTRE_X = 16'h000C;
  localparam logic [15:0] REG_CENTRE_Y = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0014;
  localparam logic [15:0] REG_FIGURE_COUNT = 16'h0018;
  localparam logic [15:0] REG_SHOT_COUNT = 16'h001C;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h0020;
  localparam logic [15:0] REG_SUBFIELD_COUNT = 16'h0024;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0028;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h002C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0030;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0034;
  localparam logic [15:0] SUBFIELD_BASE = 16'h2000;
  localparam logic [15:0] COEF_BASE = 16'h4000;

  // ID fields
  localparam logic [23:0] ID_PRODUCT = 24'h4F5643;
  localparam logic [3:0] ID_BASE_REVISION = 4'd3;
  localparam logic [3:0] ID_METAL_REVISION = 4'd0;
  localparam logic [31:0] ID_VALUE = {ID_PRODUCT, ID_BASE_REVISION, ID_METAL_REVISION};

  // STATUS BITS
  localparam int ST_ENABLED = 0;
  localparam int ST_EMPTY = 1;
  localparam int ST_CORE_RESET = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_BIST_REFUSED = 6;
  localparam int ST_RELOAD = 7;

  // IRQ_STATUS BITS
  localparam int IRQ_SHOT_STALL = 3;
  localparam logic [31:0] IRQ_DEFINED = 32'hF;

  // RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // FIGURE OUTCOMES
  localparam int OUTCOME_SHOTS = 0;
  localparam int OUTCOME_FORMAT = 1;
  localparam int OUTCOME_RANGE = 2;
  localparam int OUTCOME_ZERO_AREA = 3;
  localparam int OUTCOME_FOLDED = 4;

  localparam longint FIELD_SIZE = 64'sd1048576;

  // FIGURE WORD
  function automatic longint fig_y_bottom(logic [127:0] figure);
    return longint'(figure[15:0]);
  endfunction

  function automatic longint fig_y_top(logic [127:0] figure);
    return longint'(figure[31:16]);
  endfunction

  function automatic int fig_shape(logic [127:0] figure);
    return int'(figure[115:112]);
  endfunction

  function automatic longint fig_x_bottom_left(logic [127:0] figure);
    return longint'(figure[47:32]);
  endfunction

  function automatic longint fig_x_bottom_right(logic [127:0] figure);
    return longint'(figure[63:48]);
  endfunction

  // A rectangle takes its top x from the bottom x.
  function automatic longint fig_x_top_left(logic [127:0] figure);
    if (figure[115:112] == 4'd1)
      return longint'(figure[47:32]);
    return longint'(figure[79:64]);
  endfunction

  function automatic longint fig_x_top_right(logic [127:0] figure);
    if (figure[115:112] == 4'd1)
      return longint'(figure[63:48]);
    return longint'(figure[95:80]);
  endfunction

  // Vertices in the order bottom-left, bottom-right, top-left, top-right.
  function automatic longint fig_vertex_x(logic [127:0] figure, int vertex);
    case (vertex)
      0: return fig_x_bottom_left(figure);
      1: return fig_x_bottom_right(figure);
      2: return fig_x_top_left(figure);
      default: return fig_x_top_right(figure);
    endcase
  endfunction

  function automatic longint fig_vertex_y(logic [127:0] figure, int vertex);
    return (vertex < 2) ? fig_y_bottom(figure) : fig_y_top(figure);
  endfunction

  function automatic int fig_subfield(logic [127:0] figure);
    return int'(figure[103:96]);
  endfunction

  function automatic logic [7:0] fig_dose(logic [127:0] figure);
    return figure[111:104];
  endfunction

  function automatic longint abs64(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // FIGURE CHECKS
  // Applied in this order: vertex order, zero area, side run.
  function automatic bit fig_order_error(logic [127:0] figure);
    if (fig_shape(figure) > 1)
      return 1'b1;
    if (fig_y_top(figure) < fig_y_bottom(figure))
      return 1'b1;
    if (fig_x_bottom_right(figure) < fig_x_bottom_left(figure))
      return 1'b1;
    return fig_x_top_right(figure) < fig_x_top_left(figure);
  endfunction

  function automatic bit fig_run_error(logic [127:0] figure);
    longint height;
    height = fig_y_top(figure) - fig_y_bottom(figure);
    if (abs64(fig_x_top_left(figure) - fig_x_bottom_left(figure)) > height)
      return 1'b1;
    return abs64(fig_x_top_right(figure) - fig_x_bottom_right(figure)) > height;
  endfunction

  function automatic bit fig_zero_area(logic [127:0] figure);
    if (fig_y_top(figure) == fig_y_bottom(figure))
      return 1'b1;
    if (fig_x_bottom_right(figure) == fig_x_bottom_left(figure) && fig_x_top_right(figure) == fig_x_top_left(figure))
      return 1'b1;
    return 1'b0;
  endfunction

  // FIGURE RESULT RECORD
  function automatic longint info_x(logic [255:0] info, int vertex);
    logic [24:0] raw;
    raw = info[64 * vertex +: 25];
    return longint'($signed(raw));
  endfunction

  function automatic longint info_y(logic [255:0] info, int vertex);
    logic [24:0] raw;
    raw = info[64 * vertex + 32 +: 25];
    return longint'($signed(raw));
  endfunction

  function automatic int info_outcome(logic [255:0] info);
    return int'(info[255:252]);
  endfunction

  // FIGURE STATUS WORD
  function automatic int status_outcome(logic [31:0] status);
    return int'(status[31:28]);
  endfunction

  function automatic int status_shots(logic [31:0] status);
    return int'(status[27:12]);
  endfunction

  function automatic int status_mode(logic [31:0] status);
    return int'(status[11:8]);
  endfunction

  // SHOT WORD
  function automatic longint shot_x(logic [95:0] shot);
    return longint'($signed(shot[23:0]));
  endfunction

  function automatic longint shot_y(logic [95:0] shot);
    return longint'($signed(shot[47:24]));
  endfunction

  function automatic longint shot_width(logic [95:0] shot);
    return longint'(shot[63:48]);
  endfunction

  function automatic longint shot_height(logic [95:0] shot);
    return longint'(shot[79:64]);
  endfunction

  function automatic int shot_type(logic [95:0] shot);
    return int'(shot[83:80]);
  endfunction

  // Side codes 1 and 2 lean right and left, so x moves by +1 or -1 a step of y.
  function automatic longint side_slope(logic [1:0] code);
    case (code)
      2'd1: return 64'sd1;
      2'd2: return -64'sd1;
      default: return 64'sd0;
    endcase
  endfunction

  function automatic longint shot_left_slope(logic [95:0] shot);
    return side_slope(shot[81:80]);
  endfunction

  function automatic longint shot_right_slope(logic [95:0] shot);
    return side_slope(shot[83:82]);
  endfunction

  function automatic bit shot_first(logic [95:0] shot);
    return shot[92];
  endfunction

  function automatic bit shot_last(logic [95:0] shot);
    return shot[93];
  endfunction

  function automatic bit shot_end_marker(logic [95:0] shot);
    return shot[83:80] == 4'd15;
  endfunction

  // VERTEX CORRECTION
  function automatic longint clamp17(longint value);
    if (value > 64'sd131071)
      return 64'sd131071;
    if (value < -64'sd131071)
      return -64'sd131071;
    return value;
  endfunction

  function automatic longint coefficient(logic [511:0] row, int index);
    logic [23:0] raw;
    raw = row[24 * index +: 24];
    return longint'($signed(raw));
  endfunction

  // Returns the corrected position in steps for one axis, base 0 for x and 10 for y.
  function automatic longint corrected_axis(logic [511:0] row, int base, longint offset, longint u, longint v);
    longint uu;
    longint uv;
    longint vv;
    longint sum;
    uu = clamp17((u * u) >>> 17);
    uv = clamp17((u * v) >>> 17);
    vv = clamp17((v * v) >>> 17);
    sum = coefficient(row, base) * 64'sd131072;
    sum += coefficient(row, base + 1) * u;
    sum += coefficient(row, base + 2) * v;
    sum += coefficient(row, base + 3) * uu;
    sum += coefficient(row, base + 4) * uv;
    sum += coefficient(row, base + 5) * vv;
    sum += coefficient(row, base + 6) * clamp17((uu * u) >>> 17);
    sum += coefficient(row, base + 7) * clamp17((uu * v) >>> 17);
    sum += coefficient(row, base + 8) * clamp17((uv * v) >>> 17);
    sum += coefficient(row, base + 9) * clamp17((vv * v) >>> 17);
    return 64'sd8 * offset + ((sum + 64'sd8388608) >>> 24);
  endfunction

  // CORRECTED POLYGON
  function automatic bit quad_convex(longint x[4], longint y[4]);
    int order[4];
    longint turn;
    order = '{0, 1, 3, 2};
    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      int c;
      a = order[k];
      b = order[(k + 1) % 4];
      c = order[(k + 2) % 4];
      turn = (x[b] - x[a]) * (y[c] - y[b]) - (y[b] - y[a]) * (x[c] - x[b]);
      if (turn < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Twice the area, counter-clockwise through bottom-left, bottom-right, top-right, top-left.
  function automatic longint quad_area2(longint x[4], longint y[4]);
    int order[4];
    longint sum;
    order = '{0, 1, 3, 2};
    sum = 0;
    for (int k = 0; k < 4; k++)
      sum += x[order[k]] * y[order[(k + 1) % 4]] - x[order[(k + 1) % 4]] * y[order[k]];
    return sum;
  endfunction

  function automatic longint quad_outline(longint x[4], longint y[4]);
    int order[4];
    longint sum;
    order = '{0, 1, 3, 2};
    sum = 0;
    for (int k = 0; k < 4; k++)
      sum += abs64(x[order[(k + 1) % 4]] - x[order[k]]) + abs64(y[order[(k + 1) % 4]] - y[order[k]]);
    return sum;
  endfunction

  // True when the point is within the margin of the polygon in both x and y. Each edge gives
  // its half-plane widened by the margin times the L1 norm of its normal, which with the
  // bounding box is the Minkowski sum with a square for a convex polygon.
  function automatic bit point_near_quad(longint x[4], longint y[4], longint px, longint py, longint margin, bit convex);
    int order[4];
    longint xmin;
    longint xmax;
    longint ymin;
    longint ymax;
    order = '{0, 1, 3, 2};
    xmin = x[0];
    xmax = x[0];
    ymin = y[0];
    ymax = y[0];
    for (int k = 1; k < 4; k++) begin
      xmin = (x[k] < xmin) ? x[k] : xmin;
      xmax = (x[k] > xmax) ? x[k] : xmax;
      ymin = (y[k] < ymin) ? y[k] : ymin;
      ymax = (y[k] > ymax) ? y[k] : ymax;
    end
    if (px < xmin - margin || px > xmax + margin || py < ymin - margin || py > ymax + margin)
      return 1'b0;
    if (!convex)
      return 1'b1;
    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      longint normal_x;
      longint normal_y;
      a = order[k];
      b = order[(k + 1) % 4];
      normal_x = y[b] - y[a];
      normal_y = x[a] - x[b];
      if (normal_x * (px - x[a]) + normal_y * (py - y[a]) > margin * (abs64(normal_x) + abs64(normal_y)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // True when the point is inside the polygon by more than the margin on every edge.
  function automatic bit point_deep_in_quad(longint x[4], longint y[4], longint px, longint py, longint margin);
    int order[4];
    order = '{0, 1, 3, 2};
    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      longint normal_x;
      longint normal_y;
      a = order[k];
      b = order[(k + 1) % 4];
      normal_x = y[b] - y[a];
      normal_y = x[a] - x[b];
      if (normal_x * (px - x[a]) + normal_y * (py - y[a]) >= -margin * (abs64(normal_x) + abs64(normal_y)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Edge placement error outward of each figure edge, measured along the axis that crosses it:
  // in x against the side lines, in y against the bottom and top lines. A side line is taken
  // at any height. The bottom and top lines are taken only over their own x span, because a
  // corner beyond a vertex carries the side's error as well.
  function automatic bit point_within_edges(longint x[4], longint y[4], longint px, longint py, longint margin, longint left_margin, longint right_margin);
    longint height;
    longint width;
    height = y[2] - y[0];
    if (height > 0 && (px - x[0]) * height - (x[2] - x[0]) * (py - y[0]) < -left_margin * height)
      return 1'b0;
    height = y[3] - y[1];
    if (height > 0 && (px - x[1]) * height - (x[3] - x[1]) * (py - y[1]) > right_margin * height)
      return 1'b0;
    width = x[1] - x[0];
    if (width > 0 && px >= x[0] && px <= x[1])
      if ((py - y[0]) * width - (y[1] - y[0]) * (px - x[0]) < -margin * width)
        return 1'b0;
    width = x[3] - x[2];
    if (width > 0 && px >= x[2] && px <= x[3])
      if ((py - y[2]) * width - (y[3] - y[2]) * (px - x[2]) > margin * width)
        return 1'b0;
    return 1'b1;
  endfunction

  // Row mode needs both the bottom and the top edge to snap and the figure to fit one shot's width.
  function automatic bit quad_row_mode(longint x[4], longint y[4], longint tolerance);
    longint left;
    longint right;
    bit bottom_snaps;
    bit top_snaps;
    bottom_snaps = abs64(y[1] - y[0]) <= tolerance || x[1] == x[0];
    top_snaps = abs64(y[3] - y[2]) <= tolerance || x[3] == x[2];
    left = (x[0] < x[2]) ? x[0] : x[2];
    right = (x[1] > x[3]) ? x[1] : x[3];
    return bottom_snaps && top_snaps && right - left <= 63487;
  endfunction

  // Deviation of a side from its slope of -1, 0 or +1, which grid mode takes as 0.
  function automatic longint side_deviation(longint run, longint height, bit row_mode);
    longint best;
    if (!row_mode)
      return abs64(run);
    best = abs64(run);
    if (abs64(run - height) < best)
      best = abs64(run - height);
    if (abs64(run + height) < best)
      best = abs64(run + height);
    return best;
  endfunction

  // A side steeper than the tolerance a step is cut into one-step rows, which leave |dev|/H + 1.
  function automatic longint side_margin(longint run, longint height, bit row_mode, longint tolerance);
    longint deviation;
    deviation = side_deviation(run, height, row_mode);
    if (height > 0 && deviation > tolerance * height)
      return (deviation + height - 1) / height + 1;
    return tolerance + 1;
  endfunction

  // SHOT GEOMETRY
  function automatic longint shot_left_at(logic [95:0] shot, longint py);
    return shot_x(shot) + shot_left_slope(shot) * (py - shot_y(shot));
  endfunction

  function automatic longint shot_right_at(logic [95:0] shot, longint py);
    return shot_x(shot) + shot_width(shot) + shot_right_slope(shot) * (py - shot_y(shot));
  endfunction

  function automatic longint shot_top_width(logic [95:0] shot);
    return shot_right_at(shot, shot_y(shot) + shot_height(shot)) - shot_left_at(shot, shot_y(shot) + shot_height(shot));
  endfunction

  function automatic longint shot_area2(logic [95:0] shot);
    return shot_height(shot) * (shot_width(shot) + shot_top_width(shot));
  endfunction

  // Bottom and left edges are inside, top and right edges outside, so a point is in one shot of a tiling.
  function automatic bit shot_contains(logic [95:0] shot, longint px, longint py);
    if (py < shot_y(shot) || py >= shot_y(shot) + shot_height(shot))
      return 1'b0;
    return px >= shot_left_at(shot, py) && px < shot_right_at(shot, py);
  endfunction

  // Two shots overlap unless one lies left of the other over their common rows.
  // The sides are straight, so comparing at both ends of the common rows is enough.
  function automatic bit shots_overlap(logic [95:0] first, logic [95:0] second);
    longint low;
    longint high;
    low = (shot_y(first) > shot_y(second)) ? shot_y(first) : shot_y(second);
    high = (shot_y(first) + shot_height(first) < shot_y(second) + shot_height(second)) ? shot_y(first) + shot_height(first) : shot_y(second) + shot_height(second);
    if (high <= low)
      return 1'b0;
    if (shot_right_at(first, low) <= shot_left_at(second, low) && shot_right_at(first, high) <= shot_left_at(second, high))
      return 1'b0;
    if (shot_right_at(second, low) <= shot_left_at(first, low) && shot_right_at(second, high) <= shot_left_at(first, high))
      return 1'b0;
    return 1'b1;
  endfunction

  // CUT OF SNAPPED FIGURES
  // A figure that the bench adds to a case has no shots from the model, so it is cut here by the rules of
  // the specification. Only figures whose bottom and top edges both snap are taken. Every row then lies
  // between the two edges, so no bottom or top edge line is needed.
  function automatic longint fdiv(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0)
      quotient--;
    if (quotient < -64'sd16777216)
      return -64'sd16777216;
    if (quotient > 64'sd16777215)
      return 64'sd16777215;
    return quotient;
  endfunction

  // Slope of -1, 0 or +1 with the smallest deviation, 0 first and then +1 on a tie.
  function automatic longint best_slope(longint run, longint height);
    longint slope;
    slope = 0;
    if (abs64(run - height) < abs64(run))
      slope = 1;
    if (abs64(run + height) < abs64(run - slope * height))
      slope = -1;
    return slope;
  endfunction

  function automatic longint row_limit(longint run, longint height, longint tolerance);
    longint limit;
    if (run == 0)
      return 64'sd65535;
    limit = tolerance * height / abs64(run);
    if (limit > 64'sd65535)
      return 64'sd65535;
    return (limit < 1) ? 64'sd1 : limit;
  endfunction

  function automatic logic [3:0] side_code(longint slope);
    return (slope > 0) ? 4'd1 : (slope < 0) ? 4'd2 : 4'd0;
  endfunction

  function automatic logic [95:0] pack_shot(longint x, longint y, longint width, longint height, logic [3:0] kind, logic [7:0] dose);
    logic [95:0] shot;
    shot = 96'd0;
    shot[23:0] = x[23:0];
    shot[47:24] = y[23:0];
    shot[63:48] = width[15:0];
    shot[79:64] = height[15:0];
    shot[83:80] = kind;
    shot[91:84] = dose;
    return shot;
  endfunction

  // Returns the mode (0 row, 1 grid), or -1 when the bottom or top edge does not snap.
  function automatic int cut_snapped(longint x [4], longint y [4], longint tolerance, logic [7:0] dose, output logic [95:0] shots [$]);
    longint left_run;
    longint right_run;
    longint left_height;
    longint right_height;
    longint left_slope;
    longint right_slope;
    longint row_height;
    longint low;
    longint high;
    bit row_mode;
    bit last_empty;
    shots.delete();
    if (!(abs64(y[1] - y[0]) <= tolerance || x[1] == x[0]) || !(abs64(y[3] - y[2]) <= tolerance || x[3] == x[2]))
      return -1;
    left_height = y[2] - y[0];
    right_height = y[3] - y[1];
    low = (x[0] < x[2]) ? x[0] : x[2];
    high = (x[1] > x[3]) ? x[1] : x[3];
    row_mode = high - low <= 63487;
    left_slope = row_mode ? best_slope(x[2] - x[0], left_height) : 0;
    right_slope = row_mode ? best_slope(x[3] - x[1], right_height) : 0;
    left_run = x[2] - x[0] - left_slope * left_height;
    right_run = x[3] - x[1] - right_slope * right_height;
    row_height = row_limit(left_run, left_height, tolerance);
    if (row_limit(right_run, right_height, tolerance) < row_height)
      row_height = row_limit(right_run, right_height, tolerance);
    last_empty = 1'b0;

    for (longint bottom = y[0]; bottom < y[2]; bottom += row_height) begin
      longint top;
      longint left;
      longint right;
      top = (bottom + row_height < y[2]) ? bottom + row_height : y[2];
      left = x[0] + left_slope * (bottom - y[0]) + fdiv(left_run * (bottom - y[0]), left_height);
      right = x[1] + right_slope * (bottom - y[1]) + fdiv(right_run * (bottom - y[1]), right_height);
      if (row_mode) begin
        longint width;
        longint height;
        longint top_width;
        width = right - left;
        height = top - bottom;
        top_width = width + (right_slope - left_slope) * height;
        last_empty = height == 0 || width < 0 || (width == 0 && top_width == 0);
        if (!last_empty && top_width < 0) begin
          height = width / (left_slope - right_slope);
          last_empty = height == 0;
        end
        if (!last_empty)
          shots.push_back(pack_shot(left, bottom, width, height, side_code(left_slope) | (side_code(right_slope) << 2), dose));
      end
      else if (right <= left)
        last_empty = 1'b1;
      else
        for (longint column = left; column < right; column += 65535) begin
          shots.push_back(pack_shot(column, bottom, (column + 65535 < right) ? 65535 : right - column, top - bottom, 4'd0, dose));
          last_empty = 1'b0;
        end
      if (bottom == y[0] && shots.size() > 0)
        shots[0][92] = 1'b1;
    end

    // markers
    if (last_empty || shots.size() == 0)
      shots.push_back({2'b00, 1'b1, 9'd0, 4'd15, 80'd0});
    else
      shots[shots.size() - 1][93] = 1'b1;
    return row_mode ? 0 : 1;
  endfunction

endpackage
