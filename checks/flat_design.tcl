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

# The top's parasitics first: OpenSTA stitches a partition's port net into the
# top's net only when the top's net is annotated before the partition's. Read
# the other way round, 631 of the 1,132 nets that cross a partition's edge kept
# their pin capacitance alone, with no wire on either side (run 19, fast).
read_parasitics $::env(TOP_SPEF)
foreach index {0 1 2 3} {
  read_parasitics $::env(LINK_SPEF) -path u_link$index
}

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
