foreach name {LEFS DEF SDC SLOW_LIBS FAST_LIBS TYPICAL_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "tree figures: $name is not set, failed"
    exit 1
  }
}

# LAYOUT AND CORNERS
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# TREE WALK
# Every cell driven by a clock net is a tree cell (buffer, inverter or gate)
# unless it is a register or a macro. Levels count tree cells from the pin.
proc is_tree_cell { inst } {
  regexp {__(clkbuf|clkinv|sdlclkp)_} [[$inst getMaster] getName]
}

set tree_cells {}
set levels [dict create]
foreach port {clk s_axi_aclk} {
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK} } {
        lappend tree_cells [string map {\\ ""} [$inst getName]]
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set levels [string map {\\ ""} $name] $depth
      }
    }
  }
}

# PORT REGISTERS
# Registers that end a path from an input or start a path to an output
proc owner { pin } {
  string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]-1
}

set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set port_registers [owner [get_property $path endpoint]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set port_registers [owner [get_property $path startpoint]] 1
}

# LATENCY AT THE SLOW CORNER
# Midway between early and late arrival at each register clock pin, derates
# included, as the port budgets count it
proc latency { pin clock } {
  sta::with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2 } {
    return ""
  }
  expr {($early + $late) / 2}
}

proc spread { values } {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

foreach clock {core_clk axi_clk} {
  set all {}
  set ports {}
  set depths {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set time [latency $pin $clock]
    if { ![dict exists $levels $name] || $time eq "" } {
      continue
    }
    lappend all $time
    lappend depths [dict get $levels $name]
    if { [dict exists $port_registers [owner $pin]] } {
      lappend ports $time
    }
  }
  if { [llength $all] == 0 || [llength $ports] == 0 } {
    puts "tree figures: no latency for $clock, failed"
    exit 1
  }
  lassign [spread $all] low high mean
  lassign [spread $ports] port_low port_high port_mean
  set off [expr {max($port_high - $mean, $mean - $port_low)}]
  puts [format "%s: %d registers at %.3f to %.3f ns, mean %.3f, skew %.3f ns, %d to %d levels" \
          $clock [llength $all] $low $high $mean [expr {$high - $low}] \
          [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  puts [format "%s: %d port registers at %.3f to %.3f ns, mean %.3f, at most %.3f ns from the mean" \
          $clock [llength $ports] $port_low $port_high $port_mean $off]
}

# HOLD CELLS
set hold_cells 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_cells
  }
}
puts "hold cells: $hold_cells"

# CLOCK POWER AT THE TYPICAL CORNER
# Clocks toggle at their own rate and every other net at the default activity,
# 0.1 transitions a cycle
sta::with_output_to_variable text \
  [list report_power -instances [get_cells $tree_cells] -scene typical -format json -digits 4]
set total 0.0
set cells 0
foreach {match value} [regexp -all -inline {"total": ([-0-9.e+]+)} $text] {
  set total [expr {$total + $value}]
  incr cells
}
if { $cells != [llength $tree_cells] } {
  puts "tree figures: power of $cells of [llength $tree_cells] tree cells, failed"
  exit 1
}
puts [format "clock power: %.2f mW in %d tree cells at the typical corner" [expr {$total * 1000}] $cells]
