rtl/clock_gate.v
rtl/sync_2ff.v
rtl/reset_sync.v
rtl/sram_sp_256x128.v
rtl/sram_sp_128x64.v
rtl/crc32_32.v
rtl/crc32_128.v
rtl/sbuf_bank.v
rtl/desc_bank.v
rtl/wr_xbar.v
rtl/rd_xbar.v
rtl/chan_port.v
rtl/mbist_ctrl.v
rtl/mbist_tdr.v
rtl/wl_tracker.v
rtl/intake.v
rtl/slot_mgr.v
rtl/desc_store.v
rtl/prog_seq.v
rtl/cfg_status.v
rtl/pag.v
