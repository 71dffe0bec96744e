{
  "top": "corr_bank",
  "files": ["rtl/otdr_pkg.sv", "rtl/otdr_clock_gate.sv", "rtl/corr_lane.sv", "rtl/corr_bank.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "yoke_otdr_tb", "files": ["rtl/otdr_ahb_slave.sv", "rtl/otdr_averager.sv", "rtl/otdr_bcast.sv", "rtl/otdr_canceller.sv", "rtl/otdr_cdc_bridge.sv", "rtl/otdr_clamp.sv", "rtl/otdr_code_store.sv", "rtl/otdr_corr_seq.sv", "rtl/otdr_mbist.sv", "rtl/otdr_power_ctrl.sv", "rtl/otdr_probe.sv", "rtl/otdr_regs.sv", "rtl/otdr_reset_sync.sv", "rtl/otdr_sample_in.sv", "rtl/otdr_sram_256x16.sv", "rtl/otdr_sram_512x32.sv", "rtl/otdr_sram_512x64.sv", "rtl/otdr_sync.sv", "rtl/otdr_trace_acc.sv", "rtl/otdr_trace_store.sv", "rtl/yoke_otdr.sv", "tb/otdr_host_bus.sv", "tb/otdr_tb_pkg.sv", "tb/yoke_otdr_tb.sv"], "inc": [], "data": ["tests/cases/*.hex"], "seconds": null, "timescale": "1ns/1ps", "instance": "dut.u_bank0", "plusargs": ["+test=workload", "+test=reset_fabric"]},
  "spec": "doc/plan.rst",
  "model": "model/otdr_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_bank.mk", "sdc": ["constraints/corr_bank.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
