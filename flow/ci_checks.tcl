source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
read_stage 7_place slow
read_sdc $::env(SDC)
estimate_parasitics -placement
set failed 0

# every endpoint constrained, every input and output budgeted
if {[check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks]} {
  puts "ci: $mode check_setup clean"
} else {
  puts "ci: FAIL $mode check_setup"
  set failed 1
}

# The unclocked-register check is read on its own, because it names every
# spare flop, whose clock pin is tied low. Those are listed and let pass, and
# any other pin or an unparsed line fails.
sta::redirect_string_begin
check_setup -verbose -no_clock
set report [sta::redirect_string_end]
set spare_pins {}
set unclocked {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} continue
  if {[regexp {^\s+(spare_[0-9]+_flop)/CLK$} $line -> inst]} {
    lappend spare_pins $inst/CLK
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
  } else {
    puts "ci: FAIL $mode unparsed line of the unclocked-register check: $line"
    set failed 1
  }
}
if {[llength $spare_pins]} {
  puts "ci: $mode [llength $spare_pins] spare flops left out of the unclocked-register check, their clock pin tied low: [lsort -dictionary $spare_pins]"
}
if {[llength $unclocked]} {
  puts "ci: FAIL $mode [llength $unclocked] unclocked register pins: [lsort -dictionary $unclocked]"
  set failed 1
} else {
  puts "ci: $mode no unclocked register but the spares"
}

# legal placement, macros included, and both supplies connected
if {$mode eq "func"} {
  if {[catch {check_placement -verbose} message]} {
    puts "ci: FAIL check_placement: $message"
    set failed 1
  } else {
    puts "ci: check_placement clean"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "ci: FAIL check_power_grid $net: $message"
      set failed 1
    } else {
      puts "ci: $net grid connected"
    }
  }
}

if {$failed} { exit 1 }
