# The register that each clock's port budgets count from, as the port reference script wrote it into the port delays
# of one or more modes. The registers of the slow corner's session bound the maximum delays; those of the fast
# corner's session, where given, bound the minimum ones, under the key CLOCK:min.
proc read_port_references {paths {min_paths {}}} {
  set ::port_reference {}
  foreach {files suffix} [list $paths "" $min_paths ":min"] {
    if {![llength $files]} {
      continue
    }
    set found {}
    foreach path $files {
      set stream [open $path]
      foreach line [split [read $stream] "\n"] {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
          dict set found $clock $pin
        }
      }
      close $stream
    }
    foreach clock {core_clk scan_clk} {
      if {![dict exists $found $clock]} {
        error "no reference register for $clock in $files"
      }
      dict set ::port_reference $clock$suffix [dict get $found $clock]
      puts "port reference of $clock$suffix: [dict get $found $clock]"
    }
  }
}
