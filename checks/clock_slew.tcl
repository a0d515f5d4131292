# Clock-path slew of one level, mode and corner against its SDC's limit
source [file join [file dirname [info script]] flat_load.tcl]

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set limit [clock_path_slew_limit [sdc_of $design $mode]]
if {$limit eq ""} {
  refuse "[sdc_of $design $mode] sets no clock-path slew limit"
}
load_flat $mode $corner
lassign [worst_clock_slew] worst pin count
if {!$count} {
  refuse "no pin of the clock network found"
}
puts [format "CLOCK SLEW %s %s %s %.1f %.1f %d %s" $design $mode $corner $limit $worst $count $pin]
