rtl/common/rm_icg.v
rtl/common/rm_sync.v
rtl/common/rm_rf_128x64.v
rtl/common/rm_ram_256x64.v
rtl/common/rm_mbist.v
rtl/common/rm_gated_register.v
rtl/part/rm_desc_store.v
rtl/part/rm_desc_update.v
rtl/part/rm_entry_banks.v
rtl/part/rm_get_select.v
rtl/part/rm_part.v
rtl/top/rm_busy.v
rtl/top/rm_cmd_in.v
rtl/top/rm_core_ctrl.v
rtl/top/rm_arbiter.v
rtl/top/rm_issue.v
rtl/top/rm_reg_port.v
rtl/top/rm_rsp_out.v
rtl/top/rm_tap.v
rtl/top/rm_find_first.v
rtl/top/rm_walker.v
rtl/top/rm_wait_list.v
rtl/top/olivine_rm.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/unit/olivine_rm_smoke_tb.sv
