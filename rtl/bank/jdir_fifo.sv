// ============================================================================
// jdir_fifo.sv : small first-in first-out queue with a registered head
// ============================================================================

// The head entry is kept in its own register so that it leaves from a flop.
// The other DEPTH-1 entries form a ring behind it.
module jdir_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int RING        = DEPTH - 1;
  localparam int RING_BITS   = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  logic [RING-1:0][WIDTH-1:0] ring;
  logic [RING_BITS-1:0]       read_pointer;
  logic [RING_BITS-1:0]       write_pointer;
  logic [COUNT_BITS-1:0]      ring_count;
  logic                       head_valid;
  logic                       ring_empty;
  logic                       ring_push;
  logic                       ring_pop;
  logic                       head_load;

  assign empty      = !head_valid;
  assign ring_empty = (ring_count == '0);
  assign full       = head_valid && (ring_count == COUNT_BITS'(RING));

  // The head refills from the ring, or straight from the input
  assign head_load = (!head_valid && push) || (pop && (!ring_empty || push));
  assign ring_pop  = pop && !ring_empty;
  assign ring_push = push && head_valid && !(pop && ring_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      ring_count    <= '0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      if (ring_push) begin
        write_pointer <= (write_pointer == RING_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == RING_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + COUNT_BITS'(ring_push) - COUNT_BITS'(ring_pop);
    end
  end

  logic [WIDTH-1:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++) begin
      if (read_pointer == RING_BITS'(i)) begin
        ring_head = ring[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= ring_empty ? push_data : ring_head;
    end
    if (ring_push) begin
      ring[write_pointer] <= push_data;
    end
  end

endmodule
