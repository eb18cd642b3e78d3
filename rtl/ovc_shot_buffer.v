// Shot buffer: 512 shots between the re-fracture unit and the shot port.
module ovc_shot_buffer (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             test_mode,

  input             in_valid,
  output reg        in_ready,
  input      [95:0] in_word,

  output reg        shot_valid,
  input             shot_ready,
  output reg [95:0] shot_data,

  input             bist_active,
  input             pointer_reset,
  output            empty,
  output reg        ev_shot_sent,

  input             bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input       [8:0] bist_addr,
  input             bist_data,
  input             bist_check,
  input             bist_expect,
  input             bist_clear,
  output reg  [2:0] bist_fail
);

  // BUFFER STATE

  wire write = in_valid & in_ready;
  wire take  = shot_valid & shot_ready;

  reg  [8:0] write_pointer;
  reg  [8:0] read_pointer;
  reg  [8:0] read_address;    // held through the idle cycle after each read
  reg  [9:0] stored;
  reg        has_shot;
  reg        read_1;
  reg        read_2;
  reg        head_full;
  reg        spare_full;

  // The output stage holds two shots, the one on the port and a spare. A read is issued only when the stage
  // will have room for it whether or not the port takes a shot meanwhile, and never at the edge after a read.
  wire [1:0] committed = {1'b0, head_full} + {1'b0, spare_full} + {1'b0, read_2};
  wire       issue     = has_shot & ~read_1 & (committed < 2'd2) & ~bist_active;

  wire [9:0] stored_next = stored + {9'b0, write} - {9'b0, issue};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_address <= 9'd0;
      stored <= 10'd0;
      has_shot <= 1'b0;
      in_ready <= 1'b0;
    end else if (pointer_reset) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_address <= 9'd0;
      stored <= 10'd0;
      has_shot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 9'd1;
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
        read_address <= read_pointer;
      end
      stored <= stored_next;
      has_shot <= (stored_next != 10'd0);
      in_ready <= (stored_next != 10'd512);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= issue;
      read_2 <= read_1;
    end
  end

  // BUFFER MACROS

  wire [8:0] port_b_address = issue ? read_pointer : read_address;

  wire [95:0] buffer_dout;

  wire bist_write = bist_men & bist_wen;
  wire bist_read  = bist_men & bist_ren;

  ovc_sram_2p512x32 u_ram_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (write),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (in_word[31:0]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (buffer_dout[31:0]),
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
    .a_men       (write),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (in_word[63:32]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (buffer_dout[63:32]),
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
    .a_men       (write),
    .a_wen       (1'b1),
    .a_addr      (write_pointer),
    .a_din       (in_word[95:64]),
    .b_men       (issue),
    .b_ren       (1'b1),
    .b_addr      (port_b_address),
    .b_dout      (buffer_dout[95:64]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_write),
    .bist_a_wen  (bist_wen),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_read),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr)
  );

  // OUTPUT STAGE
  // Data from the macros is captured two edges after the read edge, under the multicycle on B_DOUT. After each
  // shot taken, shot_valid is low for one cycle, so that shots leave at most every two cycles. The head loads
  // from the spare whenever the spare is full, so the late shot_ready reaches only the clock gates.

  wire head_free       = ~head_full | take;
  wire head_from_spare = take & spare_full;
  wire head_from_ram   = read_2 & head_free & ~spare_full;
  wire spare_from_ram  = read_2 & ~head_from_ram;
  wire head_full_next  = head_from_spare | head_from_ram | (head_full & ~take);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      shot_valid <= 1'b0;
      ev_shot_sent <= 1'b0;
    end else begin
      head_full <= head_full_next;
      spare_full <= spare_from_ram | (spare_full & ~take);
      shot_valid <= head_full_next & ~take;
      ev_shot_sent <= take;
    end
  end

  wire head_clk;
  wire spare_clk;

  ovc_clock_gate u_head_gate (.clk(clk), .enable(head_from_spare | head_from_ram), .test_enable(scan_en), .gated_clk(head_clk));
  ovc_clock_gate u_spare_gate (.clk(clk), .enable(spare_from_ram), .test_enable(scan_en), .gated_clk(spare_clk));

  reg [95:0] spare_data;

  always @(posedge head_clk or negedge rst_n) begin
    if (!rst_n)
      shot_data <= 96'b0;
    else
      shot_data <= spare_full ? spare_data : buffer_dout;
  end

  always @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n)
      spare_data <= 96'b0;
    else
      spare_data <= buffer_dout;
  end

  assign empty = ~has_shot & ~read_1 & ~read_2 & ~head_full;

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
      bist_fail <= 3'b0;
    else if (bist_clear)
      bist_fail <= 3'b0;
    else
      for (k = 0; k < 3; k = k + 1)
        bist_fail[k] <= bist_fail[k] | (check_pending & (buffer_dout[32*k+:32] != {32{expect_pending}}));
  end

endmodule
