# Scan hops and hold buffers of a stage's database, by hop class: SI on one leaf buffer, SI
# across leaves of one branch, SI across branches, the chain heads, and functional paths.
# HOPS_STAGE names the database under the build folder (default 7_final).
source flow/common.tcl
source flow/scan.tcl
set stage [expr {[info exists ::env(HOPS_STAGE)] ? $::env(HOPS_STAGE) : "7_final"}]
if {![file exists $out/$stage.odb]} {
  puts "SCAN HOPS FAIL: $out/$stage.odb is missing"
  exit 1
}
read_db $out/$stage.odb
print_hold_buffer_classes $stage
puts "SCAN HOPS DONE"
