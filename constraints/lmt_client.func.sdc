# ============================================================================
# lmt_client.func.sdc : client-port partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

# A timing view is written with an ideal clock port, because the model
# would count the clock's driving cell into every arc.
if {[info exists ::env(LMT_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------

# The lookup ports face the tile's pins directly, so they take the tile's
# 400 ps budgets less 50 ps for the tile's port buffers and clock offset.
# Boundary paths to the banks and the top follow the split of the bank
# partition: 250 ps for the driver, 350 ps of top wiring (up to 500 um at
# 0.7 ps/um) and 400 ps for the receiver.
#
#   path                             from       to          in    out
#   lookup request, tile port        outside    E0 client   450
#   lookup response, tile port       E9 client  outside           450
#   issued request, to bank queue    E2 client  E3 bank           750
#   credit, bank queue to counter    E4 bank    E5 client   600
#   seed folds, register block       top        client      600
#   crossbar, E8 register in band    E8 top     E9 client   350
#   table ready and reset, to ready  top        outside     250
#   scan enable, tile pin to flops   outside    client      400
#
# Every input that the top drives, unlike the tile's own lookup pins, is
# held for 50 ps after the clock edge. That is the top's share of hold on
# these paths: its driving register's clock-to-output at FF plus the wire and
# buffers that the top adds where a path is short.
#
# lk_req_ready is the skid buffer's room gated by rst_n and table_ready. Both
# enter at the middle of the strip and fan out to all eight ports, so they
# arrive by 250 ps, which the top meets with the reset synchronizer and the
# table-ready register placed above the middle of the strip.

set lookup_inputs [get_ports {lk_req_valid* lk_req_key* lk_req_tag* lk_req_op* lk_req_count*}]
set_input_delay  {*}$outside -max 450 $lookup_inputs
set_input_delay  {*}$outside -min 0   $lookup_inputs

set lookup_outputs [get_ports {lk_req_ready* lk_rsp_valid* lk_rsp_tag* lk_rsp_data*}]
set_output_delay {*}$outside -max 450 $lookup_outputs
set_output_delay {*}$outside -min 0   $lookup_outputs

set long_inputs [get_ports {iss_credit* seed_fold* scan_in*}]
set_input_delay  {*}$outside -max 600 $long_inputs
set_input_delay  {*}$outside -min 50  $long_inputs

set crossbar_inputs [get_ports {xbar_valid* xbar_tag* xbar_data*}]
set_input_delay  {*}$outside -max 350 $crossbar_inputs
set_input_delay  {*}$outside -min 50  $crossbar_inputs

set ready_inputs [get_ports {table_ready rst_n}]
set_input_delay  {*}$outside -max 250 $ready_inputs
set_input_delay  {*}$outside -min 50  $ready_inputs

set_input_delay  {*}$outside -max 400 [get_ports scan_en]
set_input_delay  {*}$outside -min 50  [get_ports scan_en]

set registered_outputs [get_ports {iss_valid* iss_index* iss_tag* iss_count* iss_rsvd* scan_out*}]
set_output_delay {*}$outside -max 750 $registered_outputs
set_output_delay {*}$outside -min 0   $registered_outputs
