# Power grid stage

set design_input 2_floorplan.odb
source [file dirname [info script]]/common.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the partition grid
# Its M6 straps are the supply pins.
if {$level eq "gpm_part"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Join the macro straps
  define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -halo [lrepeat 4 $grid_macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}
}

# Build the top grid
if {$level eq "gpm_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset 2.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset 2.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Space the V6 and V8 cuts to the deck's rules, which pdngen's default arrays break.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # Strap the store densely down to its pins
  define_pdn_grid -name store -macro -cells $regfile_master -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid store -layer M5 -width $store_m5_width -spacing $store_m5_spacing \
    -pitch $store_m5_pitch -offset $store_m5_offset
  add_pdn_stripe -grid store -layer M7 -width $store_m7_width -spacing $store_m7_spacing \
    -pitch $store_m7_pitch -offset $store_m7_offset
  add_pdn_connect -grid store -layers {M4 M5}
  add_pdn_connect -grid store -layers {M5 M6}
  add_pdn_connect -grid store -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid store -layers {M7 M8}

  # Join the partition straps
  define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

pdngen

# Fail on open supply pins
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL $level grid: $open_pins supply pins on no net"
  exit 1
}

# Check grid connectivity
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt} message]} {
    puts "FAIL $level grid: $net $message"
    exit 1
  }
}
puts "check $level grid: every supply pin is connected"

write_db $build_dir/3_pdn.odb

# Write the bump feed points
if {$level eq "gpm_top"} {
  exec [ord::get_exe_path] -python -exit $flow_dir/scripts/bumps.py \
    $level $build_dir/3_pdn.odb $build_dir/power_sources.toml >@ stdout 2>@ stderr
}
