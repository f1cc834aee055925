# ============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan targets
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

set aspect_target   1.5
set aspect_margin   0.01
set keepout_size    300.0
set usage_low       60.0
set usage_high      64.0
set macro_count     8
set chain_count     16
set register_chain  15
set top_layer       TopMetal1
set chip_layer      TopMetal2

set failures 0

proc report {ok name text} {
  global failures
  if {$ok} {
    puts [format "PASS %-12s %s" $name $text]
  } else {
    puts [format "FAIL %-12s %s" $name $text]
    incr failures
  }
}

# Anything that cannot be read ends the check as a failure.
proc give_up {text} {
  puts "FAIL read         $text"
  exit 1
}

foreach name {CHECK_DEF CHECK_FLOORPLAN_DEF CHECK_SYNTH_AREA CHECK_CONFIG FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set def_file       $::env(CHECK_DEF)
set floorplan_file $::env(CHECK_FLOORPLAN_DEF)
set config_file    $::env(CHECK_CONFIG)

# ============================================================================
# Flow settings
# ============================================================================

if {[catch {open $config_file} channel]} {
  give_up "cannot open $config_file"
}
set settings {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel

set expected [dict create \
  FLOOR_ASPECT      1.5 \
  FLOOR_KEEPOUT     300 \
  FLOOR_UTILIZATION 62 \
  SCAN_CHAINS       $chain_count \
  MAX_ROUTING_LAYER $top_layer]
set wrong {}
dict for {key value} $expected {
  if {![dict exists $settings $key]} {
    lappend wrong "$key missing"
  } elseif {[dict get $settings $key] ne $value} {
    lappend wrong "$key = [dict get $settings $key], not $value"
  }
}
report [expr {![llength $wrong]}] settings \
  [expr {[llength $wrong] ? [join $wrong {, }] : "aspect 1.5, keep-out 300, utilization 62, 16 chains, top layer $top_layer"}]

# ============================================================================
# Layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lef_files [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef \
                 $sram_lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
                 $sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
foreach file [concat $lef_files [list $floorplan_file $def_file]] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {[catch {
  foreach file $lef_files {
    read_lef $file
  }
} message]} {
  give_up "LEF: $message"
}

proc load_def {file} {
  global dbu
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  if {[catch {read_def $file} message]} {
    give_up "$file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "no block in $file"
  }
  if {![llength [$block getRows]]} {
    give_up "no rows in $file"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return $block
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Overlap area of two boxes given as {lx ly ux uy}, in um2.
proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set width  [expr {min($aux, $bux) - max($alx, $blx)}]
  set height [expr {min($auy, $buy) - max($aly, $bly)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {$width * $height}
}

proc box_of {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The core is the extent of the rows, which the keep-out cuts back.
proc core_box {block} {
  lassign [box_of [$block getDieArea]] core_ux core_uy core_lx core_ly
  foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] lx ly ux uy
    set core_lx [expr {min($core_lx, $lx)}]
    set core_ly [expr {min($core_ly, $ly)}]
    set core_ux [expr {max($core_ux, $ux)}]
    set core_uy [expr {max($core_uy, $uy)}]
  }
  list $core_lx $core_ly $core_ux $core_uy
}

# Cell area, SRAM area and the core less the keep-out, in um2.
proc areas {block keepout} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [core_box $block]
  lassign $core lx ly ux uy
  list $cell_area $macro_area [expr {($ux - $lx) * ($uy - $ly) - [overlap $core $keepout]}]
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

# The planned 62% counts the synthesized cells and SRAMs over the core less
# the keep-out. The figures after the scan swap and tap cells, and after
# placement, are printed with it.
set synth_area ""
if {[catch {open $::env(CHECK_SYNTH_AREA)} handle]} {
  give_up "no synthesis area report $::env(CHECK_SYNTH_AREA)"
}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^area\s+([0-9.]+)\s*$} $line -> value]} {
    set synth_area $value
  } elseif {[string trim $line] ne ""} {
    give_up "unparsed line in $::env(CHECK_SYNTH_AREA): $line"
  }
}
close $handle
if {$synth_area eq ""} {
  give_up "no area in $::env(CHECK_SYNTH_AREA)"
}

