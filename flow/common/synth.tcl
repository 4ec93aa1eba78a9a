# ============================================================================
# synth.tcl : ORFS synthesis with clock gates and a Vt limit
# ============================================================================

# yosys -import keeps a command that already exists, so the platform script below
# calls these three in place of the passes of the same names.

# Register arrays are mapped to flops word by word before the first synthesis pass,
# so that each flop keeps the RTL's name of its word and bit. The memory passes that
# synthesis runs would rename them: port widening made the packet pool's eight entries
# of 187 bits two words of 748, and opt_mem drops a word's constant bits and numbers
# the rest again. Output registers stay out of the read ports for the same reason.
proc synth {args} {
  if {![info exists ::memories_mapped]} {
    yosys log -header "Register arrays to flops by word"
    yosys opt_mem_priority
    yosys opt_mem_feedback
    yosys memory_share -nowiden
    yosys opt_clean
    yosys memory_collect
    yosys memory_map
    set ::memories_mapped 1
  }
  yosys synth {*}$args
}

# Clock gates replace the enable multiplexers before the flops are mapped. The test
# enable is tied low here and joined to scan_en with the scan flops.
proc dfflibmap {args} {
  set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  yosys log -header "Clock gates by enable ($gate_cell)"
  yosys clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  yosys dfflibmap {*}$args
}

# Mapping leaves out the cells of SYNTH_DONT_USE (the SLVT flavour), which ABC would
# otherwise take for most of the logic. Timing repair may still swap to them.
proc abc {args} {
  foreach pattern $::env(SYNTH_DONT_USE) {
    lappend args -dont_use $pattern
  }
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
