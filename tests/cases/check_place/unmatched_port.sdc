# appended to the func constraints by make check-place-case: the port name is misspelled on purpose
set_false_path -hold -from [get_ports desc_readyy]
