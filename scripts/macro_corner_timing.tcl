# ============================================================================
# macro_corner_timing.tcl
# ESTIMATE of macro path slack with corner-scaled macros
# ============================================================================

# Outside sign-off. A failure to run prints a line starting FAIL and exits 1.
# A negative estimated slack is a finding: it prints ESTIMATE MISS and exits
# 0, so that only the sign-off run can stop a release.

foreach name {MODE MACRO_OUT MACRO_ODB MACRO_SPEF RESULT_DIR KIT_DIR THREADS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

source flow/common.tcl

set mode $::env(MODE)
set out  $::env(MACRO_OUT)
set odb  $::env(MACRO_ODB)
set spef $::env(MACRO_SPEF)

proc fail {reason} {
  puts "FAIL $::mode: $reason"
  exit 1
}

proc step {what body} {
  if {[catch {uplevel 1 $body} error]} {
    fail "$what: $error"
  }
}

proc require_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing or unreadable $what: $path"
  }
}

file mkdir $out
foreach suffix {summary paths experiment} {
  file delete -force $out/$mode.$suffix
}
puts "ESTIMATE $mode: macro corner scaling outside sign-off"

# ============================================================================
# Ratios from the reference flop
# ============================================================================

set ref_cell DFFHQNx1_ASAP7_75t_R
set ref_libs {}
foreach corner {TT SS FF} {
  if {[info exists ::env(REF_LIB_$corner)]} {
    lappend ref_libs $::env(REF_LIB_$corner)
  } else {
    lappend ref_libs [lsearch -inline [cell_libs $corner R] *_SEQ_RVT_*]
  }
}

if {[catch {exec python3 scripts/liberty_ratios.py $ref_cell {*}$ref_libs 2>@1} text]} {
  set reasons [lsearch -all -inline [split $text "\n"] "FAIL *"]
  if {$reasons eq ""} {
    fail "ratios: $text"
  }
  fail [regsub {^FAIL ratios: } [lindex $reasons 0] "ratios: "]
}

set ratios [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) (.*)$} $line -> key value]} {
    dict set ratios $key $value
  }
}
foreach key {ratio_delay_ss ratio_delay_ff ratio_setup_ss ratio_hold_ff setup_basis hold_basis rule} {
  if {![dict exists $ratios $key]} {
    fail "ratios: $key not derived"
  }
}
set delay_ss [dict get $ratios ratio_delay_ss]
set delay_ff [dict get $ratios ratio_delay_ff]
set setup_ss [dict get $ratios ratio_setup_ss]
set hold_ff  [dict get $ratios ratio_hold_ff]

puts "ratio rule: [dict get $ratios rule]"
foreach key {delay_tt_ps delay_ss_ps delay_ff_ps setup_tt_ps setup_ss_ps setup_ff_ps hold_tt_ps hold_ss_ps hold_ff_ps} {
  puts [format "  %-16s %s" $key [dict get $ratios $key]]
}
puts [format "ratios: clock-to-output SS/TT %.4f FF/TT %.4f, setup SS/TT %.4f (%s), hold FF/TT %.4f (%s)" \
  $delay_ss $delay_ff $setup_ss [dict get $ratios setup_basis] $hold_ff [dict get $ratios hold_basis]]
foreach {check corner} {setup SS hold FF} {
  if {[dict get $ratios ${check}_basis] eq "delay"} {
    puts "note: the $check constraint of $ref_cell is near zero or changes sign, so it scales by the $corner delay ratio"
  }
}

# ============================================================================
# Inputs
# ============================================================================

if {![dict exists $mode_sdcs $mode]} {
  fail "unknown mode $mode"
}
set sdc [dict get $mode_sdcs $mode]

require_file $odb database
require_file $spef parasitics
require_file $sdc constraints
foreach lib [concat [cell_libs SS] [cell_libs FF] [macro_libs]] {
  require_file $lib Liberty
}

# ============================================================================
# Design, corners and parasitics
# ============================================================================

step "Liberty" {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner] [macro_libs]] {
      read_liberty -corner $corner $lib
    }
  }
}
step "database" {
  read_db $odb
}
step "constraints" {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
step "parasitics" {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# ============================================================================
# Macro pins
# ============================================================================

set macro_cells [get_lib_cells -quiet */fakeregfile_*]
if {[llength $macro_cells] == 0} {
  fail "no fakeregfile Liberty cells loaded"
}

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst]} {
    incr macro_count
  }
}
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*" *]
if {$macro_count == 0 || [llength $macros] != $macro_count} {
  fail "[llength $macros] macros timed of $macro_count in the database"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]

