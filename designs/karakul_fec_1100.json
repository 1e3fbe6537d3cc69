{
  "top": "karakul_fec",
  "files": [
    "build/karakul_fec_1100/sources/rtl/karakul_pkg.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_aligner.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_analyzer.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_chien.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_clock_gate.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_config.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_config_registers.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_config_response.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_deskew_ram.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_error_generator.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_fec.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_injector.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_key_equation.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_key_equation_pe.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_lane_reader.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_log_ram.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_logger.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_mask_ram.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_reset_handshake.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_reset_sync.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_rx_lane.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_sync.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_syndrome.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_tally.sv",
    "build/karakul_fec_1100/sources/rtl/karakul_tx_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.5058,
      "target_ns": 1.5058
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.5058,
      "target_ns": 1.5058
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.5058,
      "target_ns": 1.5058
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.5058,
      "target_ns": 1.5058
    },
    {
      "port": "tx_clk",
      "period_ns": 1.5058,
      "target_ns": 1.5058
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karakul_fec_tb",
    "files": [
      "build/karakul_fec_1100/sources/tb/karakul_tb_pkg.sv",
      "build/karakul_fec_1100/sources/tb/karakul_line_model.sv",
      "build/karakul_fec_1100/sources/tb/karakul_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=clean",
      "+test=uncorrectable",
      "+test=statistical",
      "+test=replay",
      "+test=log_backpressure",
      "+test=line_rate",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=protocol",
      "+test=throughput",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/karakul_fec_1100/sources/model/karakul_model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/karakul_fec_1100/setup.tcl",
    "sdc": [
      "flow/karakul_fec_1100/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
