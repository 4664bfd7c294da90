{
  "top": "punata",
  "files": [
    "rtl/punata_pkg.sv",
    "rtl/punata_sync.sv",
    "rtl/punata_reset_bypass.sv",
    "rtl/punata_reset_sync.sv",
    "rtl/punata_clock_gate.sv",
    "rtl/punata_sram_256x64.sv",
    "rtl/punata_sram_256x32.sv",
    "rtl/punata_rf_64x64.sv",
    "rtl/punata_west.sv",
    "rtl/punata_classifier.sv",
    "rtl/punata_tracker.sv",
    "rtl/punata_walker.sv",
    "rtl/punata_write_path.sv",
    "rtl/punata_merge_buffer.sv",
    "rtl/punata_east.sv",
    "rtl/punata_fence.sv",
    "rtl/punata_reclass.sv",
    "rtl/punata_ring_node.sv",
    "rtl/punata_csr.sv",
    "rtl/punata.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "punata_tb",
    "files": ["sim/fakeram_256x64.sv", "sim/fakeram7_256x32.sv", "sim/fakeregfile_64x64.sv", "sim/ICGx1_ASAP7_75t_L.sv",
              "sim/INVx1_ASAP7_75t_L.sv", "sim/OR2x2_ASAP7_75t_L.sv", "sim/OA21x2_ASAP7_75t_L.sv",
              "tb/punata_ref.sv", "tb/punata_bench_pkg.sv", "tb/punata_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=fence",
                 "+test=reclass +parity_flip_row=90 +parity_flip_macro=1 +parity_flip_bit=3",
                 "+test=races", "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=ring",
                 "+test=random +seed=1", "+test=random +seed=2",
                 "+test=second_beat", "+test=merge_drain"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/punata_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_1066.mk", "sdc": ["constraints/punata_1066_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
