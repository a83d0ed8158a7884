# Scan data wire of a database: the straight (Manhattan) distance from each scan flop's SCD pin to the output pin
# that drives it, summed over all scan flops. Run: DATABASE=build/tpscan_b/place.odb openroad -exit -no_init
# scripts/scan_length.tcl. It fails if the database has no scan flop or a scan flop whose SCD has no driver.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set hops 0
set longest 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set scan_data [$inst findITerm SCD]
  set net [$scan_data getNet]
  if {$net eq "NULL"} {
    error "scan_length: [$inst getName] has no scan data net"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    # A chain's first flop is driven by its scan_in port.
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      error "scan_length: the scan data of [$inst getName] has no driver"
    }
    lassign [[lindex $bterms 0] getFirstPinLocation] found x2 y2
  } else {
    lassign [$driver getAvgXY] found x2 y2
  }
  lassign [$scan_data getAvgXY] found x1 y1
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set longest [expr {max($longest, $distance)}]
  incr hops
}
if {!$hops} {
  error "scan_length: no scan flop in $::env(DATABASE)"
}
puts [format "scan_length: %d scan flops, %.3f m of scan data wire, mean %.1f um, longest %.0f um" \
  $hops [expr {$total / 1e6}] [expr {$total / $hops}] $longest]
