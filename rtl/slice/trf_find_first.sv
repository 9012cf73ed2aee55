// Lowest set bit of a vector, as a balanced tree of pairwise choices
module trf_find_first #(
  parameter int WIDTH = 256,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0]   level_any [INDEX_W+1];
  logic [INDEX_W-1:0] level_index [INDEX_W+1][WIDTH];

  // each level halves the candidates; the lower half wins a tie
  always_comb begin
    level_any[0] = bits;
    for (int i = 0; i < WIDTH; i++) begin
      level_index[0][i] = '0;
    end
    for (int level = 0; level < INDEX_W; level++) begin
      level_any[level+1] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        level_index[level+1][i] = '0;
      end
      for (int i = 0; i < (WIDTH >> (level + 1)); i++) begin
        level_any[level+1][i] = level_any[level][2*i] | level_any[level][2*i+1];
        if (level_any[level][2*i]) begin
          level_index[level+1][i] = level_index[level][2*i];
        end else begin
          level_index[level+1][i] = level_index[level][2*i+1];
          level_index[level+1][i][level] = 1'b1;
        end
      end
    end
  end

  assign found = level_any[INDEX_W][0];
  assign index = level_index[INDEX_W][0];

endmodule
