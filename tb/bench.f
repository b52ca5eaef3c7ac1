tb/macros/fakeram7_64x28.sv
tb/macros/fakeram7_256x34.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
tb/npe_ref.sv
tb/npe_tb_l2.sv
tb/npe_tb_sm.sv
tb/npe_tb_smem.sv
tb/npe_tb.sv
