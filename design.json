{
  "top": "thornbill_ecc",
  "files": [
    "rtl/thornbill_pkg.sv",
    "rtl/code_tables_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/mbist_port.sv",
    "rtl/mbist_controller.sv",
    "rtl/chien_array.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coset_reencoder.sv",
    "rtl/error_locator.sv",
    "rtl/outer_chien.sv",
    "rtl/outer_control.sv",
    "rtl/outer_decoder.sv",
    "rtl/outer_inverse.sv",
    "rtl/outer_solver.sv",
    "rtl/outer_syndromes.sv",
    "rtl/outer_table.sv",
    "rtl/page_buffers.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/row_decoder.sv",
    "rtl/row_input.sv",
    "rtl/row_output.sv",
    "rtl/row_syndrome.sv",
    "rtl/sequencer.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/synchronizer.sv",
    "rtl/thornbill_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thornbill_ecc_tb",
    "files": [
      "tb/thornbill_reference_pkg.sv",
      "tb/thornbill_stimulus_pkg.sv",
      "tb/thornbill_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/peak.hex",
      "tests/cases/random.hex",
      "tests/cases/uncorrectable.hex",
      "tests/cases/five_error_row.hex",
      "tests/cases/special.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=uncorrectable",
      "+test=special",
      "+test=framing",
      "+test=enable",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thornbill_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/thornbill_ecc.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
