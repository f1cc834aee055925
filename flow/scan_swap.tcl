# ============================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# ============================================================================

# The swap runs before the power grid is built. The twins have two pins more
# than the plain flops, so each flop is rebuilt under its own name with the
# same connections, its scan enable on scan_en and its scan input open until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ============================================================================
# Swap
# ============================================================================

set swapped 0
set rewired 0
set left    0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]

  # A flop with a set pin is mapped to a scan flop already, with its scan
  # pins tied off.
  if {[string match sg13g2_sdf* $name]} {
    foreach pin {SCE SCD} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCE] connect $scan_enable
    incr rewired
    continue
  }

  if {![dict exists $twins $name]} {
    if {[string match sg13g2_df* $name] || [string match sg13g2_dl\[hl\]* $name]} {
      incr left
    }
    continue
  }

  set twin [$db findMaster [dict get $twins $name]]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${inst_name}_scan]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

# Tie cells left without a load by the rewiring are removed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

utl::info FLW 911 "scan swap: $swapped flops replaced by scan twins, $rewired scan flops rewired, $left other sequential cells left"

# Constraints on a flop were dropped with the instance it replaced, so the
# constraints are read again to find the twins by their names.
read_sdc $::env(FLOW_SDC_FILE)
