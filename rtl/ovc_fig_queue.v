// Figure input register, format check and the 512-figure queue that feeds the vertex lanes.
module ovc_fig_queue #(
  parameter ISSUE_INTERVAL = 2,   // cycles between issued figures: 2 with two lanes, 4 with one
  parameter CREDITS        = 8    // places in the re-fracture input buffer
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              test_mode,

  input              fig_valid,
  output reg         fig_ready,
  input      [127:0] fig_data,

  input              core_enable,
  input              bist_active,
  input              pointer_reset,
  input              credit_return,  // one figure left the re-fracture input buffer

  output reg         out_valid,      // the issued figure, two edges after its read
  output reg  [95:0] out_coords,     // y_bottom, y_top, x_bottom_left, x_bottom_right, x_top_left, x_top_right
  output reg   [7:0] out_subfield,
  output reg   [7:0] out_dose,
  output reg         out_field_end,
  output             out_format_error,   // one cycle after out_valid
  output             out_zero_area,      // one cycle after out_valid
  output             empty,

  output reg         ev_figure_accepted,
  output reg         ev_subfield_start,
  output reg         ev_format_error,

  input              bist_en,
  input              bist_men,
  input              bist_wen,
  input              bist_ren,
  input        [8:0] bist_addr,
  input              bist_data,
  input              bist_check,
  input              bist_expect,
  input              bist_clear,
  output reg   [3:0] bist_fail
);

  // INPUT REGISTER

  wire accept = fig_valid & fig_ready;

  wire input_clk;

  ovc_clock_gate u_input_gate (.clk(clk), .enable(accept), .test_enable(scan_en), .gated_clk(input_clk));

  // The subfield start marker is counted at acceptance and is not kept.
  reg [116:0] in_figure;
  reg         in_valid;

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n)
      in_figure <= 117'b0;
    else
      in_figure <= {fig_data[117], fig_data[115:0]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // FORMAT CHECK
  // A rectangle takes its top x from the bottom x before any test. The tests that are single comparisons are
  // stored with the figure, and the side tests are made after the queue in two register stages.

  wire [15:0] y_bottom       = in_figure[15:0];
  wire [15:0] y_top          = in_figure[31:16];
  wire [15:0] x_bottom_left  = in_figure[47:32];
  wire [15:0] x_bottom_right = in_figure[63:48];
  wire  [3:0] shape          = in_figure[115:112];

  wire        rectangle   = (shape == 4'd1);
  wire [15:0] x_top_left  = rectangle ? x_bottom_left : in_figure[79:64];
  wire [15:0] x_top_right = rectangle ? x_bottom_right : in_figure[95:80];

  wire [6:0] tests = {x_top_right == x_top_left,         // top edge empty
                      x_bottom_right == x_bottom_left,   // bottom edge empty
                      y_top == y_bottom,                 // flat
                      x_top_right < x_top_left,          // top edge reversed
                      x_bottom_right < x_bottom_left,    // bottom edge reversed
                      y_top < y_bottom,                  // upside down
                      shape > 4'd1};                     // reserved shape

  wire [127:0] queue_word = {8'b0,
                             tests,
                             in_figure[116],
                             in_figure[111:96],
                             x_top_right,
                             x_top_left,
                             in_figure[63:0]};

  // QUEUE STATE
  // The occupancy counts the input register with the stored figures, so a figure accepted while the queue
  // holds 511 still finds a place when it is written.

  reg   [8:0] write_pointer;
  reg   [8:0] read_pointer;
  reg   [8:0] read_address;    // held through the idle cycle after each read
  reg   [9:0] occupancy;
  reg         full;
  reg   [9:0] stored;
  reg         has_figure;
  reg   [1:0] interval_count;
  reg   [1:0] pause_count;
  reg   [4:0] credit_count;    // up to 31 credits
  reg         has_credit;
  reg         read_1;
  reg         read_2;

  wire issue = has_figure & (interval_count == 2'd0) & has_credit & ~bist_active;

  // The late fig_valid only selects among values prepared from registers.
  wire [9:0] occupancy_up   = occupancy + 10'd1;
  wire [9:0] occupancy_down = occupancy - 10'd1;
  wire       almost_full    = (occupancy == 10'd511);
  wire [9:0] occupancy_next = (accept & ~issue) ? occupancy_up : (~accept & issue) ? occupancy_down : occupancy;
  wire       full_next      = (accept == issue) ? full : (accept & almost_full);
  wire [9:0] stored_next    = stored + {9'b0, in_valid} - {9'b0, issue};
  wire [4:0] credit_next    = credit_count + {4'b0, credit_return} - {4'b0, issue};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_address <= 9'd0;
      occupancy <= 10'd0;
      full <= 1'b0;
      stored <= 10'd0;
      has_figure <= 1'b0;
    end else if (pointer_reset) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_address <= 9'd0;
      occupancy <= 10'd0;
      full <= 1'b0;
      stored <= 10'd0;
      has_figure <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 9'd1;
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
        read_address <= read_pointer;
      end
      occupancy <= occupancy_next;
      full <= full_next;
      stored <= stored_next;
      has_figure <= (stored_next != 10'd0);
    end
  end

  // ISSUE PACING AND CREDITS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= 2'd0;
      credit_count <= CREDITS[4:0];
      has_credit <= 1'b1;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      if (issue)
        interval_count <= ISSUE_INTERVAL[1:0] - 2'd1;
      else if (interval_count != 2'd0)
        interval_count <= interval_count - 2'd1;
      credit_count <= credit_next;
      has_credit <= (credit_next != 5'd0);
      read_1 <= issue;
      read_2 <= read_1;
    end
  end

  // FIGURE READY
  // After each acceptance fig_ready stays low for one issue interval less one cycle, so that figures are taken
  // no faster than the queue issues them.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fig_ready <= 1'b0;
      pause_count <= 2'd0;
    end else if (accept) begin
      fig_ready <= 1'b0;
      pause_count <= ISSUE_INTERVAL[1:0] - 2'd2;
    end else if (pause_count != 2'd0) begin
      fig_ready <= 1'b0;
      pause_count <= pause_count - 2'd1;
    end else begin
      fig_ready <= core_enable & ~bist_active & ~pointer_reset & ~(full & ~issue);
    end
  end

  assign empty = (occupancy == 10'd0) & ~read_1 & ~read_2 & ~out_valid;

  // EVENTS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_figure_accepted <= 1'b0;
      ev_subfield_start <= 1'b0;
    end else begin
      ev_figure_accepted <= accept;
      ev_subfield_start <= accept & fig_data[116];
    end
  end

  // QUEUE MACROS

  wire [8:0] port_b_address = issue ? read_pointer : read_address;

  wire [127:0] queue_dout;

  wire bist_write = bist_men & bist_wen;
  wire bist_read  = bist_men & bist_ren;

  ovc_sram_2p512x32 u_ram_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (in_valid),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (queue_word[31:0]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (queue_dout[31:0]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_write),
    .bist_a_wen  (bist_wen),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_read),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr)
  );

  ovc_sram_2p512x32 u_ram_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (in_valid),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (queue_word[63:32]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (queue_dout[63:32]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_write),
    .bist_a_wen  (bist_wen),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_read),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr)
  );

  ovc_sram_2p512x32 u_ram_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (in_valid),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (queue_word[95:64]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (queue_dout[95:64]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_write),
    .bist_a_wen  (bist_wen),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_read),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr)
  );

  ovc_sram_2p512x32 u_ram_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (in_valid),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (queue_word[127:96]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (queue_dout[127:96]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_write),
    .bist_a_wen  (bist_wen),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_read),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr)
  );

  // OUTPUT REGISTER
  // Loaded two edges after the read edge, under the multicycle on B_DOUT.

  wire output_clk;

  ovc_clock_gate u_output_gate (.clk(clk), .enable(read_2), .test_enable(scan_en), .gated_clk(output_clk));

  reg [6:0] out_tests;

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_coords <= 96'b0;
      out_subfield <= 8'b0;
      out_dose <= 8'b0;
      out_field_end <= 1'b0;
      out_tests <= 7'b0;
    end else begin
      out_coords <= queue_dout[95:0];
      out_subfield <= queue_dout[103:96];
      out_dose <= queue_dout[111:104];
      out_field_end <= queue_dout[112];
      out_tests <= queue_dout[119:113];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= read_2;
  end

  // SIDE TESTS
  // A side is a format error when it runs further in x than in y, |x_top - x_bottom| > y_top - y_bottom.
  // The runs and the height are registered first, and the comparisons are signs of sums in the next cycle.
  // A zero-area figure is dropped without an error before the side test, so it masks that test.

  wire side_clk;

  ovc_clock_gate u_side_gate (.clk(clk), .enable(out_valid), .test_enable(scan_en), .gated_clk(side_clk));

  reg [16:0] left_run;
  reg [16:0] right_run;
  reg [16:0] height;

  always @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_run <= 17'b0;
      right_run <= 17'b0;
      height <= 17'b0;
    end else begin
      left_run <= {1'b0, out_coords[79:64]} - {1'b0, out_coords[47:32]};
      right_run <= {1'b0, out_coords[95:80]} - {1'b0, out_coords[63:48]};
      height <= {1'b0, out_coords[31:16]} - {1'b0, out_coords[15:0]};
    end
  end

  wire [17:0] left_margin_out  = {height[16], height} + {left_run[16], left_run};
  wire [17:0] left_margin_in   = {height[16], height} - {left_run[16], left_run};
  wire [17:0] right_margin_out = {height[16], height} + {right_run[16], right_run};
  wire [17:0] right_margin_in  = {height[16], height} - {right_run[16], right_run};

  wire side_long = left_margin_out[17] | left_margin_in[17] | right_margin_out[17] | right_margin_in[17];

  assign out_zero_area = out_tests[4] | (out_tests[5] & out_tests[6]);
  assign out_format_error = (|out_tests[3:0]) | (side_long & ~out_zero_area);

  reg check_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      ev_format_error <= 1'b0;
    end else begin
      check_valid <= out_valid;
      ev_format_error <= check_valid & out_format_error;
    end
  end

  // MEMORY TEST CHECK
  // A read's data is compared at the second edge after its access edge, like a functional read.

  reg check_pending;
  reg expect_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      expect_pending <= 1'b0;
    end else begin
      check_pending <= bist_check;
      expect_pending <= bist_expect;
    end
  end

  integer k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 4'b0;
    else if (bist_clear)
      bist_fail <= 4'b0;
    else
      for (k = 0; k < 4; k = k + 1)
        bist_fail[k] <= bist_fail[k] | (check_pending & (queue_dout[32*k+:32] != {32{expect_pending}}));
  end

endmodule
