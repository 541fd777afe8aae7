// Tap group sequencer and address generation
module tfu_sequencer
  import tfu_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // next complete window
  input logic filter_ready,
  input logic filter_set,
  input logic [KSIZE_BITS-1:0] filter_ksize,
  input logic filter_mode,
  input logic [WEIGHT_ADDRESS_BITS-1:0] filter_wbase,
  output logic quad_start,
  output logic quad_release,

  // output register
  input logic [PIXELS-1:0] pixel_owed,
  output logic pixel_finish,
  output logic [1:0] finish_pixel,

  // footprint and weight reads
  output logic read_set,
  output logic [BANKS-1:0] read_enable,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] read_address,
  output logic weight_read,
  output logic [WEIGHT_ADDRESS_BITS-1:0] weight_address,

  // read stage control
  output logic read_valid,
  output logic read_stage_set,
  output logic read_stage_weighted,
  output logic [1:0] read_stage_pixel,
  output logic read_stage_first,
  output logic read_stage_last,
  output logic [TAPS-1:0] read_stage_mask,
  output logic [TAPS-1:0][2*BANKS-1:0] read_stage_select
);

  logic busy;
  logic set;
  logic weighted;
  logic [KSIZE_BITS-1:0] ksize;
  logic [WEIGHT_ADDRESS_BITS-1:0] wbase;
  logic [1:0] pixel;
  logic [4:0] column;
  logic [4:0] row;
  logic [KSIZE_BITS-1:0] columns_left;
  logic [KSIZE_BITS-1:0] rows_left;
  logic first;
  logic read_issue;
  logic last_group;
  logic last_row;
  logic pixel_last;
  logic quad_last;
  logic [1:0] next_pixel;
  logic [TAPS-1:0] mask;
  logic [TAPS-1:0][2*BANKS-1:0] select;
  logic [BANKS-1:0] bank_used;
  logic [3:0] first_pair;
  logic control_clk;

  // Issue
  // A pixel's first group waits while its accumulator still holds that pixel of the quad before, which
  // leaves only when the pixel's slot in the output register has drained. Once issued, a group never stalls.
  assign last_group = columns_left <= KSIZE_BITS'(TAPS);
  assign last_row = rows_left == KSIZE_BITS'(1);
  assign pixel_last = last_group && last_row;
  assign quad_last = pixel_last && pixel == 2'd3;
  assign read_issue = busy && !(first && pixel_owed[pixel]);
  assign quad_start = filter_ready && (!busy || (read_issue && quad_last));
  assign next_pixel = pixel + 2'd1;

  // The quad's last read frees its footprint set and announces the quad to result ordering
  assign quad_release = read_issue && quad_last;
  assign pixel_finish = read_issue && pixel_last;
  assign finish_pixel = pixel;

  // Schedule: pixel, then kernel row, then tap group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (quad_start) begin
      busy <= 1'b1;
    end else if (quad_release) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_start) begin
      set <= filter_set;
      weighted <= filter_mode;
      ksize <= filter_ksize;
      wbase <= filter_wbase;
      pixel <= 2'd0;
      column <= 5'd0;
      row <= 5'd0;
      columns_left <= filter_ksize;
      rows_left <= filter_ksize;
      weight_address <= filter_wbase;
      first <= 1'b1;
    end else if (read_issue) begin
      weight_address <= weight_address + WEIGHT_ADDRESS_BITS'(1);
      first <= 1'b0;
      if (!last_group) begin
        column <= column + 5'(TAPS);
        columns_left <= columns_left - KSIZE_BITS'(TAPS);
      end else if (!last_row) begin
        column <= {4'd0, pixel[0]};
        row <= row + 5'd1;
        columns_left <= ksize;
        rows_left <= rows_left - KSIZE_BITS'(1);
      end else begin
        pixel <= next_pixel;
        column <= {4'd0, next_pixel[0]};
        row <= {4'd0, next_pixel[1]};
        columns_left <= ksize;
        rows_left <= ksize;
        weight_address <= wbase;
        first <= 1'b1;
      end
    end
  end

  // Tap texels
  // Tap j reads texel x = column + j of the row: pair x/2, half x mod 2, bank (x/2 + 2 (row mod 2)) mod 4.
  // Taps at tx >= k select nothing, so their texel is zero.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [2:0] texel_x;
    logic [2:0] slot;

    assign texel_x = column[2:0] + 3'(tap);
    assign slot = {texel_x[2] ^ row[0], texel_x[1], texel_x[0]};
    assign mask[tap] = columns_left > KSIZE_BITS'(tap);
    assign select[tap] = mask[tap] ? (2*BANKS)'(1) << slot : '0;
  end

  // Bank addresses
  // Bank b holds the pairs whose index is congruent to b - 2 (row mod 2) mod 4. It reads the first such
  // pair at or after the group's first pair, which is one word further on when that index wraps.
  assign first_pair = column[4:1];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] bank_pair;
    logic wrap;
    logic [TAPS-1:0] tap_hit;

    assign bank_pair = {1'(bank >> 1) ^ row[0], 1'(bank)};
    assign wrap = bank_pair < first_pair[1:0];
    assign read_address[bank] = {row, first_pair[3:2]} + BANK_ADDRESS_BITS'(wrap);

    // Read only the banks that hold a tap
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_hit
      assign tap_hit[tap] = select[tap][2*bank] | select[tap][2*bank+1];
    end

    assign bank_used[bank] = |tap_hit;
  end

  assign read_enable = {BANKS{read_issue}} & bank_used;
  assign read_set = set;
  assign weight_read = read_issue && weighted;

  // Read stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  tfu_clock_gate control_gate (
    .clk(clk),
    .enable(read_issue),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    read_stage_set <= set;
    read_stage_weighted <= weighted;
    read_stage_pixel <= pixel;
    read_stage_first <= first;
    read_stage_last <= pixel_last;
    read_stage_mask <= mask;
    read_stage_select <= select;
  end

endmodule
