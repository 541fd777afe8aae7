// Request order queue
module tfu_order_queue #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0] count;

  // Result ordering gives the queue four entries a slot, and no slot has more requests whose pops have not
  // started, so a push always finds room. The indices wrap at DEPTH, which need not be a power of two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == INDEX_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == INDEX_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_index];

  // Never push into a full queue
  no_overflow: assert property (@(posedge clk) !rst_n || !push || pop || count != (INDEX_BITS+1)'(DEPTH));

endmodule
