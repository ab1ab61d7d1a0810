# Modes and crossings of instruction_window, kept with the constraints
