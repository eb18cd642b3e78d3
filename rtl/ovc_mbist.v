// March C- memory test of all macros in parallel through their BIST pins.
module ovc_mbist (
  input            clk,
  input            rst_n,
  input            test_start,   // pulse
  output reg       test_done,    // pulse, after the last comparison
  output    [16:0] test_result,
  output reg       bist_en,
  output reg       bist_men,
  output reg       bist_wen,
  output reg       bist_ren,
  output reg [8:0] bist_addr,
  output reg       bist_data,
  output reg       bist_check,
  output reg       bist_expect,
  output reg       bist_clear,
  input     [16:0] bist_fail
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CLEAR = 3'd1;
  localparam [2:0] ENTER = 3'd2;
  localparam [2:0] MARCH = 3'd3;
  localparam [2:0] EXIT = 3'd4;
  localparam [2:0] DRAIN = 3'd5;

  // SEQUENCER
  // Elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0).
  // Every read is followed by a cycle with no read and the address held, which is the idle cycle of
  // the two-port read: the write of the pair, or an empty cycle in element 5. One empty cycle also
  // separates the elements, and the empty cycle after the last read is the idle cycle before BIST_EN
  // falls. Addresses run over 0 to 511, and the single-port macros take only 0 to 255.

  reg  [2:0] state;
  reg  [2:0] element;
  reg  [8:0] address;
  reg        second;
  reg        gap;
  reg  [1:0] drain_count;

  wire down = element == 3'd3 || element == 3'd4;
  wire pair_end = element == 3'd0 || second;
  wire element_end = pair_end && address == (down ? 9'd0 : 9'd511);
  wire next_down = element == 3'd2 || element == 3'd3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
      gap <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (test_start)
            state <= CLEAR;
        end
        CLEAR: begin
          state <= ENTER;
        end
        ENTER: begin
          state <= MARCH;
          element <= 3'd0;
          address <= 9'd0;
          second <= 1'b0;
          gap <= 1'b0;
        end
        MARCH: begin
          if (gap) begin
            gap <= 1'b0;
          end else if (!pair_end) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end && element == 3'd5) begin
              state <= EXIT;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= next_down ? 9'd511 : 9'd0;
              gap <= 1'b1;
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        // The last comparison reaches the fail flags while DRAIN counts down.
        EXIT: begin
          state <= DRAIN;
          drain_count <= 2'd3;
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OPERATION
  // Reads carry their expected value on bist_data, where the macros ignore it.

  wire marching = state == MARCH && !gap;
  wire operation_read = element != 3'd0 && !second;
  wire operation_write = element != 3'd5 && (element == 3'd0 || second);
  wire read_value = element == 3'd2 || element == 3'd4;
  wire write_value = element == 3'd1 || element == 3'd3;
  wire enable_next = state == ENTER || state == MARCH;

  // BIST BUS
  // bist_expect is loaded with bist_check and held until the next check, at least two cycles, so a
  // memory whose read data arrives one cycle later can delay bist_check alone.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
      test_done <= 1'b0;
    end else begin
      bist_men <= marching && (operation_read || operation_write);
      bist_wen <= marching && operation_write;
      bist_ren <= marching && operation_read;
      bist_addr <= address;
      bist_data <= operation_read ? read_value : write_value;
      bist_check <= bist_men && bist_ren;
      if (bist_men && bist_ren)
        bist_expect <= bist_data;
      bist_clear <= state == CLEAR;
      test_done <= state == DRAIN && drain_count == 2'd0;
    end
  end

  // BIST_EN is cleared one cycle after a reset takes effect, so that the macros see BIST_MEN low in
  // the cycle before it falls, as they do when the test ends normally.

  always @(posedge clk) begin
    if (!rst_n)
      bist_en <= 1'b0;
    else
      bist_en <= enable_next;
  end

  assign test_result = bist_fail;

endmodule
