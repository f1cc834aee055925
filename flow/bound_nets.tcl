# ============================================================================
# bound_nets.tcl : transition bound on the named data nets
# ============================================================================

# Sourced after the tree (cts_repair.tcl) and again after the repairs of
# global routing (grt_bound.tcl), since later repair rebuilds the buffer
# trees of these nets under the Liberty limit alone. The named nets
# (DATA_SLEW_NETS), the nets into the enable pin of every clock gate, the
# nets into the SRAMs' functional inputs and the nets of every output port
# with the net into its driving buffer (release 4.0: the video outputs left
# L8 with 1.12 ns edges into 50 fF behind buf_1 drivers) are repaired to
# DATA_SLEW_LIMIT, less DATA_SLEW_MARGIN percent for the change from the
# estimate to extraction, with every other net held; then the limit is
# set back to the Liberty's. Tie nets are left out: they never switch.

proc bound_copies {net found} {
  set name [$net getName]
  if {[dict exists $found $name]} {
    return $found
  }
  dict set found $name $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [bound_copies [$out getNet] $found]
      }
    }
  }
  return $found
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc bound_named_nets {stage} {
  set block [ord::get_db_block]
  set bound [dict create]
  set groups [dict create named 0 gates 0 srams 0 outputs 0]

  foreach pattern $::env(DATA_SLEW_NETS) {
    set matched 0
    foreach net [get_nets -quiet $pattern] {
      set bound [bound_copies [sta::sta_to_db_net $net] $bound]
      incr matched
    }
    if {!$matched} {
      utl::error FLW 975 "data-net bound: no net matches $pattern"
    }
    dict incr groups named $matched
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [string match *_CLK [[$iterm getMTerm] getName]] || [tie_net $net]} {
          continue
        }
        set bound [bound_copies $net $bound]
        dict incr groups srams
      }
    } elseif {[$master findMTerm GATE] ne "NULL" && [$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm GATE] getNet]
      if {$net ne "NULL" && ![tie_net $net]} {
        set bound [bound_copies $net $bound]
        dict incr groups gates
      }
    }
  }
  if {![dict get $groups gates] || ![dict get $groups srams]} {
    utl::error FLW 976 "data-net bound: no clock-gate enable or SRAM input found"
  }

  # Output ports: the port's net and, where a buffer or inverter drives it,
  # the net into that driver, so that the driver is sized for the port's
  # load and its input edge is bounded too. The port buffers that
  # port_buffers.tcl keeps from repair are let go for this repair alone.
  set freed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_net $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend freed $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set bound [bound_copies [$iterm getNet] $bound]
        }
      }
    }
    set bound [bound_copies $net $bound]
    dict incr groups outputs
  }
  if {![dict get $groups outputs]} {
    utl::error FLW 974 "data-net bound: no output port found"
  }

  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $bound [$net getName]] || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::info FLW 977 [format "data-net bound %.2f ns (%s%% margin) at %s: %d nets from %d named, %d gate enables, %d SRAM inputs, %d output ports; %d nets held" \
    $::env(DATA_SLEW_LIMIT) $::env(DATA_SLEW_MARGIN) $stage [dict size $bound] \
    [dict get $groups named] [dict get $groups gates] [dict get $groups srams] [dict get $groups outputs] [llength $held]]

  set report [open $::env(REPORTS_DIR)/bound_nets_$stage.txt w]
  puts $report "# nets under the data-net bound of $::env(DATA_SLEW_LIMIT) ns at $stage"
  foreach name [lsort [dict keys $bound]] {
    puts $report $name
  }
  close $report

  set_max_transition -data_path $::env(DATA_SLEW_LIMIT) [get_clocks {core_clk reg_clk}]
  repair_design -slew_margin $::env(DATA_SLEW_MARGIN) -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
  set_max_transition -data_path $::env(LIBRARY_SLEW_LIMIT) [get_clocks {core_clk reg_clk}]
}
