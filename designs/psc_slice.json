{
  "top": "psc_slice",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/psc_clock_gate.sv",
    "rtl/psc_line_bank.sv",
    "rtl/psc_tile_bank.sv",
    "rtl/psc_bank_writer.sv",
    "rtl/psc_tile_walker.sv",
    "rtl/psc_row_seed.sv",
    "rtl/psc_polar_step.sv",
    "rtl/psc_group_former.sv",
    "rtl/psc_fetch.sv",
    "rtl/psc_interp.sv",
    "rtl/psc_merge.sv",
    "rtl/psc_tile_buffer.sv",
    "rtl/psc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psc_tb",
    "files": [
      "rtl/psc_stage_bank.sv",
      "rtl/psc_round_robin.sv",
      "rtl/psc_view_regs.sv",
      "rtl/psc_tile_sched.sv",
      "rtl/release_1_0/psc_axi_reader.sv",
      "rtl/psc_axi_writer.sv",
      "rtl/psc_stage_buf.sv",
      "rtl/psc_link_dn.sv",
      "rtl/psc_link_up.sv",
      "rtl/release_1_0/psc_tile_mgr.sv",
      "rtl/psc_reset_sync.sv",
      "rtl/psc_spoke_ingest.sv",
      "rtl/psc_spoke_bcast.sv",
      "rtl/psc_link_stage.sv",
      "rtl/psc_cfg_pipe.sv",
      "rtl/psc_top.sv",
      "sim/psc_probe_pkg.sv",
      "tb/psc_bench_pkg.sv",
      "tb/psc_axi_mem.sv",
      "tb/psc_port_monitor.sv",
      "tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency700",
      "+test=paced",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=malformed",
      "+test=range",
      "+test=overwrite",
      "+test=expiry",
      "+test=cfgtick",
      "+test=stalls",
      "+test=spoke_end",
      "+test=spoke_gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psc_slice/config.mk",
    "sdc": [
      "constraints/psc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
