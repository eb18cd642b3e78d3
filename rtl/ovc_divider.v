// Pipelined restoring divider whose unsigned quotient saturates at all ones.
module ovc_divider #(
  parameter DIVISOR_WIDTH = 24,
  parameter QUOTIENT_WIDTH = 24,
  parameter STAGES = 6,
  parameter SIGNED_DIVISOR = 0    // divide by the magnitude of a signed divisor
) (
  input                                     clk,
  input                                     rst_n,
  input                                     scan_en,
  input                                     advance,    // the whole pipeline moves
  input                                     in_valid,
  input  [QUOTIENT_WIDTH+DIVISOR_WIDTH-1:0] numerator,
  input  [DIVISOR_WIDTH:0]                  divisor,    // the top bit is the sign of a signed divisor
  output [QUOTIENT_WIDTH-1:0]               quotient    // STAGES cycles after the operands
);

  // The steps add the negated magnitude of the divisor. That is the
  // complement plus a carry for a positive divisor and a negative one as it is.
  wire                      divisor_negative = SIGNED_DIVISOR ? divisor[DIVISOR_WIDTH] : 1'b0;
  wire [DIVISOR_WIDTH-1:0]  addend_in = divisor[DIVISOR_WIDTH-1:0] ^ {DIVISOR_WIDTH{~divisor_negative}};

  wire [DIVISOR_WIDTH-1:0]  stage_remainder [0:STAGES];
  wire [QUOTIENT_WIDTH-1:0] stage_bits      [0:STAGES];
  wire [DIVISOR_WIDTH-1:0]  stage_addend    [0:STAGES];
  wire                      stage_carry     [0:STAGES];
  wire                      stage_overflow  [0:STAGES];
  wire                      stage_valid     [0:STAGES-1];

  // OVERFLOW CHECK
  // The quotient does not fit when the upper half of the numerator is not
  // below the divisor, which includes a zero divisor. The steps then run on a
  // meaningless remainder and the last stage forces all ones.
  wire [DIVISOR_WIDTH-1:0] numerator_high = numerator[QUOTIENT_WIDTH+DIVISOR_WIDTH-1:QUOTIENT_WIDTH];
  wire [DIVISOR_WIDTH:0]   overflow_difference = {1'b0, numerator_high} + {1'b1, addend_in} + {{DIVISOR_WIDTH{1'b0}}, ~divisor_negative};

  assign stage_remainder[0] = numerator_high;
  assign stage_bits[0]      = numerator[QUOTIENT_WIDTH-1:0];
  assign stage_addend[0]    = addend_in;
  assign stage_carry[0]     = ~divisor_negative;
  assign stage_overflow[0]  = ~overflow_difference[DIVISOR_WIDTH];
  assign stage_valid[0]     = in_valid;

  // STAGES
  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
      localparam FIRST_STEP = stage * QUOTIENT_WIDTH / STAGES;
      localparam STEP_COUNT = (stage + 1) * QUOTIENT_WIDTH / STAGES - FIRST_STEP;

      reg [DIVISOR_WIDTH-1:0]  remainder_next;
      reg [QUOTIENT_WIDTH-1:0] bits_next;
      reg [DIVISOR_WIDTH:0]    trial;
      reg [DIVISOR_WIDTH+1:0]  difference;
      integer step;

      // one quotient bit a step, shifted in as the numerator bits shift out
      always @(*) begin
        remainder_next = stage_remainder[stage];
        bits_next = stage_bits[stage];
        for (step = 0; step < STEP_COUNT; step = step + 1) begin
          trial = {remainder_next, bits_next[QUOTIENT_WIDTH-1]};
          difference = {1'b0, trial} + {2'b11, stage_addend[stage]} + {{(DIVISOR_WIDTH+1){1'b0}}, stage_carry[stage]};
          bits_next = {bits_next[QUOTIENT_WIDTH-2:0], ~difference[DIVISOR_WIDTH+1]};
          if (difference[DIVISOR_WIDTH+1])
            remainder_next = trial[DIVISOR_WIDTH-1:0];
          else
            remainder_next = difference[DIVISOR_WIDTH-1:0];
        end
      end

      wire gated_clk;

      ovc_clock_gate u_clock_gate (
        .clk(clk),
        .enable(advance & stage_valid[stage]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      if (stage == STAGES - 1) begin : gen_last
        reg [QUOTIENT_WIDTH-1:0] quotient_q;

        always @(posedge gated_clk) begin
          quotient_q <= bits_next | {QUOTIENT_WIDTH{stage_overflow[stage]}};
        end

        assign stage_bits[stage+1]      = quotient_q;
        assign stage_remainder[stage+1] = {DIVISOR_WIDTH{1'b0}};
        assign stage_addend[stage+1]    = {DIVISOR_WIDTH{1'b0}};
        assign stage_carry[stage+1]     = 1'b0;
        assign stage_overflow[stage+1]  = 1'b0;
      end else begin : gen_inner
        reg                      valid_q;
        reg [DIVISOR_WIDTH-1:0]  remainder_q;
        reg [QUOTIENT_WIDTH-1:0] bits_q;
        reg [DIVISOR_WIDTH-1:0]  addend_q;
        reg                      overflow_q;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            valid_q <= 1'b0;
          else if (advance)
            valid_q <= stage_valid[stage];
        end

        always @(posedge gated_clk) begin
          remainder_q <= remainder_next;
          bits_q <= bits_next;
          addend_q <= stage_addend[stage];
          overflow_q <= stage_overflow[stage];
        end

        // The carry is that of a positive divisor unless divisors carry a sign.
        if (SIGNED_DIVISOR != 0) begin : gen_signed
          reg carry_q;

          always @(posedge gated_clk) begin
            carry_q <= stage_carry[stage];
          end

          assign stage_carry[stage+1] = carry_q;
        end else begin : gen_unsigned
          assign stage_carry[stage+1] = 1'b1;
        end

        assign stage_valid[stage+1]     = valid_q;
        assign stage_bits[stage+1]      = bits_q;
        assign stage_remainder[stage+1] = remainder_q;
        assign stage_addend[stage+1]    = addend_q;
        assign stage_overflow[stage+1]  = overflow_q;
      end
    end
  endgenerate

  assign quotient = stage_bits[STAGES];

endmodule
