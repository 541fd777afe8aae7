// Filter slice
module tfu_slice
  import tfu_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // test
  input logic scan_en,
  input logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // command
  input logic cmd_valid,
  input logic [KSIZE_BITS-1:0] cmd_ksize,
  input logic cmd_mode,
  input logic [WEIGHT_ADDRESS_BITS-1:0] cmd_wbase,

  // fill
  input logic fill_valid,
  input logic [16*TEXEL_WIDTH-1:0] fill_data,
  output logic fill_credit,

  // weight writes
  input logic wgt_valid,
  input logic [WEIGHT_ADDRESS_BITS-1:0] wgt_addr,
  input logic [WORD_BITS-1:0] wgt_data,

  // memory BIST
  input logic bist_start,
  output logic bist_busy,
  output logic bist_fail,

  // results
  output logic out_done,
  input logic out_pop,
  output logic [CHANNELS*SUM_BITS-1:0] out_pixel,
  output logic [WSUM_BITS-1:0] out_wsum
);

  // window control
  logic fill_open;
  logic fill_set;
  logic [2:0] fill_last_block;
  logic fill_done;
  logic filter_ready;
  logic filter_set;
  logic [KSIZE_BITS-1:0] filter_ksize;
  logic filter_mode;
  logic [WEIGHT_ADDRESS_BITS-1:0] filter_wbase;
  logic quad_start;
  logic quad_release;

  // fill writes
  logic fill_write;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] fill_address;
  logic [BANKS-1:0][WORD_BITS-1:0] fill_word;

  // address stage
  logic read_set;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] read_address;
  logic weight_read;
  logic [WEIGHT_ADDRESS_BITS-1:0] weight_address;

  // read stage
  logic read_valid;
  logic read_stage_set;
  logic read_stage_weighted;
  logic [1:0] read_stage_pixel;
  logic read_stage_first;
  logic read_stage_last;
  logic [TAPS-1:0] read_stage_mask;
  logic [TAPS-1:0][2*BANKS-1:0] read_stage_select;
  logic [1:0][BANKS-1:0][WORD_BITS-1:0] bank_data;
  logic [WORD_BITS-1:0] weight_data;

  // multiply stages
  logic multiply_valid;
  logic multiply_weighted;
  logic [1:0] multiply_pixel;
  logic multiply_first;
  logic multiply_last;
  logic [TAPS-1:0] multiply_mask;
  logic [TAPS-1:0][TEXEL_WIDTH-1:0] multiply_texel;
  logic [TAPS-1:0][WEIGHT_BITS-1:0] multiply_weight;

  // tree stage
  logic tree_valid;
  logic [1:0] tree_pixel;
  logic tree_first;
  logic tree_last;
  logic [WPART_BITS-1:0] tree_weight_sum;
  logic [TAPS-1:0][CHANNELS-1:0][PRODUCT_BITS-1:0] tree_product;

  // accumulate stage
  logic sum_valid;
  logic [1:0] sum_pixel;
  logic sum_first;
  logic sum_last;
  logic [WPART_BITS-1:0] sum_weight;
  logic [CHANNELS-1:0][TREE_BITS-1:0] sum_group;
  logic pixel_landed;
  logic [1:0] landed_pixel;
  logic [PIXELS-1:0][CHANNELS-1:0][SUM_BITS-1:0] pixel_total;
  logic [WSUM_BITS-1:0] weight_sum;
  logic [PIXELS-1:0] pixel_owed;
  logic pixel_finish;
  logic [1:0] finish_pixel;

  // memory BIST
  logic test_active;
  logic [WEIGHT_ADDRESS_BITS-1:0] test_address;
  logic test_write;
  logic test_bit;
  logic test_bank_enable;
  logic test_weight_enable;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  tfu_window_control window_control (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ksize(cmd_ksize),
    .cmd_mode(cmd_mode),
    .cmd_wbase(cmd_wbase),
    .fill_done(fill_done),
    .fill_open(fill_open),
    .fill_set(fill_set),
    .fill_last_block(fill_last_block),
    .quad_start(quad_start),
    .quad_release(quad_release),
    .filter_ready(filter_ready),
    .filter_set(filter_set),
    .filter_ksize(filter_ksize),
    .filter_mode(filter_mode),
    .filter_wbase(filter_wbase)
  );

  tfu_fill_stage fill_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .fill_open(fill_open),
    .fill_last_block(fill_last_block),
    .fill_done(fill_done),
    .bank_write(fill_write),
    .bank_address(fill_address),
    .bank_data(fill_word)
  );

  tfu_sequencer sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .filter_ready(filter_ready),
    .filter_set(filter_set),
    .filter_ksize(filter_ksize),
    .filter_mode(filter_mode),
    .filter_wbase(filter_wbase),
    .quad_start(quad_start),
    .quad_release(quad_release),
    .pixel_owed(pixel_owed),
    .pixel_finish(pixel_finish),
    .finish_pixel(finish_pixel),
    .read_set(read_set),
    .read_enable(read_enable),
    .read_address(read_address),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .read_valid(read_valid),
    .read_stage_set(read_stage_set),
    .read_stage_weighted(read_stage_weighted),
    .read_stage_pixel(read_stage_pixel),
    .read_stage_first(read_stage_first),
    .read_stage_last(read_stage_last),
    .read_stage_mask(read_stage_mask),
    .read_stage_select(read_stage_select)
  );

  tfu_footprint_banks footprint_banks (
    .clk(clk),
    .test_active(test_active),
    .test_address(test_address[BANK_ADDRESS_BITS-1:0]),
    .test_write(test_write),
    .test_bit(test_bit),
    .test_enable(test_bank_enable),
    .fill_write(fill_write),
    .fill_set(fill_set),
    .fill_address(fill_address),
    .fill_data(fill_word),
    .read_set(read_set),
    .read_enable(read_enable),
    .read_address(read_address),
    .bank_data(bank_data)
  );

  tfu_weight_store weight_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wgt_valid(wgt_valid),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .test_active(test_active),
    .test_address(test_address),
    .test_write(test_write),
    .test_bit(test_bit),
    .test_enable(test_weight_enable),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .weight_data(weight_data)
  );

  tfu_read_stage read_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_data(bank_data),
    .weight_fields(weight_data[TAPS*WEIGHT_BITS-1:0]),
    .read_valid(read_valid),
    .read_stage_set(read_stage_set),
    .read_stage_weighted(read_stage_weighted),
    .read_stage_pixel(read_stage_pixel),
    .read_stage_first(read_stage_first),
    .read_stage_last(read_stage_last),
    .read_stage_mask(read_stage_mask),
    .read_stage_select(read_stage_select),
    .multiply_valid(multiply_valid),
    .multiply_weighted(multiply_weighted),
    .multiply_pixel(multiply_pixel),
    .multiply_first(multiply_first),
    .multiply_last(multiply_last),
    .multiply_mask(multiply_mask),
    .multiply_texel(multiply_texel),
    .multiply_weight(multiply_weight)
  );

  tfu_multiply_lanes multiply_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .multiply_valid(multiply_valid),
    .multiply_weighted(multiply_weighted),
    .multiply_pixel(multiply_pixel),
    .multiply_first(multiply_first),
    .multiply_last(multiply_last),
    .multiply_mask(multiply_mask),
    .multiply_texel(multiply_texel),
    .multiply_weight(multiply_weight),
    .tree_valid(tree_valid),
    .tree_pixel(tree_pixel),
    .tree_first(tree_first),
    .tree_last(tree_last),
    .tree_weight_sum(tree_weight_sum),
    .tree_product(tree_product)
  );

  tfu_adder_tree adder_tree (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tree_valid(tree_valid),
    .tree_pixel(tree_pixel),
    .tree_first(tree_first),
    .tree_last(tree_last),
    .tree_weight_sum(tree_weight_sum),
    .tree_product(tree_product),
    .sum_valid(sum_valid),
    .sum_pixel(sum_pixel),
    .sum_first(sum_first),
    .sum_last(sum_last),
    .sum_weight(sum_weight),
    .sum_group(sum_group)
  );

  tfu_accumulator accumulator (
    .clk(clk),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_pixel(sum_pixel),
    .sum_first(sum_first),
    .sum_last(sum_last),
    .sum_weight(sum_weight),
    .sum_group(sum_group),
    .pixel_landed(pixel_landed),
    .landed_pixel(landed_pixel),
    .pixel_total(pixel_total),
    .weight_sum(weight_sum)
  );

  tfu_output_register output_register (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pixel_finish(pixel_finish),
    .finish_pixel(finish_pixel),
    .quad_release(quad_release),
    .pixel_owed(pixel_owed),
    .pixel_landed(pixel_landed),
    .landed_pixel(landed_pixel),
    .pixel_total(pixel_total),
    .weight_sum(weight_sum),
    .out_pop(out_pop),
    .out_done(out_done),
    .out_pixel(out_pixel),
    .out_wsum(out_wsum)
  );

  tfu_bist bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .test_active(test_active),
    .test_address(test_address),
    .test_write(test_write),
    .test_bit(test_bit),
    .test_bank_enable(test_bank_enable),
    .test_weight_enable(test_weight_enable),
    .bank_data(bank_data),
    .weight_data(weight_data)
  );

  // Read to partial sum
  // A tap group in the read stage R updates its pixel's sums at the end of stage C, READ_TO_SUM cycles
  // counting both (R, M1, M2, T, C). The architecture allows six. Groups that a reset may have flushed
  // are not checked.
  localparam int READ_TO_SUM = 5;
  localparam int READ_TO_SUM_LIMIT = 6;

  read_to_sum: assert property (@(posedge clk)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
    || (READ_TO_SUM <= READ_TO_SUM_LIMIT
        && sum_valid == $past(read_valid, READ_TO_SUM - 1)
        && (!sum_valid
            || (sum_pixel == $past(read_stage_pixel, READ_TO_SUM - 1)
                && sum_first == $past(read_stage_first, READ_TO_SUM - 1)
                && sum_last == $past(read_stage_last, READ_TO_SUM - 1)))));

endmodule
