// Top-level floorplan constants
package tfu_top_pkg;

  localparam int SLICES = tfu_pkg::SLICES;

  // Spine legs
  // The hub sits at the left end of the long leg. Slices 0 to 4 lie along the long leg (leg 0) and slices
  // 5 to 7 up the short leg (leg 1). Each leg has SPINE_STAGES registers after the hub register, about one
  // per 250 um, and a slice taps its leg behind slice_tap of them.
  localparam int LEGS = 2;
  localparam int SPINE_STAGES = 1;

  function automatic int slice_leg(input int slice);
    return slice >= 5 ? 1 : 0;
  endfunction

  function automatic int slice_tap(input int slice);
    case (slice)
      0, 1, 5: begin
        return 0;
      end
      default: begin
        return 1;
      end
    endcase
  endfunction

  // Result merge
  // The OR chain runs from the top of the short leg to the far end of the long leg. A slice joins it at
  // register slice_merge. Pops to each slice are delayed so that every slice's pixel reaches the last
  // register POP_LATENCY cycles after its pop register, whatever its place.
  localparam int MERGE_STAGES = 4;

  function automatic int slice_merge(input int slice);
    case (slice)
      0, 1: begin
        return 2;
      end
      2, 3: begin
        return 3;
      end
      4: begin
        return 4;
      end
      default: begin
        return 1;
      end
    endcase
  endfunction

  localparam int POP_LATENCY = MERGE_STAGES + 2;
  localparam int SLICE_POP_LATENCY = 1;

  // Hub to the far end and back
  localparam int PUSH_STAGES = 2;
  localparam int RETURN_STAGES = 2;

  // Result buffer
  // A credit is out for RESULT_LOOP cycles, from the pop decision through the pop register, the slice,
  // the merge chain, the normalizer, the buffer, the output register and the handshake register at the
  // port back to the credit counter. With a quad starting every four cycles, RESULT_LOOP - 1 credits are
  // out when the next quad needs its four, so RESULT_LOOP + 3 credits give one pixel a cycle. The output
  // register holds one of them.
  localparam int RESULT_LOOP = 2 + POP_LATENCY + SLICE_POP_LATENCY + 1 + tfu_pkg::NORM_LATENCY + 2 + 3;
  localparam int RESULT_CREDITS = RESULT_LOOP + 3;
  localparam int RESULT_DEPTH = RESULT_CREDITS - 1;

  // Memory BIST
  // The start pulse and the busy flags cross the spine both ways, and the busy flags' AND takes one more
  // register at the hub, so busy is sampled only from this many cycles after the start pulse.
  localparam int BIST_SETTLE = 2 * SPINE_STAGES + 4;

endpackage
