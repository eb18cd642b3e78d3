// Subfield table: the field origin and coefficient set of each of the 256 subfields.
module ovc_subfield_table (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             test_mode,

  input             fig_valid,      // read the figure's entry
  input       [7:0] fig_subfield,
  output reg        entry_valid,    // two edges after fig_valid
  output     [19:0] origin_x,
  output     [19:0] origin_y,
  output      [7:0] coef_set,

  input             acc_valid,
  input             acc_write,
  input      [11:0] acc_index,
  input      [31:0] acc_wdata,
  input       [3:0] acc_wstrb,
  output reg        acc_done,
  output reg [31:0] acc_rdata,

  input             bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input       [8:0] bist_addr,
  input             bist_data,
  input             bist_check,
  input             bist_expect,
  input             bist_clear,
  output reg  [1:0] bist_fail
);

  // ACCESS PORT
  // A figure's read takes the cycle, and a waiting access goes at the next one.

  reg access_1;

  wire access_start = acc_valid & ~access_1 & ~acc_done & ~fig_valid;
  wire access_write = ~fig_valid & acc_write;

  wire [31:0] byte_mask = {{8{acc_wstrb[3]}}, {8{acc_wstrb[2]}}, {8{acc_wstrb[1]}}, {8{acc_wstrb[0]}}};
  wire  [7:0] address   = fig_valid ? fig_subfield : acc_index[8:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_1 <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      access_1 <= access_start;
      acc_done <= access_1;
    end
  end

  // TABLE MACROS
  // Macro 0 holds word 0 of each entry (origin x), macro 1 word 1 (origin y and coefficient set).

  wire [63:0] ram_dout;

  // Single-port macros of 256 words take no memory-test access in the upper half of the address range.
  wire bist_access = bist_men & ~bist_addr[8];

  ovc_sram_1p256x32 u_ram_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & ~acc_index[0])),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       (acc_wdata),
    .bit_mask  (byte_mask),
    .dout      (ram_dout[31:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({32{bist_data}})
  );

  ovc_sram_1p256x32 u_ram_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (fig_valid | (access_start & acc_index[0])),
    .wen       (access_write),
    .ren       (~access_write),
    .addr      (address),
    .din       (acc_wdata),
    .bit_mask  (byte_mask),
    .dout      (ram_dout[63:32]),
    .bist_en   (bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({32{bist_data}})
  );

  // PIN REGISTER
  // Loaded by figure and memory-test reads only, so that an access right after a figure's read cannot
  // overwrite the entry while the lanes still take vertices from it.

  reg fig_read_1;
  reg bist_read_1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fig_read_1 <= 1'b0;
      bist_read_1 <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      fig_read_1 <= fig_valid;
      bist_read_1 <= bist_en & bist_men & bist_ren & ~bist_addr[8];
      entry_valid <= fig_read_1;
    end
  end

  wire pin_clk;

  ovc_clock_gate u_pin_gate (.clk(clk), .enable(fig_read_1 | bist_read_1), .test_enable(scan_en), .gated_clk(pin_clk));

  reg [63:0] pin_data;

  always @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n)
      pin_data <= 64'b0;
    else
      pin_data <= ram_dout;
  end

  assign origin_x = pin_data[19:0];
  assign origin_y = pin_data[51:32];
  assign coef_set = pin_data[59:52];

  // READ DATA

  wire rdata_clk;

  ovc_clock_gate u_rdata_gate (.clk(clk), .enable(access_1 & ~acc_write), .test_enable(scan_en), .gated_clk(rdata_clk));

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      acc_rdata <= 32'b0;
    else
      acc_rdata <= acc_index[0] ? ram_dout[63:32] : ram_dout[31:0];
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 2'b0;
    else if (bist_clear)
      bist_fail <= 2'b0;
    else begin
      bist_fail[0] <= bist_fail[0] | (check_pending & (pin_data[31:0] != {32{expect_pending}}));
      bist_fail[1] <= bist_fail[1] | (check_pending & (pin_data[63:32] != {32{expect_pending}}));
    end
  end

endmodule
