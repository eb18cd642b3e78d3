// Coefficient store: 256 rows of 20 coefficients, read once a figure and broadcast to the vertex lanes.
module ovc_coef_store #(
  parameter LANES = 2
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    test_mode,

  input                    fig_valid,   // read the figure's coefficient set
  input              [7:0] fig_set,
  output [LANES*480-1:0]   coef,        // the set for lane k at bits 480k+479:480k, four edges after fig_valid

  input                    acc_valid,
  input                    acc_write,
  input             [11:0] acc_index,
  input             [31:0] acc_wdata,
  input              [3:0] acc_wstrb,
  output reg               acc_done,
  output reg        [31:0] acc_rdata,

  input                    bist_en,
  input                    bist_men,
  input                    bist_wen,
  input                    bist_ren,
  input              [8:0] bist_addr,
  input                    bist_data,
  input                    bist_check,
  input                    bist_expect,
  input                    bist_clear,
  output reg         [7:0] bist_fail
);

  // ACCESS PORT
  // An access is first taken into registers beside the macros, since its bit mask and data fan out to all
  // eight of them, and goes to the macros at the next cycle without a figure read. Word w of a set lies in
  // macro w/2, in its low or high half. Writes go through the bit masks, so the other half of the macro word is
  // left as it was.

  reg access_held;
  reg access_1;
  reg access_2;

  wire access_take  = acc_valid & ~access_held & ~access_1 & ~access_2 & ~acc_done;
  wire access_start = access_held & ~fig_valid;

  wire request_clk;

  ovc_clock_gate u_request_gate (.clk(clk), .enable(access_take), .test_enable(scan_en), .gated_clk(request_clk));

  reg        request_write;
  reg  [2:0] request_macro;
  reg        request_half;
  reg  [7:0] request_set;
  reg [31:0] request_wdata;
  reg [63:0] request_mask;

  wire [31:0] byte_mask = {{8{acc_wstrb[3]}}, {8{acc_wstrb[2]}}, {8{acc_wstrb[1]}}, {8{acc_wstrb[0]}}};

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_macro <= 3'd0;
      request_half <= 1'b0;
      request_set <= 8'd0;
      request_wdata <= 32'd0;
      request_mask <= 64'd0;
    end else begin
      request_write <= acc_write;
      request_macro <= acc_index[3:1];
      request_half <= acc_index[0];
      request_set <= acc_index[11:4];
      request_wdata <= acc_wdata;
      request_mask <= acc_index[0] ? {byte_mask, 32'b0} : {32'b0, byte_mask};
    end
  end

  wire        access_write = ~fig_valid & request_write;
  wire  [7:0] address      = fig_valid ? fig_set : request_set;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_held <= 1'b0;
      access_1 <= 1'b0;
      access_2 <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      access_held <= access_take | (access_held & fig_valid);
      access_1 <= access_start;
      access_2 <= access_1;
      acc_done <= access_2;
    end
  end

  // READ FLAGS

  reg       fig_read_1;
  reg       pin_valid;
  reg       bist_read_1;
  reg [7:0] read_1;

  wire bist_read = bist_en & bist_men & bist_ren & ~bist_addr[8];

  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fig_read_1 <= 1'b0;
      pin_valid <= 1'b0;
      bist_read_1 <= 1'b0;
      read_1 <= 8'b0;
    end else begin
      fig_read_1 <= fig_valid;
      pin_valid <= fig_read_1;
      bist_read_1 <= bist_read;
      for (i = 0; i < 8; i = i + 1)
        read_1[i] <= fig_valid | bist_read | (access_start & ~request_write & (request_macro == i[2:0]));
    end
  end

  // COEFFICIENT MACROS AND PIN REGISTERS
  // Every read of a macro, by a figure, an access or the memory test, lands in the register at its pins.

  wire [511:0] ram_dout;
  wire [511:0] row;

  // Single-port macros of 256 words take no memory-test access in the upper half of the address range.
  wire bist_access = bist_men & ~bist_addr[8];

  ovc_sram_1p256x64 u_ram_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd0))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd1))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd2))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[191:128]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd3))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[255:192]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_4 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd4))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[319:256]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_5 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd5))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[383:320]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_6 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd6))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[447:384]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  ovc_sram_1p256x64 u_ram_7 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & (request_macro == 3'd7))),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       ({request_wdata, request_wdata}),
    .bit_mask  (request_mask),
    .dout      (ram_dout[511:448]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : pin
      wire pin_clk;

      ovc_clock_gate u_pin_gate (.clk(clk), .enable(read_1[m]), .test_enable(scan_en), .gated_clk(pin_clk));

      reg [63:0] pin_data;

      always @(posedge pin_clk or negedge rst_n) begin : pin_register
        if (!rst_n)
          pin_data <= 64'b0;
        else
          pin_data <= ram_dout[64*m+63:64*m];
      end

      assign row[64*m+63:64*m] = pin_data;
    end
  endgenerate

  // LANE BROADCAST
  // Macros 0 to 3 face lane 0 and macros 4 to 7 face lane 1. Each lane takes the half from its own macros
  // through a delay-matching register and the other half through the crossing register in the middle strip,
  // then both through its broadcast register.

  reg stage_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= pin_valid;
  end

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      wire stage_clk;
      wire broadcast_clk;

      ovc_clock_gate u_stage_gate (.clk(clk), .enable(pin_valid), .test_enable(scan_en), .gated_clk(stage_clk));
      ovc_clock_gate u_broadcast_gate (.clk(clk), .enable(stage_valid), .test_enable(scan_en), .gated_clk(broadcast_clk));

      wire [479:0] lane_row;

      if (k == 0) begin : near_low
        reg [255:0] near_data;
        reg [223:0] crossing_data;

        always @(posedge stage_clk or negedge rst_n) begin : near_register
          if (!rst_n)
            near_data <= 256'b0;
          else
            near_data <= row[255:0];
        end

        always @(posedge stage_clk or negedge rst_n) begin : crossing_register
          if (!rst_n)
            crossing_data <= 224'b0;
          else
            crossing_data <= row[479:256];
        end

        assign lane_row = {crossing_data, near_data};
      end else begin : near_high
        reg [223:0] near_data;
        reg [255:0] crossing_data;

        always @(posedge stage_clk or negedge rst_n) begin : near_register
          if (!rst_n)
            near_data <= 224'b0;
          else
            near_data <= row[479:256];
        end

        always @(posedge stage_clk or negedge rst_n) begin : crossing_register
          if (!rst_n)
            crossing_data <= 256'b0;
          else
            crossing_data <= row[255:0];
        end

        assign lane_row = {near_data, crossing_data};
      end

      reg [479:0] broadcast;

      always @(posedge broadcast_clk or negedge rst_n) begin : broadcast_register
        if (!rst_n)
          broadcast <= 480'b0;
        else
          broadcast <= lane_row;
      end

      assign coef[480*k+479:480*k] = broadcast;
    end
  endgenerate

  // READ DATA

  wire rdata_clk;

  ovc_clock_gate u_rdata_gate (.clk(clk), .enable(access_2 & ~request_write), .test_enable(scan_en), .gated_clk(rdata_clk));

  wire [63:0] access_word = row[64*request_macro+:64];

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      acc_rdata <= 32'b0;
    else
      acc_rdata <= request_half ? access_word[63:32] : access_word[31:0];
  end

  // MEMORY TEST CHECK

  reg check_pending;
  reg expect_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      expect_pending <= 1'b0;
    end else begin
      check_pending <= bist_check & bist_read_1;
      expect_pending <= bist_expect;
    end
  end

  integer j;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 8'b0;
    else if (bist_clear)
      bist_fail <= 8'b0;
    else
      for (j = 0; j < 8; j = j + 1)
        bist_fail[j] <= bist_fail[j] | (check_pending & (row[64*j+:64] != {64{expect_pending}}));
  end

endmodule
