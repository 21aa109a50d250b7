-f rtl/rtl.f
macros/fakeram_256x64.v
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
-f tb/bench.f
