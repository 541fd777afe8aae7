// Spine fan-out from the hub to the slices
module tfu_spine_fanout
  import tfu_top_pkg::*;
#(
  parameter int DATA_WIDTH = 8,
  parameter int FLAG_WIDTH = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // hub registers
  input  logic [DATA_WIDTH-1:0]                hub_data,
  input  logic [SLICES-1:0][FLAG_WIDTH-1:0]    hub_flags,

  // slice pins
  output logic [SLICES-1:0][DATA_WIDTH-1:0]    slice_data,
  output logic [SLICES-1:0][FLAG_WIDTH-1:0]    slice_flags
);

  // Load requests for each leg register, one bit a slice
  logic [LEGS-1:0][SPINE_STAGES-1:0][SLICES-1:0] stage_load;
  logic [LEGS-1:0][SPINE_STAGES-1:0][DATA_WIDTH-1:0] leg_data;

  // Flags
  // Each slice's flags travel in a chain of their own as long as its tap, so that data and flags arrive
  // in the same cycle.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LEG = slice_leg(slice);
    localparam int TAP = slice_tap(slice);

    if (TAP == 0) begin : g_hub
      assign slice_flags[slice] = hub_flags[slice];
      assign slice_data[slice] = hub_data;
    end else begin : g_tapped
      logic [TAP-1:0][FLAG_WIDTH-1:0] flag;

      // The weight-write and BIST-start flags are equal in every slice's chain, and synthesis merges equal
      // flops: the merged flop drove s2, s3, s4, s6 and s7 across the L in one cycle (s7's bist_start at
      // -171.6 ps, run top-signoff-06). The keep attribute holds each slice's chain apart, so that placement
      // can set it beside its slice.
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          flag <= '0;
        end else begin
          flag[0] <= hub_flags[slice];
          for (int stage = 1; stage < TAP; stage++) begin
            flag[stage] <= flag[stage-1];
          end
        end
      end

      assign slice_flags[slice] = flag[TAP-1];
      assign slice_data[slice] = leg_data[LEG][TAP-1];
    end

    // Loads that this slice asks of each leg register
    for (genvar leg = 0; leg < LEGS; leg++) begin : g_load_leg
      for (genvar stage = 0; stage < SPINE_STAGES; stage++) begin : g_load_stage
        if (leg != LEG || stage >= TAP) begin : g_none
          assign stage_load[leg][stage][slice] = 1'b0;
        end else if (stage == 0) begin : g_first
          assign stage_load[leg][stage][slice] = |hub_flags[slice];
        end else begin : g_next
          assign stage_load[leg][stage][slice] = |g_tapped.flag[stage-1];
        end
      end
    end
  end

  // Leg registers
  // Each leg has its own registers so that placement can spread them along it. They load only when a flag
  // that needs them passes, behind a clock gate.
  for (genvar leg = 0; leg < LEGS; leg++) begin : g_leg
    for (genvar stage = 0; stage < SPINE_STAGES; stage++) begin : g_stage
      logic stage_clk;
      logic [DATA_WIDTH-1:0] word;

      tfu_clock_gate u_gate (
        .clk(clk),
        .enable(|stage_load[leg][stage]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      if (stage == 0) begin : g_first
        always_ff @(posedge stage_clk) begin
          word <= hub_data;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk) begin
          word <= leg_data[leg][stage-1];
        end
      end

      assign leg_data[leg][stage] = word;
    end
  end

endmodule