# Startpoints in the BIST controller, including its output flops, which
# synthesis moved to the top level
set bist_start {^(u_bist\.|bist_)}
set read_request_ports {raddr_in ren_in}
set groups {write read_request read_data bist}

# ============================================================================
# Path collection
# ============================================================================

# Worst path per endpoint into and out of every macro, with its group. Only
# pins are kept, because the next search frees the path ends.
proc macro_paths {min_max scene} {
  set paths {}
  set options [list -path_delay $min_max -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [find_timing_paths {*}$options -to $::macro_inputs] {
    set start [[[$path_end path] start_path] pin]
    set port [regsub {\[.*} [get_property [$path_end pin] lib_pin_name] ""]
    if {[regexp $::bist_start [get_full_name $start]]} {
      set group bist
    } elseif {$port in $::read_request_ports} {
      set group read_request
    } else {
      set group write
    }
    lappend paths [list $group [sta::time_sta_ui [$path_end slack]] $start [$path_end pin]]
  }
  foreach path_end [find_timing_paths {*}$options -from $::macros] {
    lappend paths [list read_data [sta::time_sta_ui [$path_end slack]] \
      [[[$path_end path] start_path] pin] [$path_end pin]]
  }
  return [lsort -real -index 1 $paths]
}

# Worst slack by group and the three worst paths of each in the report
proc collect {state} {
  set figures [dict create]
  set report $::out/$::mode.paths
  foreach {check min_max scene} {setup_ss max SS hold_ff min FF} {
    set paths [macro_paths $min_max $scene]
    if {[llength $paths] == 0} {
      fail "no macro paths found for $check"
    }
    foreach part {in out} {
      set count 0
      foreach path $paths {
        if {($part eq "out") == ([lindex $path 0] eq "read_data")} {
          incr count
        }
      }
      if {$count == 0} {
        fail "no macro paths found [expr {$part eq "in" ? "into" : "out of"}] the macros for $check"
      }
    }

    set key ${::mode}_${check}_$state
    dict set figures ${key}_ps [format %.1f [lindex $paths 0 1]]
    foreach group $::groups {
      set members [lsearch -all -inline -index 0 $paths $group]
      dict set figures ${key}_paths_$group [llength $members]
      if {[llength $members] == 0} {
        dict set figures ${key}_${group}_ps none
        continue
      }
      dict set figures ${key}_${group}_ps [format %.1f [lindex $members 0 1]]

      set file [open $report a]
      puts $file [string repeat = 76]
      puts $file "[string toupper $state] $::mode $check $group: 3 worst of [llength $members]"
      puts $file [string repeat = 76]
      close $file
      foreach member [lrange $members 0 2] {
        lassign $member kind slack start end
        report_checks -path_delay $min_max -scenes $scene -through $start -to $end \
          -format full -digits 1 >> $report
      }
    }
  }
  return $figures
}

proc set_macro_derates {delay_late delay_early check_late check_early} {
  set cells [get_lib_cells */fakeregfile_*]
  set_timing_derate -late  -cell_delay $delay_late  $cells
  set_timing_derate -early -cell_delay $delay_early $cells
  set_timing_derate -late  -cell_check $check_late  $cells
  set_timing_derate -early -cell_check $check_early $cells
}

# ============================================================================
# Sign-off derates
# ============================================================================

set signoff [collect signoff]

# ============================================================================
# Derate experiment
# ============================================================================

# The same four paths are reported with the sign-off derates, with unit
# macro derates and with the estimate, and the macro's check and
# clock-to-output lines compared. The estimate over unit must equal the
# ratios, or the derate did not reach the macro.
proc worst_path_end {min_max scene direction} {
  set objects [expr {$direction eq "-to" ? $::macro_inputs : $::macros}]
  set path_end [lindex [find_timing_paths -path_delay $min_max -scenes $scene -sort_by_slack \
    $direction $objects] 0]
  if {$path_end eq ""} {
    fail "no macro path for the derate experiment"
  }
  return [list [[[$path_end path] start_path] pin] [$path_end pin]]
}

set probes [list \
  setup_check max SS -to   [worst_path_end max SS -to] \
  hold_check  min FF -to   [worst_path_end min FF -to] \
  delay_ss    max SS -from [worst_path_end max SS -from] \
  delay_ff    min FF -from [worst_path_end min FF -from]]

proc probe_values {state} {
  set values [dict create]
  foreach {name min_max scene direction pins} $::probes {
    lassign $pins start end
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {$direction eq "-to"} {
      set through {}
      set marker "library "
    } else {
      set through [list -through $start]
      set marker " $start_name (fakeregfile_"
    }
    sta::redirect_string_begin
    report_checks -path_delay $min_max -scenes $scene {*}$through -to $end -format full -digits 3
    set text [sta::redirect_string_end]

    set file [open $::out/$::mode.experiment a]
    puts $file "### $state $name: $start_name to $end_name"
    puts $file $text
    close $file

    # First column of the macro's line: the check margin or the arc delay
    set value ""
    foreach line [split $text "\n"] {
      if {[string first $marker $line] >= 0 && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s} $line -> number]} {
        set value [expr {abs($number)}]
        break
      }
    }
    if {$value eq ""} {
      fail "derate experiment: no macro line in the $state report of $name ($start_name to $end_name)"
    }
    dict set values $name $value
  }
  return $values
}

