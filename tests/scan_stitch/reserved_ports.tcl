source $::env(FLOW_DIR)/load.tcl
source $::env(CASE)

if {[catch {source $::env(FLOW_DIR)/scan_stitch.tcl} message]} {
  puts "stitch refused: $message"
  exit 1
}
puts "stitch accepted the reserved ports"
