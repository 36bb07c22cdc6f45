set design $::env(VIEW_DESIGN)
set output $::env(VIEW_OUT)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach variable {VIEW_NETLIST VIEW_SPEF VIEW_SDC} {
  if {![file readable $::env($variable)]} {
    puts "FAIL input: $variable names no readable file ($::env($variable))"
    exit 1
  }
}

# libraries of the slow corner, SRAMs and at the top the slice's own view last
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# The port delays count from the register nearest the mean clock arrival of
# the built tree, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# VIEW_CHECK_ONLY checks a view written earlier against the same constraints
if {![info exists ::env(VIEW_CHECK_ONLY)] || !$::env(VIEW_CHECK_ONLY)} {
  file mkdir [file dirname $output]
  write_sdc $output
}

set handle [open $output]
set text [read $handle]
close $handle

if {[regexp -line {^\s*source\M} $text]} {
  fail "$output: sources another file"
}

set period [get_property [get_clocks clk] period]
if {![regexp -line {^create_clock -name clk -period (\S+) } $text -> written] || abs($written - $period) > 1e-3} {
  fail "$output: no create_clock for clk with its period of [format %g $period]"
}

# every data port needs a numeric delay for setup and for hold
proc ports_of {line} {
  set names {}
  foreach {match list} [regexp -all -inline {\[get_ports (\{[^\}]*\}|[^\]\s]+)\]} $line] {
    lappend names {*}[string trim $list "{}"]
  }
  return $names
}

foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay (\S+) } $line -> direction delay]} {
    continue
  }
  if {![string is double -strict $delay]} {
    fail "$output: a delay that is not a number: $line"
    continue
  }
  set sides [regexp -all -inline -- {-(?:min|max)\M} $line]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  foreach port [ports_of $line] {
    foreach side $sides {
      set delays($direction,[string range $side 1 end],$port) $delay
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set checked 0
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    incr checked
    foreach side {min max} {
      if {![info exists delays($direction,$side,$name)]} {
        fail "$output: $direction port $name has no -$side $direction delay"
      }
    }
  }
}

if {$failures} {
  exit 1
}
puts [format "PASS %s: clk at %g, no source line, delays on all %d data ports" $output $period $checked]
