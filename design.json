{
  "top": "owasco_btb",
  "files": [
    "rtl/owasco_clock_gate.sv",
    "rtl/owasco_sram_256x64.sv",
    "rtl/owasco_sram_256x32.sv",
    "rtl/owasco_sram_128x64.sv",
    "rtl/owasco_reset_sweep.sv",
    "rtl/owasco_clock_enables.sv",
    "rtl/owasco_request_stage.sv",
    "rtl/owasco_access_select.sv",
    "rtl/owasco_access_stage.sv",
    "rtl/owasco_way_channel.sv",
    "rtl/owasco_read_select.sv",
    "rtl/owasco_cbtb_compare.sv",
    "rtl/owasco_return_buffer_compare.sv",
    "rtl/owasco_word_patch.sv",
    "rtl/owasco_return_stack.sv",
    "rtl/owasco_path_track.sv",
    "rtl/owasco_merge.sv",
    "rtl/owasco_output_stage.sv",
    "rtl/owasco_backend.sv",
    "rtl/owasco_victim_select.sv",
    "rtl/owasco_update_queue.sv",
    "rtl/owasco_slot_arbiter.sv",
    "rtl/owasco_refill.sv",
    "rtl/owasco_prefetch_credits.sv",
    "rtl/owasco_region_filter.sv",
    "rtl/owasco_expander.sv",
    "rtl/owasco_recorder.sv",
    "rtl/owasco_footprint.sv",
    "rtl/owasco_btb.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "owasco_btb_tb",
    "files": ["model/owasco_btb_model.sv", "tb/owasco_btb_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=idle_start,reset",
      "+test=offpath,flush",
      "+test=recorder",
      "+test=sameline",
      "+test=credits",
      "+test=backpressure",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=return_way",
      "+test=held_refresh,cancel_other_set"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/owasco_btb_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
