tb/models/kit_cells.sv
rtl/lib/clock_gate.sv
rtl/pe/fp_add.sv
rtl/pe/fp_mul.sv
tests/fp/fp_tb.sv