set block [load_def $floorplan_file]
lassign [box_of [$block getDieArea]] die_lx die_ly
set keepout [list $die_lx $die_ly [expr {$die_lx + $keepout_size}] [expr {$die_ly + $keepout_size}]]
lassign [areas $block $keepout] cell_area macro_area free_area
set synth_usage     [expr {100.0 * $synth_area / $free_area}]
set floorplan_usage [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set floorplan_text [format "cells and SRAMs %.0f um2 over core less keep-out %.0f um2" \
                      $synth_area $free_area]

# ============================================================================
# Placed layout
# ============================================================================

set block [load_def $def_file]
set die [box_of [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
set die_width  [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set core [core_box $block]
lassign $core core_lx core_ly core_ux core_uy

# ============================================================================
# Outline
# ============================================================================

set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_margin}] aspect \
  [format "%.4f (die %.2f x %.2f um, target %.1f within %.0f%%)" \
     $aspect $die_width $die_height $aspect_target [expr {100 * $aspect_margin}]]

# ============================================================================
# Keep-out
# ============================================================================

set keepout [list $die_lx $die_ly [expr {$die_lx + $keepout_size}] [expr {$die_ly + $keepout_size}]]
set intruders {}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box_of [$inst getBBox]] $keepout] > 0} {
    lappend intruders "cell [plain_name $inst]"
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_of $box] $keepout] > 0} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}

# Supply and signal shapes are gathered once, for the keep-out and the layers.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      lappend shapes [list supply [$net getName] $layers [box_of $sbox]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list signal [$net getName] $layers [box_of $shape]]
    }
  }
}
foreach item $shapes {
  lassign $item kind name layers box
  if {[overlap $box $keepout] > 0} {
    lappend intruders "$kind wire of $name on [lindex $layers 0]"
  }
}

set intruders [lsort -unique $intruders]
report [expr {![llength $intruders]}] keep-out \
  [format "%d objects in the %.0f x %.0f um south-west corner%s" [llength $intruders] \
     $keepout_size $keepout_size [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

# ============================================================================
# Utilization
# ============================================================================

lassign [areas $block $keepout] cell_area macro_area free_area
set placed_usage [expr {100.0 * ($cell_area + $macro_area) / $free_area}]

report [expr {$synth_usage >= $usage_low && $synth_usage <= $usage_high}] utilization \
  [format "%.1f%% synthesized (%s, window %.0f-%.0f%%), %.1f%% after the scan swap and tap cells, %.1f%% after placement" \
     $synth_usage $floorplan_text $usage_low $usage_high $floorplan_usage $placed_usage]

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] lx ly ux uy
      if {$lx <= $die_lx} { lappend sides west }
      if {$ux >= $die_ux} { lappend sides east }
      if {$ly <= $die_ly} { lappend sides south }
      if {$uy >= $die_uy} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  expr {[llength $sides] == 1 ? $sides : "none"}
}

set side_rules {
  {core_clk     west}
  {core_rst_n   west}
  {sample_en    west}
  {sample_ch*   west}
  {scan_mode    west}
  {scan_en      west}
  {scan_in*     west}
  {video_*      east}
  {scan_out*    east}
  {reg_*        north}
}

set misplaced {}
set counted   0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach rule $side_rules {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set side [pin_side $bterm]
  incr counted
  if {$wanted eq ""} {
    lappend misplaced "$name has no planned edge"
  } elseif {$side ne $wanted} {
    lappend misplaced "$name on $side, not $wanted"
  }
}

