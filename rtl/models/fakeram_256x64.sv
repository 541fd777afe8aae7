// Weight memory model
module fakeram_256x64 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  string name;

  // Instance name for the bench's fault injection
  initial begin
    name = $sformatf("%m");
  end

  // Read before write, so a write returns the old word
  // A fault that the bench's fault package holds for this memory inverts bits of the word read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (tfu_tb_fault_pkg::watched[addr_in]) begin
        rd_out <= memory[addr_in] ^ tfu_tb_fault_pkg::read_fault(name, int'(addr_in), we_in);
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // Overwrite
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
