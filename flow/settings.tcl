# Cashew-POL flow settings shared by every stage

set design cashew_pol
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/cashew_pol
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# Platform views
# The first Vt flavour gives the flops, ties, taps and clock buffers.
set vt_flavours {LVT SLVT RVT}
set vt_tags {LVT L SLVT SL RVT R}
set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set macro_name fakeram_256x128
set macro_lefs [list $platform_dir/lef/$macro_name.lef]

# Liberty by corner; the macro has only a typical view, read at every corner
set lib_dir $platform_dir/lib/NLDM
set macro_libs [list $lib_dir/$macro_name.lib]
foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
set seq_lib_primary $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib
set corner_temperature {SS 100 TT 25 FF 0}

# Cells kept out of mapping and repair
# Flops other than DFFHQN have no scan twin, and latches, clock gates and scan flops come
# only from the wrappers and scan.tcl.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DFFL* SDFL* DHL* DLL* ICG*}
set dont_use_synth [concat $dont_use_common SDF*]
set dont_use_repair $dont_use_common

# Supplies, threads and constraints
set supply_net VDD
set ground_net VSS
set thread_count 8
set sdc_file constraints/cashew_pol.func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# Placement padding
set padding_pin_count 5
set padding_sites 1

# Scan flops, full adders and every cell with five or more signal pins get one site each side.
# Padding lives in the placer, not in the database, so each stage that legalizes sets it again.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set name [$master getName]
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {[string match SDF* $name] || [string match FA* $name] \
          || $signal_pins >= $::padding_pin_count} {
        lappend masters $name
      }
    }
  }
  return $masters
}
proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  return [llength $masters]
}

# Platform RC for the placement estimate, M8 and M9 from the extraction rules
proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Stage settings
# Each stage's make stamp covers only the files that it reads, so an edit reruns only the stages
# from that one on.
foreach stage {synth scan floorplan pdn place stitch cts route} {
  source flow/settings/$stage.tcl
}
