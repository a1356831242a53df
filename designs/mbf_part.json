{
  "top": "mbf_part",
  "files": [
    "rtl/common/mbf_clock_gate.sv",
    "rtl/common/mbf_ram256x128.sv",
    "rtl/common/mbf_rf64x64.sv",
    "rtl/part/mbf_accumulator.sv",
    "rtl/part/mbf_adder_tree.sv",
    "rtl/part/mbf_delay_engine.sv",
    "rtl/part/mbf_delay_line.sv",
    "rtl/part/mbf_fe_capture.sv",
    "rtl/part/mbf_line_control.sv",
    "rtl/part/mbf_param_rx.sv",
    "rtl/part/mbf_part.sv",
    "rtl/part/mbf_prefetch.sv",
    "rtl/part/mbf_read_sched.sv",
    "rtl/part/mbf_slice.sv",
    "rtl/part/mbf_sum_port.sv",
    "rtl/part/mbf_write_buffer.sv",
    "rtl/part/mbf_write_pointer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mbf_tile_tb",
    "files": [
      "rtl/top/mbf_cic.sv",
      "rtl/top/mbf_config.sv",
      "rtl/top/mbf_dl_rx.sv",
      "rtl/top/mbf_focus_table.sv",
      "rtl/top/mbf_framer.sv",
      "rtl/top/mbf_line_seq.sv",
      "rtl/top/mbf_prm_fanout.sv",
      "rtl/top/mbf_timing_gen.sv",
      "rtl/top/mbf_tile.sv",
      "tb/mbf_tile_tb_pkg.sv",
      "tb/mbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "defines": [
      "MBF_FRAME_SEQ"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=delays",
      "+test=linestart",
      "+test=latency",
      "+test=downlink",
      "+test=reset",
      "+test=fill",
      "+test=config",
      "+test=mask",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mbf_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
