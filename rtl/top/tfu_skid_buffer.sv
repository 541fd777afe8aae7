// Two-entry input buffer
module tfu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // logic side
  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0] entry_valid;
  logic write_index;
  logic read_index;
  logic push;
  logic [1:0] count_next;

  // Ready comes from a flop, so it never depends on in_valid or in_data.
  assign push = in_valid && in_ready;
  assign count_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(push) - 2'(out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      in_ready <= count_next < 2'd2;
      write_index <= write_index ^ push;
      read_index <= read_index ^ out_take;
    end
  end

  // Entries
  // The entry at the write index is free whenever in_ready is set, so it takes the port's word on each such
  // cycle and keeps the word that a push leaves in it. Its clock gate's enable then comes from registers alone:
  // in_valid arrives at half the period, and through the push it reached the gate's copies in other regions of
  // the L too late (run top-signoff-03).
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic written;
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] word;

    assign written = push && write_index == 1'(index);
    assign load = in_ready && write_index == 1'(index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
      end else if (written) begin
        entry_valid[index] <= 1'b1;
      end else if (out_take && read_index == 1'(index)) begin
        entry_valid[index] <= 1'b0;
      end
    end

    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[index] = word;
  end

  // Head
  assign out_valid = entry_valid[read_index];
  assign out_data = entry[read_index];

endmodule
