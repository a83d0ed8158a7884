# Extract a routed database into SPEF files as sign-off reads them (flow/parasitics.tcl). The session saves
# nothing, since extraction drops the router's patches from the database it works on.
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/parasitics.tcl
set_thread_count 8
read_db $::env(DATABASE)
write_routed_spef $::env(SPEF_DIR)
puts "extract: $::env(DATABASE) into $::env(SPEF_DIR)"
