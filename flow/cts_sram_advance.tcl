# ============================================================================
# cts_sram_advance.tcl : SRAM clock pins planned ahead of the registers
# ============================================================================

# The SRAM clock pins get a negative latency, which the tree builder turns
# into skew: they are reached SRAM_CLOCK_ADVANCE ahead of the registers. This
# gives the read path that time and the write inputs that much hold margin.
set block [ord::get_db_block]
set pins  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {A_CLK B_CLK}} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[$mterm getName]]
    }
  }
}
if {![llength $pins]} {
  utl::error FLW 971 "clock tree: no SRAM clock pin found"
}
set_clock_latency [expr {-$::env(SRAM_CLOCK_ADVANCE)}] $pins
utl::info FLW 972 "clock tree: [llength $pins] SRAM clock pins planned $::env(SRAM_CLOCK_ADVANCE) ns early"
