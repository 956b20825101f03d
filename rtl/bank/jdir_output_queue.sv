// ============================================================================
// jdir_output_queue.sv : credit-gated output queue behind the stage-8 decision
// ============================================================================

// A stage-8 result goes out at once when nothing waits and a credit is held.
// Otherwise it is caught in a skid register, which moves into the queue in
// the next cycle, so the queue's enables come from flops only. The caller's
// tokens keep the waiting results within DEPTH.
module jdir_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             overflow
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   skid_valid;
  logic [WIDTH-1:0]       skid_data;
  logic                   queue_empty;
  logic                   queue_full;
  logic [WIDTH-1:0]       queue_head;
  logic                   can_send;
  logic                   direct;

  assign can_send  = (credits != '0);
  assign out_valid = can_send && (!queue_empty || skid_valid || in_valid);
  assign direct    = can_send && queue_empty && !skid_valid;

  always_comb begin
    out_data = in_data;
    if (!queue_empty) begin
      out_data = queue_head;
    end else if (skid_valid) begin
      out_data = skid_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= in_valid && !direct;
    end
  end

  always_ff @(posedge clk) begin
    skid_data <= in_data;
  end

  jdir_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_valid && !(queue_empty && can_send)),
    .push_data (skid_data),
    .pop       (!queue_empty && can_send),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign overflow = skid_valid && queue_full && !can_send;

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(out_valid) + CREDIT_BITS'(credit);
    end
  end

endmodule
