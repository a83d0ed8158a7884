yosys -import

set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# CELLS AND MACROS
read_liberty -lib $liberty
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
read_slang --top tpscan --keep-hierarchy --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top tpscan

# Register arrays become flops here, under their RTL names. Left to synthesis's memory passes, they were reshaped
# first (constant lanes dropped, words joined, an address register moved to a ROM's data side), and the flops were
# named after the reshaped words, so that sign-off's RTL match paired different bits (run record "Extraction and
# repair at global route", section "RTL match").
yosys proc
memory_collect
memory_map

# REGISTER MAP, RTL REGISTERS
# The register map's first run stops here once it has written the RTL's registers. Written in the same run as the
# mapped netlist, they changed the netlist that followed.
if {[info exists ::env(REGISTER_MAP_RTL)]} {
  write_json $::env(REGISTER_MAP_RTL)
  exit
}

# Macros and clock gates stay as instantiated, even while a unit that reads them is missing.
setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_slgcp_1

# GENERIC SYNTHESIS PER UNIT
# Booth encoding takes about a tenth of the cells out of the multiplier-heavy units. The fine step of the stock
# script is written out so that the generic ABC pass can leave out the power unit: that pass turns the
# Brent-Kung carry logic of every adder into a ripple, and the power unit's 32-bit sum of squares, a ripple of
# about 45 gates, missed the period by 0.55 ns after placement. Elsewhere the ripple is kept, since the whole design
# without the pass grew from 100,272 to 113,545 cells.
synth -top tpscan -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
abc tps_power* %n
opt -fast
synth -top tpscan -run check:
splitnets
yosys rename -wire t:*DFF*

# MAPPING PER UNIT
# Flops map to sg13g2_dfrbp_1 only, so that the scan replacement is one master for one. Clock gates and latches
# come from the RTL wrappers and are never inferred. Delay cells are left to hold repair.
set dont_use {}
foreach cell {sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
              sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1
              sg13g2_dlhrq_1 sg13g2_dllq_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.010"
close $constraints

# The area script gives faster logic on this kit than the delay script.
setundef -zero
abc -liberty $liberty {*}$dont_use -constr $build/abc.constr -D 8695 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# REGISTER MAP
# With REGISTER_MAP set (a folder) the mapped netlist is written here, with every register's name still on its net,
# for scripts/retimed_registers.py, which tells what took the place of a register that has no flop of its own.
# Writing it leaves the netlist as the flow's.
if {[info exists ::env(REGISTER_MAP)]} {
  write_json $::env(REGISTER_MAP)/mapped.json
}
opt_clean -purge

# CELL COUNT PER UNIT
tee -o $build/synth_units.txt stat -liberty $liberty -top tpscan

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
