{
  "top": "kelowna_gmp",
  "files": [
    "rtl/kgmp_pkg.sv",
    "rtl/kgmp_sync.sv",
    "rtl/kgmp_reset_sync.sv",
    "rtl/kgmp_clock_gate.sv",
    "rtl/kgmp_clock_mux.sv",
    "rtl/kgmp_ram_fifo_64x64.sv",
    "rtl/kgmp_ram_256x128.sv",
    "rtl/kgmp_ram_64x28.sv",
    "rtl/kgmp_ram_256x32.sv",
    "rtl/kgmp_clock_reset.sv",
    "rtl/kgmp_handshake_far.sv",
    "rtl/kgmp_ahb_core_side.sv",
    "rtl/kgmp_ahb_cli_side.sv",
    "rtl/kgmp_ahb_regs.sv",
    "rtl/kgmp_ingress.sv",
    "rtl/kgmp_cdc_fifo.sv",
    "rtl/kgmp_buffer_manager.sv",
    "rtl/kgmp_packet_buffers.sv",
    "rtl/kgmp_descriptor_queue.sv",
    "rtl/kgmp_scheduler.sv",
    "rtl/kgmp_gfp_scrambler.sv",
    "rtl/kgmp_encapsulator.sv",
    "rtl/kgmp_frame_builder.sv",
    "rtl/kgmp_staging.sv",
    "rtl/kgmp_gmp_engine.sv",
    "rtl/kgmp_crossbar.sv",
    "rtl/kelowna_gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cli",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cli_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kelowna_gmp_tb",
    "files": [
      "tb/kgmp_tb_pkg.sv",
      "tb/kgmp_tb_ahb_master.sv",
      "tb/kgmp_tb_fabric.sv",
      "tb/kgmp_tb_framer.sv",
      "tb/kgmp_tb_line_checker.sv",
      "tb/kelowna_gmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_sweep",
      "+test=reset_ahb",
      "+test=errors",
      "+test=service",
      "+test=interleaved",
      "+test=short_frames",
      "+test=slot_move",
      "+test=quiet_clients",
      "+test=gate_closed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kgmp_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kelowna_gmp_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bytes_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
