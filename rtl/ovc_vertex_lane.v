// Vertex lane: cubic field-distortion correction of one vertex a cycle.
module ovc_vertex_lane (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          vtx_valid,
  input   [20:0] vtx_x,
  input   [20:0] vtx_y,
  input   [19:0] centre_x,
  input   [19:0] centre_y,
  input  [479:0] coef,
  output         out_valid,
  output  [24:0] out_x,
  output  [24:0] out_y,
  output         out_range_error
);

  // VALID PIPELINE

  reg [6:1] valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 6'b0;
    else
      valid <= {valid[5:1], vtx_valid};
  end

  wire [6:1] bank_clk;

  ovc_clock_gate u_gate_1 (.clk(clk), .enable(vtx_valid), .test_enable(scan_en), .gated_clk(bank_clk[1]));
  ovc_clock_gate u_gate_2 (.clk(clk), .enable(valid[1]), .test_enable(scan_en), .gated_clk(bank_clk[2]));
  ovc_clock_gate u_gate_3 (.clk(clk), .enable(valid[2]), .test_enable(scan_en), .gated_clk(bank_clk[3]));
  ovc_clock_gate u_gate_4 (.clk(clk), .enable(valid[3]), .test_enable(scan_en), .gated_clk(bank_clk[4]));
  ovc_clock_gate u_gate_5 (.clk(clk), .enable(valid[4]), .test_enable(scan_en), .gated_clk(bank_clk[5]));
  ovc_clock_gate u_gate_6 (.clk(clk), .enable(valid[5]), .test_enable(scan_en), .gated_clk(bank_clk[6]));

  // STAGE 1: OFFSET AND NORMALIZATION

  wire [21:0] offset_x = {1'b0, vtx_x} - {2'b0, centre_x};
  wire [21:0] offset_y = {1'b0, vtx_y} - {2'b0, centre_y};
  wire signed [19:0] scaled_x = offset_x[21:2];
  wire signed [19:0] scaled_y = offset_y[21:2];
  wire outside_next = (vtx_x > 21'd1048576) | (vtx_y > 21'd1048576);

  reg signed [17:0] u_1;
  reg signed [17:0] v_1;
  reg [21:0] dx_1;
  reg [21:0] dy_1;
  reg outside_1;

  always @(posedge bank_clk[1]) begin
    if (scaled_x > 20'sd131071)
      u_1 <= 18'sd131071;
    else if (scaled_x < -20'sd131071)
      u_1 <= -18'sd131071;
    else
      u_1 <= scaled_x[17:0];
    if (scaled_y > 20'sd131071)
      v_1 <= 18'sd131071;
    else if (scaled_y < -20'sd131071)
      v_1 <= -18'sd131071;
    else
      v_1 <= scaled_y[17:0];
    dx_1 <= offset_x;
    dy_1 <= offset_y;
    outside_1 <= outside_next;
  end

  // STAGE 2: SQUARES

  wire signed [35:0] uu_full = u_1 * u_1;
  wire signed [35:0] uv_full = u_1 * v_1;
  wire signed [35:0] vv_full = v_1 * v_1;

  reg signed [17:0] u_2;
  reg signed [17:0] v_2;
  reg signed [17:0] uu_2;
  reg signed [17:0] uv_2;
  reg signed [17:0] vv_2;
  reg [21:0] dx_2;
  reg [21:0] dy_2;
  reg outside_2;

  // Every monomial lies within -131071 .. 131071, so bit 35 of a product
  // repeats bit 34.
  always @(posedge bank_clk[2]) begin
    u_2 <= u_1;
    v_2 <= v_1;
    uu_2 <= uu_full[34:17];
    uv_2 <= uv_full[34:17];
    vv_2 <= vv_full[34:17];
    dx_2 <= dx_1;
    dy_2 <= dy_1;
    outside_2 <= outside_1;
  end

  // STAGE 3: CUBES AND BOOTH DIGITS

  wire signed [35:0] uuu_full = uu_2 * u_2;
  wire signed [35:0] uuv_full = uu_2 * v_2;
  wire signed [35:0] uvv_full = uv_2 * v_2;
  wire signed [35:0] vvv_full = vv_2 * v_2;

  // Monomials in coefficient order, from u to v^3
  wire [17:0] monomial [0:8];

  assign monomial[0] = u_2;
  assign monomial[1] = v_2;
  assign monomial[2] = uu_2;
  assign monomial[3] = uv_2;
  assign monomial[4] = vv_2;
  assign monomial[5] = uuu_full[34:17];
  assign monomial[6] = uuv_full[34:17];
  assign monomial[7] = uvv_full[34:17];
  assign monomial[8] = vvv_full[34:17];

  // Radix-4 digits, bit 9*m+k for digit k of monomial m
  wire [80:0] negative_next;
  wire [80:0] one_next;
  wire [80:0] two_next;

  genvar m;
  genvar k;

  generate
    for (m = 0; m < 9; m = m + 1) begin : g_monomial
      wire [18:0] padded = {monomial[m], 1'b0};
      for (k = 0; k < 9; k = k + 1) begin : g_digit
        wire [2:0] triple = padded[2*k+2:2*k];
        assign negative_next[9*m+k] = triple[2];
        assign one_next[9*m+k] = triple[1] ^ triple[0];
        assign two_next[9*m+k] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      end
    end
  endgenerate

  reg [80:0] negative_3;
  reg [80:0] one_3;
  reg [80:0] two_3;
  reg [21:0] dx_3;
  reg [21:0] dy_3;
  reg outside_3;

  always @(posedge bank_clk[3]) begin
    negative_3 <= negative_next;
    one_3 <= one_next;
    two_3 <= two_next;
    dx_3 <= dx_2;
    dy_3 <= dy_2;
    outside_3 <= outside_2;
  end

  // STAGE 4: COEFFICIENT PRODUCTS IN CARRY-SAVE FORM

  wire [23:0] c [0:19];

  genvar i;

  generate
    for (i = 0; i < 20; i = i + 1) begin : g_coef
      assign c[i] = coef[24*i+23:24*i];
    end
  endgenerate

  // Partial products go in order of digit, so each adder of the first level
  // takes three rows of equal weight. The words are kept as written: where
  // synthesis merges the row selection into the adders it builds a larger tree.
  (* keep *) wire [84*50-1:0] words_x;
  (* keep *) wire [84*50-1:0] words_y;

  generate
    for (k = 0; k < 9; k = k + 1) begin : g_weight
      for (m = 0; m < 9; m = m + 1) begin : g_row
        wire [24:0] select_x = one_3[9*m+k] ? {c[m+1][23], c[m+1]} : two_3[9*m+k] ? {c[m+1], 1'b0} : 25'b0;
        wire [24:0] select_y = one_3[9*m+k] ? {c[m+11][23], c[m+11]} : two_3[9*m+k] ? {c[m+11], 1'b0} : 25'b0;
        wire [24:0] row_x = select_x ^ {25{negative_3[9*m+k]}};
        wire [24:0] row_y = select_y ^ {25{negative_3[9*m+k]}};

        // The increment of a negative digit rides in the two free bits below
        // the next row.
        if (k == 0) begin : g_low
          assign words_x[50*m +: 50] = {25'b0, ~row_x[24], row_x[23:0]};
          assign words_y[50*m +: 50] = {25'b0, ~row_y[24], row_y[23:0]};
        end else begin : g_high
          assign words_x[50*(9*k+m) +: 50] = {23'b0, ~row_x[24], row_x[23:0], 1'b0, negative_3[9*m+k-1]} << (2 * k - 2);
          assign words_y[50*(9*k+m) +: 50] = {23'b0, ~row_y[24], row_y[23:0], 1'b0, negative_3[9*m+k-1]} << (2 * k - 2);
        end
      end
    end
  endgenerate

  // The increments of the top digits all fall on bit 16, so their count
  // shares a word with the offset.
  reg [3:0] top_increments;
  integer t;

  always @* begin
    top_increments = 4'd0;
    for (t = 0; t < 9; t = t + 1)
      top_increments = top_increments + {3'b0, negative_3[9*t+8]};
  end

  // Rows, constant term and offset carry an inverted sign bit in place of a
  // sign extension. The constant takes those offsets off again and adds the
  // rounding half step, 2^23.
  localparam [49:0] SUM_CONSTANT = 50'd8388608 - (50'd786429 << 24) - (50'd1 << 40) - (50'd1 << 48);

  assign words_x[50*81 +: 50] = {9'b0, ~c[0][23], c[0][22:0], 17'b0};
  assign words_y[50*81 +: 50] = {9'b0, ~c[10][23], c[10][22:0], 17'b0};
  assign words_x[50*82 +: 50] = {1'b0, ~dx_3[21], dx_3[20:0], 7'b0, top_increments, 16'b0};
  assign words_y[50*82 +: 50] = {1'b0, ~dy_3[21], dy_3[20:0], 7'b0, top_increments, 16'b0};
  assign words_x[50*83 +: 50] = SUM_CONSTANT;
  assign words_y[50*83 +: 50] = SUM_CONSTANT;

  // The tree is cut after seven levels, at six words, and its last three levels go into stage 5 ahead of the adder,
  // since the coefficient wires and booth selection leave stage 4 no room for all ten.
  wire [6*50-1:0] partial_x;
  wire [6*50-1:0] partial_y;

  ovc_lane_csa_tree #(.WORDS(84), .WIDTH(50), .OUTPUTS(6)) u_tree_x (.words(words_x), .result(partial_x));
  ovc_lane_csa_tree #(.WORDS(84), .WIDTH(50), .OUTPUTS(6)) u_tree_y (.words(words_y), .result(partial_y));

  reg [6*50-1:0] partial_x_4;
  reg [6*50-1:0] partial_y_4;
  reg outside_4;

  always @(posedge bank_clk[4]) begin
    partial_x_4 <= partial_x;
    partial_y_4 <= partial_y;
    outside_4 <= outside_3;
  end

  // STAGE 5: CORRECTED POSITION AND RANGE CHECK

  wire [2*50-1:0] pair_x;
  wire [2*50-1:0] pair_y;

  ovc_lane_csa_tree #(.WORDS(6), .WIDTH(50), .OUTPUTS(2)) u_final_x (.words(partial_x_4), .result(pair_x));
  ovc_lane_csa_tree #(.WORDS(6), .WIDTH(50), .OUTPUTS(2)) u_final_y (.words(partial_y_4), .result(pair_y));

  // The words add up to S + 2^23 + 8*dX*2^24, so bits 48:24 hold
  // P = 8*dX + ((S + 2^23) >>> 24).
  wire [48:0] total_x = pair_x[48:0] + pair_x[98:50];
  wire [48:0] total_y = pair_y[48:0] + pair_y[98:50];
  wire [24:0] position_x = total_x[48:24];
  wire [24:0] position_y = total_y[48:24];
  wire overflow_x = position_x[24] ^ position_x[23];
  wire overflow_y = position_y[24] ^ position_y[23];

  reg [24:0] position_x_5;
  reg [24:0] position_y_5;
  reg range_error_5;

  always @(posedge bank_clk[5]) begin
    position_x_5 <= position_x;
    position_y_5 <= position_y;
    range_error_5 <= outside_4 | overflow_x | overflow_y;
  end

  // STAGE 6: OUTPUT REGISTER

  reg [24:0] out_x_6;
  reg [24:0] out_y_6;
  reg range_error_6;

  always @(posedge bank_clk[6]) begin
    out_x_6 <= position_x_5;
    out_y_6 <= position_y_5;
    range_error_6 <= range_error_5;
  end

  assign out_valid = valid[6];
  assign out_x = out_x_6;
  assign out_y = out_y_6;
  assign out_range_error = range_error_6;

endmodule
