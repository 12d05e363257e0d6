# Refit lane constraint settings (ps, fF)

set core_period_ps 1176
set scan_period_ps 10000
set setup_uncertainty_ps 25
set hold_uncertainty_ps 8

# Every lane port is driven and loaded by a top register or macro pin a few
# microns away, so a BUFx4 (the drive of a mid-size top buffer, well inside the
# limit of 8) and 10 fF (about ten gate inputs plus the wire to them) stand in
# for the neighbour.
set port_driver BUFx4_ASAP7_75t_R
set port_driver_pin Y
set port_load_ff 10

# First split of a path across the lane edge: the top and the lane each get
# half the period of the clock that times the path.
set boundary_delay_ps(core_clk) 588
set boundary_delay_ps(scan_clk) 5000

# The lane has no asynchronous input: its reset comes from the top's pipeline.
set asynchronous_inputs {}

# Macros with only a typical view get twice the cell derate.
set ocv_derate 0.05
set typical_only_derate 0.10
set typical_only_macros {fakeregfile_64x64 fakeregfile_32x46}
