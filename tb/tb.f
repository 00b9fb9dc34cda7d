-y rtl/common
-y rtl/egress
-y rtl/top
-y tb/macros
+libext+.sv+.v
tb/mre_tb_pkg.sv
tb/hoopoe_mre_tb.sv
tb/mre_tb_desc_checks.sv
tb/mre_tb_count_preset.sv
