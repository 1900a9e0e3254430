# deliberate test bug: the clk_fab tree buffer that drives the most tree cells swapped for BUFx2 RVT
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]

# The tree is traced from the clk_fab port through every cell but a register or a macro.
set queue [list [[$block findBTerm clk_fab] getNet]]
set seen {}
set widest ""
set widest_loads 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]}]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $clock_pin || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      # Loads that are tree cells, not register clock pins
      set loads 0
      foreach load [[$output getNet] getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[[$load getMTerm] getIoType] eq "INPUT" && ![$load_master isBlock]
            && !([[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$load_master getName]])} {
          incr loads
        }
      }
      if {[string match BUF* $master] && $loads > $widest_loads} {
        set widest $inst
        set widest_loads $loads
      }
      lappend queue [$output getNet]
    }
  }
}
if {$widest eq ""} {
  error "no buffer in the clk_fab tree"
}
set old [[$widest getMaster] getName]
if {![$widest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]} {
  error "cannot swap [$widest getName]"
}
puts "[$widest getName] ($widest_loads loads): $old swapped for BUFx2_ASAP7_75t_R"

write_db build/cashew_pol/7_eco.odb