# The clock enters just north of the PLL keep-out.
set clock_term [$block findBTerm core_clk]
if {$clock_term ne "NULL"} {
  lassign [box_of [[lindex [$clock_term getBPins] 0] getBBox]] - clock_y
  if {$clock_y < $die_ly + $keepout_size} {
    lappend misplaced [format "core_clk at y %.1f um, inside the keep-out's span" $clock_y]
  }
} else {
  lappend misplaced "core_clk missing"
}
report [expr {![llength $misplaced] && $counted > 0}] pins \
  [format "%d signal pins, %d on the wrong edge%s" $counted [llength $misplaced] \
     [expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]]

# ============================================================================
# SRAMs
# ============================================================================

# The side a macro's signal pins face, from their placed shapes.
proc pin_face {inst} {
  lassign [box_of [$inst getBBox]] lx ly ux uy
  set votes [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [[$iterm getMTerm] getMPins]
    if {![llength $pins]} {
      continue
    }
    lassign [box_of [$iterm getBBox]] plx ply pux puy
    set distances [dict create \
      west  [expr {$plx - $lx}] \
      east  [expr {$ux - $pux}] \
      south [expr {$ply - $ly}] \
      north [expr {$uy - $puy}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr votes $nearest
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set middle   [expr {($die_ly + $die_uy) / 2.0}]
set problems {}
set placed   {}
foreach inst $macros {
  set name [plain_name $inst]
  set box  [box_of [$inst getBBox]]
  lassign $box lx ly ux uy
  set face [pin_face $inst]
  lappend placed [format "%s %s %s" [regsub {^u_(ch[01])\..*(est|seg_[abc]).*$} $name {\1.\2}] [$inst getOrient] $face]

  if {![$inst isPlaced]} {
    lappend problems "$name not placed"
  }
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    lappend problems "$name outside the core"
  }
  if {[regexp {^u_ch0\.} $name]} {
    set turned_ok [regexp {^u_ch0\.u_filter\.u_seg_c\.} $name]
    if {$uy > $middle} {
      lappend problems "$name not in the south half"
    }
    if {!($face eq "north" || ($turned_ok && $face eq "west"))} {
      lappend problems "$name pins face $face"
    }
  } elseif {[regexp {^u_ch1\.} $name]} {
    set turned_ok [regexp {^u_ch1\.u_filter\.u_seg_c\.} $name]
    if {$ly < $middle} {
      lappend problems "$name not in the north half"
    }
    if {!($face eq "south" || ($turned_ok && $face eq "west"))} {
      lappend problems "$name pins face $face"
    }
  } else {
    lappend problems "$name belongs to no channel"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first  [lindex $macros $i]
    set second [lindex $macros $j]
    if {[overlap [box_of [$first getBBox]] [box_of [$second getBBox]]] > 0} {
      lappend problems "[plain_name $first] overlaps [plain_name $second]"
    }
  }
}
if {[llength $macros] != $macro_count} {
  lappend problems "[llength $macros] macros, not $macro_count"
}
report [expr {![llength $problems]}] macros \
  [format "%d placed (%s)%s" [llength $macros] [join [lsort $placed] {, }] \
     [expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]]

# ============================================================================
# Scan chains
# ============================================================================

proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Buffers, inverters and delay cells: one input, one output and no clock.
set repeater_masters {}
set flop_masters     {}
set gate_masters     {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set inputs  [signal_terms $master INPUT]
    set outputs [signal_terms $master OUTPUT]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$master findMTerm CLK] eq "NULL"} {
      dict set repeater_masters [$master getName] [list $inputs $outputs]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      dict set gate_masters [$master getName] 1
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      dict set flop_masters [$master getName] 1
    }
  }
}

