// Wallace reduction of COUNT rows to a sum and a carry row with 3:2 compressors.
// Every level compresses each group of three rows into two and passes the rest
// on, so a tree of n rows has about log1.5(n / 2) full-adder levels and no carry
// chain. The result wraps at WIDTH bits, so sum + carry equals the row total
// modulo 2^WIDTH.
module carry_save_tree #(
  parameter int WIDTH = 30,
  parameter int COUNT = 8
) (
  input  logic [COUNT-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int levels);
    int count;
    count = COUNT;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int levels;
    count = COUNT;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  logic [COUNT-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int ACTIVE = rows_after(level);
    localparam int GROUPS = ACTIVE / 3;

    logic [COUNT-1:0][WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level_rows[level][3 * group];
      assign b = level_rows[level][3 * group + 1];
      assign c = level_rows[level][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign next_rows[2 * group] = a ^ b ^ c;
      assign next_rows[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 2 * GROUPS; row < COUNT; row++) begin : pass
      if (row < ACTIVE - GROUPS) begin : keep
        assign next_rows[row] = level_rows[level][row + GROUPS];
      end else begin : unused
        assign next_rows[row] = '0;
      end
    end

    assign level_rows[level + 1] = next_rows;
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
