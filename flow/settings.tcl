# Cashew-POL flow settings, by stage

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

# Synthesis
# ABC maps to LVT and RVT only. Given SLVT it took it for 31% of the cells, against the limit of
# 25%, so SLVT is left to timing repair.
set synth_clock_period_ps 1000
set synth_vt_flavours {LVT RVT}
set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_lo_cell TIELOx1_ASAP7_75t_$primary_tag

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set start_utilization 0.52
set aspect_ratio 6.0
set die_x_grid 0.32
set core_margin_x 1.080
set core_margin_y 0.540
set macro_gap_x 2.160
set macro_halo 1.080
set macro_pin_blockage 2.160
set macro_pin_clearance 0.500
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25
set pin_layer M4
set pin_pitch_tracks 6
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_every 5
set reserved_half_width 0.016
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

# Power grid
# M7 carries minimum-width connectors on free tracks only: VDD on track 2 and VSS on track 3
# of every group of five, which keeps both clear of the reserved tracks 0 and 5.
set supply_net VDD
set ground_net VSS
set m7_connector_width 0.032
set m7_connector_pitch 10.24
set m7_supply_track 2
set m7_ground_track 3
set m8_strap_width 1.600
set m8_strap_pitch 10.80
set m9_strap_width 1.600
set m9_strap_pitch 25.60

# Placement
set sdc_file constraints/cashew_pol.func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set place_density 0.65
set setup_margin_ps 0
set thread_count 8

# Platform RC for the placement estimate, M8 and M9 from the extraction rules
proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
