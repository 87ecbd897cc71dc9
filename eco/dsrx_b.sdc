# Revision B: read after the mode's own constraints (flow/dsrx_func.sdc or
# flow/dsrx_shift.sdc), whose clocks it tightens

# hold uncertainty of the B stepping
set_clock_uncertainty -hold 0.06 [get_clocks {clk_core clk_ref}]

# transition limit of the B stepping, on every net of the block
set_max_transition 0.8 [current_design]
