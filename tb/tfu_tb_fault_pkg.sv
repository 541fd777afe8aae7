// Bench memory faults
`timescale 1ns/1ps

package tfu_tb_fault_pkg;

  // A fault inverts one bit of one word as a memory reads it back. The memory is named by two parts of its
  // instance name, such as "g_slice[0]" and "g_set[0].g_bank[0]", which survive synthesis as parts of the
  // flattened names. Read number 0 fails every read of the word, and n fails only the nth read since the fault
  // was added. A fault shows only in read cycles. A cycle that also writes returns the old word unchanged,
  // because many memories return the written word there instead, so a test must read without writing.
  // Plain arrays hold the faults, so that Icarus compiles the package as well as Verilator.
  localparam int MAX_FAULTS = 4;

  int count;
  string slice_parts [MAX_FAULTS];
  string memory_parts [MAX_FAULTS];
  int addresses [MAX_FAULTS];
  int bit_indexes [MAX_FAULTS];
  int read_numbers [MAX_FAULTS];
  int reads [MAX_FAULTS];

  // Words that some fault names, so that the memories search the faults only at those reads
  bit watched [256];

  function automatic void add(input string slice_part, input string memory_part, input int address, input int bit_index,
                              input int read_number);
    if (count == MAX_FAULTS) begin
      $error("tfu_tb_fault_pkg: more than %0d faults", MAX_FAULTS);
      return;
    end
    slice_parts[count] = slice_part;
    memory_parts[count] = memory_part;
    addresses[count] = address;
    bit_indexes[count] = bit_index;
    read_numbers[count] = read_number;
    reads[count] = 0;
    count = count + 1;
    watched[address] = 1'b1;
  endfunction

  function automatic void clear();
    count = 0;
    for (int address = 0; address < 256; address++) begin
      watched[address] = 1'b0;
    end
  endfunction

  function automatic bit has_part(input string name, input string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bits that a read of a memory inverts, counting the reads of each faulty word
  function automatic logic [63:0] read_fault(input string name, input int address, input logic write);
    logic [63:0] flip;
    flip = 64'h0;
    if (write) begin
      return flip;
    end
    for (int i = 0; i < count; i++) begin
      if (addresses[i] == address && has_part(name, slice_parts[i]) && has_part(name, memory_parts[i])) begin
        reads[i] = reads[i] + 1;
        if (read_numbers[i] == 0 || read_numbers[i] == reads[i]) begin
          flip[bit_indexes[i]] = 1'b1;
        end
      end
    end
    return flip;
  endfunction

endpackage
