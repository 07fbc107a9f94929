# ============================================================================
# model_ports.tcl
# Port groups and load for the timing model check
# ============================================================================

# Interface, clock and direction of every timed port, as the functional
# constraints give them. Ports left out here are either listed as untimed by
# the check, with their reason, or fail it.
set model_port_groups {
  tile      core_clk in  {tile_data[*] tile_tag[*] tile_valid}
  tile      core_clk out {tile_ready}
  code      core_clk out {code_data[*] code_error[*] code_tag[*] code_mode[*] code_valid}
  code      core_clk in  {code_ready}
  register  reg_clk  in  {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register  reg_clk  out {reg_ack reg_rdata[*]}
  reset     core_clk in  {core_rst_n}
  reset     reg_clk  in  {reg_rst_n}
  bist      core_clk in  {bist_start}
  bist      core_clk out {bist_done bist_fail}
  scan      core_clk out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                          scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                          scan_out[12] scan_out[13] scan_out[14]}
  scan      reg_clk  out {scan_out[15]}
}

set model_periods {core_clk 1000 reg_clk 4000}

# Output load of the functional constraints, in fF
set model_load 10

# Every port of a group gets a zero delay against its clock, with no
# exception, so that each figure is a requirement at the block's pins:
# setup and hold times of an input, clock-to-output of an output.
proc model_port_delays {} {
  foreach {interface clock direction patterns} $::model_port_groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }
}

# Worst slack of one port and one side, or "none" without a path
proc model_slack {direction port side {edge ""}} {
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  if {$edge ne ""} {
    set through "-${edge}_to"
  }
  set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

# One line a port: interface, direction, clock, then the setup-side and
# hold-side figures in ps. Inputs give their setup and hold times at the pins,
# outputs their longest and shortest clock-to-output.
proc model_port_figures {} {
  set lines {}
  foreach {interface clock direction patterns} $::model_port_groups {
    set period [dict get $::model_periods $clock]
    foreach port [get_ports $patterns] {
      set late  [model_slack $direction $port max]
      set early [model_slack $direction $port min]
      if {$direction eq "in"} {
        set setup [expr {$late eq "none" ? "none" : [format %.2f [expr {$period - $late}]]}]
        set hold  [expr {$early eq "none" ? "none" : [format %.2f [expr {-$early}]]}]
      } else {
        set setup [expr {$late eq "none" ? "none" : [format %.2f [expr {$period - $late}]]}]
        set hold  [expr {$early eq "none" ? "none" : [format %.2f $early]}]
      }
      dict set lines [get_full_name $port] [list $interface $direction $clock $setup $hold]
    }
  }
  return $lines
}
