{
  "top": "alwar_rx",
  "files": [
    "rtl/accumulator.sv",
    "rtl/alwar_rx.sv",
    "rtl/bank_update.sv",
    "rtl/bin_receive.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic.sv",
    "rtl/correction.sv",
    "rtl/fft256.sv",
    "rtl/fft_butterfly.sv",
    "rtl/flop_delay.sv",
    "rtl/gather.sv",
    "rtl/interval_control.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_pop_control.sv",
    "rtl/map_table.sv",
    "rtl/map_walk.sv",
    "rtl/memory_delay.sv",
    "rtl/multiplier.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/registers.sv",
    "rtl/reset_sync.sv",
    "rtl/result_fifo.sv",
    "rtl/result_port.sv",
    "rtl/rise_delay.sv",
    "rtl/rotation.sv",
    "rtl/rx_channel.sv",
    "rtl/scaler.sv",
    "rtl/scatter_crossbar.sv",
    "rtl/scatter_queue.sv",
    "rtl/slot_rank.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_multiply.sv",
    "rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "adc_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_clk3",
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
    "top": "alwar_rx_tb",
    "files": [
      "tb/adc_lane.sv",
      "tb/spi_master.sv",
      "tb/result_receiver.sv",
      "tb/gather_arithmetic.sv",
      "tb/alwar_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=lanes",
      "+test=tables",
      "+test=spi",
      "+test=resets",
      "+test=long",
      "+test=start_write",
      "+test=rejoin",
      "+test=catch_up",
      "+test=overflow",
      "+test=restart_tags"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/alwar_rx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "rx_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/alwar_rx/config.mk",
    "sdc": [
      "constraints/alwar_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
