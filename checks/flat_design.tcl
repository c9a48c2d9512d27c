# The flat design for the checks that read both levels: the top linked with the
# partition's netlist in each of its four instances, and both levels' extracted
# parasitics. TOP_NETLIST, LINK_NETLIST, TOP_SPEF and LINK_SPEF come from the
# environment; the calling script defines fail, and has read the libraries.

proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design fhg_top]} { fail "the netlists do not link" }
if {[llength [get_cells u_link0/*]] == 0} { fail "u_link0 is empty: the partition netlist defines no fhg_link" }

# Read under -path, OpenSTA drops every coupling capacitor at a partition's
# port node, which it grounds when the partition is read alone, as sign-off
# and the views read it. The partition's parasitics are read from a copy with
# those capacitors grounded at the net's own node. Run 46's check read
# 0.0244 pF on u_link2/output4142/X (slow) where the two extractions hold
# 0.0287 pF.
proc ground_port_coupling {from to} {
  set input [open $from]
  set output [open $to w]
  set grounded 0
  set own {}
  set net ""
  set section ""
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      {\*D_NET} { set net [lindex $fields 1]; set own [dict create]; set section "" }
      {\*CONN} { set section conn }
      {\*CAP} { set section cap }
      {\*RES} - {\*END} { set section "" }
      {\*[PI]} { if {$section eq "conn"} { dict set own [lindex $fields 1] 1 } }
      default {
        if {$section eq "cap" && [llength $fields] == 4} {
          lassign $fields id first second value
          if {![string match {\**} $first] || ![string match {\**} $second]} {
            set node ""
            foreach candidate [list $first $second] {
              if {[dict exists $own $candidate] || [string first "$net:" $candidate] == 0} { set node $candidate; break }
            }
            if {$node eq ""} { fail "coupling capacitor $id of net $net has no node of its own" }
            set line "$id $node $value"
            incr grounded
          }
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
  return $grounded
}
close [file tempfile link_spef fhg_link_flat.spef]
set grounded [ground_port_coupling $::env(LINK_SPEF) $link_spef]
if {$grounded == 0} { fail "no coupling capacitor at a port node of $::env(LINK_SPEF)" }
puts "flat_design: $grounded coupling capacitors at the partition's port nodes grounded"

# The top's parasitics first: OpenSTA stitches a partition's port net into the
# top's net only when the top's net is annotated before the partition's. Read
# the other way round, 631 of the 1,132 nets that cross a partition's edge kept
# their pin capacitance alone, with no wire on either side (run 19, fast).
read_parasitics $::env(TOP_SPEF)
foreach index {0 1 2 3} {
  read_parasitics $link_spef -path u_link$index
}
file delete $link_spef

# every net that crosses a partition's edge carries wire capacitance
set flat_boundary 0
set bare {}
foreach index {0 1 2 3} {
  foreach pin [get_pins u_link$index/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} {
      fail "no wire capacitance line for [get_full_name $net]"
    }
    incr flat_boundary
    if {$wire <= 0} { lappend bare [get_full_name $pin] }
  }
}
if {$flat_boundary == 0} { fail "no net crosses a partition's edge" }
if {[llength $bare] > 0} {
  fail "[llength $bare] of $flat_boundary nets across the partitions' edges carry no wire, e.g. [lrange $bare 0 4]"
}
puts "flat_design: $flat_boundary nets across the partitions' edges, each with wire"
