# The register that each clock's port budgets count from, as the port reference script wrote it into the port delays
# of one or more modes.
proc read_port_references {paths} {
  set ::port_reference {}
  foreach path $paths {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set ::port_reference $clock $pin
      }
    }
    close $stream
  }
  foreach clock {core_clk scan_clk} {
    if {![dict exists $::port_reference $clock]} {
      error "no reference register for $clock in $paths"
    }
    puts "port reference of $clock: [dict get $::port_reference $clock]"
  }
}
