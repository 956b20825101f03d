// ============================================================================
// jdir_bypass_fifo.sv : small FIFO whose head bypasses when empty
// ============================================================================

// The sender holds a credit for every entry, so a push never finds the FIFO
// full. A push into an empty FIFO is the head in the same cycle.
module jdir_bypass_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH+1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    empty;
  logic [COUNT_BITS-1:0]   count_kept;
  logic [COUNT_BITS-1:0]   count_popped;

  assign head_valid = !empty || push;
  assign head_data  = empty ? push_data : storage[read_pointer];

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
  end

  // Both next counts are ready before the late pop picks one
  assign count_kept   = count + COUNT_BITS'(push);
  assign count_popped = count_kept - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + POINTER_BITS'(1);
      if (pop)
        read_pointer <= read_pointer + POINTER_BITS'(1);
      count <= pop ? count_popped : count_kept;
      empty <= pop ? (count_popped == '0) : (count_kept == '0);
    end
  end

endmodule
