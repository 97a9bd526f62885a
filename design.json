{
  "top": "trona_bru",
  "files": [
    "rtl/bru_bank_feeder.v",
    "rtl/bru_ciphertext_port.v",
    "rtl/bru_clock_gate.v",
    "rtl/bru_decomposer.v",
    "rtl/bru_key_buffer.v",
    "rtl/bru_register_port.v",
    "rtl/bru_registers.v",
    "rtl/bru_reset_sync.v",
    "rtl/bru_sequencer.v",
    "rtl/bru_sram_256x128.v",
    "rtl/bru_sram_256x34.v",
    "rtl/bru_sram_256x64.v",
    "rtl/bru_sync.v",
    "rtl/bru_tile.v",
    "rtl/decomposer_add_back.v",
    "rtl/decomposer_diagonal.v",
    "rtl/decomposer_digit_product.v",
    "rtl/decomposer_fold.v",
    "rtl/decomposer_rotate.v",
    "rtl/feeder_bank_slice.v",
    "rtl/feeder_key_hold.v",
    "rtl/feeder_read_request.v",
    "rtl/feeder_return.v",
    "rtl/feeder_row_tracker.v",
    "rtl/feeder_slot_fields.v",
    "rtl/feeder_tile_path.v",
    "rtl/feeder_twiddle.v",
    "rtl/key_quarter.v",
    "rtl/key_window_free.v",
    "rtl/sequencer_row_program.v",
    "rtl/tile_accumulator.v",
    "rtl/tile_butterfly.v",
    "rtl/tile_compressor.v",
    "rtl/tile_multiplier.v",
    "rtl/tile_repair_buffer.v",
    "rtl/tile_row_bus.v",
    "rtl/trona_bru.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trona_bru_tb",
    "files": [
      "tb/trona_bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=masks +seed=2",
      "+test=key_stalls +seed=3",
      "+test=core_reset_rejoin +seed=4",
      "+test=last_mask_only +seed=5",
      "+test=resets +seed=6",
      "+test=register_port +seed=7",
      "+test=join_drop +seed=8",
      "+test=back_to_back +seed=9",
      "+test=register_phase +seed=10",
      "+test=rounding_ties +seed=11",
      "+test=register_withdraw +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trona_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "bru_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trona_bru/config.mk",
    "sdc": [
      "constraints/trona_bru.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
