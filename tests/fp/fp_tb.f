rtl/pe/fp_add.sv
rtl/pe/fp_mul.sv
tests/fp/fp_tb.sv
