set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every dfxtp becomes the sdfxtp of the same drive, with SCE on scan_en.
# Until the chains are stitched after placement, SCD takes the D net, so the
# flop behaves alike in either mode. Flops with an asynchronous clear (the
# reset synchroniser) are left alone.
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} [[$inst getMaster] getName] -> drive] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SCE] connect $scan_enable
  if { [dict get $nets D] != "NULL" } {
    [$inst findITerm SCD] connect [dict get $nets D]
  }
  incr swapped
}
utl::info FLW 921 "$swapped flops replaced by scan flops"
