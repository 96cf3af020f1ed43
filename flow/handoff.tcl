# LAYOUT

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set top [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)

# ABSTRACT

# Each layer that the block uses is blocked over the whole die, because the chip routes nothing
# across it, and the abstract stays a few megabytes instead of a copy of the routing.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# NETLISTS

# Fill, tap and decap cells have no signal pin, so the netlist for timing leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
    if { 1 ni $signals } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
