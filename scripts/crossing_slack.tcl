# Slack of the det_clk and fab_clk crossings

# read the sign-off's database, wires and constraints of one corner
# SIGNOFF_DIR is a sign-off's output folder and CORNER one of its corners.
set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set here $signoff/timing/func/$corner
set script [open $here/sta.tcl]
set libs {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::libs (.*)$} $line -> list]} { set libs [eval [list concat] $list] }
}
close $script
if {$libs eq {}} { error "crossing: no libraries in $here/sta.tcl" }
foreach lib $libs { read_liberty $lib }
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/$corner.spef] 1]
read_spef $signoff/parasitics/$corner.spef
sta::set_path_divider /
set ::clock_tree_built 1

# read the constraints that the sign-off applied, which it writes in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $here/effective.sdc

# report the worst path of each direction and check
foreach {from to} {det_clk fab_clk fab_clk det_clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { error "crossing: no $check path from $from to $to at $corner" }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    puts [format "crossing: %s %s to %s %s slack %.1f ps, %s to %s" $corner $from $to $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
