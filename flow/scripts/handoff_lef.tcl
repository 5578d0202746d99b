# Hand-off LEF read-back

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)

# Read the abstract on the technology LEF
if {[catch {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(HANDOFF)/$level.lef
} message]} {
  puts "handoff: error lef: $message"
  exit 1
}

# List the macro and its pins
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  puts "handoff: error lef: no macro $level"
  exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "handoff: lef macro $level class [$master getType] size [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]"
foreach mterm [$master getMTerms] {
  puts "handoff: lef pin [$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]]"
}
puts "handoff: lef done"
