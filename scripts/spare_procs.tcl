# Procedures of the spare-cell stage, shared with its check

# Clock ports that a clock net is reached from, through buffers, gates and muxes. A leaf of the
# clk_fab tree reaches clk_fab and, through the test mux, clk_pix as well.
proc clock_roots {net} {
  set roots {}
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      lappend roots [$bterm getName]
    }
    return [lsort -unique $roots]
  }
  foreach iterm [[$driver getInst] getITerms] {
    set input [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      lappend roots {*}[clock_roots $input]
    }
  }
  if {![llength $roots]} {
    error "spare: clock net [$net getName] reaches no clock port"
  }
  return [lsort -unique $roots]
}
