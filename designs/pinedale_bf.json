{
  "top": "pinedale_bf",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_clock_mux.sv",
    "rtl/bf_block_lock.sv",
    "rtl/bf_descrambler.sv",
    "rtl/bf_block_decode.sv",
    "rtl/bf_elastic_buffer.sv",
    "rtl/bf_deskew_fifo.sv",
    "rtl/bf_unpack.sv",
    "rtl/bf_delay_line.sv",
    "rtl/bf_weight_regs.sv",
    "rtl/bf_fd_mac.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_align.sv",
    "rtl/bf_config_parser.sv",
    "rtl/bf_coeff_ram.sv",
    "rtl/bf_tracker.sv",
    "rtl/bf_crossbar.sv",
    "rtl/bf_adder_tree.sv",
    "rtl/bf_station_ram.sv",
    "rtl/bf_station_delay.sv",
    "rtl/bf_beam.sv",
    "rtl/bf_output.sv",
    "rtl/pinedale_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.424,
      "target_ns": 2.424
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.424,
      "target_ns": 2.424
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.424,
      "target_ns": 2.424
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.424,
      "target_ns": 2.424
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pinedale_bf_tb",
    "files": [
      "tb/pinedale_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/ppm_slow_late.hex",
      "tests/cases/ppm_fast_late.hex",
      "tests/cases/latency.hex",
      "tests/cases/lane_reset.hex",
      "tests/cases/reset.hex",
      "tests/cases/lock_loss.hex",
      "tests/cases/config_pending.hex",
      "tests/cases/config_drop.hex",
      "tests/cases/apply_unaligned.hex",
      "tests/cases/wrap.hex",
      "tests/cases/lane_faults.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_slow_late",
      "+test=ppm_fast_late",
      "+test=latency",
      "+test=lane_reset",
      "+test=reset",
      "+test=lock_loss",
      "+test=config_pending",
      "+test=config_drop",
      "+test=apply_unaligned",
      "+test=wrap",
      "+test=lane_faults"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "bf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pinedale_bf/config.mk",
    "sdc": [
      "flow/sdc/pinedale_bf.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Time Resolution Astrophysics Using Digital Beamforming, University of Manchester thesis, 2015",
      "High-Level SKA Signal Processing Description, WP2-040.030.010-TD-001"
    ]
  }
}