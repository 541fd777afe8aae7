// Channel scale and FP16 rounding
module tfu_normalize_channel (
  input  logic [10:2] stage_clock,
  input  logic [29:0] sum,
  input  logic [5:0]  subnormal_shift,
  input  logic [21:0] reciprocal,
  input  logic        weight_negative,
  output logic [15:0] result
);

  // Magnitude and sign
  logic [28:0] magnitude_2;
  logic        negative_2;

  // The largest sum magnitude, 961 x 2048 x 255, is below 2^29.
  always_ff @(posedge stage_clock[2]) begin
    magnitude_2 <= 29'(sum[29] ? -sum : sum);
    negative_2 <= sum[29];
  end

  // Leading zeros of the magnitude
  logic [5:0] leading;

  tfu_leading_zeros #(
    .LOG_WIDTH(5)
  ) u_leading_zeros (
    .value({magnitude_2, 3'b0}),
    .count(leading)
  );

  logic [28:0] magnitude_3;
  logic [5:0]  leading_3;
  logic        negative_3;

  always_ff @(posedge stage_clock[3]) begin
    magnitude_3 <= magnitude_2;
    leading_3 <= leading;
    negative_3 <= negative_2;
  end

  // Subnormal limit
  // Each channel registers its own copy of the limit, to be placed beside its shifter. Synthesis
  // would merge the four equal copies, and the keep attribute on the flop holds them apart.
  logic [5:0] subnormal_shift_3;

  (* keep *)
  always_ff @(posedge stage_clock[3]) begin
    subnormal_shift_3 <= subnormal_shift;
  end

  // Alignment before the product
  // The product needs a left shift of min(leading + 1 - reciprocal[21], subnormal_shift),
  // which puts its leading one at bit 50 or 49 or stops at the subnormal position. The
  // magnitude takes min(leading, subnormal_shift - 1) of it here and the product takes
  // the remaining 0 or 1, so no wide shifter follows the multiplier.
  logic [5:0] limit;
  logic [5:0] early_shift;

  assign limit = subnormal_shift_3 - 6'd1;
  assign early_shift = leading_3 < limit ? leading_3 : limit;

  logic [28:0] aligned_4;
  logic [5:0]  headroom_4;
  logic        limited_4;
  logic        negative_4;

  always_ff @(posedge stage_clock[4]) begin
    aligned_4 <= magnitude_3 << early_shift;
    headroom_4 <= subnormal_shift_3 - early_shift;
    limited_4 <= leading_3 >= subnormal_shift_3;
    negative_4 <= negative_3;
  end

  // Wait for the reciprocal
  logic [28:0] aligned_5;
  logic [5:0]  headroom_5;
  logic        limited_5;
  logic        negative_5;

  always_ff @(posedge stage_clock[5]) begin
    aligned_5 <= aligned_4;
    headroom_5 <= headroom_4;
    limited_5 <= limited_4;
    negative_5 <= negative_4;
  end

  logic [28:0] aligned_6;
  logic [5:0]  headroom_6;
  logic        limited_6;
  logic        negative_6;

  always_ff @(posedge stage_clock[6]) begin
    aligned_6 <= aligned_5;
    headroom_6 <= headroom_5;
    limited_6 <= limited_5;
    negative_6 <= negative_5;
  end

  logic [28:0] aligned_7;
  logic [5:0]  headroom_7;
  logic        limited_7;
  logic        negative_7;

  always_ff @(posedge stage_clock[7]) begin
    aligned_7 <= aligned_6;
    headroom_7 <= headroom_6;
    limited_7 <= limited_6;
    negative_7 <= negative_6;
  end

  // Partial products
  // The product takes two cycles. Carry-save adders reduce each half of the 22 partial products
  // to two rows in the first, so that the carry chain falls in the second.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int HALF_ROWS = 11;
  localparam int LEVELS = 5;

  logic late_shift;

  assign late_shift = ~reciprocal[21] | limited_7;

  logic [3:0][50:0] saved_8;
  logic [5:0]       exponent_8;
  logic             late_shift_8;
  logic             negative_8;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(HALF_ROWS, level);

      logic [ROWS-1:0][50:0] rows;

      if (level == 0) begin : g_rows
        for (genvar row = 0; row < ROWS; row++) begin : g_row
          localparam int BIT = HALF_ROWS * half + row;

          assign rows[row] = reciprocal[BIT] ? 51'(aligned_7) << BIT : '0;
        end
      end else begin : g_reduce
        localparam int TRIPLES = rows_after(HALF_ROWS, level - 1) / 3;
        localparam int LEFT = rows_after(HALF_ROWS, level - 1) % 3;

        for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
          logic [50:0] a;
          logic [50:0] b;
          logic [50:0] c;

          assign a = g_level[level-1].rows[3*triple];
          assign b = g_level[level-1].rows[3*triple+1];
          assign c = g_level[level-1].rows[3*triple+2];
          assign rows[2*triple] = a ^ b ^ c;
          assign rows[2*triple+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar row = 0; row < LEFT; row++) begin : g_pass
          assign rows[2*TRIPLES+row] = g_level[level-1].rows[3*TRIPLES+row];
        end
      end
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    saved_8[0] <= g_half[0].g_level[LEVELS].rows[0];
    saved_8[1] <= g_half[0].g_level[LEVELS].rows[1];
    saved_8[2] <= g_half[1].g_level[LEVELS].rows[0];
    saved_8[3] <= g_half[1].g_level[LEVELS].rows[1];
    exponent_8 <= headroom_7 - 6'(late_shift);
    late_shift_8 <= late_shift;
    negative_8 <= negative_7 ^ weight_negative;
  end

  // Product
  // Two more rows of carry-save adders leave one carry chain.
  logic [50:0] save_sum;
  logic [50:0] save_carry;
  logic [50:0] final_sum;
  logic [50:0] final_carry;
  logic [50:0] product;

  assign save_sum = saved_8[0] ^ saved_8[1] ^ saved_8[2];
  assign save_carry = ((saved_8[0] & saved_8[1]) | (saved_8[0] & saved_8[2]) | (saved_8[1] & saved_8[2])) << 1;
  assign final_sum = save_sum ^ save_carry ^ saved_8[3];
  assign final_carry = ((save_sum & save_carry) | (save_sum & saved_8[3]) | (save_carry & saved_8[3])) << 1;
  assign product = final_sum + final_carry;

  logic [50:0] product_9;
  logic [5:0]  exponent_9;
  logic        negative_9;

  always_ff @(posedge stage_clock[9]) begin
    product_9 <= late_shift_8 ? product << 1 : product;
    exponent_9 <= exponent_8;
    negative_9 <= negative_8;
  end

  // Final normalization
  // A leading one at bit 49 takes one more shift, unless the shift already stopped at
  // the subnormal position (exponent 0).
  logic        extra;
  logic [10:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;

  assign extra = exponent_9 != '0 & ~product_9[50];
  assign mantissa = extra ? product_9[49:39] : product_9[50:40];
  assign guard = extra ? product_9[38] : product_9[39];
  assign sticky = |product_9[37:0] | (~extra & product_9[38]);
  assign round_up = guard & (sticky | mantissa[0]);

  // Round and pack
  // The hidden bit in mantissa[10] adds one to the exponent field, so a subnormal gets
  // field 0 and a rounding carry out of the mantissa moves into the exponent.
  logic [5:0]  exponent;
  logic [15:0] field;
  logic        overflow;

  assign exponent = exponent_9 - 6'(extra);
  assign field = {exponent, 10'b0} + 16'(mantissa) + 16'(round_up);
  assign overflow = field >= 16'h7c00;

  always_ff @(posedge stage_clock[10]) begin
    result <= {negative_9, overflow ? 15'h7c00 : field[14:0]};
  end

endmodule
