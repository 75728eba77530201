{
  "top": "kinneret_lbt",
  "files": [
    "rtl/bin_power.v",
    "rtl/channel_access.v",
    "rtl/clock_gate.v",
    "rtl/fft64.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/kinneret_lbt.v",
    "rtl/pfb_coefficient_rom.v",
    "rtl/pfb_fir.v",
    "rtl/reg_bank.v",
    "rtl/reg_bridge.v",
    "rtl/reg_port.v",
    "rtl/reset_sync.v",
    "rtl/sense_input.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/status_output.v",
    "rtl/subband_energy.v",
    "rtl/sync_2ff.v",
    "rtl/tx_mask.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinneret_lbt_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/kinneret_lbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=power",
      "+test=load925",
      "+test=reset_core +then=shift_reset",
      "+test=reset_reg +then=page_reserved",
      "+test=framing",
      "+test=access +then=seed_boundary",
      "+test=commit +then=commit_boundary",
      "+test=saturation +then=bins",
      "+test=txstall",
      "+test=swap",
      "+test=swap_boundary",
      "+test=txframing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kinneret_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kinneret_lbt_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Specification of APERTIF Polyphase Filter Bank in Clash",
      "PFB_32, A 32-pnt Biplex Pipelined Polyphase Filter Bank",
      "Real-Time Fast Fourier Transform"
    ]
  }
}