set before [probe_values signoff]
set_macro_derates 1.0 1.0 1.0 1.0
set unit [probe_values unit]
set_macro_derates $delay_ss $delay_ff $setup_ss $hold_ff
set after [probe_values estimate]

set experiment [dict create]
set file [open $out/$mode.experiment a]
puts $file [format "%-12s %10s %10s %10s %8s %8s" probe signoff unit estimate measured expected]
foreach {name expected} [list setup_check $setup_ss hold_check $hold_ff delay_ss $delay_ss delay_ff $delay_ff] {
  set base [dict get $unit $name]
  if {$base <= 0} {
    fail "derate experiment: $name is zero with unit derates"
  }
  set measured [expr {[dict get $after $name] / $base}]
  puts $file [format "%-12s %10.3f %10.3f %10.3f %8.4f %8.4f" \
    $name [dict get $before $name] $base [dict get $after $name] $measured $expected]
  dict set experiment ${mode}_derate_${name}_signoff_ps [dict get $before $name]
  dict set experiment ${mode}_derate_${name}_estimate_ps [dict get $after $name]
  dict set experiment ${mode}_derate_${name}_scale [format %.4f $measured]
  if {abs($measured / $expected - 1.0) > 0.002} {
    close $file
    fail [format "derate experiment: %s scaled by %.4f, not %.4f" $name $measured $expected]
  }
}
close $file
puts [format "derate experiment: setup check x%.4f, hold check x%.4f, clock-to-output SS x%.4f, FF x%.4f" \
  [dict get $experiment ${mode}_derate_setup_check_scale] [dict get $experiment ${mode}_derate_hold_check_scale] \
  [dict get $experiment ${mode}_derate_delay_ss_scale] [dict get $experiment ${mode}_derate_delay_ff_scale]]

# ============================================================================
# Estimate
# ============================================================================

set estimate [collect estimate]

# ============================================================================
# Summary
# ============================================================================

set lines [list ${mode}_macros $macro_count]
foreach check {setup_ss hold_ff} {
  foreach state {signoff estimate} {
    set figures [set $state]
    lappend lines ${mode}_${check}_${state}_ps [dict get $figures ${mode}_${check}_${state}_ps]
    foreach group $groups {
      lappend lines ${mode}_${check}_${state}_${group}_ps [dict get $figures ${mode}_${check}_${state}_${group}_ps]
    }
  }
}
foreach group $groups {
  lappend lines ${mode}_paths_$group [dict get $estimate ${mode}_setup_ss_estimate_paths_$group]
}
set lines [concat $lines $experiment]

set file [open $out/ratios.summary.$mode w]
puts $file [format "%-40s %s" ref_cell $ref_cell]
foreach key {ratio_delay_ss ratio_delay_ff ratio_setup_ss ratio_hold_ff setup_basis hold_basis} {
  puts $file [format "%-40s %s" $key [dict get $ratios $key]]
}
close $file
file rename -force $out/ratios.summary.$mode $out/ratios.summary

set file [open $out/$mode.summary w]
foreach {key value} $lines {
  puts $file [format "%-40s %s" $key $value]
}
close $file

foreach {key value} $lines {
  if {[string match *_ps $key]} {
    puts [format "%-40s %s" $key $value]
  }
}

# ============================================================================
# Verdict
# ============================================================================

set setup_worst [dict get $estimate ${mode}_setup_ss_estimate_ps]
set hold_worst  [dict get $estimate ${mode}_hold_ff_estimate_ps]
set figures "setup SS $setup_worst ps, hold FF $hold_worst ps"
if {$setup_worst < 0 || $hold_worst < 0} {
  puts "ESTIMATE MISS $mode: macro paths below 0 ps under the scaled estimate ($figures)"
} else {
  puts "PASS $mode: macro paths meet 0 ps under the scaled estimate ($figures)"
}
