# One level's constraints for one mode, written out with every port budget's reference pin resolved on the final
# layout, so that they read without the helper that the project's constraints source

if {[catch {source flow/check/level_design.tcl} message]} {
  puts "FAIL design could not be loaded: $message"
  exit 1
}
write_sdc -no_timestamp [setting RESOLVED_SDC ""]
