# Unit test of flow/macro_diodes.tcl on a synthetic database: one SRAM, a driven input, a shared input net and a
# driven load. openroad -exit -no_init tests/antenna/diodes.tcl; prints a line for each case and exits 1 on a miss.
source flow/macro_diodes.tcl
set macro_halo 4.0
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip diode_test]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc case {name ok detail} {
  global failed
  puts [format "diodes %-28s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc cell {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc wire {name args} {
  global block
  set net [odb::dbNet_create $block $name]
  foreach {inst pin} $args {
    [$inst findITerm $pin] connect $net
  }
  return $net
}

set sram [cell sram RM_IHPSG13_1P_64x64_c2_bm_bist 200 200]
set driver [cell driver sg13g2_buf_1 150 100]
set load [cell load sg13g2_buf_1 600 120]
set far_load [cell far_load sg13g2_buf_1 900 60]
wire address $driver X $sram {A_ADDR[0]}
wire data_out $sram {A_DOUT[0]} $load A $far_load A
# Two pins a few um apart share one diode; a third pin of the same net far along the edge needs its own.
set tie [cell tie sg13g2_tielo 300 150]
wire shared $tie L_LO $sram {A_BIST_ADDR[0]} $sram {A_BIST_ADDR[1]} $sram {A_DIN[63]}
set pins [expr {[llength [macro_diode_pins $block]]}]
case "pins found" [expr {$pins == 6}] "$pins pins (3 inputs of one net, 1 driven input, 2 loads)"
set before [llength [macro_diode_misses $block]]
case "misses without diodes" [expr {$before == 6}] "$before misses"

set new [place_macro_diodes $block test]
case "diodes added" [expr {[llength $new] == 5}] "[llength $new] added (one shared by two pins)"
case "misses after" [expr {[llength [macro_diode_misses $block]] == 0}] "[llength [macro_diode_misses $block]] misses"
set below 1
foreach diode $new {
  set net [[[$diode findITerm A] getNet] getName]
  if {$net in {address shared} && [[$diode getBBox] yMax] > [um [expr {200 - $macro_halo}]]} {
    set below 0
  }
}
case "input diodes outside the halo" $below "diodes of SRAM inputs below y = [expr {200 - $macro_halo}] um"
set again [place_macro_diodes $block test]
case "second call adds none" [expr {[llength $again] == 0}] "[llength $again] added"

# A diode moved out of reach no longer counts; the next call puts one back.
set moved [lindex $new 0]
$moved setLocation [expr {[[$moved getBBox] xMin] + [um 45]}] [[$moved getBBox] yMin]
set misses [macro_diode_misses $block]
case "diode out of reach" [expr {[llength $misses] == 1}] "[llength $misses] miss: [lrange [lindex $misses 0] 1 end]"
set back [place_macro_diodes $block test]
case "diode put back" [expr {[llength $back] == 1 && [llength [macro_diode_misses $block]] == 0}] "[llength $back] added"

# A diode of another net beside a pin does not count.
set other [cell other_diode sg13g2_antennanp 600 120]
wire unrelated $other A
set fresh [cell fresh_load sg13g2_buf_1 700 120]
[$fresh findITerm A] connect [$block findNet data_out]
set misses [macro_diode_misses $block]
case "other net's diode" [expr {[llength $misses] == 1}] "[llength $misses] miss"

if {$failed > 0} {
  puts "diodes: FAIL, $failed cases"
  exit 1
}
puts "diodes: PASS"
