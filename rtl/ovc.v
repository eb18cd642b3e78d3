// Otago-OVC field-distortion overlay corrector.
module ovc #(
  parameter LANES = 2
) (
  input          clk_core,
  input          clk_axi,
  input          rst_core_n,
  input          rst_axi_n,

  input          fig_valid,
  output         fig_ready,
  input  [127:0] fig_data,

  output         shot_valid,
  input          shot_ready,
  output  [95:0] shot_data,

  input          axi_awvalid,
  output         axi_awready,
  input   [15:0] axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input   [31:0] axi_wdata,
  input    [3:0] axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output   [1:0] axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input   [15:0] axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output  [31:0] axi_rdata,
  output   [1:0] axi_rresp,
  output         irq,

  input          scan_en,
  input          test_mode,
  input   [15:0] scan_in,
  output  [15:0] scan_out
);

  localparam ISSUE_INTERVAL   = 4 / LANES;
  localparam [1:0] LAST_PHASE = (LANES == 2) ? 2'd1 : 2'd3;
  localparam X_SLOTS          = 4 / LANES;
  localparam Y_SLOTS          = (LANES == 2) ? 1 : 4;
  localparam REFRACTURE_DEPTH = 8;

  // Scan chains are stitched in the layout.
  assign scan_out = 16'b0;

  // RESETS

  wire core_rst_n;
  wire axi_rst_n;

  ovc_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_rst_n)
  );

  ovc_reset_sync u_reset_sync_axi (
    .clk         (clk_axi),
    .test_mode   (test_mode),
    .reset_in_n  (rst_axi_n),
    .reset_out_n (axi_rst_n)
  );

  // CONTROL SIGNALS

  wire        core_enable;
  wire  [9:0] tolerance;
  wire [19:0] centre_x;
  wire [19:0] centre_y;
  wire        bist_active;
  wire        pointer_reset;
  reg         path_empty;

  wire ev_figure_accepted;
  wire ev_shot_sent;
  wire ev_format_error;
  wire ev_range_error;
  wire ev_subfield_start;
  wire ev_field_done;

  wire        table_acc_valid;
  wire        coef_acc_valid;
  wire        acc_write;
  wire [11:0] acc_index;
  wire [31:0] acc_wdata;
  wire  [3:0] acc_wstrb;
  wire        table_acc_done;
  wire [31:0] table_acc_rdata;
  wire        coef_acc_done;
  wire [31:0] coef_acc_rdata;

  wire        bist_en;
  wire        bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire  [8:0] bist_addr;
  wire        bist_data;
  wire        bist_check;
  wire        bist_expect;
  wire        bist_clear;
  wire [16:0] bist_fail;

  // FIGURE QUEUE

  wire        queue_valid;
  wire [95:0] queue_coords;
  wire  [7:0] queue_subfield;
  wire  [7:0] queue_dose;
  wire        queue_field_end;
  wire        queue_format_error;
  wire        queue_zero_area;
  wire        queue_empty;
  wire        credit_return;

  ovc_fig_queue #(
    .ISSUE_INTERVAL (ISSUE_INTERVAL),
    .CREDITS        (REFRACTURE_DEPTH)
  ) u_fig_queue (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .fig_valid          (fig_valid),
    .fig_ready          (fig_ready),
    .fig_data           (fig_data),
    .core_enable        (core_enable),
    .bist_active        (bist_active),
    .pointer_reset      (pointer_reset),
    .credit_return      (credit_return),
    .out_valid          (queue_valid),
    .out_coords         (queue_coords),
    .out_subfield       (queue_subfield),
    .out_dose           (queue_dose),
    .out_field_end      (queue_field_end),
    .out_format_error   (queue_format_error),
    .out_zero_area      (queue_zero_area),
    .empty              (queue_empty),
    .ev_figure_accepted (ev_figure_accepted),
    .ev_subfield_start  (ev_subfield_start),
    .ev_format_error    (ev_format_error),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[3:0])
  );

  // SUBFIELD TABLE

  wire        entry_valid;
  wire [19:0] origin_x;
  wire [19:0] origin_y;
  wire  [7:0] coef_set;

  ovc_subfield_table u_subfield_table (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .fig_valid    (queue_valid),
    .fig_subfield (queue_subfield),
    .entry_valid  (entry_valid),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .coef_set     (coef_set),
    .acc_valid    (table_acc_valid),
    .acc_write    (acc_write),
    .acc_index    (acc_index),
    .acc_wdata    (acc_wdata),
    .acc_wstrb    (acc_wstrb),
    .acc_done     (table_acc_done),
    .acc_rdata    (table_acc_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5:4])
  );

  // COEFFICIENT STORE

  wire [LANES*480-1:0] coef;

  ovc_coef_store #(
    .LANES (LANES)
  ) u_coef_store (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .fig_valid   (entry_valid),
    .fig_set     (coef_set),
    .coef        (coef),
    .acc_valid   (coef_acc_valid),
    .acc_write   (acc_write),
    .acc_index   (acc_index),
    .acc_wdata   (acc_wdata),
    .acc_wstrb   (acc_wstrb),
    .acc_done    (coef_acc_done),
    .acc_rdata   (coef_acc_rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[13:6])
  );

  // FIGURE HOLD
  // Loaded the edge before the table entry arrives and held while the lanes take the figure's vertices.

  reg queue_valid_1;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      queue_valid_1 <= 1'b0;
    else
      queue_valid_1 <= queue_valid;
  end

  reg [7:0] hold_dose;
  reg       hold_field_end;
  reg       hold_format_error;
  reg       hold_zero_area;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_dose <= 8'b0;
      hold_field_end <= 1'b0;
      hold_format_error <= 1'b0;
      hold_zero_area <= 1'b0;
    end else if (queue_valid_1) begin
      hold_dose <= queue_dose;
      hold_field_end <= queue_field_end;
      hold_format_error <= queue_format_error;
      hold_zero_area <= queue_zero_area;
    end
  end

  wire [15:0] y_bottom       = queue_coords[15:0];
  wire [15:0] y_top          = queue_coords[31:16];
  wire [15:0] x_bottom_left  = queue_coords[47:32];
  wire [15:0] x_bottom_right = queue_coords[63:48];
  wire [15:0] x_top_left     = queue_coords[79:64];
  wire [15:0] x_top_right    = queue_coords[95:80];

  // VERTEX FEED
  // The first vertex of a figure goes into the lanes in the cycle after its table entry arrives, the others
  // on the following edges. The phase returns to 0 after the last vertex.

  reg [1:0] vertex_phase;
  reg       feed_busy;

  wire vertex_valid = entry_valid | feed_busy;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vertex_phase <= 2'd0;
      feed_busy <= 1'b0;
    end else if (vertex_valid) begin
      vertex_phase <= (vertex_phase == LAST_PHASE) ? 2'd0 : vertex_phase + 2'd1;
      feed_busy <= (vertex_phase != LAST_PHASE);
    end
  end

  wire [LANES-1:0] lane_valid;
  wire [LANES*25-1:0] lane_x;
  wire [LANES*25-1:0] lane_y;
  wire [LANES-1:0] lane_range_error;

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      // Each lane takes its offsets from a shift register loaded with the figure, so that no select stands
      // before the adders. With two lanes lane 0 takes the bottom vertices and lane 1 the top ones, left
      // first, and with one lane the order is bottom left, bottom right, top left, top right.
      wire [16*X_SLOTS-1:0] x_load;
      wire [16*Y_SLOTS-1:0] y_load;

      if (LANES == 2) begin : pair
        assign x_load = (k == 0) ? {x_bottom_right, x_bottom_left} : {x_top_right, x_top_left};
        assign y_load = (k == 0) ? y_bottom : y_top;
      end else begin : single
        assign x_load = {x_top_right, x_top_left, x_bottom_right, x_bottom_left};
        assign y_load = {y_top, y_top, y_bottom, y_bottom};
      end

      wire offset_clk;

      ovc_clock_gate u_offset_gate (.clk(clk_core), .enable(queue_valid_1 | vertex_valid), .test_enable(scan_en), .gated_clk(offset_clk));

      reg [16*X_SLOTS-1:0] x_offsets;
      reg [16*Y_SLOTS-1:0] y_offsets;

      always @(posedge offset_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          x_offsets <= {16*X_SLOTS{1'b0}};
          y_offsets <= {16*Y_SLOTS{1'b0}};
        end else if (queue_valid_1) begin
          x_offsets <= x_load;
          y_offsets <= y_load;
        end else begin
          x_offsets <= x_offsets >> 16;
          if (Y_SLOTS > 1)
            y_offsets <= y_offsets >> 16;
        end
      end

      wire vertex_clk;

      ovc_clock_gate u_vertex_gate (.clk(clk_core), .enable(vertex_valid), .test_enable(scan_en), .gated_clk(vertex_clk));

      reg        vtx_valid;
      reg [20:0] vtx_x;
      reg [20:0] vtx_y;

      always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
          vtx_valid <= 1'b0;
        else
          vtx_valid <= vertex_valid;
      end

      always @(posedge vertex_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          vtx_x <= 21'b0;
          vtx_y <= 21'b0;
        end else begin
          vtx_x <= {1'b0, origin_x} + {5'b0, x_offsets[15:0]};
          vtx_y <= {1'b0, origin_y} + {5'b0, y_offsets[15:0]};
        end
      end

      ovc_vertex_lane u_lane (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .vtx_valid       (vtx_valid),
        .vtx_x           (vtx_x),
        .vtx_y           (vtx_y),
        .centre_x        (centre_x),
        .centre_y        (centre_y),
        .coef            (coef[480*k+479:480*k]),
        .out_valid       (lane_valid[k]),
        .out_x           (lane_x[25*k+24:25*k]),
        .out_y           (lane_y[25*k+24:25*k]),
        .out_range_error (lane_range_error[k])
      );
    end
  endgenerate

  // SIDE INFORMATION
  // The vertex index, dose, markers and drop flags run beside the lanes through a delay line of the lanes'
  // own latency.

  localparam LANE_LATENCY = 6;
  localparam SIDE_BITS    = 13;

  reg [SIDE_BITS-1:0] side_line [0:LANE_LATENCY];

  integer s;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (s = 0; s <= LANE_LATENCY; s = s + 1)
        side_line[s] <= {SIDE_BITS{1'b0}};
    end else begin
      side_line[0] <= {vertex_phase, hold_dose, hold_field_end, hold_format_error, hold_zero_area};
      for (s = 1; s <= LANE_LATENCY; s = s + 1)
        side_line[s] <= side_line[s-1];
    end
  end

  wire [SIDE_BITS-1:0] side = side_line[LANE_LATENCY];

  // VERTEX ASSEMBLY

  wire        assembly_valid;
  wire [24:0] x0;
  wire [24:0] y0;
  wire [24:0] x1;
  wire [24:0] y1;
  wire [24:0] x2;
  wire [24:0] y2;
  wire [24:0] x3;
  wire [24:0] y3;
  wire  [7:0] assembly_dose;
  wire        assembly_drop;
  wire        assembly_field_end;
  wire        fold_error;

  ovc_vertex_assembly #(
    .LANES (LANES)
  ) u_vertex_assembly (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_x            (lane_x),
    .lane_y            (lane_y),
    .lane_range_error  (lane_range_error),
    .side_phase        (side[12:11]),
    .side_dose         (side[10:3]),
    .side_field_end    (side[2]),
    .side_format_error (side[1]),
    .side_zero_area    (side[0]),
    .fig_valid         (assembly_valid),
    .x0                (x0),
    .y0                (y0),
    .x1                (x1),
    .y1                (y1),
    .x2                (x2),
    .y2                (y2),
    .x3                (x3),
    .y3                (y3),
    .dose              (assembly_dose),
    .drop              (assembly_drop),
    .field_end         (assembly_field_end),
    .fold_error        (fold_error),
    .ev_range_error    (ev_range_error)
  );

  // RE-FRACTURE

  wire        refracture_shot_valid;
  wire        refracture_shot_ready;
  wire [95:0] refracture_shot_word;
  wire        figure_done;
  wire        figure_done_field_end;
  wire        refracture_idle;

  ovc_refracture #(
    .FIFO_DEPTH (REFRACTURE_DEPTH)
  ) u_refracture (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tolerance             (tolerance),
    .fig_valid             (assembly_valid),
    .x0                    (x0),
    .y0                    (y0),
    .x1                    (x1),
    .y1                    (y1),
    .x2                    (x2),
    .y2                    (y2),
    .x3                    (x3),
    .y3                    (y3),
    .dose                  (assembly_dose),
    .drop                  (assembly_drop),
    .field_end             (assembly_field_end),
    .fifo_pop              (credit_return),
    .shot_valid            (refracture_shot_valid),
    .shot_ready            (refracture_shot_ready),
    .shot_word             (refracture_shot_word),
    .fold_error            (fold_error),
    .figure_done           (figure_done),
    .figure_done_field_end (figure_done_field_end),
    .idle                  (refracture_idle)
  );

  assign ev_field_done = figure_done & figure_done_field_end;

  // SHOT BUFFER

  wire shot_empty;

  ovc_shot_buffer u_shot_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .in_valid      (refracture_shot_valid),
    .in_ready      (refracture_shot_ready),
    .in_word       (refracture_shot_word),
    .shot_valid    (shot_valid),
    .shot_ready    (shot_ready),
    .shot_data     (shot_data),
    .bist_active   (bist_active),
    .pointer_reset (pointer_reset),
    .empty         (shot_empty),
    .ev_shot_sent  (ev_shot_sent),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[16:14])
  );

  // SHOT STALL
  // A clk_core edge that finds a shot offered and not taken is a stall. The flag stays high for the two core cycles
  // after it, as the core's other event flags do, so that exactly one edge of clk_axi sees a stall of one cycle, and
  // it stays high through a longer stall.

  wire shot_stall = shot_valid && !shot_ready;
  reg  stall_event;
  reg  stall_flag;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_event <= 1'b0;
      stall_flag <= 1'b0;
    end else begin
      stall_event <= shot_stall;
      stall_flag <= shot_stall || stall_event;
    end
  end

  // PATH EMPTY
  // Figures between the queue output and the re-fracture input are counted, so that no stage is left out.

  reg [3:0] in_flight;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= 4'd0;
      path_empty <= 1'b1;
    end else begin
      in_flight <= in_flight + {3'b0, queue_valid} - {3'b0, assembly_valid};
      path_empty <= queue_empty & (in_flight == 4'd0) & refracture_idle & shot_empty;
    end
  end

  // AXI PORT AND REGISTERS

  wire        command_valid;
  wire        command_write;
  wire [13:0] command_address;
  wire [31:0] command_wdata;
  wire  [3:0] command_wstrb;
  wire        command_done;
  wire  [1:0] command_response;
  wire [31:0] command_rdata;

  ovc_axi_port u_axi_port (
    .clk              (clk_axi),
    .rst_n            (axi_rst_n),
    .scan_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_wdata    (command_wdata),
    .command_wstrb    (command_wstrb),
    .command_done     (command_done),
    .command_response (command_response),
    .command_rdata    (command_rdata)
  );

  wire        request;
  wire        request_write;
  wire  [1:0] request_target;
  wire [11:0] request_index;
  wire [31:0] request_wdata;
  wire  [3:0] request_wstrb;
  wire        request_busy;
  wire        request_done;
  wire        request_error;
  wire [31:0] request_rdata;
  wire  [9:0] tolerance_setting;
  wire [19:0] centre_x_setting;
  wire [19:0] centre_y_setting;
  wire [31:0] figure_count;
  wire [31:0] shot_count;
  wire [31:0] error_count;
  wire [31:0] subfield_count;
  wire        bist_done;
  wire        bist_failed;
  wire        bist_refused;
  wire        field_done_flag;
  wire        test_done_flag;
  wire        error_flag;
  wire        test_start;
  wire        test_done;
  wire [16:0] test_result;

  ovc_registers u_registers (
    .clk               (clk_axi),
    .rst_n             (axi_rst_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_wdata     (command_wdata),
    .command_wstrb     (command_wstrb),
    .command_done      (command_done),
    .command_response  (command_response),
    .command_rdata     (command_rdata),
    .core_in_reset     (~core_rst_n),
    .core_enable       (core_enable),
    .path_empty        (path_empty),
    .bist_active       (bist_active),
    .bist_done         (bist_done),
    .bist_fail         (bist_failed),
    .bist_refused      (bist_refused),
    .figure_count      (figure_count),
    .shot_count        (shot_count),
    .error_count       (error_count),
    .subfield_count    (subfield_count),
    .bist_result       (test_result),
    .field_done_flag   (field_done_flag),
    .test_done_flag    (test_done_flag),
    .error_flag        (error_flag),
    .stall_flag        (stall_flag),
    .request           (request),
    .request_write     (request_write),
    .request_target    (request_target),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .request_busy      (request_busy),
    .request_done      (request_done),
    .request_error     (request_error),
    .request_rdata     (request_rdata),
    .tolerance_setting (tolerance_setting),
    .centre_x_setting  (centre_x_setting),
    .centre_y_setting  (centre_y_setting),
    .irq               (irq)
  );

  // CORE CONFIGURATION AND MEMORY ACCESS

  ovc_mem_access u_mem_access (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_target     (request_target),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .request_busy       (request_busy),
    .request_done       (request_done),
    .request_error      (request_error),
    .request_rdata      (request_rdata),
    .tolerance_setting  (tolerance_setting),
    .centre_x_setting   (centre_x_setting),
    .centre_y_setting   (centre_y_setting),
    .core_enable        (core_enable),
    .tolerance          (tolerance),
    .centre_x           (centre_x),
    .centre_y           (centre_y),
    .bist_active        (bist_active),
    .pointer_reset      (pointer_reset),
    .path_empty         (path_empty),
    .ev_figure_accepted (ev_figure_accepted),
    .ev_shot_sent       (ev_shot_sent),
    .ev_format_error    (ev_format_error),
    .ev_range_error     (ev_range_error),
    .ev_subfield_start  (ev_subfield_start),
    .ev_field_done      (ev_field_done),
    .figure_count       (figure_count),
    .shot_count         (shot_count),
    .error_count        (error_count),
    .subfield_count     (subfield_count),
    .bist_done          (bist_done),
    .bist_fail          (bist_failed),
    .bist_refused       (bist_refused),
    .field_done_flag    (field_done_flag),
    .test_done_flag     (test_done_flag),
    .error_flag         (error_flag),
    .test_start         (test_start),
    .test_done          (test_done),
    .test_result        (test_result),
    .table_acc_valid    (table_acc_valid),
    .coef_acc_valid     (coef_acc_valid),
    .acc_write          (acc_write),
    .acc_index          (acc_index),
    .acc_wdata          (acc_wdata),
    .acc_wstrb          (acc_wstrb),
    .table_acc_done     (table_acc_done),
    .table_acc_rdata    (table_acc_rdata),
    .coef_acc_done      (coef_acc_done),
    .coef_acc_rdata     (coef_acc_rdata)
  );

  // MEMORY TEST

  ovc_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_start  (test_start),
    .test_done   (test_done),
    .test_result (test_result),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule
