{
  "top": "tg_tile",
  "files": [
    "rtl/tg_clock_gate.sv",
    "rtl/tg_mode_registers.sv",
    "rtl/tg_prefetch_queue.sv",
    "rtl/tg_group_control.sv",
    "rtl/tg_launch_pipeline.sv",
    "rtl/tg_edge_adder.sv",
    "rtl/tg_event_queue.sv",
    "rtl/tg_channel_counters.sv",
    "rtl/tg_status_select.sv",
    "rtl/tg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tclk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tg_tb",
    "files": [
      "rtl/tg_memtest_pkg.sv",
      "rtl/tg_burst_sync.sv",
      "rtl/tg_group_slice.sv",
      "rtl/tg_link_fifo.sv",
      "rtl/tg_memtest_pattern.sv",
      "rtl/tg_memtest_port.sv",
      "rtl/tg_memtest_check.sv",
      "rtl/tg_memtest_control.sv",
      "rtl/tg_offset_bank.sv",
      "rtl/tg_packet_decoder.sv",
      "rtl/tg_period_bank.sv",
      "rtl/tg_period_prefetch.sv",
      "rtl/tg_reset_sync.sv",
      "rtl/tg_sram_256x32.sv",
      "rtl/tg_sram_256x64.sv",
      "tb/tg_metal_bit_model.sv",
      "rtl/tg_revision.sv",
      "rtl/tg_status_read.sv",
      "rtl/tg_sync.sv",
      "rtl/tg_top.sv",
      "model/tg_model.sv",
      "tb/tg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=coprime",
      "+test=overflow",
      "+test=config_then_run",
      "+test=underrun",
      "+test=lclk_reset",
      "+test=tclk_reset",
      "+test=rounding",
      "+test=status",
      "+test=idle_wake",
      "+test=sync_rules",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tg_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tg_tile.func.sdc",
      "constraints/tg_tile.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
