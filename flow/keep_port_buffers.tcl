# INPUT PORT BUFFERS
# The repair after the tree removes buffers wherever that gains slack, and in
# run 018 it took the only buffer of an input port, which then met logic
# unbuffered. Every buffer or inverter that an input port drives is
# dont_touch from here on. The clock ports are left to the tree, and output
# port nets are kept by the hooks after the tree.
set clock_ports {clk s_axi_aclk}
set kept 0
set unbuffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports
       || [$bterm getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set buffers {}
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    } else {
      incr logic
    }
  }
  if { $logic > 0 } {
    incr unbuffered
    continue
  }
  foreach inst $buffers {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 981 "$kept buffers and inverters on input ports made dont_touch, $unbuffered input ports meet logic directly"
