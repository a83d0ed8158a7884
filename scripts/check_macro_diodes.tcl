# Antenna diodes at the SRAMs on a saved database (flow/macro_diodes.tcl): every SRAM input pin, and every
# standard-cell input that an SRAM output drives, has an sg13g2_antennanp of its net within reach.
#   DATABASE=build/tpscan_a/final.odb REPORT=FILE openroad -exit -no_init scripts/check_macro_diodes.tcl
# Prints the counts and up to 50 pins without a diode, and exits 1 where any pin has none, or where the database has
# no SRAM pin at all.
source flow/macro_diodes.tcl
foreach name {DATABASE REPORT} {
  if {![info exists ::env($name)]} {
    puts "macro diodes: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(DATABASE)]} {
  puts "macro diodes: FAIL, no database at $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set misses [report_macro_diodes $block $::env(REPORT) [file rootname [file tail $::env(DATABASE)]]]
set report [open $::env(REPORT)]
set text [read $report]
close $report
puts -nonewline $text
if {![regexp {sram_inputs (\d+) sram_loads (\d+)} $text -> inputs loads] || $inputs == 0} {
  puts "macro diodes: FAIL, no SRAM input pin found"
  exit 1
}
if {$misses > 0} {
  puts "macro diodes: FAIL, $misses of [expr {$inputs + $loads}] pins without a diode within $macro_diode_reach um"
  exit 1
}
puts "macro diodes: PASS, [expr {$inputs + $loads}] pins with a diode within $macro_diode_reach um"
