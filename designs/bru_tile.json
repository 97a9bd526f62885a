{
  "top": "bru_tile",
  "files": [
    "rtl/bru_tile.v",
    "rtl/tile_accumulator.v",
    "rtl/tile_butterfly.v",
    "rtl/tile_compressor.v",
    "rtl/tile_multiplier.v",
    "rtl/tile_repair_buffer.v",
    "rtl/tile_row_bus.v",
    "rtl/bru_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "trona_bru_tb",
    "files": [
      "rtl/bru_bank_feeder.v",
      "rtl/bru_ciphertext_port.v",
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
      "rtl/trona_bru.v",
      "tb/trona_bru_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_south_0",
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
      "+test=register_phase +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trona_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bru_tile/config.mk",
    "sdc": [
      "constraints/bru_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
