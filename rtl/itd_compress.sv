module itd_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of levels of 3:2 counters
  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // index of the first row of a level in the node list
  function automatic int first_at(input int level);
    int first;
    first = 0;
    for (int i = 0; i < level; i++) begin
      first = first + count_at(i);
    end
    return first;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (count_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();
  localparam int NODES = first_at(LEVELS) + 2;

  logic [WIDTH-1:0] node [NODES];

  for (genvar r = 0; r < ROWS; r++) begin : inputs
    assign node[r] = rows[r];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : levels
    localparam int IN = first_at(level - 1);
    localparam int OUT = first_at(level);
    localparam int COUNT = count_at(level - 1);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : counters
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = node[IN+3*g];
      assign b = node[IN+3*g+1];
      assign c = node[IN+3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign node[OUT+2*g] = a ^ b ^ c;
      assign node[OUT+2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : passes
      assign node[OUT+r-GROUPS] = node[IN+r];
    end
  end

  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
