tests/cases/eq_case.sv
