# Timing of rbs_top under the written constraints

set corners {slow fast typical}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/timing.tcl
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set modes $::env(MODES)

# Read the final design with each mode's written constraints alone
read_db $final_dir/rbs_top.odb
set_wire_values
foreach mode $modes {
  set sdc_file $views_dir/rbs_top_$mode.sdc
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s} $text]} {
    error "check_mode_sdc: $sdc_file sources another file"
  }
  define_mode_scenes $mode
  read_sdc -mode $mode $sdc_file
  puts "check_mode_sdc: read $sdc_file"
}
read_scene_spefs $final_dir rbs_top

# Compare every scene's slack with the final stage's report, which timed the design under the source constraints
set reference [dict create]
set handle [open $final_dir/final_timing.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^scene=(\S+) (.*)$} $line -> scene values]} {
    foreach pair $values {
      lassign [split $pair =] name value
      dict set reference $scene $name $value
    }
  }
}
close $handle
set failed 0
set compared 0
foreach scene_object [sta::scenes] {
  set scene [$scene_object name]
  if {![dict exists $reference $scene]} {
    error "check_mode_sdc: the final stage's report has no scene $scene"
  }
  set found [dict create \
    setup_wns [format %.3f [expr {[sta::worst_slack_scene $scene_object max] * 1e9}]] \
    setup_tns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e9}]] \
    hold_wns [format %.3f [expr {[sta::worst_slack_scene $scene_object min] * 1e9}]] \
    hold_tns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene_object min] * 1e9}]]]
  dict for {name value} $found {
    set expected [dict get $reference $scene $name]
    incr compared
    if {abs($value - $expected) > 0.0015} {
      puts "check_mode_sdc: $scene $name $value ns, the final stage gave $expected ns: FAIL"
      incr failed
    }
  }
  puts "check_mode_sdc: $scene setup [dict get $found setup_wns] ns, hold [dict get $found hold_wns] ns"
}
puts "check_mode_sdc: [expr {$compared - $failed}] of $compared figures as the final stage gave them"
if {$failed > 0 || $compared == 0} {
  error "check_mode_sdc: the written constraints time the design differently"
}
