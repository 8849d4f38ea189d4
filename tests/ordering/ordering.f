tests/ordering/rab_ordering_check.sv
