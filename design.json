{
  "top": "olivine_rm",
  "files": [
    "rtl/common/rm_icg.v",
    "rtl/common/rm_sync.v",
    "rtl/common/rm_rf_128x64.v",
    "rtl/common/rm_ram_256x64.v",
    "rtl/common/rm_mbist.v",
    "rtl/common/rm_gated_register.v",
    "rtl/part/rm_desc_store.v",
    "rtl/part/rm_desc_update.v",
    "rtl/part/rm_entry_banks.v",
    "rtl/part/rm_get_select.v",
    "rtl/part/rm_part.v",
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
    "rtl/top/olivine_rm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "olivine_rm_tb",
    "files": [
      "model/rm_ref.sv",
      "tb/rm_env.sv",
      "tb/olivine_rm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=rings", "+test=wake", "+test=reset_core", "+test=reset_reg", "+test=reset_tap", "+test=mbist", "+test=mbist_abort", "+test=mbist_fail +memory_fault=u_part1.u_banks,u_part3.u_store,u_wait", "+test=mbist_fail +memory_fault=u_part0.u_store,u_part2.u_banks"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rm_ref.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "rm_part"],
  "platform": "asap7",
  "flow": {"config": "flow/olivine_rm/config.mk", "sdc": ["constraints/olivine_rm_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
