# CLOCK TRACING
# A flop's clock is traced back through buffers, inverters and clock gates to
# its root: a port, or the first gate with several inputs (a root mux). The
# parity counts inversions from the scan clock port to the flop, and is known
# only where the root reaches that port.

proc is_inverting {inst} {
  regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [$term getName] }
  }
  return ""
}

# Port and parity behind a net, through cells with one input only.
proc port_behind {net} {
  set parity 0
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} { return [list $port $parity] }
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { break }
    set parity [expr {$parity ^ [is_inverting $inst]}]
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Returns {root scan parity}: scan is 1 where the scan clock reaches the root.
proc clock_root {net} {
  if {[info exists ::clock_roots([$net getName])]} {
    return $::clock_roots([$net getName])
  }
  set start [$net getName]
  set parity 0
  set result [list none 0 0]
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      set result [list $port [expr {$port eq $::scan_clock_port}] $parity]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1} {
      set parity [expr {$parity ^ [is_inverting $inst]}]
      set net [[lindex $inputs 0] getNet]
      continue
    }
    set result [list [$inst getName] 0 0]
    foreach iterm $inputs {
      set behind [port_behind [$iterm getNet]]
      if {[lindex $behind 0] eq $::scan_clock_port} {
        set through [expr {$parity ^ [is_inverting $inst] ^ [lindex $behind 1]}]
        set result [list [$inst getName] 1 $through]
        break
      }
    }
    break
  }
  set ::clock_roots($start) $result
  return $result
}

# Rising (0) or falling (1) edge of a scan flop as seen from the scan clock.
proc capture_edge {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set falling [regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]]
  return [expr {$falling ^ [lindex $root 2]}]
}

# Register that drives a net through buffers and inverters, if any.
proc register_behind {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
