proc fail {message} {
  puts "clock figures: $message, failed"
  exit 1
}

foreach name {LEFS LIBS DEF SPEF CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF)] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

# LAYOUT AND PARASITICS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CLOCKS
# The trees are measured from the clock pins, without a driving cell at the ports
create_clock -name core_clk -period 12.5 [get_ports clk]
create_clock -name axi_clk -period 25.0 [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers that take an input port or feed an output port through logic alone.
# Clocks, the asynchronous reset, the test controls and the scan ports reach
# every register and are left out.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { [regexp {^(phy|pt|s_axi)_} $name] && $name ne "s_axi_aclk" } {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if { [regexp {^(phy|pt|s_axi)_} [get_full_name $port]] } {
    lappend data_outputs $port
  }
}
if { [llength $data_inputs] == 0 || [llength $data_outputs] == 0 } {
  fail "no data ports found in $::env(DEF)"
}
# CROSSING REGISTERS
# Registers at either end of a path between the two clocks
set crossing_cells {}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      dict set crossing_cells [get_full_name [$pin instance]] 1
    }
  }
}
if { [dict size $crossing_cells] == 0 } {
  fail "no paths between core_clk and axi_clk in $::env(DEF)"
}

set port_cells {}
foreach inst [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $inst] 1
}

# ARRIVALS
# Each register's rising clock arrival, taken midway between early and late
set register_pins [all_registers -edge_triggered -clock_pins]
if { [llength $register_pins] == 0 } {
  fail "no register clock pins in $::env(DEF)"
}
set arrivals {}
foreach pin $register_pins {
  set inst [get_full_name [$pin instance]]
  if { [get_property [$pin instance] is_macro] } {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if { ![regexp {\((core_clk|axi_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    if { [regexp {\((core_clk|axi_clk) v\)} $text] } {
      continue
    }
    fail "no rising arrival read at [get_full_name $pin]: [string trim $text]"
  }
  set time [expr { ($early + $late) / 2.0 }]
  dict lappend arrivals $clock,all $time
  if { [dict exists $port_cells $inst] } {
    dict lappend arrivals $clock,port $time
  }
  if { [dict exists $crossing_cells $inst] } {
    dict lappend arrivals $clock,crossing $time
  }
}

# LEVELS
# Clock buffers, inverters and gates from the pin to each register
set block [ord::get_db_block]
set levels {}
foreach port {clk s_axi_aclk} {
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {__(clkbuf|clkinv|sdlclkp|dlclkp)_} $master] && [[$iterm getMTerm] getName] in {A CLK} } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [list [$output getNet] [expr { $depth + 1 }]]
          }
        }
      } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
        dict lappend levels $port $depth
      }
    }
  }
}
foreach port {clk s_axi_aclk} {
  if { ![dict exists $levels $port] } {
    fail "no register found below $port"
  }
  set depths [dict get $levels $port]
  puts [format "clock figures %s: %s reaches %d registers through %d to %d clock cells, %.1f on average" \
    $::env(CORNER) $port [llength $depths] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [expr { double([tcl::mathop::+ {*}$depths]) / [llength $depths] }]]
}

# FIGURES
# Each tree's mean is taken over all its registers, as the port budgets are. The core tree's
# insertion delay and skew are bounded at the slow corner.
set port_bound 0.35
set phase_bound 0.2
set insertion_bound 5.2
set skew_bound 0.70
set status passed
set means {}
foreach clock {core_clk axi_clk} {
  foreach group {port crossing all} {
    if { ![dict exists $arrivals $clock,$group] } {
      fail "$clock reaches no $group registers"
    }
    set times [dict get $arrivals $clock,$group]
    dict set means $clock,$group [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  set mean [dict get $means $clock,all]
  foreach group {port all} {
    set times [dict get $arrivals $clock,$group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock figures %s: %s at %d %s registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $::env(CORNER) $clock [llength $times] $group $low $high [dict get $means $clock,$group] [expr { $high - $low }]]
  }
  if { $clock eq "core_clk" && $::env(CORNER) eq "ss_100C_1v60" } {
    set times [dict get $arrivals $clock,all]
    set skew [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    set verdict [expr { $mean > $insertion_bound || $skew > $skew_bound ? "failed" : "passed" }]
    if { $verdict eq "failed" } {
      set status failed
    }
    puts [format "clock figures %s: %s mean insertion delay %.3f ns (bound %.2f ns), skew %.3f ns (bound %.2f ns), %s" \
      $::env(CORNER) $clock $mean $insertion_bound $skew $skew_bound $verdict]
  }
  set times [dict get $arrivals $clock,port]
  set offset [expr { max($mean - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $mean) }]
  set verdict [expr { $offset > $port_bound ? "failed" : "passed" }]
  if { $verdict eq "failed" } {
    set status failed
  }
  puts [format "clock figures %s: %s port registers within %.3f ns of the tree's mean of %.3f ns (bound %.2f ns), %s" \
    $::env(CORNER) $clock $offset $mean $port_bound $verdict]
}
set phase [expr { [dict get $means axi_clk,crossing] - [dict get $means core_clk,crossing] }]
set verdict [expr { abs($phase) > $phase_bound ? "failed" : "passed" }]
if { $verdict eq "failed" } {
  set status failed
}
puts [format "clock figures %s: mean arrival at %d AXI and %d core crossing registers, axi_clk less core_clk, %.3f ns (bound %.2f ns), %s" \
  $::env(CORNER) [llength [dict get $arrivals axi_clk,crossing]] [llength [dict get $arrivals core_clk,crossing]] \
  $phase $phase_bound $verdict]
puts "clock figures $::env(CORNER): every figure against its bound, $status"
if { $status ne "passed" } {
  exit 1
}
