// Carry-save adder tree that reduces a set of words to OUTPUTS words of the same sum.
module ovc_lane_csa_tree #(
  parameter WORDS = 3,
  parameter WIDTH = 8,
  parameter OUTPUTS = 2
) (
  input  [WORDS*WIDTH-1:0]   words,
  output [OUTPUTS*WIDTH-1:0] result
);

  // LEVEL SIZES

  function integer reduce(input integer count);
    reduce = 2 * (count / 3) + count % 3;
  endfunction

  function integer level_size(input integer level);
    integer l;
    begin
      level_size = WORDS;
      for (l = 0; l < level; l = l + 1)
        level_size = reduce(level_size);
    end
  endfunction

  function integer level_base(input integer level);
    integer l;
    begin
      level_base = 0;
      for (l = 0; l < level; l = l + 1)
        level_base = level_base + level_size(l);
    end
  endfunction

  function integer level_count(input integer count);
    integer remaining;
    begin
      remaining = count;
      level_count = 0;
      while (remaining > OUTPUTS) begin
        remaining = reduce(remaining);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(WORDS);
  localparam LAST = level_base(LEVELS);
  localparam LAST_SIZE = level_size(LEVELS);
  localparam NODES = LAST + LAST_SIZE;

  // ADDER LEVELS
  // Carries out of the top bit are dropped, so the result is the sum modulo 2^WIDTH.

  wire [WIDTH-1:0] node [0:NODES-1];

  genvar w;
  genvar l;
  genvar g;

  generate
    for (w = 0; w < WORDS; w = w + 1) begin : g_input
      assign node[w] = words[w*WIDTH +: WIDTH];
    end

    for (l = 0; l < LEVELS; l = l + 1) begin : g_level
      localparam BASE = level_base(l);
      localparam SIZE = level_size(l);
      localparam NEXT = level_base(l + 1);

      for (g = 0; g < SIZE / 3; g = g + 1) begin : g_adder
        wire [WIDTH-1:0] a = node[BASE+3*g];
        wire [WIDTH-1:0] b = node[BASE+3*g+1];
        wire [WIDTH-1:0] c = node[BASE+3*g+2];
        wire [WIDTH-1:0] half = a ^ b;
        wire [WIDTH-1:0] majority = (half & c) | (~half & a);
        assign node[NEXT+2*g] = half ^ c;
        assign node[NEXT+2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      // Words left over move on to the next level unchanged
      for (g = 0; g < SIZE % 3; g = g + 1) begin : g_pass
        assign node[NEXT+2*(SIZE/3)+g] = node[BASE+3*(SIZE/3)+g];
      end
    end
  endgenerate

  // RESULT
  // A tree whose last level holds fewer words than OUTPUTS fills the rest with zeros.

  generate
    for (w = 0; w < OUTPUTS; w = w + 1) begin : g_result
      if (w < LAST_SIZE) begin : g_word
        assign result[w*WIDTH +: WIDTH] = node[LAST+w];
      end else begin : g_zero
        assign result[w*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end
    end
  endgenerate

endmodule
