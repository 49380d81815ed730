# Slack of the paths through the cells of metal revision 1

# Load one corner alone with its own parasitics, in the mode that the
# environment names, as sign-off times them
set path_corner $::env(PATH_CORNER)
set path_mode $::env(PATH_MODE)
set stage_corners [dict get {SS slow FF fast} $path_corner]
set stage_parasitics $::env(PATH_PARASITICS)/$path_corner.spef
set stage_sdc [file dirname [info script]]/../constraints/$path_mode.sdc
set free_scan_en 0
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load_stage.tcl
set_propagated_clock [all_clocks]

# Read the output pin of each cell that the change list uses
set channel [open $::env(PATH_CHANGES)]
set pins {}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match function,* $line]} continue
  set fields [split $line ,]
  set kind [lindex $fields end-3]
  set instance [lindex $fields end-2]
  set pin [lindex $fields end-1]
  if {$kind ne "logic" && $pin in {Y QN H}} {
    dict set pins "$instance/$pin" [join [lrange $fields 0 end-4] ,]
  }
}
close $channel

# Print the worst setup and hold slack through each pin
set delay [expr {$path_corner eq "SS" ? "max" : "min"}]
dict for {pin function} $pins {
  set slack [get_property [get_pins $pin] slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack untimed
  } else {
    set slack [format %.1f $slack]
  }
  puts "path $path_mode $path_corner $delay $pin $slack \"$function\""
}
