# Final database listing for the view check

foreach name {CHECK_DB LISTING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "view_sources: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts stderr "view_sources: no database at $::env(CHECK_DB)"
  exit 1
}

set_thread_count 8
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

set fh [open $::env(LISTING) w]
puts $fh [join [list design [$block getName]] \t]
puts $fh [join [list dbu [$block getDbUnitsPerMicron]] \t]
puts $fh [join [list grid [$tech getManufacturingGrid]] \t]
puts $fh [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]

# Block terminals with every box of every pin
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $fh [join [list term $name [$bterm getSigType] [$bterm getIoType]] \t]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $fh [join [list box $name [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}

# Instances with their masters
foreach inst [$block getInsts] {
  puts $fh [join [list inst [$inst getName] [[$inst getMaster] getName]] \t]
}
close $fh
puts "view_sources: listed [llength [$block getBTerms]] terminals and [llength [$block getInsts]] instances"
