+incdir+rtl
-y rtl
-y rtl/top
-y rtl/slice
-y rtl/peak
+libext+.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tb/fsc_tb.sv
