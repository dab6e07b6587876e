# Scan chain trace on the database, for the targets script and the scan shift simulation

# Liberty role of a master: buffer, inverter, latch, scan (a flop with SI and SE) or other
proc scan_role {master} {
  set name [$master getName]
  if {[info exists ::scan_roles($name)]} { return $::scan_roles($name) }
  set role other
  set cell [get_lib_cells -quiet */$name]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    set role scan
  } elseif {[llength $cell]} {
    set cell [lindex $cell 0]
    if {[get_property $cell is_buffer]} {
      set role buffer
    } elseif {[get_property $cell is_inverter]} {
      set role inverter
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && [regexp {^D[HL]L} $name]} {
      set role latch
    }
  }
  set ::scan_roles($name) $role
  return $role
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# What a chain net reaches through buffers and inverters: {kind object inverted} for every scan input,
# lockup latch, scan output port and plain flop D pin
proc chain_targets {net inverted depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [scan_role [$inst getMaster]] {
      scan { if {$pin eq "SI"} { lappend found [list scan $inst $inverted] } }
      latch { if {$pin eq "D"} { lappend found [list latch $inst $inverted] } }
      buffer - inverter {
        set output [output_iterm $inst]
        if {$output eq "NULL" || $depth >= 40} continue
        set flip [expr {[scan_role [$inst getMaster]] eq "inverter"}]
        lappend found {*}[chain_targets [$output getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Trace every chain from scan_in[i]. Returns a dict: chains (a list of dicts with index, length,
# lockups, inverted, end and error), scan_flops, unchained (names), se_faults (names).
proc trace_scan_chains {block chain_count} {
  set chains {}
  array set chained {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [dict create index $index length 0 lockups 0 inverted 0 end "" error ""]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} {
      dict set chain error "scan_in\[$index\] is missing or open"
      lappend chains $chain
      continue
    }
    set inverted 0
    while 1 {
      set found [chain_targets $net $inverted 0]
      set ports [lsearch -all -inline -index 0 $found port]
      set inputs [lsearch -all -inline -index 0 $found scan]
      set latches [lsearch -all -inline -index 0 $found latch]
      if {[llength $ports]} {
        lassign [lindex $ports 0] kind port inverted
        dict set chain end [$port getName]
        if {[llength $inputs]} { dict set chain error "[$port getName] also feeds [llength $inputs] scan inputs" }
        break
      }
      if {[llength $inputs] > 1} {
        dict set chain error "net [$net getName] feeds [llength $inputs] scan inputs"
        break
      }
      if {[llength $inputs] == 1} {
        lassign [lindex $inputs 0] kind inst inverted
        if {[info exists chained($inst)]} {
          dict set chain error "[$inst getName] is reached twice"
          break
        }
        set chained($inst) 1
        dict incr chain length
        set output [output_iterm $inst]
        if {$output eq "NULL"} {
          dict set chain error "[$inst getName] has no connected output"
          break
        }
        if {[[$output getMTerm] getName] eq "QN"} { set inverted [expr {!$inverted}] }
        set net [$output getNet]
        continue
      }
      if {[llength $latches] == 1} {
        lassign [lindex $latches 0] kind inst inverted
        if {[info exists chained($inst)]} {
          dict set chain error "[$inst getName] is reached twice"
          break
        }
        set chained($inst) 1
        dict incr chain lockups
        set output [output_iterm $inst]
        if {$output eq "NULL"} {
          dict set chain error "lockup latch [$inst getName] has no connected output"
          break
        }
        set net [$output getNet]
        continue
      }
      dict set chain error "stops at net [$net getName] after [dict get $chain length] flops"
      break
    }
    dict set chain inverted $inverted
    lappend chains $chain
  }

  # Scan enable tree: scan_en through buffers and inverters, with its polarity
  array set enable_net {}
  set pending {}
  set port [$block findBTerm scan_en]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend pending [list [$port getNet] 0] }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[info exists enable_net($net)]} continue
    set enable_net($net) $inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set role [scan_role [$inst getMaster]]
      if {$role ni {buffer inverter}} continue
      set output [output_iterm $inst]
      if {$output ne "NULL"} { lappend pending [list [$output getNet] [expr {$inverted ^ ($role eq "inverter")}]] }
    }
  }

  set scan_flops 0
  set unchained {}
  set se_faults {}
  foreach inst [$block getInsts] {
    if {[scan_role [$inst getMaster]] ne "scan"} continue
    incr scan_flops
    if {![info exists chained($inst)]} { lappend unchained [$inst getName] }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![info exists enable_net($net)] || $enable_net($net)} { lappend se_faults [$inst getName] }
  }
  return [dict create chains $chains scan_flops $scan_flops unchained $unchained se_faults $se_faults]
}
