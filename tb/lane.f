rtl/common/wsu_pkg.sv
-y rtl/common
-y rtl/lane
-y tb/models
+libext+.sv
tb/lane_tb.sv
