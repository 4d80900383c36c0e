models/fakeram_256x64.v
models/fakeram7_128x64.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cpr_model_pkg.sv
tb/cpr_tb.sv
