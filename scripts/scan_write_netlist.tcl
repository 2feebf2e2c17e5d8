# ============================================================================
# scan_write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

foreach name {CHECK_DB CHECK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan-sim: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DB)]} {
  puts "scan-sim: cannot read $::env(CHECK_DB)"
  exit 1
}

read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "scan-sim: $::env(CHECK_NETLIST) written from $::env(CHECK_DB)"
