// Footprint window control
module tfu_window_control
  import tfu_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // command pins
  input logic cmd_valid,
  input logic [KSIZE_BITS-1:0] cmd_ksize,
  input logic cmd_mode,
  input logic [WEIGHT_ADDRESS_BITS-1:0] cmd_wbase,

  // fill side
  input logic fill_done,
  output logic fill_open,
  output logic fill_set,
  output logic [2:0] fill_last_block,

  // filter side
  input logic quad_start,
  input logic quad_release,
  output logic filter_ready,
  output logic filter_set,
  output logic [KSIZE_BITS-1:0] filter_ksize,
  output logic filter_mode,
  output logic [WEIGHT_ADDRESS_BITS-1:0] filter_wbase
);

  typedef enum logic [1:0] {
    IDLE,
    FILLING,
    READY,
    FILTERING
  } set_state_t;

  set_state_t [1:0] state;
  logic [1:0][KSIZE_BITS-1:0] ksize;
  logic [1:0] mode;
  logic [1:0][WEIGHT_ADDRESS_BITS-1:0] wbase;
  logic open_set;
  logic release_set;

  // Set order
  // Windows open, fill, filter and are released in command order, so each event walks the two sets alternately.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_set <= 1'b0;
      fill_set <= 1'b0;
      filter_set <= 1'b0;
      release_set <= 1'b0;
    end else begin
      open_set <= open_set ^ cmd_valid;
      fill_set <= fill_set ^ fill_done;
      filter_set <= filter_set ^ quad_start;
      release_set <= release_set ^ quad_release;
    end
  end

  // Set states
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[set] <= IDLE;
      end else if (cmd_valid && open_set == 1'(set)) begin
        state[set] <= FILLING;
      end else if (fill_done && fill_set == 1'(set)) begin
        state[set] <= READY;
      end else if (quad_start && filter_set == 1'(set)) begin
        state[set] <= FILTERING;
      end else if (quad_release && release_set == 1'(set)) begin
        state[set] <= IDLE;
      end
    end

    // Request fields
    always_ff @(posedge clk) begin
      if (cmd_valid && open_set == 1'(set)) begin
        ksize[set] <= cmd_ksize;
        mode[set] <= cmd_mode;
        wbase[set] <= cmd_wbase;
      end
    end
  end

  // Fill window, n = k/4 + 1 blocks a side
  assign fill_open = state[fill_set] == FILLING;
  assign fill_last_block = fill_set ? ksize[1][KSIZE_BITS-1:2] : ksize[0][KSIZE_BITS-1:2];

  // Next window to filter
  assign filter_ready = state[filter_set] == READY;
  assign filter_ksize = ksize[filter_set];
  assign filter_mode = mode[filter_set];
  assign filter_wbase = wbase[filter_set];

endmodule
