// ============================================================================
// jdir_bypass_fifo.sv : small FIFO whose head bypasses when empty
// ============================================================================

// The sender holds a credit for every entry, so a push never finds the FIFO
// full. A push into an empty FIFO is the head in the same cycle.
module jdir_bypass_fifo #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 4,
  parameter int CONTROL_BITS = 0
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
  localparam int DATA_BITS    = WIDTH - CONTROL_BITS;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    empty;
  logic                    empty_data;
  logic [COUNT_BITS-1:0]   count_kept;
  logic [COUNT_BITS-1:0]   count_popped;

  assign head_valid        = !empty || push;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  // ------------------------------------------------------------------------
  // Head
  // ------------------------------------------------------------------------

  // The wide data bits select on a copy of empty, so empty itself stays light
  if (DATA_BITS > 0) begin : g_data
    assign head_data[DATA_BITS-1:0] = empty_data ? push_data[DATA_BITS-1:0]
                                                 : storage[read_pointer][DATA_BITS-1:0];
  end else begin : g_no_data
    logic unused_empty;

    assign unused_empty = empty_data;
  end

  // The top CONTROL_BITS feed arbitration. The stored head keeps them in a
  // register, loaded for both outcomes of the late pop.
  if (CONTROL_BITS > 0) begin : g_control
    logic [CONTROL_BITS-1:0] head_control;
    logic [CONTROL_BITS-1:0] control_kept;
    logic [CONTROL_BITS-1:0] control_popped;

    assign control_kept   = (push && (write_pointer == read_pointer))
                          ? push_data[WIDTH-1 -: CONTROL_BITS]
                          : storage[read_pointer][WIDTH-1 -: CONTROL_BITS];
    assign control_popped = (push && (write_pointer == read_pointer_next))
                          ? push_data[WIDTH-1 -: CONTROL_BITS]
                          : storage[read_pointer_next][WIDTH-1 -: CONTROL_BITS];

    always_ff @(posedge clk) begin
      head_control <= pop ? control_popped : control_kept;
    end

    assign head_data[WIDTH-1 -: CONTROL_BITS] = empty ? push_data[WIDTH-1 -: CONTROL_BITS]
                                                      : head_control;
  end

  // ------------------------------------------------------------------------
  // Storage and pointers
  // ------------------------------------------------------------------------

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
      empty_data    <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + POINTER_BITS'(1);
      if (pop)
        read_pointer <= read_pointer_next;
      count      <= pop ? count_popped : count_kept;
      empty      <= pop ? (count_popped == '0) : (count_kept == '0);
      empty_data <= pop ? (count_popped == '0) : (count_kept == '0);
    end
  end

endmodule
