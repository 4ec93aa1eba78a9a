# ============================================================================
# pre_cts.tcl : SRAM clock pins held out of the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the flops around them. Their clock pins are taken off the clock here and joined to
# the register tree once it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::memory_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 930 "Clock tree: [llength $::memory_clock_pins] SRAM clock pins held out."
