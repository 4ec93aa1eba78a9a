# ============================================================================
# synth.tcl : ORFS synthesis with clock gates and a Vt limit
# ============================================================================

# yosys -import keeps a command that already exists, so the platform script below
# calls these in place of the passes of the same names.

# Register arrays are mapped to flops word by word before the first synthesis pass,
# so that each flop keeps the RTL's name of its word and bit. The memory passes that
# synthesis runs would rename them: port widening made the packet pool's eight entries
# of 187 bits two words of 748, and opt_mem drops a word's constant bits and numbers
# the rest again. Output registers stay out of the read ports for the same reason.
proc map_register_arrays {} {
  yosys log -header "Register arrays to flops by word"
  yosys opt_mem_priority
  yosys opt_mem_feedback
  yosys memory_share -nowiden
  yosys opt_clean
  yosys memory_collect
  yosys memory_map
}

# Yosys's synth script, step by step, with every optimisation run with -keepdc and
# without state machine recoding, so that each RTL register keeps a flop with its
# encoding. Plain opt merges registers of equal next state (u_slot_control.current_slot
# into turn_slot, u_track_sender.sending_relay into last_relay, sign copies in the
# multipliers' addend), and sign-off's rtl check then left those registers and every
# register that reads them unpaired (2,614 of 9,908 in the tile). -keepdc keeps flops
# whose initial value is undefined apart, which is every flop here.
proc synth {args} {
  if {![info exists ::memories_mapped]} {
    map_register_arrays
    set ::memories_mapped 1
  }

  set top ""
  set flatten 0
  set abc 1
  set extra_map ""
  set hier ""
  set run_from begin
  set run_to end
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -- $arg {
      -top       { set top [lindex $args [incr i]] }
      -flatten   { set flatten 1 }
      -noabc     { set abc 0 }
      -nofsm     {}
      -extra-map { set extra_map [lindex $args [incr i]] }
      -hieropt   { set hier -hier }
      -run {
        lassign [split [lindex $args [incr i]] :] run_from run_to
        if {$run_from eq ""} { set run_from begin }
        if {$run_to eq ""} { set run_to end }
      }
      default { error "synth.tcl: synth option $arg is not handled" }
    }
  }

  set labels {begin coarse fine check end}
  set first [lsearch -exact $labels $run_from]
  set last [lsearch -exact $labels $run_to]
  if {$first < 0 || $last < 0} {
    error "synth.tcl: synth -run $run_from:$run_to is not handled"
  }
  set steps [lrange $labels $first [expr {$last - 1}]]

  if {"begin" in $steps} {
    if {$top ne ""} {
      yosys hierarchy -check -top $top
    } else {
      yosys hierarchy -check
    }
  }

  if {"coarse" in $steps} {
    yosys proc
    yosys check
    if {$flatten} {
      yosys flatten
    }
    yosys opt_expr -keepdc
    yosys opt_clean
    yosys check
    yosys opt -nodffe -nosdff -keepdc
    yosys opt -keepdc {*}$hier
    yosys wreduce -keepdc
    yosys peepopt
    yosys opt_clean
    yosys alumacc
    yosys share
    yosys opt -keepdc {*}$hier
    yosys memory -nomap
    yosys opt_clean
  }

  if {"fine" in $steps} {
    yosys opt -fast -full -keepdc {*}$hier
    yosys memory_map
    yosys opt -full -keepdc
    if {$extra_map ne ""} {
      yosys techmap -map +/techmap.v -map $extra_map
    } else {
      yosys techmap
    }
    yosys opt -fast -keepdc {*}$hier
    if {$abc} {
      yosys abc
      yosys opt -fast -keepdc
    }
  }

  if {"check" in $steps} {
    yosys hierarchy -check
    yosys stat
    yosys check
  }
}

# The platform script's own optimisations keep equal registers apart too.
proc opt {args} {
  yosys opt -keepdc {*}$args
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
