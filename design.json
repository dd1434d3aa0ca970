{
  "top": "rocs_chip",
  "files": [
    "rtl/rocs_chip.sv",
    "rtl/rocs_clock_buffer.sv",
    "rtl/rocs_clock_gate.sv",
    "rtl/rocs_clock_output.sv",
    "rtl/rocs_core.sv",
    "rtl/rocs_decoder.sv",
    "rtl/rocs_decoder_divider.sv",
    "rtl/rocs_hostif.sv",
    "rtl/rocs_hostif_assembler.sv",
    "rtl/rocs_hostif_input.sv",
    "rtl/rocs_hostif_output.sv",
    "rtl/rocs_hostif_parser.sv",
    "rtl/rocs_hostif_registers.sv",
    "rtl/rocs_mbist.sv",
    "rtl/rocs_output_delay.sv",
    "rtl/rocs_packer.sv",
    "rtl/rocs_pad_in.sv",
    "rtl/rocs_pad_out.sv",
    "rtl/rocs_predictor.sv",
    "rtl/rocs_reset_delay.sv",
    "rtl/rocs_reset_sync.sv",
    "rtl/rocs_scan_enable.sv",
    "rtl/rocs_sequencer.sv",
    "rtl/rocs_sequencer_windows.sv",
    "rtl/rocs_sfe.sv",
    "rtl/rocs_sram_1p_1024x64.sv",
    "rtl/rocs_sram_1p_256x32.sv",
    "rtl/rocs_sram_1p_512x32.sv",
    "rtl/rocs_sram_2p_256x32.sv",
    "rtl/rocs_sram_2p_512x32.sv",
    "rtl/rocs_sync.sv",
    "rtl/rocs_tap.sv",
    "rtl/rocs_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "hin_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rocs_tb",
    "files": [
      "tb/rocs_tb_jtag.sv",
      "tb/rocs_tb_report_receiver.sv",
      "tb/rocs_tb_uplink_receiver.sv",
      "tb/rocs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power_virus",
      "+test=replies",
      "+test=packer",
      "+test=resets",
      "+test=host_limits",
      "+test=adc_fast",
      "+test=adc_slow",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rocs_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_screen_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
