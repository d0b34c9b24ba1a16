icg_model.sv
fakeram_free.sv
vpu_clock_gate.sv
vpu_sync.sv
vpu_reset_sync.sv
vpu_twiddle_ram.sv
vpu_regbank.sv
vpu_butterfly.sv
vpu_twiddle.sv
vpu_lane.sv
vpu_crossbar.sv
vpu_west_port.sv
vpu_dispatch.sv
vpu_cdc.sv
vpu_ahb_slave.sv
barrow_vpu.sv
top_survivors.sv
