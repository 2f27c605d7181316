{
  "top": "czc",
  "files": [
    "rtl/czc_clock_gate.sv",
    "rtl/czc_sync.sv",
    "rtl/czc_reset_sync.sv",
    "rtl/czc_ram_256x128.sv",
    "rtl/czc_ram_256x256.sv",
    "rtl/czc_ram_64x256.sv",
    "rtl/czc_carry_save.sv",
    "rtl/czc_triple.sv",
    "rtl/czc_booth_recode.sv",
    "rtl/czc_color_tree.sv",
    "rtl/czc_mult_array.sv",
    "rtl/czc_gain_interp.sv",
    "rtl/czc_gain_apply.sv",
    "rtl/czc_chain.sv",
    "rtl/czc_angle_divider.sv",
    "rtl/czc_row_interp.sv",
    "rtl/czc_gain_builder.sv",
    "rtl/czc_fabric.sv",
    "rtl/czc_command.sv",
    "rtl/czc_ripple_adder.sv",
    "rtl/czc_blend.sv",
    "rtl/czc_zone_unit.sv",
    "rtl/czc_kernel_unit.sv",
    "rtl/czc_line_buffers.sv",
    "rtl/czc_window.sv",
    "rtl/czc_output_fifo.sv",
    "rtl/czc_pixel_input.sv",
    "rtl/czc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "czc_tb",
    "files": [
      "tb/czc_tb_driver.sv",
      "tb/czc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seams +seed=2",
      "+test=anchors +seed=3",
      "+test=backpressure +seed=4",
      "+test=frame_errors +seed=5",
      "+test=ahb +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=reset_in_command +seed=9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=long_row +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/czc.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/czc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
