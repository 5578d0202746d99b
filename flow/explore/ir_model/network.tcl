# Exploration only, not a check: writes the resistive network of one supply net of the top's
# power grid database as SPICE, and the macro outlines beside it, for solve.py.
# Env: DB (3_pdn.odb of gpm_top), NET (VDD or VSS), PARTLIB (a timing view of gpm_part),
# PART_W and RF_W (watts per partition and per register file), OUT (SPICE file), BOXES (JSON)
read_db $::env(DB)
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend boxes "\[\"[$master getName]\", \"[$inst getName]\", [$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
  }
}
set file [open $::env(BOXES) w]
puts $file "\[[join $boxes ,]\]"
close $file

# The loads are placed by solve.py, so only the partitions stay as instances.
catch {read_liberty $::env(PARTLIB)}
foreach lib [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64*.lib] {
  read_liberty $lib
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    odb::dbInst_destroy $inst
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gpm_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PART_W)
  }
}
set_pdnsim_net_voltage -net $::env(NET) -voltage 0.7
# write_pg_spice writes the whole network and then stops on "map::at" in this build of
# OpenROAD, so that error passes when the file is there.
file delete -force $::env(OUT)
if {[catch {write_pg_spice -net $::env(NET) -source_type FULL $::env(OUT)} message]} {
  if {![file exists $::env(OUT)] || $message ne "map::at"} {
    puts "FAIL network: $message"
    exit 1
  }
}
