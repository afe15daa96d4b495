# ============================================================================
# lmt_bank.func.sdc : bank partition, functional mode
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

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# Every boundary path is one cycle from a register in one partition to a
# register in the next. The driving partition keeps 250 ps from its clock to
# the output pin, the top's wiring takes 350 ps (up to 500 um at 0.7 ps/um),
# and the receiving partition has the remaining 400 ps, so a long input
# arrives at 600 ps and a registered output leaves 750 ps for the outside.
#
#   path                           from       to          in    out
#   request, client to queue       E2 client  E3 bank     600
#   update, update unit to queue   top        bank        600
#   scrub interval                 top        bank        600
#   pop, allocator to buffer read  E6 top     E7 bank     250
#   scan enable, tile pin to flops outside    bank        400
#   credit, queue to client        E4 bank    E5 client         750
#   notice, grant to allocator     E4 bank    E5 top            750
#   response, buffer to crossbar   E7 bank    E8 top            750
#   update credit, errors, clear   bank       top               750
#
# The pop comes from the allocator's register in the middle of the top
# band, at most about 150 um away: about 50 ps of clock-to-output and 105 ps
# of buffered wire at SS. Its 250 ps leave the bank 750 ps for the slot match
# and the 8:1 read of the output buffer, which the routed bank needed.

# requests and credits
set requests  [get_ports {req_valid* req_sub* req_row* req_tag* req_count* req_rsvd*}]
set_input_delay  {*}$outside -max 600 $requests
set_input_delay  {*}$outside -min 0   $requests
set_output_delay {*}$outside -max 750 [get_ports req_credit*]
set_output_delay {*}$outside -min 0   [get_ports req_credit*]

# notices, pops and responses
set responses [get_ports {notice_valid* notice_client* rsp_tag* rsp_data*}]
set_output_delay {*}$outside -max 750 $responses
set_output_delay {*}$outside -min 0   $responses
set_input_delay  {*}$outside -max 250 [get_ports {pop_valid* pop_client*}]
set_input_delay  {*}$outside -min 0   [get_ports {pop_valid* pop_client*}]

# updates
set updates   [get_ports {upd_valid upd_sub upd_row* upd_data* upd_mask* upd_inject*}]
set_input_delay  {*}$outside -max 600 $updates
set_input_delay  {*}$outside -min 0   $updates
set_output_delay {*}$outside -max 750 [get_ports upd_credit*]
set_output_delay {*}$outside -min 0   [get_ports upd_credit*]

# configuration, status and reset
set_input_delay  {*}$outside -max 600 [get_ports {scrub_interval* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {scrub_interval* rst_n}]
set status    [get_ports {err_corrected* err_uncorrectable* err_row* clear_done}]
set_output_delay {*}$outside -max 750 $status
set_output_delay {*}$outside -min 0   $status

# Scan data follow the long-wire budgets. The scan enable reaches every scan
# flip-flop and clock gate, comes straight from the tile's pin, and leaves
# the bank 600 ps for its buffer tree.
set_input_delay  {*}$outside -max 600 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
set_input_delay  {*}$outside -max 400 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
