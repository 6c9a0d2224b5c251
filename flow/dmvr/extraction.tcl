# dmvr extraction settings

# Read the kit's resistance of each cut layer, in ohms, from its RC
# settings. The global route's estimate doubles these (parasitics.tcl), and
# set_layer_rc stores that in the database's technology, so an extraction
# that trusted the database gave every via twice the kit's resistance (run
# r14: the worst path 40 ps slower than on sign-off's extraction).
proc kit_cut_resistances {} {
  set rc_file $::platform/setRC.tcl
  set fh [open $rc_file]
  set text [read $fh]
  close $fh
  set cuts [dict create]
  foreach {line via kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    dict set cuts $via [format %.6g [expr {$kohm * 1000.0}]]
  }
  if {[dict size $cuts] == 0} {
    error "no via resistance found in $rc_file"
  }
  return $cuts
}

# Tcl lines that give the database's cut layers the kit's resistance, for
# the session that extracts
proc kit_cut_commands {} {
  set commands {}
  dict for {via ohms} [kit_cut_resistances] {
    lappend commands "\[\[ord::get_db_tech\] findLayer $via\] setResistance $ohms"
  }
  return [join $commands \n]
}
