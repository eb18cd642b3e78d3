// Vertex assembly: gathers a figure's four corrected vertices from the lanes for the re-fracture unit.
module ovc_vertex_assembly #(
  parameter LANES = 2
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,

  input        [LANES-1:0] lane_valid,
  input     [LANES*25-1:0] lane_x,
  input     [LANES*25-1:0] lane_y,
  input        [LANES-1:0] lane_range_error,
  input              [1:0] side_phase,         // vertex index in the lanes this cycle
  input              [7:0] side_dose,
  input                    side_field_end,
  input                    side_format_error,
  input                    side_zero_area,

  output reg               fig_valid,
  output reg        [24:0] x0,
  output reg        [24:0] y0,
  output reg        [24:0] x1,
  output reg        [24:0] y1,
  output reg        [24:0] x2,
  output reg        [24:0] y2,
  output reg        [24:0] x3,
  output reg        [24:0] y3,
  output reg         [7:0] dose,
  output reg               drop,
  output reg               field_end,

  input                    fold_error,
  output reg               ev_range_error
);

  localparam LAST_PHASE = (LANES == 2) ? 2'd1 : 2'd3;

  wire first = lane_valid[0] & (side_phase == 2'd0);
  wire last  = lane_valid[0] & (side_phase == LAST_PHASE);

  // RANGE ERRORS

  reg range_seen;

  wire range_now = |lane_range_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      range_seen <= 1'b0;
    else if (first)
      range_seen <= range_now;
    else if (lane_valid[0])
      range_seen <= range_seen | range_now;
  end

  wire out_of_range = (first ? 1'b0 : range_seen) | range_now;

  // HELD VERTICES
  // With two lanes lane 0 brings the bottom vertices and lane 1 the top ones, left first. With one lane the
  // four vertices come in the order bottom left, bottom right, top left, top right.

  wire [24:0] held_x0;
  wire [24:0] held_y0;
  wire [24:0] held_x1;
  wire [24:0] held_y1;
  wire [24:0] held_x2;
  wire [24:0] held_y2;
  wire [24:0] held_x3;
  wire [24:0] held_y3;

  generate
    if (LANES == 2) begin : two_lanes
      wire hold_clk;

      ovc_clock_gate u_hold_gate (.clk(clk), .enable(first), .test_enable(scan_en), .gated_clk(hold_clk));

      reg [24:0] bottom_left_x;
      reg [24:0] bottom_left_y;
      reg [24:0] top_left_x;
      reg [24:0] top_left_y;

      always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
          bottom_left_x <= 25'b0;
          bottom_left_y <= 25'b0;
          top_left_x <= 25'b0;
          top_left_y <= 25'b0;
        end else begin
          bottom_left_x <= lane_x[24:0];
          bottom_left_y <= lane_y[24:0];
          top_left_x <= lane_x[49:25];
          top_left_y <= lane_y[49:25];
        end
      end

      assign held_x0 = bottom_left_x;
      assign held_y0 = bottom_left_y;
      assign held_x1 = lane_x[24:0];
      assign held_y1 = lane_y[24:0];
      assign held_x2 = top_left_x;
      assign held_y2 = top_left_y;
      assign held_x3 = lane_x[49:25];
      assign held_y3 = lane_y[49:25];
    end else begin : one_lane
      wire [2:0] hold_clk;

      ovc_clock_gate u_hold_gate_0 (.clk(clk), .enable(first), .test_enable(scan_en), .gated_clk(hold_clk[0]));
      ovc_clock_gate u_hold_gate_1 (.clk(clk), .enable(lane_valid[0] & (side_phase == 2'd1)), .test_enable(scan_en), .gated_clk(hold_clk[1]));
      ovc_clock_gate u_hold_gate_2 (.clk(clk), .enable(lane_valid[0] & (side_phase == 2'd2)), .test_enable(scan_en), .gated_clk(hold_clk[2]));

      reg [24:0] bottom_left_x;
      reg [24:0] bottom_left_y;
      reg [24:0] bottom_right_x;
      reg [24:0] bottom_right_y;
      reg [24:0] top_left_x;
      reg [24:0] top_left_y;

      always @(posedge hold_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
          bottom_left_x <= 25'b0;
          bottom_left_y <= 25'b0;
        end else begin
          bottom_left_x <= lane_x[24:0];
          bottom_left_y <= lane_y[24:0];
        end
      end

      always @(posedge hold_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
          bottom_right_x <= 25'b0;
          bottom_right_y <= 25'b0;
        end else begin
          bottom_right_x <= lane_x[24:0];
          bottom_right_y <= lane_y[24:0];
        end
      end

      always @(posedge hold_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
          top_left_x <= 25'b0;
          top_left_y <= 25'b0;
        end else begin
          top_left_x <= lane_x[24:0];
          top_left_y <= lane_y[24:0];
        end
      end

      assign held_x0 = bottom_left_x;
      assign held_y0 = bottom_left_y;
      assign held_x1 = bottom_right_x;
      assign held_y1 = bottom_right_y;
      assign held_x2 = top_left_x;
      assign held_y2 = top_left_y;
      assign held_x3 = lane_x[24:0];
      assign held_y3 = lane_y[24:0];
    end
  endgenerate

  // FIGURE REGISTER

  wire figure_clk;

  ovc_clock_gate u_figure_gate (.clk(clk), .enable(last), .test_enable(scan_en), .gated_clk(figure_clk));

  always @(posedge figure_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= 25'b0;
      y0 <= 25'b0;
      x1 <= 25'b0;
      y1 <= 25'b0;
      x2 <= 25'b0;
      y2 <= 25'b0;
      x3 <= 25'b0;
      y3 <= 25'b0;
      dose <= 8'b0;
      drop <= 1'b0;
      field_end <= 1'b0;
    end else begin
      x0 <= held_x0;
      y0 <= held_y0;
      x1 <= held_x1;
      y1 <= held_y1;
      x2 <= held_x2;
      y2 <= held_y2;
      x3 <= held_x3;
      y3 <= held_y3;
      dose <= side_dose;
      drop <= side_format_error | side_zero_area | out_of_range;
      field_end <= side_field_end;
    end
  end

  // RANGE ERROR EVENTS
  // A figure out of range here and a folded figure in the re-fracture unit can meet in one cycle, so the
  // second event waits in a counter and goes out in a later cycle.

  reg [1:0] range_pending;

  wire       range_event = last & out_of_range & ~side_format_error & ~side_zero_area;
  wire [1:0] range_total = range_pending + {1'b0, range_event} + {1'b0, fold_error};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fig_valid <= 1'b0;
      range_pending <= 2'd0;
      ev_range_error <= 1'b0;
    end else begin
      fig_valid <= last;
      range_pending <= range_total - {1'b0, range_total != 2'd0};
      ev_range_error <= (range_total != 2'd0);
    end
  end

endmodule
