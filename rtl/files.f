rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/regfile_64x64.sv
rtl/sram_128x64.sv
rtl/res_in.sv
rtl/xform.sv
rtl/snap_store.sv
rtl/rate_prep.sv
rtl/lane.sv
rtl/decide.sv
rtl/lvl_out.sv
rtl/ring.sv
rtl/pass_through.sv
rtl/clary_fdu.sv
