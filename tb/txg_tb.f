rtl/txg_sync.sv
rtl/txg_reset_sync.sv
rtl/txg_clock_gate.sv
rtl/txg_ram_256x128.sv
rtl/txg_regfile_32x46.sv
rtl/txg_cpl_in.sv
rtl/txg_req_in.sv
rtl/txg_writer.sv
rtl/txg_tracker.sv
rtl/txg_ctx.sv
rtl/txg_rob.sv
rtl/txg_sched.sv
rtl/txg_xbar.sv
rtl/txg_lane.sv
rtl/txg_merge.sv
rtl/txg_hdr.sv
rtl/txg_csum.sv
rtl/txg_pkt_out.sv
rtl/txg_ring.sv
rtl/txg.sv
rtl/models/fakeregfile_32x46.v
tb/fakeram_256x128.v
tb/txg_ref.sv
tb/txg_tb.sv
