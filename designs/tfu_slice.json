{
  "top": "tfu_slice",
  "files": [
    "rtl/common/tfu_pkg.sv",
    "rtl/common/tfu_bank_ram.sv",
    "rtl/common/tfu_clock_gate.sv",
    "rtl/common/tfu_reset_sync.sv",
    "rtl/common/tfu_sync.sv",
    "rtl/common/tfu_sync_set.sv",
    "rtl/common/tfu_weight_ram.sv",
    "rtl/slice/tfu_accumulator.sv",
    "rtl/slice/tfu_adder_tree.sv",
    "rtl/slice/tfu_bist.sv",
    "rtl/slice/tfu_fill_stage.sv",
    "rtl/slice/tfu_footprint_banks.sv",
    "rtl/slice/tfu_multiply_lanes.sv",
    "rtl/slice/tfu_output_register.sv",
    "rtl/slice/tfu_read_stage.sv",
    "rtl/slice/tfu_sequencer.sv",
    "rtl/slice/tfu_slice.sv",
    "rtl/slice/tfu_weight_store.sv",
    "rtl/slice/tfu_window_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "steppe_tfu_tb",
    "files": [
      "rtl/top/tfu_top_pkg.sv",
      "rtl/top/steppe_tfu.sv",
      "rtl/top/tfu_bist_ctrl.sv",
      "rtl/top/tfu_delay.sv",
      "rtl/top/tfu_dispatch.sv",
      "rtl/top/tfu_fill_dist.sv",
      "rtl/top/tfu_hold_cdc.sv",
      "rtl/top/tfu_leading_zeros.sv",
      "rtl/top/tfu_normalize.sv",
      "rtl/top/tfu_normalize_channel.sv",
      "rtl/top/tfu_order_queue.sv",
      "rtl/top/tfu_reciprocal.sv",
      "rtl/top/tfu_regfile.sv",
      "rtl/top/tfu_result_fifo.sv",
      "rtl/top/tfu_result_order.sv",
      "rtl/top/tfu_skid_buffer.sv",
      "rtl/top/tfu_spine_fanout.sv",
      "rtl/top/tfu_status_cdc.sv",
      "rtl/top/tfu_weight_cdc.sv",
      "tb/tfu_tb_ahb_master.sv",
      "tb/tfu_tb_fill_model.sv",
      "tb/tfu_tb_protocol.sv",
      "tb/tfu_tb_requester.sv",
      "tb/tfu_tb_result_checker.sv",
      "tb/tfu_tb_fault_pkg.sv",
      "tb/steppe_tfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/quad_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=ksizes",
      "+test=kernel",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=fills",
      "+test=origins",
      "+test=norm",
      "+test=backpressure +seed=1",
      "+test=regs"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/tfu_slice.mk",
    "sdc": [
      "flow/constraints/tfu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_8_quads",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
