# CLOCKS
create_clock -name ctl_clk -period 12.5 [get_ports ctl_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds both scan controls low. The flow reads this file with
# DDRC_SDC_MODE=flow and leaves them free, so that shift paths are timed and
# their hold is repaired at the functional clock.
if {![info exists ::env(DDRC_SDC_MODE)] || $::env(DDRC_SDC_MODE) ne "flow"} {
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode is low outside scan test, so the reset synchronisers are in use
  set_case_analysis 0 [get_ports scan_mode]
}

# DERATES
# The late cell derate is the 5% OCV times the 4% aging (1.05 x 1.04). As a
# late derate it acts on data and launch clock in setup and on the capture
# clock in hold.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.092 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way, with the
# aging on top of the late side (1.10 x 1.04).
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.144 -cell_delay $sram_cells

# LIMITS
set_max_transition 0.75 [current_design]
set_max_transition 0.40 -clock_path [all_clocks]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the clock source before it.
source /opt/signoff/sdc.tcl
set ctl_reference [at_mean_arrival ctl_clk]
set ring_reference [at_mean_arrival ring_clk]

proc ddrc_port_budget {reference inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# DFI, 4.4 ns
ddrc_port_budget $ctl_reference \
  [get_ports -filter "direction == input" dfi_*] \
  [get_ports -filter "direction == output" dfi_*] 4.4

# FABRIC CHANNELS, 5.6 ns
ddrc_port_budget $ctl_reference \
  [get_ports {req_valid req_write req_id* req_tag* req_addr* wd_valid wd_data* wd_strb* wd_last rsp_ready}] \
  [get_ports {req_ready* wd_ready rsp_valid rsp_data* rsp_id* rsp_tag* rsp_last}] 5.6

# REGISTER RING, 50 ns of ring_clk
ddrc_port_budget $ring_reference \
  [get_ports {ring_in ring_shift ring_capture ring_update}] \
  [get_ports ring_out] 50.0

# SCAN AND TEST CONTROLS, 40% of the period
# Chains 0 to 7 are on ctl_clk and chain 8 on ring_clk.
ddrc_port_budget $ctl_reference \
  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] 5.0
ddrc_port_budget $ring_reference [get_ports {scan_in[8]}] [get_ports {scan_out[8]}] 40.0

# RESETS
# ctl_rst_n and ring_rst_n are asynchronous. Assertion reaches the registers
# directly and release passes through the two-flop reset synchronisers, so
# the pins need no hold check. One ctl_clk period bounds their wire delay.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {ctl_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {ctl_rst_n ring_rst_n}]

# RING CROSSING
# request, acknowledge, the reload request and the status bits each enter
# the other clock through a two-flop synchroniser. One ctl_clk period bounds
# the delay into the first stage. The synchroniser settles them, so there is
# no hold check.
set ring_to_ctl_sync [get_pins u_ring/u_request_sync/meta*/D]
set ctl_to_ring_sync [get_pins {u_ring/u_acknowledge_sync/meta*/D u_ring/u_reload_sync/meta*/D u_ring/u_status_sync/meta*/D}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_ctl_sync
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ctl_clk] -to $ctl_to_ring_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_ctl_sync
set_false_path -hold -from [get_clocks ctl_clk] -to $ctl_to_ring_sync

proc ddrc_gated_registers {gates} {
  set registers {}
  set drivers [get_pins -of_objects [get_cells $gates] -filter "direction == output"]
  while {[llength $drivers]} {
    set loads [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction == input"]
    set drivers {}
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend registers $cell
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $registers
}

# The payload loads only while request and acknowledge are both low, and the
# ctl side reads it (the slot-table judge and the copy into the working copy)
# only after the synchronised request, so it has been stable
# for at least two ctl_clk cycles when it is sampled. One ctl_clk period
# bounds its delay and the skew between its bits, and there is no hold check.
# Synthesis names most payload flops after cfg_loaded, so they are taken
# as the registers that the payload clock gate drives, through the leaf
# buffers and the copies of the gate (u_gate_copy1 and on) that the tree
# adds.
set ring_payload [ddrc_gated_registers u_ring/u_payload_gate/*]
set_max_delay 12.5 -ignore_clock_latency -from $ring_payload -to [get_clocks ctl_clk]
set_false_path -hold -from $ring_payload -to [get_clocks ctl_clk]
