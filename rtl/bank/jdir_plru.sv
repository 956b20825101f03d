// ============================================================================
// jdir_plru.sv : pseudo-LRU state of the region and line stores
// ============================================================================

// Tree bits of a region set: bit 0 picks the half (1 = ways 2-3), bit 1 the
// way within 0-1 and bit 2 the way within 2-3. A line set keeps one bit that
// names its next victim. The flops are cleared by the reset sweep, not by
// rst_n.
module jdir_plru (
  input  logic       clk,

  input  logic       clear,
  input  logic [7:0] clear_set,

  input  logic [7:0] region_read_set,
  output logic [2:0] region_read_tree,
  input  logic [7:0] line_read_set,
  output logic       line_read_bit,

  input  logic       region_write,
  input  logic [7:0] region_write_set,
  input  logic [2:0] region_write_tree,
  input  logic       line_write,
  input  logic [7:0] line_write_set,
  input  logic       line_write_bit
);

  logic [255:0][2:0] region_tree;
  logic [255:0]      line_bits;

  assign region_read_tree = region_tree[region_read_set];
  assign line_read_bit    = line_bits[line_read_set];

  always_ff @(posedge clk) begin
    if (clear) begin
      region_tree[clear_set] <= 3'b000;
      line_bits[clear_set]   <= 1'b0;
    end else begin
      if (region_write) begin
        region_tree[region_write_set] <= region_write_tree;
      end
      if (line_write) begin
        line_bits[line_write_set] <= line_write_bit;
      end
    end
  end

endmodule
