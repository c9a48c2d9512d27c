source [file join [file dirname [info script]] setup.tcl]

# one constraint file at one corner on the final database, parasitics first
# as when the hand-off SDC was written
set link_views $::env(LINK_VIEWS)
set corner $::env(CORNER)
set label $::env(LABEL)
read_stage final $corner
read_spef $out/reports/final.$corner.spef
set ::clock_tree_built 1
if {[info exists ::env(CAPTURE_GROUP)]} {
  set capture_group $::env(CAPTURE_GROUP)
}
read_sdc $::env(SDC)

proc fail {message} {
  puts "sdc_compare: FAIL $::label $message"
  exit 1
}

# worst setup and hold, and the endpoints that no constraint reaches
set figures {}
foreach side {max min} {
  tee -quiet -variable text [list report_worst_slack -$side -digits 4]
  if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    fail "report_worst_slack -$side not understood: $text"
  }
  lappend figures $slack
}
tee -quiet -variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> unconstrained]} {
    fail "check_setup line not understood: $line"
  }
}
lassign $figures setup hold
puts "sdc_compare: $label setup $setup hold $hold unconstrained $unconstrained"
