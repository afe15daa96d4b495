# ============================================================================
# lmt_client.shift.sdc : client-port partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable high: every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------

# Scan data and the functional ports share the tester's 40% budget on the
# slow shift clock.
# The inputs that the top drives keep the functional mode's 50 ps of hold.
set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [get_ports {lk_req_valid* lk_req_key* lk_req_tag* lk_req_op* lk_req_count*}]
set_input_delay  {*}$outside -min 50   [get_ports {iss_credit* seed_fold* scan_in* xbar_* table_ready rst_n scan_en}]

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