proc is_repeater {inst} {
  global repeater_masters
  dict exists $repeater_masters [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  global repeater_masters
  set pins [dict get $repeater_masters [[$inst getMaster] getName]]
  [$inst findITerm [lindex $pins 1 0]] getNet
}

proc repeater_input {inst} {
  global repeater_masters
  set pins [dict get $repeater_masters [[$inst getMaster] getName]]
  [$inst findITerm [lindex $pins 0 0]] getNet
}

# The scan inputs and output ports that a net reaches through repeaters.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend queue [repeater_output $inst]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# The port, or the reason for none, that a net is driven from through
# repeaters and clock gates.
set source_cache {}
proc net_source {net} {
  global source_cache gate_masters
  set trail {}
  set result ""
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      set result "open"
      break
    }
    if {[dict exists $source_cache $net]} {
      set result [dict get $source_cache $net]
      break
    }
    lappend trail $net
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list inst [$iterm getInst]]
      }
    }
    if {$driver eq ""} {
      set result "undriven"
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set result $object
      break
    }
    if {[is_repeater $object]} {
      set net [repeater_input $object]
    } elseif {[dict exists $gate_masters [[$object getMaster] getName]]} {
      set net [[$object findITerm CLK] getNet]
    } else {
      set result "[[$object getMaster] getName] [plain_name $object]"
      break
    }
  }
  if {$result eq ""} {
    set result "too deep"
  }
  foreach item $trail {
    dict set source_cache $item $result
  }
  return $result
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $flop_masters [[$inst getMaster] getName]]} {
    dict set flops $inst 0
  }
}

set chain_faults {}
set chain_sizes  {}
set enable_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set wanted_clock [expr {$chain == $register_chain ? "reg_clk" : "core_clk"}]
  set loads [scan_loads [$port getNet]]
  set last  ""
  set size  0
  set ended ""
  while {1} {
    if {[llength $loads] != 1} {
      set ended "forks or stops after [expr {$last eq {} ? {scan_in} : [plain_name $last]}] ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set ended "ends on $object"
      }
      break
    }
    set inst $object
    if {![dict exists $flops $inst]} {
      set ended "reaches [plain_name $inst], which is no flop"
      break
    }
    if {[dict get $flops $inst]} {
      set ended "meets [plain_name $inst] a second time"
      break
    }
    dict incr flops $inst
    incr size
    set clock [net_source [[$inst findITerm CLK] getNet]]
    if {$clock ne $wanted_clock} {
      lappend chain_faults "chain $chain holds [plain_name $inst] on $clock"
    }
    if {[net_source [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr enable_faults
    }
    set last $inst
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {$ended ne ""} {
    lappend chain_faults "chain $chain $ended"
  }
  if {$last ne "" && [regexp {sync[^.]*\.stage1} [plain_name $last]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [plain_name $last]"
  }
  lappend chain_sizes $size
}

set left_out {}
set doubled  {}
set register_flops 0
dict for {inst count} $flops {
  if {$count == 0} {
    lappend left_out [plain_name $inst]
    if {[net_source [[$inst findITerm CLK] getNet]] eq "reg_clk"} {
      incr register_flops
    }
  } elseif {$count > 1} {
    lappend doubled [plain_name $inst]
  }
}
if {[llength $left_out]} {
  lappend chain_faults "[llength $left_out] flops on no chain ($register_flops of them on reg_clk), such as [lindex $left_out 0]"
}
if {$enable_faults} {
  lappend chain_faults "$enable_faults flops whose SCE is not driven from scan_en"
}
set sizes [lsort -integer $chain_sizes]
report [expr {![llength $chain_faults]}] scan \
  [format "%d chains, %d flops of %d on them, lengths %s to %s, chain %d %s flops%s" \
     [llength $chain_sizes] [tcl::mathop::+ 0 {*}$chain_sizes] [dict size $flops] \
     [lindex $sizes 0] [lindex $sizes end] $register_chain [lindex $chain_sizes $register_chain] \
     [expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]]

# ============================================================================
# Routing layers
# ============================================================================

set on_chip_layer 0
foreach item $shapes {
  if {$chip_layer in [lindex $item 2]} {
    incr on_chip_layer
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $chip_layer} {
        incr on_chip_layer
      }
    }
  }
}
report [expr {$on_chip_layer == 0}] layers \
  [format "%d shapes on %s, %d supply and signal shapes checked" $on_chip_layer $chip_layer [llength $shapes]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FLOORPLAN FAIL ($failures checks)"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
