# Shared steps of the own checks

# take a required setting from the environment
proc own_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "own: $name is not set"
  }
  return $::env($name)
}

# open a database and give up early on a missing file
proc own_read_db {path} {
  if {![file readable $path]} { error "own: cannot read $path" }
  puts "own: reading $path"
  read_db $path
}

# read one corner's libraries for the thresholds that the design uses
# Only one corner is read per session, because OpenSTA mixes the corners of a session.
proc own_read_corner {corner} {
  set thresholds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> suffix]} {
      dict set thresholds [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
  }
  set lib_dir [own_setting PLATFORM_DIR]/lib/NLDM
  set files {}
  foreach vt [dict keys $thresholds] {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }

  # The memories have a single typical view, which serves every corner.
  lappend files $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x256.lib
  foreach file $files {
    if {![file readable $file]} { error "own: no library $file" }
    read_liberty $file
  }
  puts "own: corner $corner, thresholds [lsort [dict keys $thresholds]]"
}

# read the wire values, extracted on a routed database and estimated on a placed one
proc own_parasitics {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  source [own_setting PLATFORM_DIR]/setRC.tcl
  if {$routed} {
    puts "own: extracting the routed wires"
    extract_parasitics -for_timing -ext_model_file [own_setting PLATFORM_DIR]/rcx_patterns.rules
    return extracted
  }
  puts "own: no routed wires, estimating them from the placement"
  estimate_parasitics -placement
  return estimated
}
