source [file join [file dirname [info script]] setup.tcl]
set_thread_count 1

# one corner a session
set corner $::env(CORNER)
set views $::env(VIEWS_OUT)
file mkdir $views
read_stage final $corner
set ::clock_tree_built 1

# sign-off's own extraction of the partition, which the flat check reads
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
read_parasitics

# The partition's SDC drives every input with an sg13g2_buf_2, and a driving
# cell outranks set_input_transition, so the views are timed on a clock of
# their own and the SDC is read last, for the register arrivals alone. Any
# period serves, since a margin is taken against it.
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

# The model's frame: its ports, pin capacitances, the combinational arcs and
# the clock tree paths come from write_timing_model, and every clocked arc is
# written again below.
set frame $views/fhg_link_$corner.frame.lib
write_timing_model -library_name fhg_link_$corner -cell_name fhg_link $frame

# the slews that the top's drivers give each pin, least and most over the
# four instances and every mode
set slews [dict create]
foreach table $::env(BOUNDARY) {
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign $line pin rise_min rise_max fall_min fall_max
    foreach {key value} [list {rise min} $rise_min {rise max} $rise_max {fall min} $fall_min {fall max} $fall_max] {
      set old [expr {[dict exists $slews $pin {*}$key] ? [dict get $slews $pin {*}$key] : $value}]
      dict set slews $pin {*}$key [expr {[lindex $key 1] eq "min" ? min($old, $value) : max($old, $value)}]
    }
  }
  close $file
}
dict for {pin edges} $slews {
  set port [get_ports -quiet $pin]
  if {$port eq ""} { error "views: boundary pin $pin is no port of fhg_link" }
  dict for {edge sides} $edges {
    dict for {side slew} $sides { set_input_transition -$edge -$side $slew $port }
  }
}
set boundary_pins [dict size $slews]
puts "views: $corner slews of $boundary_pins pins from the top"

# The top sees each partition pin as one lumped load or driver table, where
# flat timing sees one network across the edge, with the top's driver and the
# load beyond the pin shielded by the wire. Without a guard the views read up
# to 5.9 ps (slow) and 2.0 ps (fast) more slack than flat (run 47), so every
# late arc and check margin is made later and every early arc earlier by this
# much.
set guard [dict get {slow 0.008 typ 0.005 fast 0.003} $corner]

# Clock to output, with no derate: the top derates the view's arcs as its own
# cells, late and early. Each output gets a late arc from its latest path and
# an early one from its earliest, so that hold at the top sees the earliest
# change. The timer keeps only
# one of two arcs alike, so each carries a condition on clk, which no mode
# holds constant while the partition is clocked. An output delay of 0 on the
# ideal clock gives each arrival from its slack, which leaves out the
# unclocked arrivals from test_mode. After a set_load the timer keeps the
# net's wire only once the parasitics are read again. The output pins carry
# no capacitance, because the tables count the partition's own wire and the
# top would add it again.
set axis {0.000 0.006 0.012 0.024 0.048 0.096 0.192}
set outputs [get_ports * -filter "direction == output"]
set_output_delay 0 -clock clk $outputs
set clocked [dict create]
foreach load $axis {
  set_load -pin_load $load $outputs
  read_parasitics
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error port $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        lappend series($name,$side,$edge,delay) [expr {$side eq "max" ? $period - $slack + $guard : max(0.0, $slack - $guard)}]
        lappend series($name,$side,$edge,slew) [get_property $pin slew_${side}_$edge]
        dict set clocked $name 1
      }
    }
  }
}
unset_output_delay $outputs
set_load -pin_load 0 $outputs
read_parasitics

# Setup and hold at each input, with the partition's own derates folded in:
# the top applies none to a check arc. The input's change at the clock edge,
# on the ideal clock at the port, gives the margin from the slack.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set inputs [lmap port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] eq "clk"} continue
  set port
}]
set_input_delay 0 -clock clk $inputs
set checks [dict create]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      set margin [expr {($check eq "setup" ? $period - $slack : -$slack) + $guard}]
      dict set checks $name $check $edge $margin
    }
  }
}
unset_input_delay $inputs

