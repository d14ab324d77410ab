../../rtl/re_pkg.sv
../../rtl/re_tables_pkg.sv
../../rtl/re_scan_pkg.sv
../../model/re_model_pkg.sv
../../rtl/lane_seq.sv
../../rtl/lane_tpl.sv
lane_front_tb.sv
