# Deliberate test fault: an exception whose pin matches nothing.
# Expected: not found
set_false_path -to [get_pins u_no_such_register/D]
