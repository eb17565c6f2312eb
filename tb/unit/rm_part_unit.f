rtl/common/rm_icg.v
rtl/common/rm_sync.v
rtl/common/rm_ram_256x64.v
rtl/common/rm_rf_128x64.v
rtl/common/rm_mbist.v
rtl/common/rm_gated_register.v
rtl/part/rm_desc_update.v
rtl/part/rm_desc_store.v
rtl/part/rm_entry_banks.v
rtl/part/rm_get_select.v
rtl/part/rm_part.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/unit/rm_part_tb.sv
