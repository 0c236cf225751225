{
  "top": "fhr_top",
  "files": [
    "rtl/common/fhr_pkg.sv",
    "rtl/common/fhr_clock_gate.sv",
    "rtl/common/fhr_clock_mux.sv",
    "rtl/common/fhr_reset_mux.sv",
    "rtl/common/fhr_reset_sync.sv",
    "rtl/common/fhr_secded_dec.sv",
    "rtl/common/fhr_secded_enc.sv",
    "rtl/common/fhr_sync.sv",
    "rtl/port/fhr_port.sv",
    "rtl/port/fhr_port_south.sv",
    "rtl/port/fhr_port_west.sv",
    "rtl/port/flow_table.sv",
    "rtl/port/link_tx.sv",
    "rtl/port/port_registers.sv",
    "rtl/port/reassembly.sv",
    "rtl/port/rx_capture.sv",
    "rtl/port/rx_fifo.sv",
    "rtl/port/section_end.sv",
    "rtl/port/xgem_delineator.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/desc_store.sv",
    "rtl/top/fhr_sram_2048x39.sv",
    "rtl/top/fhr_sram_256x32.sv",
    "rtl/top/fhr_sram_256x64.sv",
    "rtl/top/fhr_top.sv",
    "rtl/top/free_map.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/link_stage.sv",
    "rtl/top/page_allocator.sv",
    "rtl/top/release_engine.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/timing_wheel.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.964506,
      "target_ns": 0.964506
    },
    {
      "port": "rx_fwd_clk[0]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[1]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[2]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[3]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[4]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[5]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[6]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "rx_fwd_clk[7]",
      "period_ns": 1.286008,
      "target_ns": 1.286008
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhr_tb",
    "files": [
      "tb/fhr_tb_apb_if.sv",
      "tb/fhr_tb_pkg.sv",
      "tb/fhr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fhr_kat.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=fragments",
      "+test=late",
      "+test=prefetch",
      "+test=tod_step",
      "+test=apb",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fhr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fhr_port_south",
    "fhr_port_west"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/fhr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
