{
  "top": "rm_part",
  "files": [
    "rtl/common/rm_rf_128x64.v",
    "rtl/common/rm_ram_256x64.v",
    "rtl/common/rm_icg.v",
    "rtl/common/rm_mbist.v",
    "rtl/part/rm_desc_store.v",
    "rtl/part/rm_desc_update.v",
    "rtl/part/rm_entry_banks.v",
    "rtl/common/rm_gated_register.v",
    "rtl/part/rm_get_select.v",
    "rtl/part/rm_part.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "olivine_rm_tb",
    "files": [
      "rtl/common/rm_sync.v",
      "rtl/top/rm_busy.v",
      "rtl/top/rm_cmd_in.v",
      "rtl/top/rm_core_ctrl.v",
      "rtl/top/rm_arbiter.v",
      "rtl/top/rm_issue.v",
      "rtl/top/rm_reg_port.v",
      "rtl/top/rm_rsp_out.v",
      "rtl/top/rm_tap.v",
      "rtl/top/rm_find_first.v",
      "rtl/top/rm_walker.v",
      "rtl/top/rm_wait_list.v",
      "rtl/top/olivine_rm.v",
      "model/rm_ref.sv",
      "tb/rm_env.sv",
      "tb/olivine_rm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=rings", "+test=wake", "+test=reset_core", "+test=mbist", "+test=mbist_abort", "+test=mbist_fail +memory_fault=u_part1.u_banks,u_part3.u_store,u_wait", "+test=mbist_fail +memory_fault=u_part0.u_store,u_part2.u_banks"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rm_ref.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rm_part/config.mk", "sdc": ["constraints/rm_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
