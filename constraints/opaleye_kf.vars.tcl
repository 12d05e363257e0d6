# Top-level constraint settings (ps, fF)

set core_period_ps 1176
set scan_period_ps 10000
set setup_uncertainty_ps 25
set hold_uncertainty_ps 8

# Control clock gate, whose enable toggles every core cycle
set ctrl_gate_pin u_clock/u_ctrl_gate/u_icg/GCLK

# The neighbouring chip logic drives every input through a mid-size buffer and
# loads every output with a short wire and a few gates: a BUFx4 (drive 4, inside
# the limit of 8) and 10 fF stand for them.
set port_driver BUFx4_ASAP7_75t_R
set port_driver_pin Y
set port_load_ff 10

# External delays of the specification, against the mean clock arrival
set external_delay_ps(cand) 470
set external_delay_ps(stub) 590
set external_delay_ps(track) 530
set external_delay_ps(axi) 1180

# Status outputs, and the scan ports on the clock of each mode
set status_delay_ps 588
set scan_delay_ps(core_clk) 588
set scan_delay_ps(scan_clk) 4000

# Asynchronous inputs, and the bound from each pin to its synchronizer
set asynchronous_inputs {core_rst_n ctrl_rst_n mbist_start}
set async_max_delay_ps 1176

# Macros with only a typical view get twice the cell derate.
set ocv_derate 0.05
set typical_only_derate 0.10
set typical_only_macros {fakeram7_128x64 fakeram_256x128}
