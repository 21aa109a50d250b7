+incdir+tb
tb/cfg_host.sv
tb/probe_host.sv
tb/axi_master.sv
tb/die_model.sv
tb/lap_model.sv
tb/sines_dtm_tb.sv
