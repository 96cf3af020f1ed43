set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_cell sky130_fd_sc_hd__buf_2
set clock_ports {clk s_axi_aclk}

proc is_port_buffer { inst } {
  return [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

# Returns a place in the core beside a port's pin, in microns
proc beside_pin { bterm core dbu } {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2720)}]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# PORT BUFFERS
# Timing-driven placement drops the odd input buffer as one of its repairs,
# and the scan stitch hangs the closing AND gates on scan_en and on the
# scan_out ports. Every port that meets logic gets a buffer again, beside its
# pin, ahead of the placement's design repair.
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports } {
    continue
  }
  set location [beside_pin $bterm $core $dbu]
  if { [$bterm getIoType] eq "INPUT" } {
    set logic {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![is_port_buffer [$iterm getInst]] } {
        lappend logic [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { [llength $logic] > 0 } {
      insert_buffer -buffer_cell $buffer_cell -load_pins $logic -location $location \
        -buffer_name input_restored -net_name input_restored_net
      incr inputs
    }
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && ![is_port_buffer [$driver getInst]]
         && ![string match *__conb_* [[[$driver getInst] getMaster] getName]] } {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name output_restored -net_name output_restored_net
      incr outputs
    }
  }
}
utl::info FLW 961 "$inputs input and $outputs output ports buffered again"