# the model's frame with the clocked arcs written again
proc values {numbers} { join [lmap number $numbers { format %.6f $number }] ", " }
proc delay_arc {pin side} {
  global series axis
  set when [dict get {max clk min !clk} $side]
  set lines [list "      timing() {" "        related_pin : \"clk\";" "        timing_type : rising_edge;" \
    "        when : \"$when\";" "        sdf_cond : \"$when\";"]
  foreach edge {rise fall} {
    lappend lines "        cell_$edge\(template_1) {" "          index_1(\"[values $axis]\");" \
      "          values(\"[values $series($pin,$side,$edge,delay)]\");" "        }"
    lappend lines "        ${edge}_transition(template_1) {" "          index_1(\"[values $axis]\");" \
      "          values(\"[values $series($pin,$side,$edge,slew)]\");" "        }"
  }
  lappend lines "      }"
  return $lines
}
proc check_arc {pin check} {
  global checks
  set lines [list "      timing() {" "        related_pin : \"clk\";" "        timing_type : ${check}_rising;"]
  foreach edge {rise fall} {
    if {![dict exists $checks $pin $check $edge]} continue
    lappend lines "        ${edge}_constraint(scalar) {" "          values(\"[format %.6f [dict get $checks $pin $check $edge]]\");" "        }"
  }
  lappend lines "      }"
  return $lines
}

set file [open $frame]
set text [split [read $file] \n]
close $file
set lines {}
set pin ""
set group {}
set depth 0
set delays 0
set margins 0
foreach line $text {
  if {$pin eq "" && [regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
    set pin $name
    set kept {}
    set group {}
    set depth 0
    set clocked_before 0
    continue
  }
  if {$pin eq ""} {
    lappend lines $line
    continue
  }
  if {$line eq "    \}" && $depth == 0} {
    if {[dict exists $clocked $pin] && $clocked_before} {
      lappend kept {*}[delay_arc $pin max] {*}[delay_arc $pin min]
      incr delays
    } elseif {$clocked_before} {
      error "views: $pin has a clock to output arc in the frame and no path from clk"
    }
    if {[dict exists $checks $pin]} {
      foreach check {setup hold} {
        if {[dict exists $checks $pin $check]} { lappend kept {*}[check_arc $pin $check] }
      }
      incr margins
    }
    if {[dict exists $clocked $pin]} {
      set kept [lmap line $kept { regsub {^(      capacitance : )[-0-9.]+;} $line {\10.0000;} }]
    }
    lappend lines "    pin(\"$pin\") \{" {*}$kept "    \}"
    set pin ""
    continue
  }
  # a timing group is kept unless it is clocked by clk
  if {$depth == 0 && [string trim $line] eq "timing() \{"} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth == 0} {
      set joined [join $group \n]
      if {[regexp {related_pin : "clk";} $joined] && [regexp {timing_type : (rising_edge|setup_rising|hold_rising);} $joined -> type]} {
        if {$type eq "rising_edge"} { set clocked_before 1 }
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  lappend kept $line
}
if {$pin ne ""} { error "views: the frame ends inside pin $pin" }
set lib $views/fhg_link_$corner.lib
set file [open $lib.tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $lib.tmp $lib
file delete $frame
puts "views: $corner clock to output written again at $delays outputs, setup and hold at $margins inputs, guard [format %.3f $guard] ns"
if {$margins != [llength $inputs] - [llength [lmap port $inputs { if {[dict exists $checks [get_full_name $port]]} continue; set port }]]} {
  error "views: margin count mismatch"
}

# The register arrivals for the top's tree, as the abstract writes them: the
# partition's SDC with the buf_8 that drives clk at the top.
unset_timing_derate
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]
set early 1e9
set late -1e9
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} continue
  # spare flops have their clock pin tied low and no arrival
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
  set early [expr {min($early, [get_property $pin arrival_min_rise])}]
  set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]
if {[string match *inf* "$early $late $mean"]} {
  error "views: register arrivals $early, $late and $mean are not all finite"
}
set file [open $views/fhg_link_${corner}_registers.txt w]
puts $file [format "%.4f %.4f %.4f" $early $late $mean]
close $file
puts [format "views: %s registers clocked %.3f to %.3f ns after clk, mean %.3f" $corner $early $late $mean]
