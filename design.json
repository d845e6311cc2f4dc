{
  "top": "neckar_ciu",
  "files": [
    "rtl/ciu_address_generator.sv",
    "rtl/ciu_bank.sv",
    "rtl/ciu_clock_gate.sv",
    "rtl/ciu_config.sv",
    "rtl/ciu_fft.sv",
    "rtl/ciu_fft_stage.sv",
    "rtl/ciu_fft_twiddle.sv",
    "rtl/ciu_fft_twiddle_eighth.sv",
    "rtl/ciu_input_stage.sv",
    "rtl/ciu_interpolator.sv",
    "rtl/ciu_lane.sv",
    "rtl/ciu_magnitude.sv",
    "rtl/ciu_output_queue.sv",
    "rtl/ciu_plane_control.sv",
    "rtl/ciu_read_fabric.sv",
    "rtl/ciu_reorder.sv",
    "rtl/ciu_reset_sync.sv",
    "rtl/ciu_ring_node.sv",
    "rtl/ciu_ring_parser.sv",
    "rtl/ciu_ring_reply.sv",
    "rtl/ciu_ring_requester.sv",
    "rtl/ciu_ring_responder.sv",
    "rtl/ciu_rotator.sv",
    "rtl/ciu_sync.sv",
    "rtl/ciu_table.sv",
    "rtl/neckar_ciu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neckar_ciu_tb",
    "files": [
      "tb/neckar_ciu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hypotheses",
      "+test=edges",
      "+test=backpressure",
      "+test=commit",
      "+test=stop_table",
      "+test=framing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_length",
      "+test=ring_protocol",
      "+test=input_flow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ciu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/neckar_ciu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hypothesis",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}