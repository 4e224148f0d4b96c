rtl/common/wsu_pkg.sv
-y rtl/common
-y rtl/lane
-y rtl/top
-y tb/models
+libext+.sv
+incdir+tb
tb/wsu_tb.sv
