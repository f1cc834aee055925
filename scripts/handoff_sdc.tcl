# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one mode for hand-off
# ============================================================================

set mode    $::env(HANDOFF_MODE)
set out     $::env(HANDOFF_OUT)
set clocks  {core_clk reg_clk}
set corners {slow fast}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# The sign-off helper's reference pin, stripped so that the bodies of both
# corners can be compared.
proc strip_reference {text} {
  regsub -all -- { -reference_pin \[get_pins \{[^\}]+\}\]} $text {}
}

# ============================================================================
# Measurement: one corner per session
# ============================================================================

# The timer is started once for each corner, because with both corners
# loaded the fast corner can take delays of the slow one.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner   $::env(HANDOFF_CORNER)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $libraries $corner] cell_lib sram_corner

  read_liberty $platform/$cell_lib.lib
  foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_${sram_corner}.lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design lufira_gcr
  read_spef $::env(HANDOFF_SPEF)

  # Sign-off reads the functional SDC with scan_en held low. The layout sets
  # SCAN_ENABLE_FREE to leave it free, so the variable is cleared here.
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  # Mean arrival and the reference pin's early and late arrival
  set figures {}
  foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    set pin  [lindex [at_mean_arrival $clock] 3]
    if {$pin eq ""} {
      error "no reference pin for $clock: the clock is not propagated"
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp -- "\\($clock \\^\\)\\s+r\\s+(\\S+):(\\S+)" $text -> early late]} {
      error "report_arrival of [get_full_name $pin] not understood:\n$text"
    }
    append figures [format "mean      %-5s %-9s %.6f\n" $corner $clock $mean]
    append figures [format "reference %-5s %-9s %.6f %.6f %s\n" $corner $clock $early $late [get_full_name $pin]]
  }

  # Port slacks of the committed constraints: setup at the slow corner,
  # hold at the fast one
  set side [dict get {slow max fast min} $corner]
  foreach port [concat [all_inputs] [all_outputs]] {
    append figures [format "slack     %-5s %s %s\n" $side [get_full_name $port] [get_property $port slack_$side]]
  }
  append figures [format "worst     %-5s %.6f\n" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

  write_text $out.$corner.figures $figures
  write_sdc -no_timestamp -digits 4 $out.$corner.flat
  puts "handoff sdc: measured $corner corner of $mode"
  exit 0
}

# ============================================================================
# Figures of both corners
# ============================================================================

set mean {}
set slacks {}
foreach corner $corners {
  foreach line [split [read_text $out.$corner.figures] "\n"] {
    if {[lindex $line 0] eq "mean"} {
      dict set mean [lindex $line 1] [lindex $line 2] [lindex $line 3]
    }
    if {$line ne ""} { append slacks "$line\n" }
  }
}

set header {}
foreach clock $clocks {
  foreach corner $corners {
    lappend header [format "#   %-9s %-5s %-5s mean register clock arrival %7.3f ns" \
                      $clock $mode $corner [dict get $mean $corner $clock]]
  }
}

# ============================================================================
# Port budgets as figures
# ============================================================================

# Both corners must give the same constraints apart from the reference pin.
set body [strip_reference [read_text $out.slow.flat]]
if {$body ne [strip_reference [read_text $out.fast.flat]]} {
  error "the constraints written at the slow and fast corners differ"
}

# A budget B from the mean arrival M becomes B + M as an input delay and
# B - M as an output delay, because the timer adds the reference pin's
# arrival to the input delay and to the output delay's reference edge.
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
set lines {}
set rewritten 0
foreach line [split [read_text $out.slow.flat] "\n"] {
  if {![regexp -- $pattern $line -> command direction budget clock options rest]} {
    if {[regexp -- {-reference_pin} $line]} {
      error "reference pin in a line that is not understood: $line"
    }
    lappend lines $line
    continue
  }
  set sides {}
  foreach side {max min} {
    if {[regexp -- "-$side " $options]} { lappend sides $side }
  }
  if {![llength $sides]} { set sides {max min} }
  set options [string trim [regsub -all -- {-(max|min) } $options {}]]
  foreach side $sides {
    set arrival [dict get $mean [dict get {max slow min fast} $side] $clock]
    set figure [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    set words [list $command [format %.4f $figure] -clock "\[get_clocks \{$clock\}\]" -$side]
    if {$options ne ""} { lappend words $options }
    lappend words $rest
    lappend lines [join $words " "]
    incr rewritten
  }
}
set body [join $lines "\n"]
if {!$rewritten} {
  error "no port budget with a reference pin found in constraints/$mode.sdc"
}

# ============================================================================
# File with its header
# ============================================================================

set commit "not given (VIEW_COMMIT unset)"
if {[info exists ::env(VIEW_COMMIT)] && $::env(VIEW_COMMIT) ne ""} {
  set commit $::env(VIEW_COMMIT)
}

set text ""
append text "# Generated by scripts/handoff_sdc.tcl from constraints/$mode.sdc. Do not edit.\n"
append text "# Grade:     core period $::env(HANDOFF_PERIOD) ns\n"
append text "# Layout:    $::env(HANDOFF_LAYOUT)\n"
append text "# Netlist:   $::env(HANDOFF_NETLIST)\n"
append text "# SPEF slow: $::env(HANDOFF_SPEF_slow)\n"
append text "# SPEF fast: $::env(HANDOFF_SPEF_fast)\n"
append text "# Commit:    $commit\n"
append text "#\n"
append text "# Port delays are plain figures from the clock at the port. Each budget of\n"
append text "# the committed constraints counts from the mean register clock arrival M of\n"
append text "# its clock, so an input delay holds B + M and an output delay B - M. The -max\n"
append text "# figures take M of the slow corner and the -min figures M of the fast\n"
append text "# corner, each measured on that corner's sign-off extraction:\n"
append text "[join $header "\n"]\n"
append text "\n"
append text $body

write_text $out.slack $slacks
write_text $out $text
foreach corner $corners {
  file delete $out.$corner.flat $out.$corner.figures
}
puts "handoff sdc: wrote $out with $rewritten port delays as figures"
