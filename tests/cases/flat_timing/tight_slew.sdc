# Bad input for the flat slew reading: a design-wide limit of 5 ps, which every switching pin exceeds
set_max_transition 5 [current_design]
